// A stand-in for jalori_rtb with short chains: chain 0 ends on a reset
// synchronizer's first stage and chain 6 runs from cfg_clk into core_clk
module jalori_rtb (core_clk, core_rst_n, cfg_clk, cfg_rst_n, adc_data, adc_strobe, seq_x, seq_y, seq_z,
  seq_tag, seq_valid, up_sample, up_tag, up_valid, s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata,
  s_axi_wstrb, s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr,
  s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, test_mode, scan_en,
  scan_in, scan_out);
  input core_clk, core_rst_n, cfg_clk, cfg_rst_n, adc_strobe, seq_valid, s_axi_awvalid, s_axi_wvalid;
  input s_axi_bready, s_axi_arvalid, s_axi_rready, test_mode, scan_en;
  input [159:0] adc_data;
  input [15:0] seq_x, seq_y, seq_z;
  input [7:0] seq_tag, scan_in;
  input [11:0] s_axi_awaddr, s_axi_araddr;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output [19:0] up_sample;
  output [7:0] up_tag, scan_out;
  output up_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  output [1:0] s_axi_bresp, s_axi_rresp;
  output [31:0] s_axi_rdata;
  wire high, first_q, stage_q, cfg_q, core_q;
  wire [7:0] chain_q;

  sg13g2_tiehi tie_high (.L_HI(high));

  sg13g2_sdfrbpq_1 chain_0_reg (.CLK(core_clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(high), .Q(first_q));
  sg13g2_sdfrbpq_1 sync_stage_0 (.CLK(core_clk), .D(high), .SCD(first_q), .SCE(scan_en), .RESET_B(core_rst_n), .Q(stage_q));
  sg13g2_buf_1 scan_out_buffer_0 (.A(stage_q), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 chain_1_reg (.CLK(core_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(high), .Q(chain_q[1]));
  sg13g2_buf_1 scan_out_buffer_1 (.A(chain_q[1]), .X(scan_out[1]));
  sg13g2_sdfrbpq_1 chain_2_reg (.CLK(core_clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(high), .Q(chain_q[2]));
  sg13g2_buf_1 scan_out_buffer_2 (.A(chain_q[2]), .X(scan_out[2]));
  sg13g2_sdfrbpq_1 chain_3_reg (.CLK(core_clk), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(high), .Q(chain_q[3]));
  sg13g2_buf_1 scan_out_buffer_3 (.A(chain_q[3]), .X(scan_out[3]));
  sg13g2_sdfrbpq_1 chain_4_reg (.CLK(core_clk), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(high), .Q(chain_q[4]));
  sg13g2_buf_1 scan_out_buffer_4 (.A(chain_q[4]), .X(scan_out[4]));
  sg13g2_sdfrbpq_1 chain_5_reg (.CLK(core_clk), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(high), .Q(chain_q[5]));
  sg13g2_buf_1 scan_out_buffer_5 (.A(chain_q[5]), .X(scan_out[5]));
  sg13g2_sdfrbpq_1 chain_7_reg (.CLK(cfg_clk), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(high), .Q(chain_q[7]));
  sg13g2_buf_1 scan_out_buffer_7 (.A(chain_q[7]), .X(scan_out[7]));

  sg13g2_sdfrbpq_1 chain_6_cfg_reg (.CLK(cfg_clk), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(high), .Q(cfg_q));
  sg13g2_sdfrbpq_1 chain_6_core_reg (.CLK(core_clk), .D(1'b0), .SCD(cfg_q), .SCE(scan_en), .RESET_B(high), .Q(core_q));
  sg13g2_buf_1 scan_out_buffer_6 (.A(core_q), .X(scan_out[6]));
endmodule
