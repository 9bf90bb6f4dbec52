// Four-state reset test: every output named below must be 0 or 1 once both resets are released
`timescale 1ns / 1ps

module xprop_tb;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  wire  [19:0]  up_sample;
  wire  [7:0]   up_tag;
  wire          up_valid;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [7:0]   scan_out;

  jalori_rtb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .adc_data      (160'd0),
    .adc_strobe    (1'b0),
    .seq_x         (16'd0),
    .seq_y         (16'd0),
    .seq_z         (16'd0),
    .seq_tag       (8'd0),
    .seq_valid     (1'b0),
    .up_sample     (up_sample),
    .up_tag        (up_tag),
    .up_valid      (up_valid),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // cfg_clk rises on every other rising edge of core_clk, in the same time step
  always begin
    #5;
    core_clk = 1'b1;
    cfg_clk = !cfg_clk;
    #5;
    core_clk = 1'b0;
  end

  localparam int PORTS = 11;
  localparam int RELEASE_NS = 83;
  localparam int CYCLES = 40;

  logic [PORTS-1:0] unknown;
  realtime first_seen [PORTS];
  bit stitched;

  always_comb begin
    unknown[0] = $isunknown(up_valid);
    unknown[1] = $isunknown(s_axi_awready);
    unknown[2] = $isunknown(s_axi_wready);
    unknown[3] = $isunknown(s_axi_bvalid);
    unknown[4] = $isunknown(s_axi_arready);
    unknown[5] = $isunknown(s_axi_rvalid);
    unknown[6] = $isunknown(up_sample);
    unknown[7] = $isunknown(up_tag);
    unknown[8] = $isunknown(s_axi_bresp);
    unknown[9] = $isunknown(s_axi_rresp);
    unknown[10] = $isunknown(scan_out);
  end

  function automatic string port_name(int p);
    case (p)
      0: return "up_valid";
      1: return "s_axi_awready";
      2: return "s_axi_wready";
      3: return "s_axi_bvalid";
      4: return "s_axi_arready";
      5: return "s_axi_rvalid";
      6: return "up_sample";
      7: return "up_tag";
      8: return "s_axi_bresp";
      9: return "s_axi_rresp";
      default: return "scan_out";
    endcase
  endfunction

  initial begin
    int failed;
    stitched = $test$plusargs("stitched");
    for (int p = 0; p < PORTS; p++) first_seen[p] = -1;

    // Both resets cover several edges of both clocks, then leave away from any edge
    #(RELEASE_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (CYCLES) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (unknown[p] && first_seen[p] < 0) first_seen[p] = $realtime;
    end

    failed = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p == 10 && stitched)
        $display("skip  %s (stitched chains)", port_name(p));
      else if (first_seen[p] < 0)
        $display("ok    %s", port_name(p));
      else begin
        $display("FAIL  %s is X or Z at %0.1f ns", port_name(p), first_seen[p]);
        failed++;
      end
    end
    $display("XPROP DONE %0d failed, %0d cycles after release at %0d ns", failed, CYCLES, RELEASE_NS);
    $finish;
  end

endmodule
