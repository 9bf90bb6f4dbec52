// Shift-mode flush of the eight scan chains of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic             core_clk = 1'b0;
  logic             cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  jalori_rtb dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .adc_data      (160'd0),
    .adc_strobe    (1'b0),
    .seq_x         (16'd0),
    .seq_y         (16'd0),
    .seq_z         (16'd0),
    .seq_tag       (8'd0),
    .seq_valid     (1'b0),
    .up_sample     (),
    .up_tag        (),
    .up_valid      (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    logic [31:0] state;
    string name;

    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) $fatal(1, "bad +cycles");
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c])) $fatal(1, "missing +length%0d", c);
      name = $sformatf("invert%0d=%%d", c);
      if (!$value$plusargs(name, invert[c])) $fatal(1, "missing +invert%0d", c);
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // xorshift pattern, different in every chain
    state = 32'h1d872b41;
    for (int t = 0; t < cycles; t++)
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][t] = state[0];
      end

    // Both clocks rise together every 50 ns. Outputs are read and inputs
    // changed while the clocks are low, so scan_out read in cycle t holds
    // the bit that went in at cycle t - length.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          compared[c]++;
          if (scan_out[c] != (pattern[c][t - length[c]] ^ invert[c][0])) begin
            if (mismatches[c] == 0) first_mismatch[c] = t;
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern[c][t];
      end
      #25;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #25;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++)
      if (compared[c] > 0 && mismatches[c] == 0)
        $display("chain %0d ok %0d bits after a delay of %0d", c, compared[c], length[c]);
      else
        $display("chain %0d FAIL %0d of %0d bits differ, first in cycle %0d", c, mismatches[c], compared[c], first_mismatch[c]);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
