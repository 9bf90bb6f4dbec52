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

// Each reset dropped alone inside a core cycle, around a capture restart and a
// configuration write, around CONTROL writes and status reads whose handshake
// meets the core reset, and with requests every cycle around a stream of writes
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
  localparam int POINT_INTERVAL = 8;
  localparam int LATENCY = 27;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CAPTURE_STATUS = 12'h008;
  localparam logic [11:0] DROPPED_REQUESTS = 12'h00C;
  localparam logic [11:0] IGNORED_STROBES = 12'h010;
  localparam logic [11:0] DISCARDED_BURSTS = 12'h014;
  localparam logic [11:0] REFUSED_WRITES = 12'h018;
  localparam logic [11:0] ZONE_START = 12'h01C;
  localparam logic [11:0] SOURCE = 12'h040;
  localparam logic [11:0] CENTRE = 12'h100;
  localparam logic [11:0] WEIGHT = 12'h200;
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

  // make reset-crossing-bench reads the first line of each verdict, sign-off the second
  task automatic finish_bench();
    if (errors == 0) begin
      $display("PASS reset_crossing_tb");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL reset_crossing_tb: %0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    error($sformatf("time-out after %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  // Internal monitors. Sign-off flattens the design in its mutant runs, so its
  // build defines RESET_CROSSING_PORTS_ONLY and the bench judges the ports and
  // the SRAM probes alone.
`ifndef RESET_CROSSING_PORTS_ONLY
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

  // The core reset as the register file sees it (core_reset_active) asserts at
  // any time, and only the response registers s_axi_bresp and s_axi_rresp take
  // it. Every other register that an access changes is judged here: the
  // configuration registers' write decision, the CONTROL pulses into core_clk
  // and the next value of REFUSED_WRITES. The address and data of a write are
  // steady only while its ready is high, and REFUSED_WRITES and its pending
  // count clear with the cfg reset.
  always @(u_dut.u_regs.config_accepted)
    crossing("u_regs.config_accepted", u_dut.u_regs.config_accepted, u_dut.u_regs.write_ready !== 1'b1);

  always @(u_dut.u_regs.control_restart)
    crossing("u_regs.control_restart", u_dut.u_regs.control_restart, 1'b0);

  always @(u_dut.u_regs.control_clear)
    crossing("u_regs.control_clear", u_dut.u_regs.control_clear, 1'b0);

  always @(u_dut.u_regs.refused_next)
    crossing("u_regs.refused_next", u_dut.u_regs.refused_next, u_dut.u_regs.rst_n !== 1'b1);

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
`endif

  // outputs while a reset is low
  always @(negedge core_clk) begin
    if (watching && cfg_rst_n === 1'b0 &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      error($sformatf("AXI awready %b wready %b bvalid %b arready %b rvalid %b during the cfg reset",
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    if (watching && (cfg_rst_n === 1'b0 || core_rst_n === 1'b0) &&
        (up_valid !== 1'b0 || up_tag !== 8'd0 || up_sample !== 20'd0))
      error($sformatf("uplink valid %b tag %h sample %h during a reset", up_valid, up_tag, up_sample));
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

  task automatic axi_read_response(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                   output bit done);
    done = 1'b0;
    data = '0;
    response = OKAY;
    cfg_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int step = 0; step < 8; step++) begin
      tick(2);
      if (s_axi_rvalid === 1'b1) begin
        done = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        handshake_edge = edges;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (!done) error($sformatf("read of %h got no response", address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read_response(address, data, response, done);
    if (done && response !== OKAY)
      error($sformatf("read of %h answered %s", address, response_name(response)));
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
    logic [31:0] refused_before;
    int refused_wanted;
    string reset_name, register_name, sign;

    reset_name = core ? "core" : "cfg";
    register_name = zone_write ? "ZONE_START" : "CONTROL";
    sign = cycle < 0 ? "" : "+";
    episode = $sformatf("%s reset %0.0f ns into cycle H%s%0d of a %s write", reset_name, offset, sign, cycle,
                        register_name);
`ifndef RESET_CROSSING_PORTS_ONLY
    copies_reported = 1'b0;
`endif

    // known start
    write_okay(CONTROL, 32'h10 | OLD_SLOT);
    write_okay(ZONE_START, ZONE_BEFORE);
    axi_read(REFUSED_WRITES, refused_before);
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
      // a CONTROL write is refused at every cfg_clk edge from the first after the
      // core reset falls; the reset itself clears the pointer
      response_wanted = core && drop_time < handshake * PERIOD ? SLVERR : OKAY;
      pointer_wanted = core ? 0 : drop_time > handshake * PERIOD ? NEW_SLOT : OLD_SLOT;
    end
    refused_wanted = !core ? 0 : int'(refused_before) + (response_wanted == SLVERR ? 1 : 0);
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
    axi_read(REFUSED_WRITES, value);
    if (value !== 32'(refused_wanted))
      error($sformatf("REFUSED_WRITES reads %0d, expected %0d", value, refused_wanted));

    // capture
    axi_read(CAPTURE_STATUS, value);
    if (value[25:24] != IDLE) error($sformatf("CAPTURE_STATUS %h, capture not idle", value));
    if (int'(value[1:0]) != pointer_wanted)
      error($sformatf("pointer %0d, expected %0d", value[1:0], pointer_wanted));
`ifndef RESET_CROSSING_PORTS_ONLY
    if (u_dut.u_capture.write_slot[0] !== value[1:0] || u_dut.u_capture.write_slot[1] !== value[1:0])
      error($sformatf("write_slot copies %0d and %0d, CAPTURE_STATUS pointer %0d", u_dut.u_capture.write_slot[0],
                      u_dut.u_capture.write_slot[1], value[1:0]));
`endif
    burst(int'(value[1:0]));
  endtask

  // CONTROL writes and status reads at the edges of a core reset
  // The handshake is at cfg_clk edge H. The core reset falls fall_before ns
  // before H and rises rise_after ns after H (a negative figure rises before H).
  // From the first cfg_clk edge after the fall until the core logic is out of
  // reset, a CONTROL write gets SLVERR, changes nothing and is counted in
  // REFUSED_WRITES, and CAPTURE_STATUS and the core counters read SLVERR with
  // zero data.
  localparam int ACCESS_KINDS = 5;
  logic [11:0] access_address [ACCESS_KINDS] = '{CONTROL, CAPTURE_STATUS, DROPPED_REQUESTS, IGNORED_STROBES,
                                                 DISCARDED_BURSTS};

  task automatic core_reset_at(realtime fall, realtime rise);
    #(fall - $realtime);
    core_rst_n = 1'b0;
    #(rise - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic run_access_episode(int kind, real fall_before, real rise_after);
    int handshake;
    logic [31:0] value, refused_before, data;
    logic [1:0] response;
    bit done;

    episode = $sformatf("core reset %0.1f ns before H, released %0.1f ns %s H, %s %h", fall_before,
                        rise_after < 0.0 ? -rise_after : rise_after, rise_after < 0.0 ? "before" : "after",
                        kind == 0 ? "write of" : "read of", access_address[kind]);

    // known start: capture restarted at OLD_SLOT and idle
    write_okay(CONTROL, 32'h10 | OLD_SLOT);
    tick(SETTLE_CYCLES);
    axi_read(CAPTURE_STATUS, value);
    if (int'(value[1:0]) != OLD_SLOT || value[25:24] != IDLE)
      error($sformatf("CAPTURE_STATUS %h before the episode", value));
    axi_read(REFUSED_WRITES, refused_before);
    tick(4);

    // episode
    cfg_align();
    handshake = edges + 4;
    fork
      core_reset_at(handshake * PERIOD - fall_before, handshake * PERIOD + rise_after);
      if (kind == 0) axi_write(CONTROL, 32'h10 | NEW_SLOT, response, done);
      else axi_read_response(access_address[kind], data, response, done);
    join
    tick(RECOVERY_CYCLES);

    if (!done) error("no response");
    else begin
      if (handshake_edge != handshake)
        error($sformatf("handshake at edge %0d, planned %0d", handshake_edge, handshake));
      if (response !== SLVERR) error($sformatf("answered %s, expected SLVERR", response_name(response)));
      if (kind != 0 && data !== 32'd0) error($sformatf("read data %h, expected zero", data));
    end

    // nothing changed but REFUSED_WRITES; the reset cleared the pointer
    axi_read(CAPTURE_STATUS, value);
    if (int'(value[1:0]) != 0) error($sformatf("pointer %0d after the reset, expected 0", value[1:0]));
    if (value[25:24] != IDLE) error($sformatf("CAPTURE_STATUS %h, capture not idle", value));
    axi_read(REFUSED_WRITES, value);
    if (value !== refused_before + (kind == 0 ? 32'd1 : 32'd0))
      error($sformatf("REFUSED_WRITES reads %0d, expected %0d", value, refused_before + (kind == 0 ? 1 : 0)));
    for (int k = 1; k < ACCESS_KINDS; k++) begin
      axi_read(access_address[k], value);
      if (k > 1 && value !== 32'd0) error($sformatf("%h reads %0d after the reset, expected 0", access_address[k], value));
    end
  endtask

  // points in flight
  // The busy episodes follow the request rules of the interface document:
  // seq_valid is sampled at every core edge, either reset holds requests off
  // from its fall to the third core edge after its release, and a point that a
  // reset abandons stays in flight up to the first core edge after the fall.
  localparam int CFG = 0;
  localparam int CORE = 1;
  localparam int NO_REQUEST = -1000;

  bit modelling = 1'b0;
  int last_accept = NO_REQUEST;
  int busy_first [$];
  int busy_last [$];
  realtime fall_time [2] = '{-1.0, -1.0};
  realtime rise_time [2] = '{-1.0, -1.0};

  function automatic int edge_after(realtime moment);
    return $rtoi(moment / PERIOD) + 1;
  endfunction

  function automatic int cfg_edge_after(realtime moment);
    int core_edge = edge_after(moment);
    return core_edge + core_edge % 2;
  endfunction

  function automatic bit point_reset_active(int core_edge);
    for (int which = CFG; which <= CORE; which++)
      if (fall_time[which] >= 0.0 && fall_time[which] < core_edge * PERIOD &&
          (rise_time[which] < fall_time[which] || core_edge < edge_after(rise_time[which]) + 2))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit point_in_flight(int core_edge);
    foreach (busy_first[i])
      if (busy_first[i] <= core_edge && core_edge <= busy_last[i]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    int core_edge;
    if (modelling) begin
      core_edge = $rtoi($realtime / PERIOD + 0.5);
      if (seq_valid === 1'b1 && !point_reset_active(core_edge) && core_edge - last_accept >= POINT_INTERVAL) begin
        last_accept = core_edge;
        busy_first.push_back(core_edge + 1);
        busy_last.push_back(core_edge + LATENCY);
      end
    end
  end

  // configuration registers as written
  logic [31:0] register_model [logic [11:0]];
  int refused_model = 0;

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == ZONE_START) return 32'h0003_FFFF;
    if (address >= WEIGHT) return 32'h0000_003F;
    return 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] register_wanted(logic [11:0] address);
    return register_model.exists(address) ? register_model[address] : 32'd0;
  endfunction

  task automatic hold_reset(int which, realtime fall, realtime rise);
    int fall_edge;
    #(fall - $realtime);
    if (which == CORE) core_rst_n = 1'b0;
    else cfg_rst_n = 1'b0;
    fall_time[which] = $realtime;
    fall_edge = edge_after(fall_time[which]);
    last_accept = NO_REQUEST;
    foreach (busy_first[i])
      if ((busy_first[i] - 1) * PERIOD < fall_time[which] && busy_last[i] > fall_edge) busy_last[i] = fall_edge;
    if (which == CFG) begin
      register_model.delete();
      refused_model = 0;
    end
    #(rise - $realtime);
    if (which == CORE) core_rst_n = 1'b1;
    else cfg_rst_n = 1'b1;
    rise_time[which] = $realtime;
  endtask

  // write stream
  localparam int WRITES = 9;
  localparam int RESPONSE_CYCLES = 40;

  logic [11:0] plan_address [WRITES];
  logic [31:0] plan_value [WRITES];

  // Handshakes against the core reset: at the first edge after the fall, later
  // in the reset, at the edge that accepts the first request after the
  // release, and one edge after that
  int handshake_kinds [4] = '{default: 0};

  // The valids stay high from the first write to the last, each write
  // following the response of the one before, and through a cfg reset.
  task automatic write_stream(int first_handshake);
    int handshake, expected, waited, fall_edge, accept_edge;
    realtime seen;
    logic [1:0] wanted;

    expected = first_handshake;
    seen = $realtime;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int k = 0; k < WRITES; k++) begin
      s_axi_awaddr = plan_address[k];
      s_axi_wdata = plan_value[k];
      for (waited = 0; s_axi_bvalid === 1'b1 && waited < RESPONSE_CYCLES; waited++) tick();
      for (waited = 0; s_axi_bvalid !== 1'b1 && waited < RESPONSE_CYCLES; waited++) tick();
      if (s_axi_bvalid !== 1'b1) begin
        error($sformatf("write %0d of %h got no response", k, plan_address[k]));
        break;
      end
      handshake = edges;

      // A response pending or a write in progress when the cfg reset falls is
      // lost, and valids held through it are first sampled at the third cfg
      // edge after the release.
      if (fall_time[CFG] > seen) expected = cfg_edge_after(rise_time[CFG]) + 6;
      if (handshake != expected)
        error($sformatf("write %0d of %h handshake at edge %0d, expected %0d", k, plan_address[k], handshake,
                        expected));

      wanted = point_in_flight(handshake) ? SLVERR : OKAY;
      if (s_axi_bresp !== wanted)
        error($sformatf("write %0d of %h at edge %0d answered %s, expected %s", k, plan_address[k], handshake,
                        response_name(s_axi_bresp), response_name(wanted)));
      if (wanted == OKAY) register_model[plan_address[k]] = plan_value[k] & field_mask(plan_address[k]);
      else refused_model++;

      if (fall_time[CORE] >= 0.0) begin
        fall_edge = edge_after(fall_time[CORE]);
        accept_edge = rise_time[CORE] > fall_time[CORE] ? edge_after(rise_time[CORE]) + 2 : edges + 100;
        if (handshake == fall_edge) handshake_kinds[0]++;
        else if (handshake > fall_edge && handshake < accept_edge) handshake_kinds[1]++;
        else if (handshake == accept_edge) handshake_kinds[2]++;
        else if (handshake == accept_edge + 1) handshake_kinds[3]++;
      end
      seen = $realtime;
      expected = handshake + 6;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // Requests every cycle while one reset falls in the cycle that ends at edge
  // H + 6 + shift and rises in the cycle that ends hold edges later, where H is
  // the first handshake of a stream of configuration writes six edges apart
  task automatic run_busy_episode(int which, int shift, real fall_offset, int hold, real rise_offset, int number);
    int first_handshake, fall_edge, rise_edge, other;
    logic [31:0] value, previous;
    string reset_name;

    reset_name = which == CORE ? "core" : "cfg";
    episode = $sformatf("%s reset %0.0f ns into the cycle to H+%0d, released %0.0f ns into the cycle to H+%0d, %s",
                        reset_name, fall_offset, 6 + shift, rise_offset, 6 + shift + hold, "requests every cycle");

    // One ZONE_START write at a position that moves with the episode, then
    // SOURCE, CENTRE and WEIGHT registers that no other write of it uses
    other = 0;
    for (int k = 0; k < WRITES; k++) begin
      if (k == number % WRITES) begin
        plan_address[k] = ZONE_START;
      end else begin
        case (other % 3)
          0: plan_address[k] = SOURCE + 12'(16 * ((3 * number + other) % 12 / 3) + 4 * ((3 * number + other) % 3));
          1: plan_address[k] = CENTRE + 12'(16 * ((3 * number + other) % 48 / 3) + 4 * ((3 * number + other) % 3));
          default: plan_address[k] = WEIGHT + 12'(4 * ((3 * number + other) % 64));
        endcase
        other++;
      end
    end

    // known start, nothing in flight
    // Each value of the stream differs from the one before it and from zero in
    // the register's own bits, so a read-back tells served from refused.
    tick(SETTLE_CYCLES);
    foreach (plan_address[k]) begin
      previous = random32();
      write_okay(plan_address[k], previous);
      register_model[plan_address[k]] = previous & field_mask(plan_address[k]);
      do plan_value[k] = random32();
      while ((plan_value[k] & field_mask(plan_address[k])) == 32'd0 ||
             ((plan_value[k] ^ previous) & field_mask(plan_address[k])) == 32'd0);
    end
    axi_read(REFUSED_WRITES, value);
    refused_model = value;

    // requests every cycle
    busy_first.delete();
    busy_last.delete();
    last_accept = NO_REQUEST;
    fall_time = '{-1.0, -1.0};
    rise_time = '{-1.0, -1.0};
    modelling = 1'b1;
    seq_valid = 1'b1;
    tick(SETTLE_CYCLES);

    // episode
    cfg_align();
    first_handshake = edges + 4;
    fall_edge = first_handshake + 6 + shift;
    rise_edge = fall_edge + hold;
    fork
      hold_reset(which, (fall_edge - 1) * PERIOD + fall_offset, (rise_edge - 1) * PERIOD + rise_offset);
      write_stream(first_handshake);
    join
    seq_valid = 1'b0;
    tick(LATENCY + 4);
    modelling = 1'b0;

    // read-back
    foreach (plan_address[k]) begin
      axi_read(plan_address[k], value);
      if (value !== register_wanted(plan_address[k]))
        error($sformatf("register %h reads %h, expected %h", plan_address[k], value, register_wanted(plan_address[k])));
    end
    axi_read(REFUSED_WRITES, value);
    if (value !== 32'(refused_model))
      error($sformatf("REFUSED_WRITES reads %0d, expected %0d", value, refused_model));
  endtask

  initial begin
    real offsets [4] = '{1.0, 3.0, 6.0, 9.0};
    real access_falls [8] = '{1.4, 3.0, 5.0, 9.0, 11.0, 15.0, 19.0, 19.5};
    int episodes = 0;

    tick(6);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tick(20);
    watching = 1'b1;

    // cfg_rst_n, then core_rst_n
    for (int core = 0; core < 2; core++) begin
      foreach (offsets[i]) begin
        for (int cycle = -2; cycle <= 1; cycle++) begin
          run_episode(core[0], 1'b0, cycle, offsets[i]);
          episodes++;
        end
        for (int cycle = -2; cycle <= 0; cycle++) begin
          run_episode(core[0], 1'b1, cycle, offsets[i]);
          episodes++;
        end
      end
    end

    // A CONTROL write and each status read with the core reset falling in
    // either core cycle before its handshake edge, held 80 ns after it, and
    // once with a short reset that ends before the edge
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      foreach (access_falls[i]) begin
        run_access_episode(kind, access_falls[i], 80.0);
        episodes++;
      end
      run_access_episode(kind, 14.0, -0.5);
      episodes++;
    end

    // Requests every cycle through cfg_rst_n, then core_rst_n. The release
    // moves with both loops so that it meets the writes in every phase.
    for (int which = CFG; which <= CORE; which++) begin
      for (int shift = 0; shift < 6; shift++) begin
        foreach (offsets[i]) begin
          run_busy_episode(which, shift, offsets[i], 6 + (shift + i) % 6, offsets[(i + 2) % 4], episodes);
          episodes++;
        end
      end
    end

    episode = "end";
    if (handshake_kinds[0] == 0 || handshake_kinds[1] == 0 || handshake_kinds[2] == 0 || handshake_kinds[3] == 0)
      error($sformatf("core reset write handshakes by kind %0d, %0d, %0d and %0d, expected some of each",
                      handshake_kinds[0], handshake_kinds[1], handshake_kinds[2], handshake_kinds[3]));
    $display("INFO core reset write handshakes: %0d at the first edge, %0d later in the reset, %0d at the accepting edge, %0d after it",
             handshake_kinds[0], handshake_kinds[1], handshake_kinds[2], handshake_kinds[3]);
    if (attached != '1) error($sformatf("probes found on banks %b only", attached));
    $display("INFO %0d episodes, %0d core cycles", episodes, edges);
`ifndef RESET_CROSSING_PORTS_ONLY
    foreach (edge_changes[signal]) $display("INFO %s changed at %0d clock edges", signal, edge_changes[signal]);
`endif
    finish_bench();
  end

endmodule
