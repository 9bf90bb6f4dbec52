`timescale 1ns/1ps

// Port A of a sample bank SRAM, checked every cycle against the write plan
module capture_port_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [9:0]  A_ADDR,
  input logic [31:0] A_DIN
);

  int bank = -1;

  // We find the bank in the instance path, because the probe is bound to the
  // SRAM model and the mutant runs flatten the design around it. The path
  // holds g_bank[b] in both cases.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = int'(path.getc(i + 7)) - 48;
        break;
      end
    end
    capture_writes_tb.attach(bank, path);
  end

  always @(negedge A_CLK)
    capture_writes_tb.check_port(bank, A_MEN, A_WEN, A_ADDR, A_DIN);

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist capture_port_probe u_capture_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

// Bursts of 256 samples, with the port A writes of every bank checked cycle by cycle
module capture_writes_tb;

  localparam int CHANNELS = 16;
  localparam int BANKS = 8;
  localparam int SAMPLES = 256;
  localparam int WORDS = 128;
  localparam int BURSTS = 2;
  localparam int WATCHDOG_CYCLES = 4000;

  // The reset reaches the capture through its synchronizer by the second
  // edge, and the port is judged from the fourth on.
  localparam int FIRST_CHECKED = 4;

  typedef struct packed {
    logic [9:0]  address;
    logic [31:0] data;
  } write_t;

  // clocks
  real period_ns;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b1;
  int edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    #(period_ns * 0.5);
    forever begin
      #(period_ns * 0.5);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns * 0.5) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) edges <= edges + 1;

  // DUT
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [159:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  wire [19:0] up_sample;
  wire [7:0] up_tag;
  wire up_valid;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [7:0] scan_out;

  jalori_rtb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .adc_data(adc_data), .adc_strobe(adc_strobe),
    .seq_x(16'd0), .seq_y(16'd0), .seq_z(16'd0), .seq_tag(8'd0), .seq_valid(1'b0),
    .up_sample(up_sample), .up_tag(up_tag), .up_valid(up_valid),
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0), .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // verdicts
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  always @(posedge core_clk)
    if (edges > WATCHDOG_CYCLES) fail($sformatf("watchdog at cycle %0d", edges));

  // write plan, keyed by cycle and bank
  bit [BANKS-1:0] attached = '0;
  int writes_seen [BANKS] = '{default: 0};
  int planned = 0;
  write_t plan [int];

  function automatic void attach(int bank, string path);
    if (bank < 0 || bank >= BANKS || attached[bank])
      fail($sformatf("probe at %s gives no new bank", path));
    else
      attached[bank] = 1'b1;
  endfunction

  function automatic void check_port(int bank, logic men, logic wen, logic [9:0] address, logic [31:0] data);
    int key;
    if (edges < FIRST_CHECKED || failed) return;
    key = BANKS * edges + bank;
    if (plan.exists(key)) begin
      if (men !== 1'b1 || wen !== 1'b1)
        fail($sformatf("bank %0d cycle %0d: A_MEN %b A_WEN %b, expected a write of %h to %h",
                       bank, edges, men, wen, plan[key].data, plan[key].address));
      else if (address !== plan[key].address || data !== plan[key].data)
        fail($sformatf("bank %0d cycle %0d: wrote %h to %h, expected %h to %h",
                       bank, edges, data, address, plan[key].data, plan[key].address));
      plan.delete(key);
      writes_seen[bank]++;
    end else if (men !== 1'b0 || wen !== 1'b0) begin
      fail($sformatf("bank %0d cycle %0d: A_MEN %b A_WEN %b with %h to %h, no write expected",
                     bank, edges, men, wen, data, address));
    end
  endfunction

  // samples and words
  logic [9:0] samples [CHANNELS][SAMPLES];

  // Word k holds samples 2k, 2k+1 and 2k+2 from bit 0 up. Word 127 has no
  // sample 256, so its third field is zero.
  function automatic logic [31:0] stream_word(int channel, int k);
    logic [9:0] third;
    third = (k == WORDS - 1) ? 10'd0 : samples[channel][2 * k + 2];
    return {2'b00, third, samples[channel][2 * k + 1], samples[channel][2 * k]};
  endfunction

  // Bank b holds channels b and b+8, at {half, slot, word}
  function automatic void plan_write(int cycle, int channel, int slot, int k);
    write_t entry;
    int key;
    key = BANKS * cycle + channel % BANKS;
    entry.address = {channel >= BANKS, 2'(slot), 7'(k)};
    entry.data = stream_word(channel, k);
    if (plan.exists(key)) fail($sformatf("bench plans two writes on bank %0d in cycle %0d", channel % BANKS, cycle));
    plan[key] = entry;
    planned++;
  endfunction

  // stimulus
  logic [31:0] rng = 32'h2F6B_91C3;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic logic [159:0] random_bus();
    logic [159:0] bus;
    for (int word = 0; word < 5; word++) bus[32 * word +: 32] = random32();
    return bus;
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // The strobe register loads on the edge after this falling edge. The words
  // of channels 0 to 7 are on port A in the cycle after that edge, and those
  // of channels 8 to 15 one cycle later.
  task automatic burst(int slot);
    int strobe_edge;
    int k;
    for (int n = 0; n < SAMPLES; n++) begin
      adc_data = random_bus();
      for (int c = 0; c < CHANNELS; c++) samples[c][n] = adc_data[10 * c +: 10];
      adc_strobe = 1'b1;
      strobe_edge = edges + 1;
      if (n == SAMPLES - 1 || (n % 2 == 0 && n > 0)) begin
        k = (n == SAMPLES - 1) ? WORDS - 1 : n / 2 - 1;
        for (int c = 0; c < BANKS; c++) plan_write(strobe_edge + 1, c, slot, k);
        for (int c = BANKS; c < CHANNELS; c++) plan_write(strobe_edge + 2, c, slot, k);
      end
      tick();
      adc_strobe = 1'b0;
      adc_data = random_bus();
      tick(3);
    end
  endtask

  initial begin
    string seed_text;
    if ($value$plusargs("seed=%s", seed_text)) rng = 32'(seed_text.atoi()) ^ 32'h2F6B_91C3;
    if (rng == 32'd0) rng = 32'h2F6B_91C3;

    // reset
    tick(6);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // synchronizer and sync state
    tick(20);

    for (int b = 0; b < BURSTS; b++) begin
      burst(b);
      tick(16);
    end
    tick(40);

    if (attached != '1) fail($sformatf("probes found on banks %b only", attached));
    if (plan.size() != 0) fail($sformatf("%0d planned writes never reached their cycle", plan.size()));
    for (int b = 0; b < BANKS; b++)
      if (writes_seen[b] != 2 * WORDS * BURSTS)
        fail($sformatf("bank %0d took %0d writes, expected %0d", b, writes_seen[b], 2 * WORDS * BURSTS));

    if (!failed) begin
      $display("INFO %0d bursts, %0d writes checked on %0d banks, port idle otherwise from cycle %0d to %0d",
               BURSTS, planned, BANKS, FIRST_CHECKED, edges);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
