`timescale 1ns/1ps

// Port A of a sample bank SRAM, reported to the testbench at every falling edge
module reset_crossing_port_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [9:0]  A_ADDR,
  input logic [31:0] A_DIN
);

  int bank = -1;

  // The bank number is taken from the instance path, which holds g_bank[b]
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = int'(path.getc(i + 7)) - 48;
        break;
      end
    end
    reset_crossing_tb.attach(bank, path);
  end

  always @(negedge A_CLK)
    reset_crossing_tb.check_port(bank, A_MEN, A_WEN, A_ADDR, A_DIN);

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist reset_crossing_port_probe u_reset_crossing_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

// Each reset dropped alone inside a core cycle, around a capture restart and a configuration write
module reset_crossing_tb;

  localparam real PERIOD = 10.0;
  localparam int CHANNELS = 16;
  localparam int BANKS = 8;
  localparam int SAMPLES = 256;
  localparam int WORDS = 128;
  localparam int HOLD_CYCLES = 6;
  localparam int RECOVERY_CYCLES = 24;
  localparam int SETTLE_CYCLES = 12;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam int PRINTED_ERRORS = 200;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CAPTURE_STATUS = 12'h008;
  localparam logic [11:0] ZONE_START = 12'h01C;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] IDLE = 2'd1;

  // The capture is restarted at OLD_SLOT before each episode, and the episode's
  // CONTROL write restarts it at NEW_SLOT, so that a lost, a carried out and a
  // reset restart each leave a different pointer.
  localparam int OLD_SLOT = 1;
  localparam int NEW_SLOT = 2;
  localparam logic [31:0] ZONE_BEFORE = 32'd4660;
  localparam logic [31:0] ZONE_AFTER = 32'd22136;

  // Core edge k is at k periods, and cfg_clk rises at the even ones
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b1;
  int edges = 0;
  realtime last_rise = -1.0;

  initial begin
    #(PERIOD * 0.5);
    forever begin
      #(PERIOD * 0.5);
      last_rise = $realtime;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD * 0.5) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) edges <= edges + 1;

  // DUT
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [159:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  logic seq_valid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire [19:0] up_sample;
  wire [7:0] up_tag;
  wire up_valid;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [7:0] scan_out;

  jalori_rtb u_dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .adc_data(adc_data), .adc_strobe(adc_strobe),
    .seq_x(16'd0), .seq_y(16'd0), .seq_z(16'd500), .seq_tag(8'h5A), .seq_valid(seq_valid),
    .up_sample(up_sample), .up_tag(up_tag), .up_valid(up_valid),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // verdicts
  int errors = 0;
  bit watching = 1'b0;
  string episode = "start";

  function automatic void error(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR %0.1f ns, %s: %s", $realtime, episode, text);
    else if (errors == PRINTED_ERRORS + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("PASS reset_crossing_tb");
      $finish;
    end else begin
      $display("FAIL reset_crossing_tb: %0d errors", errors);
      $fatal(1);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    error($sformatf("time-out after %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  // changes between clock edges
  // A restart input that moves while the capture itself is held in reset acts
  // on nothing, so it is not counted. A core reset that clears restart_seen
  // while the CONTROL bit is still high raises restart_pulse in this way.
  int edge_changes [string];

  function automatic void crossing(string signal, int value, bit exempt);
    if (!watching || exempt) return;
    if ($realtime == last_rise) begin
      edge_changes[signal] = edge_changes.exists(signal) ? edge_changes[signal] + 1 : 1;
      return;
    end
    error($sformatf("%s changed to %0d at %0.1f ns, %0.1f ns after the clock edge at %0.1f ns",
                    signal, value, $realtime, $realtime - last_rise, last_rise));
  endfunction

  always @(u_dut.restart_pulse)
    crossing("restart_pulse", u_dut.restart_pulse, u_dut.u_capture.rst_n !== 1'b1);

  always @(u_dut.control_slot)
    crossing("control_slot", u_dut.control_slot, u_dut.u_capture.rst_n !== 1'b1);

  always @(u_dut.u_regs.points_busy)
    crossing("u_regs.points_busy", u_dut.u_regs.points_busy, 1'b0);

  always @(u_dut.u_regs.core_reset_active)
    crossing("u_regs.core_reset_active", u_dut.u_regs.core_reset_active, 1'b0);

  // The address and data of a write are steady only while its ready is high
  always @(u_dut.u_regs.write_accepted)
    crossing("u_regs.write_accepted", u_dut.u_regs.write_accepted, u_dut.u_regs.write_ready !== 1'b1);

  // pointer copies
  bit copies_reported = 1'b0;

  always @(negedge core_clk) begin
    if (watching && !copies_reported && u_dut.u_capture.rst_n === 1'b1 &&
        (u_dut.u_capture.write_slot[0] !== u_dut.u_capture.pointer ||
         u_dut.u_capture.write_slot[1] !== u_dut.u_capture.pointer)) begin
      error($sformatf("write_slot copies %0d and %0d, pointer %0d", u_dut.u_capture.write_slot[0],
                      u_dut.u_capture.write_slot[1], u_dut.u_capture.pointer));
      copies_reported = 1'b1;
    end
  end

  // SRAM port A
  bit [BANKS-1:0] attached = '0;
  int bank_writes [BANKS];
  int burst_slot = -1;
  logic [9:0] samples [CHANNELS][SAMPLES];

  function automatic void attach(int bank, string path);
    if (bank < 0 || bank >= BANKS || attached[bank])
      error($sformatf("probe at %s gives no new bank", path));
    else
      attached[bank] = 1'b1;
  endfunction

  // Word k of a channel holds samples 2k, 2k+1 and 2k+2 from bit 0 up, with
  // no third sample in word 127. Bank b holds channels b and b+8 at
  // {half, slot, word}.
  function automatic void check_port(int bank, logic men, logic wen, logic [9:0] address, logic [31:0] data);
    int channel, word;
    logic [9:0] third;
    logic [31:0] wanted;
    if (!watching || bank < 0 || (men === 1'b0 && wen === 1'b0)) return;
    bank_writes[bank]++;
    if (men !== 1'b1 || wen !== 1'b1) begin
      error($sformatf("bank %0d port A with A_MEN %b A_WEN %b", bank, men, wen));
      return;
    end
    if (burst_slot < 0) begin
      error($sformatf("bank %0d wrote %h to %h outside a burst", bank, data, address));
      return;
    end
    if (int'(address[8:7]) != burst_slot) begin
      error($sformatf("bank %0d wrote slot %0d, CAPTURE_STATUS showed pointer %0d", bank, address[8:7],
                      burst_slot));
      return;
    end
    channel = bank + BANKS * address[9];
    word = address[6:0];
    third = (word == WORDS - 1) ? 10'd0 : samples[channel][2 * word + 2];
    wanted = {2'b00, third, samples[channel][2 * word + 1], samples[channel][2 * word]};
    if (data !== wanted)
      error($sformatf("bank %0d wrote %h to %h, expected %h", bank, data, address, wanted));
  endfunction

  // stimulus
  logic [31:0] rng = 32'h6C1B_2E95;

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

  // Every step below starts just after a falling core_clk edge
  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_align();
    while (cfg_clk !== 1'b1) tick();
  endtask

  // With the slave idle, valids raised after cfg_clk edge E complete their
  // handshake at edge E + 4, and bready and rready stay high. The master
  // gives up when cfg_rst_n falls.
  int handshake_edge = 0;

  function automatic string response_name(logic [1:0] response);
    return response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : $sformatf("%b", response);
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                           output bit done);
    done = 1'b0;
    response = OKAY;
    cfg_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int step = 0; step < 8 && cfg_rst_n === 1'b1; step++) begin
      tick(2);
      if (s_axi_bvalid === 1'b1) begin
        done = 1'b1;
        response = s_axi_bresp;
        handshake_edge = edges;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!done && cfg_rst_n === 1'b1) error($sformatf("write of %h got no response", address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    done = 1'b0;
    data = '0;
    cfg_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int step = 0; step < 8; step++) begin
      tick(2);
      if (s_axi_rvalid === 1'b1) begin
        done = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp !== OKAY)
          error($sformatf("read of %h answered %s", address, response_name(s_axi_rresp)));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (!done) error($sformatf("read of %h got no response", address));
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, response, done);
    if (done && response !== OKAY)
      error($sformatf("write of %h answered %s", address, response_name(response)));
  endtask

  task automatic drop_reset(bit core, realtime drop_time);
    #(drop_time - $realtime);
    if (core) core_rst_n = 1'b0;
    else cfg_rst_n = 1'b0;
    tick(HOLD_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic request();
    seq_valid = 1'b1;
    tick();
    seq_valid = 1'b0;
  endtask

  // 256 strobes every fourth cycle, then the slot's writes and flags
  task automatic burst(int slot);
    logic [31:0] status;
    bank_writes = '{default: 0};
    burst_slot = slot;
    for (int n = 0; n < SAMPLES; n++) begin
      adc_data = random_bus();
      for (int c = 0; c < CHANNELS; c++) samples[c][n] = adc_data[10 * c +: 10];
      adc_strobe = 1'b1;
      tick();
      adc_strobe = 1'b0;
      adc_data = random_bus();
      tick(3);
    end
    tick(12);
    burst_slot = -1;
    for (int b = 0; b < BANKS; b++)
      if (bank_writes[b] != 2 * WORDS)
        error($sformatf("bank %0d took %0d writes in the burst, expected %0d", b, bank_writes[b], 2 * WORDS));
    axi_read(CAPTURE_STATUS, status);
    if (status[1:0] != 2'(slot + 1) || !status[4 + slot] || status[25:24] != IDLE)
      error($sformatf("CAPTURE_STATUS %h after a burst into slot %0d", status, slot));
  endtask

  // One reset dropped offset ns into the core cycle that starts at edge
  // H + cycle, where H is the handshake edge of a CONTROL write (restart at
  // NEW_SLOT) or of a ZONE_START write one cfg_clk cycle after a point was accepted
  task automatic run_episode(bit core, bit zone_write, int cycle, real offset);
    int handshake;
    realtime drop_time;
    logic [31:0] value;
    logic [1:0] response;
    bit done, done_wanted;
    int pointer_wanted;
    logic [1:0] response_wanted;
    logic [31:0] zone_wanted;
    string reset_name, register_name, sign;

    reset_name = core ? "core" : "cfg";
    register_name = zone_write ? "ZONE_START" : "CONTROL";
    sign = cycle < 0 ? "" : "+";
    episode = $sformatf("%s reset %0.0f ns into cycle H%s%0d of a %s write", reset_name, offset, sign, cycle,
                        register_name);
    copies_reported = 1'b0;

    // known start
    write_okay(CONTROL, 32'h10 | OLD_SLOT);
    write_okay(ZONE_START, ZONE_BEFORE);
    tick(SETTLE_CYCLES);

    // episode
    cfg_align();
    handshake = edges + 4;
    drop_time = (handshake + cycle) * PERIOD + offset;
    fork
      drop_reset(core, drop_time);
      if (zone_write) request();
      if (zone_write) axi_write(ZONE_START, ZONE_AFTER, response, done);
      else axi_write(CONTROL, 32'h10 | NEW_SLOT, response, done);
    join
    tick(RECOVERY_CYCLES);

    // The register file keeps serving during a core reset, and a cfg reset
    // drops a response that the master had not yet seen.
    done_wanted = core || drop_time > handshake * PERIOD + PERIOD * 0.5;
    if (zone_write) begin
      // a point abandoned by a core reset is in flight up to the first edge after it
      response_wanted = core && drop_time < (handshake - 1) * PERIOD ? OKAY : SLVERR;
      zone_wanted = !core ? 32'd0 : response_wanted == OKAY ? ZONE_AFTER : ZONE_BEFORE;
      pointer_wanted = core ? 0 : OLD_SLOT;
    end else begin
      response_wanted = OKAY;
      pointer_wanted = core ? 0 : drop_time > handshake * PERIOD ? NEW_SLOT : OLD_SLOT;
    end
    if (done != done_wanted)
      error($sformatf("write response %0s, expected %0s", done ? "seen" : "lost", done_wanted ? "one" : "none"));
    if (done && handshake_edge != handshake)
      error($sformatf("write handshake at edge %0d, planned %0d", handshake_edge, handshake));
    if (done && response !== response_wanted)
      error($sformatf("write answered %s, expected %s", response_name(response), response_name(response_wanted)));
    if (zone_write) begin
      axi_read(ZONE_START, value);
      if (value !== zone_wanted) error($sformatf("ZONE_START reads %0d, expected %0d", value, zone_wanted));
    end

    // capture
    axi_read(CAPTURE_STATUS, value);
    if (value[25:24] != IDLE) error($sformatf("CAPTURE_STATUS %h, capture not idle", value));
    if (int'(value[1:0]) != pointer_wanted)
      error($sformatf("pointer %0d, expected %0d", value[1:0], pointer_wanted));
    if (u_dut.u_capture.write_slot[0] !== value[1:0] || u_dut.u_capture.write_slot[1] !== value[1:0])
      error($sformatf("write_slot copies %0d and %0d, CAPTURE_STATUS pointer %0d", u_dut.u_capture.write_slot[0],
                      u_dut.u_capture.write_slot[1], value[1:0]));
    burst(int'(value[1:0]));
  endtask

  initial begin
    real offsets [4] = '{1.0, 3.0, 6.0, 9.0};
    int episodes = 0;

    tick(6);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tick(20);
    watching = 1'b1;

    // cfg_rst_n, then core_rst_n
    for (int core = 0; core < 2; core++) begin
      foreach (offsets[i]) begin
        for (int cycle = -1; cycle <= 1; cycle++) begin
          run_episode(core[0], 1'b0, cycle, offsets[i]);
          episodes++;
        end
        for (int cycle = -2; cycle <= 0; cycle++) begin
          run_episode(core[0], 1'b1, cycle, offsets[i]);
          episodes++;
        end
      end
    end

    episode = "end";
    if (attached != '1) error($sformatf("probes found on banks %b only", attached));
    $display("INFO %0d episodes, %0d core cycles", episodes, edges);
    foreach (edge_changes[signal]) $display("INFO %s changed at %0d clock edges", signal, edge_changes[signal]);
    finish_bench();
  end

endmodule
