`timescale 1ns/1ps

// Constants, register map and arithmetic shared by the testbench and its scoreboard
package rtb_tb_pkg;

  // DISTANCE_UNITS = 3
  localparam int INTERVAL = 8;
  localparam int LATENCY = 27;
  localparam int FIRST_READ = 12;

  localparam int CHANNELS = 16;
  localparam int SLOTS = 4;
  localparam int SAMPLES = 256;
  localparam int COUNTER_MAX = 65535;

  localparam logic [31:0] ID_VALUE = 32'h4A52_0001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [1:0] SYNC = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] BURST = 2'd2;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_CAPTURE_STATUS = 12'h008;
  localparam logic [11:0] REG_DROPPED_REQUESTS = 12'h00C;
  localparam logic [11:0] REG_IGNORED_STROBES = 12'h010;
  localparam logic [11:0] REG_DISCARDED_BURSTS = 12'h014;
  localparam logic [11:0] REG_REFUSED_WRITES = 12'h018;
  localparam logic [11:0] REG_ZONE_START = 12'h01C;

  // CONTROL fields
  localparam int CONTROL_RESTART = 4;
  localparam int CONTROL_CLEAR = 8;

  // Counter index, also the order of the counter registers
  localparam int DROPPED = 0;
  localparam int IGNORED = 1;
  localparam int DISCARDED = 2;
  localparam int REFUSED = 3;

  function automatic logic [11:0] source_address(int event_index, int axis);
    return 12'h040 + 12'(16 * event_index + 4 * axis);
  endfunction

  function automatic logic [11:0] centre_address(int channel, int axis);
    return 12'h100 + 12'(16 * channel + 4 * axis);
  endfunction

  function automatic logic [11:0] weight_address(int event_index, int channel);
    return 12'h200 + 12'(4 * (16 * event_index + channel));
  endfunction

  // Configuration register kind at an address (0 none, 1 zone start, 2 source,
  // 3 centre, 4 weight), with index and axis as in the register map
  function automatic int config_kind(logic [11:0] address, output int index, output int axis);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    index = 0;
    axis = 0;
    if (word == REG_ZONE_START) return 1;
    if (word >= 12'h040 && word < 12'h080 && word[3:2] != 2'd3) begin
      index = int'(word[5:4]);
      axis = int'(word[3:2]);
      return 2;
    end
    if (word >= 12'h100 && word < 12'h200 && word[3:2] != 2'd3) begin
      index = int'(word[7:4]);
      axis = int'(word[3:2]);
      return 3;
    end
    if (word >= 12'h200 && word < 12'h300) begin
      index = int'(word[7:6]);
      axis = int'(word[5:2]);
      return 4;
    end
    return 0;
  endfunction

  function automatic longint isqrt(longint value);
    longint root, bit_value;
    root = 0;
    bit_value = 64'd1 << 34;
    while (bit_value > value) bit_value >>= 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  function automatic int distance(int x, int y, int z, int qx, int qy, int qz);
    longint dx, dy, dz;
    dx = longint'(x - qx);
    dy = longint'(y - qy);
    dz = longint'(z - qz);
    return int'(isqrt(dx * dx + dy * dy + dz * dz));
  endfunction

  // S / 32 rounded half to even
  function automatic int round_sum(longint total);
    longint quotient, remainder;
    quotient = total >>> 5;
    remainder = total - 32 * quotient;
    if (remainder > 16) return int'(quotient + 1);
    if (remainder == 16) return int'(quotient + (quotient & 1));
    return int'(quotient);
  endfunction

  function automatic int sext16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sext10(logic [9:0] value);
    return int'(signed'(value));
  endfunction

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Distances and configuration of a request as accepted
  class RtbPoint;
    int cycle;
    logic [7:0] tag;
    int tx[SLOTS];
    int rx[CHANNELS];
    int zone;
    int weight[SLOTS][CHANNELS];
    longint total;

    function new(int cycle, logic [7:0] tag);
      this.cycle = cycle;
      this.tag = tag;
      this.zone = 0;
      this.total = 0;
      foreach (tx[e]) tx[e] = 0;
      foreach (rx[c]) rx[c] = 0;
      foreach (weight[e, c]) weight[e][c] = 0;
    endfunction
  endclass

endpackage

// Cycle-level reference of jalori_rtb that predicts and checks every output at its ports
module rtb_scoreboard
  import rtb_tb_pkg::*;
(
  input logic         sample,
  input int           cycle,
  input logic         enable,
  input logic         cfg_clk,
  input logic         core_rst_n,
  input logic         cfg_rst_n,
  input logic [159:0] adc_data,
  input logic         adc_strobe,
  input logic [15:0]  seq_x,
  input logic [15:0]  seq_y,
  input logic [15:0]  seq_z,
  input logic [7:0]   seq_tag,
  input logic         seq_valid,
  input logic [19:0]  up_sample,
  input logic [7:0]   up_tag,
  input logic         up_valid,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [7:0]   scan_out
);

  typedef struct packed {
    logic [1:0] state;
    logic [3:0] quiet;
    logic [1:0] pointer;
    logic [3:0] flags;
    logic [8:0] count;
    logic       overlong;
    logic [1:0] slot;
  } capture_t;

  localparam capture_t CAPTURE_RESET = '0;

  // Edges since release, per reset and clock
  int sync_core_core, sync_cfg_core, sync_core_cfg, sync_cfg_cfg;

  // Configuration
  int zone_start;
  int source[SLOTS][3];
  int centre[CHANNELS][3];
  int weight[SLOTS][CHANNELS];

  // Counters, with their values after each of the last eight edges
  int counter[4];
  int counter_history[4][8];

  // Capture, as it stands after this edge and after the two before
  capture_t capture, capture_1, capture_2;
  int burst_last;
  logic signed [9:0] buffer[CHANNELS][SAMPLES];
  logic signed [9:0] memory[SLOTS][CHANNELS][SAMPLES];
  bit restart_now, restart_hold, clear_now;
  int restart_slot;

  // Points
  RtbPoint flight[$];
  int accepted[$];
  int issued[$];
  int last_accept;
  bit any_accept;

  // Expected outputs of the next cycle
  bit expect_valid;
  logic [7:0] expect_tag;
  logic [19:0] expect_sample;
  bit expect_awready, expect_bvalid, expect_arready, expect_rvalid;
  logic [1:0] expect_bresp, expect_rresp;
  logic [31:0] expect_rdata;
  int read_kind;            // 0 exact, 1 capture status, 2 counter
  capture_t read_status[2];
  int read_counter[4];

  // Figures and stimulus coverage, read by the tests
  int latency_min, latency_max, pulses;
  int accepted_total, dropped_total, checked_cycles;
  int cover_used, cover_invalid, cover_collide, cover_negative, cover_beyond, cover_nonzero;
  int cover_n0, cover_f0, cover_f7, cover_max_total, cover_ties;
  bit [63:0] cover_n253, cover_n254;
  int write_handshakes, read_handshakes, refused_seen;

  initial begin
    sync_core_core = 0;
    sync_cfg_core = 0;
    sync_core_cfg = 0;
    sync_cfg_cfg = 0;
    clear_configuration();
    foreach (counter[k]) counter[k] = 0;
    foreach (counter_history[k, i]) counter_history[k][i] = 0;
    capture = CAPTURE_RESET;
    capture_1 = CAPTURE_RESET;
    capture_2 = CAPTURE_RESET;
    burst_last = 0;
    foreach (buffer[c, i]) buffer[c][i] = '0;
    foreach (memory[e, c, i]) memory[e][c][i] = '0;
    restart_now = 0;
    restart_hold = 0;
    clear_now = 0;
    restart_slot = 0;
    last_accept = 0;
    any_accept = 0;
    expect_valid = 0;
    expect_tag = '0;
    expect_sample = '0;
    expect_awready = 0;
    expect_bvalid = 0;
    expect_arready = 0;
    expect_rvalid = 0;
    expect_bresp = OKAY;
    expect_rresp = OKAY;
    expect_rdata = '0;
    read_kind = 0;
    read_status[0] = CAPTURE_RESET;
    read_status[1] = CAPTURE_RESET;
    foreach (read_counter[k]) read_counter[k] = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    pulses = 0;
    accepted_total = 0;
    dropped_total = 0;
    checked_cycles = 0;
    cover_used = 0;
    cover_invalid = 0;
    cover_collide = 0;
    cover_negative = 0;
    cover_beyond = 0;
    cover_nonzero = 0;
    cover_n0 = 0;
    cover_f0 = 0;
    cover_f7 = 0;
    cover_max_total = 0;
    cover_ties = 0;
    cover_n253 = '0;
    cover_n254 = '0;
    write_handshakes = 0;
    read_handshakes = 0;
    refused_seen = 0;
  end

  function automatic void clear_configuration();
    zone_start = 0;
    foreach (source[e, a]) source[e][a] = 0;
    foreach (centre[c, a]) centre[c][a] = 0;
    foreach (weight[e, c]) weight[e][c] = 0;
  endfunction

  function automatic void count_event(int index);
    if (counter[index] < COUNTER_MAX) counter[index]++;
  endfunction

  // True from the third edge after the release of a reset
  function automatic bit served(ref int edges, input logic level);
    bit result;
    if (!level) begin
      edges = 0;
      return 0;
    end
    result = edges >= 2;
    if (edges < 2) edges++;
    return result;
  endfunction

  function automatic bit in_flight(int edge_number);
    foreach (accepted[i])
      if (accepted[i] + 1 <= edge_number && edge_number <= accepted[i] + LATENCY) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] status_word(capture_t state);
    return {6'b0, state.state, 6'b0, state.overlong, state.count, state.flags, 2'b0, state.pointer};
  endfunction

  // Register reads and writes at a cfg_clk edge

  function automatic void register_read(logic [11:0] address, bit core_served);
    int kind, index, axis;
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    read_kind = 0;
    expect_rresp = OKAY;
    expect_rdata = '0;
    kind = config_kind(address, index, axis);
    case (kind)
      1: expect_rdata = 32'(zone_start);
      2: expect_rdata = {16'b0, 16'(source[index][axis])};
      3: expect_rdata = {16'b0, 16'(centre[index][axis])};
      4: expect_rdata = 32'(weight[index][axis]);
      default: begin
        if (word == REG_ID) begin
          expect_rdata = ID_VALUE;
        end else if (word == REG_CONTROL) begin
          expect_rdata = '0;
        end else if (word == REG_REFUSED_WRITES) begin
          read_kind = 2;
          for (int k = 0; k < 4; k++) read_counter[k] = counter_history[REFUSED][(cycle - 1 - k) & 7];
        end else if (word == REG_CAPTURE_STATUS || word == REG_DROPPED_REQUESTS
                     || word == REG_IGNORED_STROBES || word == REG_DISCARDED_BURSTS) begin
          if (!core_served) begin
            expect_rresp = SLVERR;
          end else if (word == REG_CAPTURE_STATUS) begin
            read_kind = 1;
            read_status[0] = capture_2;
            read_status[1] = capture_1;
          end else begin
            read_kind = 2;
            for (int k = 0; k < 4; k++)
              read_counter[k] = counter_history[int'(word - REG_DROPPED_REQUESTS) >> 2][(cycle - 1 - k) & 7];
          end
        end else begin
          expect_rresp = SLVERR;
        end
      end
    endcase
  endfunction

  function automatic logic [1:0] register_write(logic [11:0] address, logic [31:0] data,
                                                logic [3:0] strobes, bit core_served);
    int kind, index, axis;
    logic [11:0] word;
    bit refused;
    word = {address[11:2], 2'b00};
    kind = config_kind(address, index, axis);
    refused = strobes != 4'hF;
    if (kind != 0) refused |= in_flight(cycle);
    else if (word == REG_CONTROL) refused |= !core_served;
    else refused = 1;
    if (refused) begin
      count_event(REFUSED);
      refused_seen++;
      return SLVERR;
    end
    case (kind)
      1: zone_start = int'(data[17:0]);
      2: source[index][axis] = sext16(data[15:0]);
      3: centre[index][axis] = sext16(data[15:0]);
      4: weight[index][axis] = int'(data[5:0]);
      default: begin
        if (data[CONTROL_RESTART]) begin
          restart_now = 1;
          restart_slot = int'(data[1:0]);
        end
        if (data[CONTROL_CLEAR]) clear_now = 1;
      end
    endcase
    return OKAY;
  endfunction

  function automatic void axi_edge(bit cfg_served, bit core_served);
    bit write_done, read_done, write_pending, read_pending;
    if (!cfg_served) begin
      expect_awready = 0;
      expect_bvalid = 0;
      expect_arready = 0;
      expect_rvalid = 0;
      return;
    end
    write_done = expect_awready;
    read_done = expect_arready;
    write_pending = expect_bvalid;
    read_pending = expect_rvalid;
    if (write_done && !(s_axi_awvalid && s_axi_wvalid))
      bench_fail($sformatf("cycle %0d: bench dropped AWVALID or WVALID before its handshake", cycle));
    if (read_done && !s_axi_arvalid)
      bench_fail($sformatf("cycle %0d: bench dropped ARVALID before its handshake", cycle));

    // Read before write, so a read of the register written at this edge sees the old value
    if (read_done) begin
      register_read(s_axi_araddr, core_served);
      read_handshakes++;
    end
    if (write_done) begin
      expect_bresp = register_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, core_served);
      write_handshakes++;
    end

    expect_bvalid = write_done || (write_pending && !s_axi_bready);
    expect_rvalid = read_done || (read_pending && !s_axi_rready);
    expect_awready = s_axi_awvalid && s_axi_wvalid && !write_pending && !write_done;
    expect_arready = s_axi_arvalid && !read_pending && !read_done;
  endfunction

  // Capture at a core edge

  function automatic void capture_edge(bit core_served, bit counting);
    if (!core_served) begin
      capture = CAPTURE_RESET;
      return;
    end
    // The restart acts at the edge after its handshake, so the cycle
    // ending there is not a quiet cycle of the sync that follows
    if (restart_now) begin
      capture.state = SYNC;
      capture.quiet = '0;
      capture.pointer = 2'(restart_slot);
      capture.count = '0;
      capture.overlong = 0;
      return;
    end
    if (restart_hold) begin
      capture.quiet = '0;
      return;
    end
    case (capture.state)
      SYNC: begin
        capture.quiet = adc_strobe ? 4'd0 : capture.quiet + 4'd1;
        if (capture.quiet == 4'd8) capture.state = IDLE;
      end
      IDLE: begin
        if (adc_strobe) begin
          capture.state = BURST;
          capture.slot = capture.pointer;
          capture.flags[capture.pointer] = 1'b0;
          capture.count = 9'd1;
          capture.overlong = 0;
          burst_last = cycle;
          for (int c = 0; c < CHANNELS; c++) buffer[c][0] = adc_data[10*c +: 10];
        end
      end
      default: begin
        if (adc_strobe) begin
          if (cycle - burst_last <= 3) begin
            if (counting) count_event(IGNORED);
          end else begin
            if (capture.count < 9'(SAMPLES)) begin
              for (int c = 0; c < CHANNELS; c++) buffer[c][capture.count] = adc_data[10*c +: 10];
              capture.count++;
            end else begin
              capture.overlong = 1;
            end
            burst_last = cycle;
          end
        end else if (cycle - burst_last == 8) begin
          if (capture.count == 9'(SAMPLES) && !capture.overlong) begin
            capture.flags[capture.slot] = 1'b1;
            for (int c = 0; c < CHANNELS; c++)
              for (int i = 0; i < SAMPLES; i++) memory[capture.slot][c][i] = buffer[c][i];
          end else if (counting) begin
            count_event(DISCARDED);
          end
          capture.pointer = capture.pointer + 2'd1;
          capture.state = IDLE;
          capture.count = '0;
          capture.overlong = 0;
        end
      end
    endcase
  endfunction

  // Request acceptance at a core edge

  function automatic void request_edge(bit served_now);
    RtbPoint point;
    int x, y, z;
    if (!seq_valid || !served_now) return;
    if (any_accept && cycle - last_accept < INTERVAL) begin
      count_event(DROPPED);
      dropped_total++;
      return;
    end
    any_accept = 1;
    last_accept = cycle;
    accepted_total++;
    point = new(cycle, seq_tag);
    x = sext16(seq_x);
    y = sext16(seq_y);
    z = sext16(seq_z);
    for (int e = 0; e < SLOTS; e++)
      point.tx[e] = distance(x, y, z, source[e][0], source[e][1], source[e][2]);
    for (int c = 0; c < CHANNELS; c++)
      point.rx[c] = distance(x, y, z, centre[c][0], centre[c][1], centre[c][2]);
    point.zone = zone_start;
    foreach (weight[e, c]) point.weight[e][c] = weight[e][c];
    flight.push_back(point);
    accepted.push_back(cycle);
    issued.push_back(cycle);
  endfunction

  // One read of a point, event j mod 4 on channels 8 (j div 4) to 8 (j div 4) + 7
  function automatic void point_read(RtbPoint point, int read_index, bit slot_valid);
    int event_index, delay, n, f, channel, interpolated;
    event_index = read_index % 4;
    for (int k = 0; k < 8; k++) begin
      channel = 8 * (read_index / 4) + k;
      delay = point.tx[event_index] + point.rx[channel] - point.zone;
      n = delay >>> 3;
      f = delay & 7;
      if (delay < 0) cover_negative++;
      if (n > 254) cover_beyond++;
      if (n < 0 || n > 254) continue;
      if (!slot_valid) begin
        cover_invalid++;
        if (capture.state == BURST && capture.slot == 2'(event_index)
            && n + 3 >= int'(capture.count) && n <= int'(capture.count) + 1)
          cover_collide++;
        continue;
      end
      interpolated = (8 - f) * sext10(memory[event_index][channel][n])
                     + f * sext10(memory[event_index][channel][n + 1]);
      point.total += longint'(point.weight[event_index][channel] * interpolated);
      cover_used++;
      if (point.weight[event_index][channel] != 0 && interpolated != 0) cover_nonzero++;
      if (n == 0) cover_n0++;
      if (f == 0) cover_f0++;
      if (f == 7) cover_f7++;
      if (n == 253) cover_n253[16 * event_index + channel] = 1'b1;
      if (n == 254) cover_n254[16 * event_index + channel] = 1'b1;
    end
  endfunction

  // Checks of the cycle that ends at the coming edge

  function automatic void check_outputs();
    int latency;
    bit found;
    if (up_valid === 1'b1) begin
      if (issued.size() == 0)
        bench_fail($sformatf("cycle %0d: up_valid with no accepted request", cycle));
      latency = cycle - issued.pop_front();
      if (latency != LATENCY)
        bench_fail($sformatf("cycle %0d: latency %0d, expected %0d", cycle, latency, LATENCY));
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      pulses++;
    end
    if (up_valid !== expect_valid)
      bench_fail($sformatf("cycle %0d: up_valid %b, expected %b", cycle, up_valid, expect_valid));
    if (up_tag !== expect_tag)
      bench_fail($sformatf("cycle %0d: up_tag %h, expected %h", cycle, up_tag, expect_tag));
    if (up_sample !== expect_sample)
      bench_fail($sformatf("cycle %0d: up_sample %0d, expected %0d", cycle,
                           $signed(up_sample), $signed(expect_sample)));

    if (s_axi_awready !== expect_awready || s_axi_wready !== expect_awready)
      bench_fail($sformatf("cycle %0d: awready %b wready %b, expected %b", cycle,
                           s_axi_awready, s_axi_wready, expect_awready));
    if (s_axi_bvalid !== expect_bvalid)
      bench_fail($sformatf("cycle %0d: bvalid %b, expected %b", cycle, s_axi_bvalid, expect_bvalid));
    if (expect_bvalid && s_axi_bresp !== expect_bresp)
      bench_fail($sformatf("cycle %0d: bresp %0d, expected %0d", cycle, s_axi_bresp, expect_bresp));
    if (s_axi_arready !== expect_arready)
      bench_fail($sformatf("cycle %0d: arready %b, expected %b", cycle, s_axi_arready, expect_arready));
    if (s_axi_rvalid !== expect_rvalid)
      bench_fail($sformatf("cycle %0d: rvalid %b, expected %b", cycle, s_axi_rvalid, expect_rvalid));
    if (!expect_rvalid) return;
    if (s_axi_rresp !== expect_rresp)
      bench_fail($sformatf("cycle %0d: rresp %0d, expected %0d", cycle, s_axi_rresp, expect_rresp));
    case (read_kind)
      0: if (s_axi_rdata !== expect_rdata)
        bench_fail($sformatf("cycle %0d: rdata %h, expected %h", cycle, s_axi_rdata, expect_rdata));
      1: begin
        if (s_axi_rdata[1:0] !== read_status[0].pointer || s_axi_rdata[7:4] !== read_status[0].flags
            || (s_axi_rdata[16:8] !== read_status[0].count && s_axi_rdata[16:8] !== read_status[1].count)
            || (s_axi_rdata[17] !== read_status[0].overlong && s_axi_rdata[17] !== read_status[1].overlong)
            || (s_axi_rdata[25:24] !== read_status[0].state && s_axi_rdata[25:24] !== read_status[1].state)
            || s_axi_rdata[31:26] !== '0 || s_axi_rdata[23:18] !== '0 || s_axi_rdata[3:2] !== '0)
          bench_fail($sformatf("cycle %0d: CAPTURE_STATUS %h, expected %h (or %h)", cycle,
                               s_axi_rdata, status_word(read_status[0]), status_word(read_status[1])));
      end
      default: begin
        found = 0;
        foreach (read_counter[k]) if (s_axi_rdata === 32'(read_counter[k])) found = 1;
        if (!found)
          bench_fail($sformatf("cycle %0d: counter %h, expected one of %h %h %h %h", cycle, s_axi_rdata,
                               read_counter[0], read_counter[1], read_counter[2], read_counter[3]));
      end
    endcase
  endfunction

  // Model step at the coming edge

  function automatic void advance();
    bit core_served, cfg_served, counting, next_valid;
    bit cfg_edge;
    int read_index;

    core_served = served(sync_core_core, core_rst_n);
    cfg_served = served(sync_cfg_core, cfg_rst_n);
    capture_2 = capture_1;
    capture_1 = capture;
    restart_now = 0;
    clear_now = 0;

    // cfg_clk is low just before each of its rising edges
    cfg_edge = cfg_clk === 1'b0;
    if (cfg_edge) begin
      bit cfg_served_cfg, core_served_cfg;
      cfg_served_cfg = served(sync_cfg_cfg, cfg_rst_n);
      core_served_cfg = served(sync_core_cfg, core_rst_n);
      axi_edge(cfg_served_cfg, core_served_cfg);
    end

    counting = core_served && cfg_served;
    if (!counting) begin
      counter[DROPPED] = 0;
      counter[IGNORED] = 0;
      counter[DISCARDED] = 0;
    end
    if (clear_now) foreach (counter[k]) counter[k] = 0;

    capture_edge(core_served, counting);
    restart_hold = restart_now && core_served;
    request_edge(core_served && cfg_served);

    // Reads see the valid flags as they read in this cycle
    next_valid = 0;
    foreach (flight[i]) begin
      read_index = cycle - flight[i].cycle - FIRST_READ;
      if (read_index >= 0 && read_index < 8)
        point_read(flight[i], read_index, capture_2.flags[read_index % 4]);
      if (cycle + 1 == flight[i].cycle + LATENCY) begin
        next_valid = 1;
        expect_tag = flight[i].tag;
        expect_sample = 20'(round_sum(flight[i].total));
        if (flight[i].total > longint'(cover_max_total)) cover_max_total = int'(flight[i].total);
        if ((flight[i].total & 31) == 16) cover_ties++;
      end
    end
    expect_valid = next_valid;
    while (flight.size() != 0 && flight[0].cycle + LATENCY <= cycle + 1) void'(flight.pop_front());
    while (accepted.size() != 0 && accepted[0] + LATENCY < cycle + 1) void'(accepted.pop_front());

    foreach (counter[k]) counter_history[k][cycle & 7] = counter[k];
  endfunction

  always @(posedge sample) begin
    // Either reset acts at once on the point outputs, cfg_rst_n on the AXI outputs
    if (!core_rst_n || !cfg_rst_n) begin
      expect_valid = 0;
      expect_tag = '0;
      expect_sample = '0;
      flight.delete();
      accepted.delete();
      issued.delete();
    end
    if (!cfg_rst_n) begin
      clear_configuration();
      foreach (counter[k]) counter[k] = 0;
      expect_awready = 0;
      expect_bvalid = 0;
      expect_arready = 0;
      expect_rvalid = 0;
    end
    if (enable) begin
      check_outputs();
      checked_cycles++;
    end
    advance();
  end

endmodule

// Self-checking top-level testbench of jalori_rtb. Each run (+test=NAME) drives the
// ports from a few concurrent drivers, all acting on falling core_clk edges, while
// rtb_scoreboard predicts every output of every cycle from the interface rules.
// The model run also replays vectors written by the Python reference model.
module jalori_rtb_tb;
  import rtb_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DISCARD_WATCHDOG_CYCLES = 45000;
  localparam int DISCARD_BURSTS = 4096;
  localparam int MODEL_EVENTS = 4096;
  localparam int MODEL_PULSES = 2048;
  localparam int MODEL_CONFIG = 256;

  // Clocks
  real period_ns;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b1;
  logic sample = 1'b0;
  int cyc = 1;
  logic checks_on = 1'b0;

  // DUT ports
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [159:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  logic [15:0] seq_x = '0;
  logic [15:0] seq_y = '0;
  logic [15:0] seq_z = '0;
  logic [7:0] seq_tag = '0;
  logic seq_valid = 1'b0;
  wire [19:0] up_sample;
  wire [7:0] up_tag;
  wire up_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  jalori_rtb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .adc_data(adc_data), .adc_strobe(adc_strobe),
    .seq_x(seq_x), .seq_y(seq_y), .seq_z(seq_z), .seq_tag(seq_tag), .seq_valid(seq_valid),
    .up_sample(up_sample), .up_tag(up_tag), .up_valid(up_valid),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  rtb_scoreboard sb (
    .sample(sample), .cycle(cyc), .enable(checks_on), .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n), .adc_data(adc_data), .adc_strobe(adc_strobe),
    .seq_x(seq_x), .seq_y(seq_y), .seq_z(seq_z), .seq_tag(seq_tag), .seq_valid(seq_valid),
    .up_sample(up_sample), .up_tag(up_tag), .up_valid(up_valid),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .scan_out(scan_out)
  );

  // Edge k at k periods, sampling a tenth of a period before each rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    #(period_ns * 0.5);
    forever begin
      #(period_ns * 0.4) sample = 1'b1;
      #(period_ns * 0.1);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      sample = 1'b0;
      cyc++;
      #(period_ns * 0.5) core_clk = 1'b0;
    end
  end

  // Outputs of the cycle that ended at the last rising edge
  logic seen_awready = 1'b0, seen_wready = 1'b0, seen_bvalid = 1'b0;
  logic seen_arready = 1'b0, seen_rvalid = 1'b0;
  logic [1:0] seen_bresp = '0, seen_rresp = '0;
  logic [31:0] seen_rdata = '0;

  always @(posedge sample) begin
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
  end

  // Output spacing in the sustained stretch
  bit measure_on = 0;
  int measure_first = 0, measure_last = 0, measure_count = 0;

  always @(posedge sample) begin
    if (measure_on && up_valid === 1'b1) begin
      if (measure_count == 0) measure_first = cyc;
      measure_last = cyc;
      measure_count++;
    end
  end

  // Random numbers from xorshift64*, seeded per run
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    return 32'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [159:0] random_adc();
    logic [159:0] word;
    logic [9:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      value = 10'(random32());
      case (random32() % 16)
        0: value = 10'h200;
        1: value = 10'h1FF;
        default: ;
      endcase
      word[10*c +: 10] = value;
    end
    return word;
  endfunction

  // Cycle steps. Every test process sits just after a falling core_clk edge.

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic at_cycle(int target);
    if (cyc > target) bench_fail($sformatf("stimulus scheduled for cycle %0d at cycle %0d", target, cyc));
    while (cyc < target) tick();
  endtask

  // Next falling edge that follows a cfg_clk rising edge
  task automatic cfg_align();
    while (cfg_clk !== 1'b1) tick();
  endtask

  task automatic cfg_tick();
    tick();
    cfg_align();
  endtask

  task automatic align_even();
    if (cyc % 2 != 0) tick();
  endtask

  // ADC driver

  bit adc_junk = 1;
  int strobe_count = 0;

  task automatic strobe(logic [159:0] data);
    adc_strobe = 1'b1;
    adc_data = data;
    strobe_count++;
    tick();
    adc_strobe = 1'b0;
    if (adc_junk) adc_data = random_adc();
  endtask

  // Strobes every gap cycles, returning one cycle after the last
  task automatic burst(int samples, int gap = 4);
    for (int i = 0; i < samples; i++) begin
      strobe(random_adc());
      if (i != samples - 1) tick(gap - 1);
    end
  endtask

  task automatic burst_random(int samples, int extra_percent);
    for (int i = 0; i < samples; i++) begin
      strobe(random_adc());
      if (i == samples - 1) break;
      if (random_range(0, 99) < extra_percent) begin
        // Ignored strobe 1 to 3 cycles after the last accepted one
        int early;
        early = random_range(1, 3);
        tick(early - 1);
        strobe(random_adc());
        tick(random_range(4, 8) - early - 1);
      end else begin
        tick(random_range(4, 8) - 1);
      end
    end
  endtask

  // Sequencer driver

  task automatic request(int x, int y, int z, logic [7:0] tag);
    seq_valid = 1'b1;
    seq_x = 16'(x);
    seq_y = 16'(y);
    seq_z = 16'(z);
    seq_tag = tag;
    tick();
    seq_valid = 1'b0;
    seq_x = 16'(random32());
    seq_y = 16'(random32());
    seq_z = 16'(random32());
    seq_tag = 8'(random32());
  endtask

  task automatic request_at(int target, int x, int y, int z, logic [7:0] tag);
    at_cycle(target);
    request(x, y, z, tag);
  endtask

  // AXI4-Lite master

  int write_edge = 0, read_edge = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobes = 4'hF, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    int step, waited;
    bit aw_done, w_done;
    cfg_align();
    aw_done = 0;
    w_done = 0;
    step = 0;
    response = 2'bxx;
    s_axi_bready = b_delay == 0;
    while (!aw_done || !w_done) begin
      if (!aw_done && step == aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!w_done && step == w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
      end
      cfg_tick();
      step++;
      if (s_axi_awvalid && seen_awready) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(random32());
      end
      if (s_axi_wvalid && seen_wready) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random32();
        s_axi_wstrb = 4'(random32());
      end
      if (step > 200) bench_fail($sformatf("cycle %0d: AXI write handshake timed out", cyc));
    end
    write_edge = cyc - 1;
    waited = 0;
    forever begin
      s_axi_bready = waited >= b_delay;
      cfg_tick();
      if (cfg_rst_n !== 1'b1) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (seen_bvalid && s_axi_bready) break;
      if (seen_bvalid) waited++;
      if (++step > 400) bench_fail($sformatf("cycle %0d: AXI write response timed out", cyc));
    end
    response = seen_bresp;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ar_delay = 0, input int r_delay = 0);
    int step, waited;
    cfg_align();
    step = 0;
    response = 2'bxx;
    data = 'x;
    s_axi_rready = r_delay == 0;
    forever begin
      if (step == ar_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
      end
      cfg_tick();
      step++;
      if (s_axi_arvalid && seen_arready) break;
      if (step > 200) bench_fail($sformatf("cycle %0d: AXI read handshake timed out", cyc));
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random32());
    read_edge = cyc - 1;
    waited = 0;
    forever begin
      s_axi_rready = waited >= r_delay;
      cfg_tick();
      if (cfg_rst_n !== 1'b1) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (seen_rvalid && s_axi_rready) break;
      if (seen_rvalid) waited++;
      if (++step > 400) bench_fail($sformatf("cycle %0d: AXI read response timed out", cyc));
    end
    response = seen_rresp;
    data = seen_rdata;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_response(logic [1:0] response, logic [1:0] wanted, string what);
    if (response !== wanted)
      bench_fail($sformatf("cycle %0d: %s answered %0d, expected %0d", cyc, what, response, wanted));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] wanted = OKAY);
    logic [1:0] response;
    axi_write(address, data, response);
    expect_response(response, wanted, $sformatf("write of %h", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] wanted = OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    expect_response(response, wanted, $sformatf("read of %h", address));
  endtask

  task automatic read_only(logic [11:0] address, logic [1:0] wanted = OKAY);
    logic [31:0] data;
    read_register(address, data, wanted);
  endtask

  // Write handshake completing at a given cfg_clk edge, with the slave idle
  task automatic write_at(int handshake_edge, logic [11:0] address, logic [31:0] data,
                          logic [1:0] wanted = OKAY);
    logic [1:0] response;
    at_cycle(handshake_edge - 3);
    axi_write(address, data, response);
    if (write_edge != handshake_edge)
      bench_fail($sformatf("write handshake at edge %0d, planned %0d", write_edge, handshake_edge));
    expect_response(response, wanted, $sformatf("write of %h at edge %0d", address, handshake_edge));
  endtask

  task automatic read_at(int handshake_edge, logic [11:0] address, logic [1:0] wanted = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    at_cycle(handshake_edge - 3);
    axi_read(address, data, response);
    if (read_edge != handshake_edge)
      bench_fail($sformatf("read handshake at edge %0d, planned %0d", read_edge, handshake_edge));
    expect_response(response, wanted, $sformatf("read of %h at edge %0d", address, handshake_edge));
  endtask

  // Status and counters, settled unless a capture or request event is near
  task automatic read_status();
    read_only(REG_CAPTURE_STATUS);
    read_only(REG_DROPPED_REQUESTS);
    read_only(REG_IGNORED_STROBES);
    read_only(REG_DISCARDED_BURSTS);
    read_only(REG_REFUSED_WRITES);
  endtask

  task automatic read_all_registers();
    read_only(REG_ID);
    read_only(REG_CONTROL);
    read_status();
    read_only(REG_ZONE_START);
    for (int e = 0; e < SLOTS; e++)
      for (int a = 0; a < 3; a++) read_only(source_address(e, a));
    for (int c = 0; c < CHANNELS; c++)
      for (int a = 0; a < 3; a++) read_only(centre_address(c, a));
    for (int e = 0; e < SLOTS; e++)
      for (int c = 0; c < CHANNELS; c++) read_only(weight_address(e, c));
  endtask

  // Geometry the tests load

  int geo_zone;
  int geo_source[SLOTS][3];
  int geo_centre[CHANNELS][3];
  int geo_weight[SLOTS][CHANNELS];
  int writes_done;

  task automatic write_list(logic [11:0] addresses[$], logic [31:0] values[$]);
    writes_done = 0;
    fork
      foreach (addresses[i]) begin
        write_register(addresses[i], values[i]);
        writes_done++;
      end
      foreach (addresses[i]) begin
        while (writes_done <= i) tick();
        read_only(addresses[i]);
      end
    join
  endtask

  task automatic load_geometry(bit zone = 1, bit sources = 1, bit centres = 1, bit weights = 1);
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    if (zone) begin
      addresses.push_back(REG_ZONE_START);
      values.push_back((random32() & 32'hFFFC_0000) | 32'(geo_zone));
    end
    for (int e = 0; e < SLOTS && sources; e++)
      for (int a = 0; a < 3; a++) begin
        addresses.push_back(source_address(e, a));
        values.push_back({random32() & 32'hFFFF_0000} | 32'(16'(geo_source[e][a])));
      end
    for (int c = 0; c < CHANNELS && centres; c++)
      for (int a = 0; a < 3; a++) begin
        addresses.push_back(centre_address(c, a));
        values.push_back({random32() & 32'hFFFF_0000} | 32'(16'(geo_centre[c][a])));
      end
    for (int e = 0; e < SLOTS && weights; e++)
      for (int c = 0; c < CHANNELS; c++) begin
        addresses.push_back(weight_address(e, c));
        values.push_back({random32() & 32'hFFFF_FFC0} | 32'(geo_weight[e][c]));
      end
    write_list(addresses, values);
  endtask

  function automatic void random_weights(int low, int high);
    foreach (geo_weight[e, c]) geo_weight[e][c] = random_range(low, high);
  endfunction

  // Virtual sources behind a 4 x 4 subarray grid, a zone in front of it
  function automatic void geometry_realistic();
    geo_zone = 800;
    for (int e = 0; e < SLOTS; e++) begin
      geo_source[e][0] = (e % 2 != 0) ? 64 : -64;
      geo_source[e][1] = (e / 2 != 0) ? 64 : -64;
      geo_source[e][2] = -256;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      geo_centre[c][0] = -144 + 96 * (c % 4);
      geo_centre[c][1] = -144 + 96 * (c / 4);
      geo_centre[c][2] = 0;
    end
    random_weights(20, 63);
  endfunction

  // Sources and centres on the z axis, so a point (0, 0, z) has
  // D = 2z + e + (c mod 4) - zone and n can be aimed at directly
  function automatic void geometry_axis(int zone);
    geo_zone = zone;
    for (int e = 0; e < SLOTS; e++) begin
      geo_source[e][0] = 0;
      geo_source[e][1] = 0;
      geo_source[e][2] = -e;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      geo_centre[c][0] = 0;
      geo_centre[c][1] = 0;
      geo_centre[c][2] = -(c % 4);
    end
    random_weights(1, 63);
  endfunction

  function automatic int axis_z(int n);
    return (geo_zone + 8 * n + (geo_zone & 1)) / 2;
  endfunction

  function automatic void geometry_random();
    geo_zone = random_range(0, 2500);
    foreach (geo_source[e]) begin
      geo_source[e][0] = random_range(-1000, 1000);
      geo_source[e][1] = random_range(-1000, 1000);
      geo_source[e][2] = random_range(-800, 0);
    end
    foreach (geo_centre[c]) begin
      geo_centre[c][0] = random_range(-1000, 1000);
      geo_centre[c][1] = random_range(-1000, 1000);
      geo_centre[c][2] = random_range(-100, 100);
    end
    foreach (geo_weight[e, c]) geo_weight[e][c] = random_range(0, 9) == 0 ? 0 : random_range(0, 63);
  endfunction

  // Sources and centres on corners of the coordinate range
  function automatic void geometry_corners(int zone);
    int corner;
    geo_zone = zone;
    foreach (geo_source[e]) begin
      corner = e == 0 ? 0 : e == 1 ? 7 : e == 2 ? 5 : 2;
      for (int a = 0; a < 3; a++) geo_source[e][a] = corner[a] ? 32767 : -32768;
    end
    foreach (geo_centre[c]) begin
      corner = c < 4 ? 0 : c % 8;
      for (int a = 0; a < 3; a++) geo_centre[c][a] = corner[a] ? 32767 : -32768;
    end
    random_weights(1, 63);
  endfunction

  // Points and runs

  task automatic start_run();
    tick();
    checks_on = 1'b1;
    tick(3);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tick(14);
  endtask

  task automatic finish_run();
    tick(LATENCY + 6);
    if (sb.pulses == 0) bench_fail("no accepted point reached up_valid");
    if (sb.latency_min != sb.latency_max)
      bench_fail($sformatf("latency from %0d to %0d cycles", sb.latency_min, sb.latency_max));
    $display("INFO points %0d accepted, %0d dropped; terms %0d used (%0d non-zero), %0d in invalid slots; %0d ties",
             sb.accepted_total, sb.dropped_total, sb.cover_used, sb.cover_nonzero, sb.cover_invalid, sb.cover_ties);
    $display("INFO AXI %0d writes (%0d refused), %0d reads; %0d strobes; %0d cycles checked",
             sb.write_handshakes, sb.refused_seen, sb.read_handshakes, strobe_count, sb.checked_cycles);
    $display("FIGURE latency_cycles %0d", sb.latency_max);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic require(bit condition, string what);
    if (!condition) bench_fail($sformatf("stimulus did not reach: %s", what));
  endtask

  // Four complete events in slots pointer to pointer + 3, then eight quiet cycles
  task automatic four_events(int extra_percent = 0);
    repeat (4) begin
      if (extra_percent != 0) burst_random(SAMPLES, extra_percent);
      else burst(SAMPLES);
      tick(random_range(8, 13));
    end
  endtask

  task automatic realistic_points(int count, int spacing, int tag_base);
    int x, y, z;
    for (int i = 0; i < count; i++) begin
      x = -384 + 40 * (i % 20);
      z = 300 + 40 * ((i / 20) % 20);
      y = -48 + 16 * (i % 7);
      request(x, y, z, 8'(tag_base + i));
      tick(spacing - 1);
    end
  endtask

  task automatic random_points(int count, int min_spacing, int max_spacing);
    int x, y, z;
    for (int i = 0; i < count; i++) begin
      if (random_range(0, 4) == 0) begin
        x = sext16(16'(random32()));
        y = sext16(16'(random32()));
        z = sext16(16'(random32()));
      end else begin
        x = random_range(-1200, 1200);
        y = random_range(-1200, 1200);
        z = random_range(0, 1600);
      end
      request(x, y, z, 8'(random32()));
      tick(random_range(min_spacing, max_spacing) - 1);
    end
  endtask

  // Runs

  // Bursts back to back into the next slots while stream_on holds; each starts
  // nine cycles after the last strobe of the one before, the first strobe that
  // no longer extends it, and the burst in progress always completes
  bit stream_on = 0;
  int stream_bursts = 0;

  task automatic capture_stream();
    while (stream_on) begin
      burst(SAMPLES);
      stream_bursts++;
      tick(8);
    end
  endtask

  // Sustained stretch: +stretch=capture (default) beamforms at the full rate
  // while bursts are captured, points without capture, idle with neither
  task automatic test_workload();
    string stretch;
    int invalid_before;
    if (!$value$plusargs("stretch=%s", stretch)) stretch = "capture";
    if (stretch != "capture" && stretch != "points" && stretch != "idle")
      bench_fail($sformatf("unknown stretch %s", stretch));
    start_run();
    geometry_realistic();
    adc_junk = 0;
    fork
      load_geometry();
      begin
        tick(2);
        four_events();
      end
    join
    read_status();
    align_even();
    invalid_before = sb.cover_invalid;
    measure_on = 1;
    stream_on = stretch == "capture";
    $display("FIGURE sustained_start_ns %0d", int'($realtime));
    fork
      capture_stream();
      begin
        if (stretch == "idle") tick(400 * INTERVAL);
        else realistic_points(400, INTERVAL, 0);
        tick(LATENCY + 1);
        $display("FIGURE sustained_end_ns %0d", int'($realtime));
        measure_on = 0;
        stream_on = 0;
      end
    join
    $display("INFO stretch %s: %0d bursts captured, %0d terms in a slot being written",
             stretch, stream_bursts, sb.cover_invalid - invalid_before);
    if (stretch == "idle") begin
      if (measure_count != 0) bench_fail($sformatf("%0d outputs in the idle stretch", measure_count));
      tick(2);
      request(0, 0, 400, 8'h5A);
    end else begin
      if (measure_count != 400) bench_fail($sformatf("%0d outputs for 400 requests", measure_count));
      $display("FIGURE cycles_per_point %0d", (measure_last - measure_first) / (measure_count - 1));
      if ((measure_last - measure_first) % (measure_count - 1) != 0)
        bench_fail("uneven output spacing in the sustained stretch");
      require(sb.cover_nonzero > (stretch == "capture" ? 17000 : 20000), "mostly used terms");
    end
    if (stretch == "capture")
      require(stream_bursts >= 4 && sb.cover_invalid - invalid_before > 4000,
              "four bursts and terms of a slot being written in the stretch");
    read_status();
    finish_run();
  endtask

  // Clusters of sources and centres anywhere in the coordinate range, and for
  // each point a zone start that puts some of its 64 delays in the window, so
  // the distances use the high bits of the differences and of the root
  task automatic far_points(int geometries, int count);
    int cluster_source[3];
    int cluster_centre[3];
    int x, y, z;
    int event_index, channel, sum;
    for (int g = 0; g < geometries; g++) begin
      for (int a = 0; a < 3; a++) begin
        cluster_source[a] = random_range(-30000, 30000);
        cluster_centre[a] = random_range(-30000, 30000);
      end
      foreach (geo_source[e])
        for (int a = 0; a < 3; a++)
          geo_source[e][a] = cluster_source[a] + random_range(-2500, 2500);
      foreach (geo_centre[c])
        for (int a = 0; a < 3; a++)
          geo_centre[c][a] = cluster_centre[a] + random_range(-2500, 2500);
      random_weights(1, 63);
      tick(LATENCY + 1);
      load_geometry(0, 1, 1, 1);
      for (int i = 0; i < count; i++) begin
        x = sext16(16'(random32()));
        y = sext16(16'(random32()));
        z = sext16(16'(random32()));
        event_index = random_range(0, SLOTS - 1);
        channel = random_range(0, CHANNELS - 1);
        sum = distance(x, y, z, geo_source[event_index][0], geo_source[event_index][1],
                       geo_source[event_index][2]) +
              distance(x, y, z, geo_centre[channel][0], geo_centre[channel][1], geo_centre[channel][2]);
        geo_zone = sum - random_range(0, 2000);
        if (geo_zone < 0) geo_zone = 0;
        if (geo_zone > 262143) geo_zone = 262143;
        tick(LATENCY + 1);
        load_geometry(1, 0, 0, 0);
        request(x, y, z, 8'(random32()));
      end
    end
    tick(LATENCY + 1);
  endtask

  task automatic test_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h1000_0000_01B3);
    void'(random32());
    start_run();
    geometry_random();
    fork
      load_geometry();
      begin
        tick(random_range(2, 20));
        four_events(3);
      end
    join
    read_status();
    random_points(80, INTERVAL, 20);

    // New zone and weights once nothing is in flight
    tick(LATENCY + 1);
    geo_zone = random_range(0, 2500);
    random_weights(0, 63);
    load_geometry(1, 0, 0, 1);
    random_points(60, INTERVAL, 14);

    // A fifth event into slot 0 while points run
    fork
      begin
        tick(random_range(9, 20));
        burst_random(SAMPLES, 3);
      end
      random_points(120, INTERVAL, 12);
    join
    tick(10);
    random_points(30, INTERVAL, 10);
    tick(LATENCY);
    read_status();
    far_points(4, 40);
    require(sb.cover_nonzero > 1000 && sb.cover_invalid > 100, "used terms and terms of a slot being written");
    finish_run();
  endtask

  task automatic axis_sweep(int low, int high, int tag_base);
    // D = 2z - zone runs from low to high in steps of two
    for (int offset = low; offset <= high; offset += 2) begin
      request(0, 0, (geo_zone + offset) / 2, 8'(tag_base + offset));
      tick(INTERVAL - 1);
    end
  endtask

  task automatic test_boundaries();
    logic [31:0] data;
    start_run();
    geometry_axis(1000);
    fork
      load_geometry();
      begin
        tick(2);
        four_events();
      end
    join
    read_status();

    // n around 0, then around 253 to 255, for zone starts of both parities
    axis_sweep(-14, 12, 0);
    axis_sweep(2012, 2050, 64);
    tick(LATENCY + 1);
    geo_zone = 1001;
    load_geometry(1, 0, 0, 0);
    axis_sweep(-13, 13, 0);
    axis_sweep(2011, 2051, 64);
    require(sb.cover_n253 == '1 && sb.cover_n254 == '1, "n = 253 and n = 254 on every channel of every event");
    require(sb.cover_n0 > 0 && sb.cover_f0 > 0 && sb.cover_f7 > 0, "n = 0, f = 0 and f = 7");
    require(sb.cover_negative > 0 && sb.cover_beyond > 0, "negative D and n = 255");

    // Corners of the coordinate range, with the zone near the largest sum of distances
    tick(LATENCY + 1);
    geometry_corners(227018 - 1016);
    load_geometry(1, 1, 1, 0);
    for (int corner = 0; corner < 8; corner++) begin
      request(corner[0] ? 32767 : -32768, corner[1] ? 32767 : -32768, corner[2] ? 32767 : -32768,
              8'(corner));
      tick(INTERVAL - 1);
      request(corner[0] ? -32768 : 32767, random_range(-32768, 32767), corner[2] ? 32767 : -32768,
              8'(corner + 8));
      tick(INTERVAL - 1);
    end
    for (int i = 0; i < 8; i++) begin
      request(32767 - i, 32767, 32767 - 3 * i, 8'(i + 16));
      tick(INTERVAL - 1);
    end

    // Zone start at its maximum, written with every bit set
    tick(LATENCY + 1);
    write_register(REG_ZONE_START, 32'hFFFF_FFFF);
    read_register(REG_ZONE_START, data);
    if (data !== 32'h0003_FFFF) bench_fail($sformatf("ZONE_START reads %h after writing all ones", data));
    for (int corner = 0; corner < 8; corner++) begin
      request(corner[0] ? 32767 : -32768, corner[1] ? 32767 : -32768, corner[2] ? 32767 : -32768,
              8'(corner + 32));
      tick(INTERVAL - 1);
    end
    tick(LATENCY + 1);
    read_all_registers();
    finish_run();
  endtask

  // Accepted strobes every four cycles. With early set, some are followed
  // by strobes one to three cycles later, which must be ignored.
  task automatic burst_early(int samples);
    for (int i = 0; i < samples; i++) begin
      strobe(random_adc());
      if (i == samples - 1) break;
      case (i % 50)
        10: begin strobe(random_adc()); tick(2); end
        20: begin tick(1); strobe(random_adc()); tick(1); end
        30: begin tick(2); strobe(random_adc()); end
        40: begin strobe(random_adc()); tick(1); strobe(random_adc()); end
        default: tick(3);
      endcase
    end
  endtask

  // One event with points around it. Some are aimed at the words being
  // written while the slot fills, others read this slot on both sides of
  // the cycles where its valid flag falls (t + 2) and rises (a + 10).
  task automatic event_with_points(int phase, bit early = 0);
    int slot, first, last, r, read_cycle, n;
    slot = int'(sb.capture.pointer);
    first = cyc + 24;
    last = first + 4 * (SAMPLES - 1);
    fork
      begin
        at_cycle(first);
        if (early) burst_early(SAMPLES);
        else burst(SAMPLES);
      end
      begin
        request_at(first - 11 - slot + (phase % 2), 0, 0, axis_z(3 + phase), 8'(phase));
        r = first - 11 - slot + (phase % 2) + INTERVAL + 2;
        while (r < last - 24) begin
          read_cycle = r + FIRST_READ + slot;
          n = (read_cycle - first) / 4;
          request_at(r, 0, 0, axis_z(n - (r % 3)), 8'(n));
          r += INTERVAL + 4 + (r % 5);
        end
        r = last - 6 - slot - (phase % 4);
        request_at(r, 0, 0, axis_z(200 + phase), 8'(phase + 100));
        request_at(r + INTERVAL, 0, 0, axis_z(250), 8'(phase + 101));
      end
    join
    tick(12);
  endtask

  task automatic sweep_points(int count);
    for (int i = 0; i < count; i++) begin
      request(0, 0, axis_z(random_range(-1, 255)), 8'(i));
      tick(INTERVAL - 1 + random_range(0, 2));
    end
  endtask

  task automatic test_capture();
    int first, restart_edge, quiet_strobe;
    start_run();
    geometry_axis(1000);
    fork
      load_geometry();
      begin
        tick(2);
        burst(SAMPLES);
        tick(12);
      end
    join
    event_with_points(0);
    event_with_points(1);
    event_with_points(2);
    read_status();
    sweep_points(16);

    // Strobes one to three cycles early, into slot 0 over a complete event
    event_with_points(3, 1);
    read_status();

    // Capture restart in mid-burst at slot 3, with the sender carrying on into sync
    align_even();
    first = cyc + 2;
    restart_edge = first + 4 * 50 + 2;
    fork
      begin
        at_cycle(first);
        burst(120);
      end
      write_at(restart_edge, REG_CONTROL, 32'h0000_0013);
      begin
        at_cycle(restart_edge + 8);
        read_status();
      end
    join
    // A strobe after seven quiet cycles still finds sync, one after eight starts a burst
    tick(7);
    quiet_strobe = cyc;
    fork
      begin
        strobe(random_adc());
        at_cycle(quiet_strobe + 9);
        strobe(random_adc());
      end
      begin
        tick(1);
        read_only(REG_CAPTURE_STATUS);
        read_only(REG_CAPTURE_STATUS);
      end
    join
    tick(12);
    read_status();
    // Restart while idle. The strobe at H + 9 finds sync and the one at H + 18 starts a burst.
    align_even();
    restart_edge = cyc + 4;
    fork
      write_at(restart_edge, REG_CONTROL, 32'h0000_0013);
      begin
        at_cycle(restart_edge + 9);
        strobe(random_adc());
        at_cycle(restart_edge + 18);
        strobe(random_adc());
      end
      begin
        at_cycle(restart_edge + 3);
        read_only(REG_CAPTURE_STATUS);
        read_only(REG_CAPTURE_STATUS);
        read_only(REG_CAPTURE_STATUS);
      end
    join
    tick(12);
    read_status();
    event_with_points(4);
    sweep_points(16);

    // Short burst, then a clean event in the next slot
    burst(100);
    tick(12);
    read_status();
    event_with_points(5);

    // Over-long burst, then a clean event in the next slot
    fork
      burst(SAMPLES + 4);
      begin
        tick(4 * SAMPLES + 2);
        read_only(REG_CAPTURE_STATUS);
      end
    join
    tick(12);
    read_status();
    event_with_points(6);
    read_status();

    // Core reset in mid-burst, with the sender carrying on into sync
    fork
      burst(SAMPLES);
      begin
        tick(340);
        sweep_points(20);
      end
      begin
        tick(400);
        read_only(REG_CAPTURE_STATUS);
        core_rst_n = 1'b0;
        tick(12);
        core_rst_n = 1'b1;
        tick(8);
        read_status();
      end
    join
    tick(12);
    read_status();
    event_with_points(7);
    sweep_points(24);
    tick(LATENCY);
    read_status();
    require(sb.cover_collide > 20, "reads aimed at the words being written");
    finish_run();
  endtask

  task automatic test_resets();
    logic [1:0] response;
    int release_cycle;
    start_run();
    geometry_realistic();
    fork
      load_geometry();
      begin
        tick(2);
        burst(3);
        tick(12);
        four_events(2);
      end
    join
    // A dropped request and a refused write for non-zero counters
    request(0, 0, 500, 8'hA0);
    request(0, 0, 500, 8'hA1);
    tick(INTERVAL);
    write_register(REG_ID, 32'h1, SLVERR);
    tick(LATENCY);
    read_status();

    // Core reset in mid-traffic
    fork
      realistic_points(40, INTERVAL, 0);
      begin
        tick(2);
        burst(80);
      end
      begin
        tick(150);
        core_rst_n = 1'b0;
        tick(4);
        read_only(REG_CAPTURE_STATUS, SLVERR);
        read_only(REG_DROPPED_REQUESTS, SLVERR);
        read_only(REG_IGNORED_STROBES, SLVERR);
        read_only(REG_DISCARDED_BURSTS, SLVERR);
        read_only(REG_REFUSED_WRITES);
        read_only(REG_ID);
        write_register(REG_CONTROL, 32'h0000_0100, SLVERR);
      end
    join
    tick(4);
    // Release just before an even edge, which is then E1 and F1
    align_even();
    release_cycle = cyc + 2;
    fork
      begin
        at_cycle(release_cycle);
        core_rst_n = 1'b1;
        strobe(random_adc());
        strobe(random_adc());
      end
      begin
        request_at(release_cycle + 1, 0, 0, 700, 8'hB1);
        request_at(release_cycle + 2, 0, 0, 700, 8'hB2);
      end
      write_at(release_cycle + 2, REG_CONTROL, 32'h0000_0100, SLVERR);
      read_at(release_cycle + 4, REG_CAPTURE_STATUS);
    join
    // Strobe-free from E3, so the strobe at E11 starts a burst
    at_cycle(release_cycle + 10);
    strobe(random_adc());
    tick(3);
    burst(SAMPLES - 1);
    tick(12);
    read_status();
    read_all_registers();

    // Second core reset, served at F3 and refused at F2, with a strobe at E3 that keeps sync
    tick(6);
    core_rst_n = 1'b0;
    tick(9);
    align_even();
    release_cycle = cyc + 2;
    fork
      begin
        at_cycle(release_cycle);
        core_rst_n = 1'b1;
        request(0, 0, 900, 8'hC0);
        tick(1);
        strobe(random_adc());
        tick(7);
        strobe(random_adc());
        tick(8);
        strobe(random_adc());
      end
      read_at(release_cycle + 2, REG_CAPTURE_STATUS, SLVERR);
      write_at(release_cycle + 4, REG_CONTROL, 32'h0000_0000);
      request_at(release_cycle + 2, 0, 0, 900, 8'hC2);
    join
    tick(3);
    burst(SAMPLES - 1);
    tick(12);
    read_status();

    // Counters again non-zero before the configuration reset
    request(0, 0, 600, 8'hD0);
    request(0, 0, 600, 8'hD1);
    burst(2);
    strobe(random_adc());
    tick(12);
    write_register(12'h020, 32'h5, SLVERR);
    tick(LATENCY);
    read_status();

    // Configuration reset in mid-traffic, with the burst carrying on to completion
    fork
      realistic_points(12, INTERVAL, 64);
      begin
        tick(2);
        burst(SAMPLES);
      end
      begin
        logic [1:0] pending;
        tick(60);
        // A write whose response is still pending when the reset comes
        axi_write(REG_ZONE_START, 32'd900, pending, 4'hF, 0, 0, 40);
      end
      begin
        tick(80);
        cfg_rst_n = 1'b0;
        tick(8);
        align_even();
        release_cycle = cyc + 12;
        fork
          begin
            at_cycle(release_cycle);
            cfg_rst_n = 1'b1;
          end
          // Valids held across the release, first handshake at F4
          begin
            logic [31:0] data;
            logic [1:0] read_response;
            at_cycle(release_cycle - 5);
            axi_read(REG_ZONE_START, data, read_response);
            if (read_edge != release_cycle + 6)
              bench_fail($sformatf("first read after cfg_rst_n at edge %0d, expected %0d",
                                   read_edge, release_cycle + 6));
          end
          begin
            logic [1:0] write_response;
            at_cycle(release_cycle - 3);
            axi_write(source_address(1, 2), 32'hFFFF_FF00, write_response);
            if (write_edge != release_cycle + 6)
              bench_fail($sformatf("first write after cfg_rst_n at edge %0d, expected %0d",
                                   write_edge, release_cycle + 6));
          end
          begin
            request_at(release_cycle + 1, 0, 0, 500, 8'hE1);
            request_at(release_cycle + 2, 0, 0, 500, 8'hE2);
          end
        join
      end
    join
    tick(LATENCY);
    read_all_registers();

    // The configuration comes back and the event captured across the reset is used
    load_geometry();
    realistic_points(30, INTERVAL, 128);
    tick(LATENCY);
    read_status();

    // Configuration resets at each of the eight reads of a point, with slots 0 and 2 valid
    cfg_rst_n = 1'b0;
    tick(3);
    cfg_rst_n = 1'b1;
    tick(8);
    for (int phase = 0; phase < 8; phase++) begin
      write_register(weight_address(0, 0), 32'd63);
      write_register(weight_address(2, 9), 32'd41);
      write_register(weight_address(0, 12), 32'd17);
      write_register(weight_address(2, 3), 32'd58);
      fork
        for (int i = 0; i < 6; i++) begin
          request(0, 0, 500 + 8 * phase + i, 8'(16 * phase + i));
          tick(INTERVAL - 1);
        end
        begin
          tick(2 * INTERVAL + FIRST_READ + phase);
          cfg_rst_n = 1'b0;
          tick(2);
          cfg_rst_n = 1'b1;
        end
      join
      tick(LATENCY);
      read_status();
    end
    finish_run();
  endtask

  task automatic test_axi();
    logic [31:0] data, old;
    logic [1:0] response, read_response;
    int r;
    start_run();
    read_only(REG_ID);
    read_only(REG_CONTROL);
    read_status();

    // Every read-write register, with undefined bits set in the written data
    geometry_random();
    geo_zone = 32'h0003_A5A5;
    fork
      load_geometry();
      begin
        tick(2);
        burst(SAMPLES);
        tick(12);
      end
    join
    read_all_registers();

    // Address bits 1:0 are ignored
    write_register(REG_ZONE_START | 12'h3, 32'h0000_1234);
    read_only(REG_ZONE_START | 12'h1);
    write_register(weight_address(3, 15) | 12'h2, 32'hFFFF_FFEA);
    read_only(weight_address(3, 15) | 12'h3);

    // AW and W apart, responses held back
    axi_write(centre_address(5, 1), 32'h0000_8000, response, 4'hF, 0, 3, 0);
    expect_response(response, OKAY, "W after AW");
    axi_write(centre_address(6, 2), 32'h0000_7FFF, response, 4'hF, 4, 0, 5);
    expect_response(response, OKAY, "AW after W");
    axi_read(centre_address(5, 1), data, response, 2, 4);
    axi_read(centre_address(6, 2), data, response, 0, 7);

    // Read and write outstanding together
    fork
      axi_write(source_address(2, 0), 32'h0000_0123, response, 4'hF, 1, 2, 6);
      axi_read(REG_ID, data, read_response, 0, 9);
    join
    fork
      axi_write(source_address(3, 1), 32'h0000_F00D, response, 4'hF, 0, 0, 0);
      axi_read(source_address(2, 0), data, read_response, 3, 0);
    join

    // A read and a write of one register completing at the same edge
    read_register(weight_address(1, 4), old);
    fork
      axi_write(weight_address(1, 4), ~old, response);
      axi_read(weight_address(1, 4), data, read_response);
    join
    if (write_edge != read_edge || data !== old)
      bench_fail($sformatf("same-edge read returned %h, old value %h (edges %0d and %0d)",
                           data, old, write_edge, read_edge));
    read_only(weight_address(1, 4));
    fork
      axi_write(REG_ZONE_START, 32'd2000, response);
      axi_read(REG_ZONE_START, data, read_response);
    join
    read_only(REG_ZONE_START);

    // Refused writes to unmapped and read-only registers and with partial strobes
    begin
      logic [11:0] unmapped[$] = '{12'h020, 12'h03C, 12'h04C, 12'h05C, 12'h07C, 12'h080,
                                   12'h0FC, 12'h10C, 12'h1FC, 12'h300, 12'h7F0, 12'hFFC};
      logic [11:0] read_only_registers[$] = '{REG_ID, REG_CAPTURE_STATUS, REG_DROPPED_REQUESTS,
                                              REG_IGNORED_STROBES, REG_DISCARDED_BURSTS,
                                              REG_REFUSED_WRITES};
      logic [3:0] partial[$] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'hB, 4'h8};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], random32(), SLVERR);
        read_only(unmapped[i], SLVERR);
      end
      foreach (read_only_registers[i]) write_register(read_only_registers[i], 32'hFFFF_FFFF, SLVERR);
      foreach (partial[i]) begin
        axi_write(i % 2 != 0 ? REG_ZONE_START : weight_address(i % 4, 3), 32'h0000_0015, response, partial[i]);
        expect_response(response, SLVERR, "partial write");
      end
      axi_write(REG_CONTROL, 32'h0000_0100, response, 4'h7);
      expect_response(response, SLVERR, "partial CONTROL write");
    end
    read_status();
    read_all_registers();

    // Configuration writes refused from r + 1 to r + L of a point in flight
    align_even();
    r = cyc + 9;
    fork
      request_at(r, 100, 0, 600, 8'h11);
      write_at(r + 1, REG_ZONE_START, 32'd10, SLVERR);
    join
    tick(LATENCY + 2);
    align_even();
    r = cyc + 8;
    fork
      request_at(r, 100, 0, 600, 8'h12);
      write_at(r, weight_address(0, 3), 32'd63);
    join
    tick(LATENCY + 2);
    // The same for a centre that issue slot 0 uses (rx(1), the distance that
    // unit 1 computes in the cycle after the accepting edge)
    align_even();
    r = cyc + 8;
    fork
      request_at(r, 100, 0, 600, 8'h16);
      write_at(r, centre_address(1, 2), 32'h0000_0040);
    join
    tick(LATENCY + 2);
    align_even();
    r = cyc + 9;
    fork
      request_at(r, -100, 50, 700, 8'h13);
      write_at(r + LATENCY, source_address(0, 2), 32'hFFFF_FFF0, SLVERR);
    join
    align_even();
    r = cyc + 8;
    fork
      request_at(r, -100, 50, 700, 8'h14);
      write_at(r + LATENCY + 1, centre_address(3, 0), 32'h0000_0040);
    join
    fork
      begin
        align_even();
        request_at(cyc + 8, 0, 0, 800, 8'h15);
      end
      begin
        tick(8);
        write_register(source_address(1, 1), 32'h10, SLVERR);
        write_register(centre_address(15, 2), 32'h10, SLVERR);
        write_register(weight_address(2, 9), 32'h10, SLVERR);
        write_register(REG_ZONE_START, 32'h10, SLVERR);
        write_register(REG_CONTROL, 32'h0);
      end
    join
    tick(LATENCY);
    read_all_registers();

    // CONTROL during a core reset, then counters made non-zero and cleared
    core_rst_n = 1'b0;
    tick(2);
    write_register(REG_CONTROL, 32'h0000_0113, SLVERR);
    read_only(REG_DROPPED_REQUESTS, SLVERR);
    core_rst_n = 1'b1;
    tick(12);
    request(0, 0, 500, 8'h21);
    request(0, 0, 500, 8'h22);
    strobe(random_adc());
    strobe(random_adc());
    tick(3);
    strobe(random_adc());
    tick(12);
    tick(LATENCY);
    read_status();
    write_register(REG_CONTROL, 32'h0000_0100);
    tick(4);
    read_status();
    write_register(REG_CONTROL, 32'h0000_0000);
    read_status();
    finish_run();
  endtask

  task automatic test_spacing();
    int r;
    start_run();
    geometry_realistic();
    load_geometry(1, 1, 1, 0);
    // Every request closer than I dropped, the one at I accepted
    for (int k = 0; k <= INTERVAL; k++) request(0, 0, 400 + k, 8'(k));
    tick(INTERVAL);
    read_status();
    // Accepted, dropped at r + 7, accepted at r + 8, r + 17, dropped at r + 24
    r = cyc;
    request_at(r, 0, 0, 500, 8'h30);
    request_at(r + 7, 0, 0, 500, 8'h31);
    request_at(r + 8, 0, 0, 500, 8'h32);
    request_at(r + 17, 0, 0, 500, 8'h33);
    request_at(r + 24, 0, 0, 500, 8'h34);
    request_at(r + 25, 0, 0, 500, 8'h35);
    tick(LATENCY);
    read_status();
    // Random gaps from 1 to 12 cycles
    for (int i = 0; i < 120; i++) begin
      request(random_range(-300, 300), 0, random_range(200, 900), 8'(i));
      tick(random_range(0, 11));
    end
    tick(LATENCY);
    read_status();
    write_register(REG_CONTROL, 32'h0000_0100);
    tick(4);
    read_status();
    finish_run();
  endtask

  // One strobe every nine cycles, the closest spacing at which each strobe
  // starts a new burst, so every burst is discarded
  task automatic short_bursts(int count);
    repeat (count) begin
      strobe(random_adc());
      tick(8);
    end
  endtask

  task automatic expect_discarded(int wanted);
    logic [31:0] data;
    read_register(REG_DISCARDED_BURSTS, data);
    if (data !== 32'(wanted) || sb.counter[DISCARDED] != wanted)
      bench_fail($sformatf("cycle %0d: DISCARDED_BURSTS %h, expected %h (scoreboard %0d)", cyc, data,
                           32'(wanted), sb.counter[DISCARDED]));
  endtask

  task automatic test_discards();
    start_run();
    geometry_realistic();
    expect_discarded(0);

    // Counter at 4095, then carry into bit 12
    fork
      load_geometry();
      short_bursts(DISCARD_BURSTS - 1);
      repeat (15) begin
        tick(2400);
        read_only(REG_DISCARDED_BURSTS);
        read_only(REG_CAPTURE_STATUS);
      end
    join
    tick(12);
    expect_discarded(DISCARD_BURSTS - 1);
    short_bursts(1);
    tick(12);
    expect_discarded(DISCARD_BURSTS);
    read_status();

    // A complete event after the discards, into slot 0 again, and points that use it
    burst(SAMPLES);
    tick(12);
    realistic_points(16, INTERVAL, 0);
    tick(LATENCY);
    read_status();
    expect_discarded(DISCARD_BURSTS);
    require(sb.cover_nonzero > 0, "terms of the event captured after the discards");
    finish_run();
  endtask

  // Python model vectors

  logic [183:0] model_events[MODEL_EVENTS];
  logic [47:0] model_pulses[MODEL_PULSES];
  logic [43:0] model_config[MODEL_CONFIG];
  bit model_active = 0;
  int model_base = 0, model_next = 0, model_count = 0;
  logic [7:0] model_tag = '0;
  logic [19:0] model_sample = '0;

  always @(posedge sample) begin
    if (model_active) begin
      if (core_rst_n !== 1'b1) begin
        model_tag = '0;
        model_sample = '0;
      end
      if (model_next < model_count && model_pulses[model_next][47:28] == 20'(cyc - model_base)) begin
        model_tag = model_pulses[model_next][27:20];
        model_sample = model_pulses[model_next][19:0];
        model_next++;
        if (up_valid !== 1'b1)
          bench_fail($sformatf("cycle %0d (vector cycle %0d): up_valid %b, the Python model has a pulse",
                               cyc, cyc - model_base, up_valid));
      end else if (up_valid !== 1'b0) begin
        bench_fail($sformatf("cycle %0d (vector cycle %0d): up_valid %b, the Python model has none",
                             cyc, cyc - model_base, up_valid));
      end
      if (up_tag !== model_tag || up_sample !== model_sample)
        bench_fail($sformatf("cycle %0d (vector cycle %0d): up_tag %h up_sample %0d, the Python model gives %h %0d",
                             cyc, cyc - model_base, up_tag, $signed(up_sample), model_tag,
                             $signed(model_sample)));
    end
  end

  task automatic test_model();
    int events, length, index;
    logic [183:0] entry;
    foreach (model_events[i]) model_events[i] = '1;
    foreach (model_pulses[i]) model_pulses[i] = '1;
    foreach (model_config[i]) model_config[i] = '1;
    $readmemh("tests/cases/model_events.hex", model_events);
    $readmemh("tests/cases/model_pulses.hex", model_pulses);
    $readmemh("tests/cases/model_config.hex", model_config);
    events = 0;
    while (events < MODEL_EVENTS && model_events[events][183:180] != 4'hF) events++;
    model_count = 0;
    while (model_count < MODEL_PULSES && model_pulses[model_count][47:28] != 20'hFFFFF) model_count++;
    if (events == 0 || events == MODEL_EVENTS || model_count == 0 || model_count == MODEL_PULSES
        || model_events[0][183:180] == 4'hF || model_config[0] === '1)
      bench_fail("model vectors missing or unterminated in tests/cases");
    length = int'(model_events[events][179:160]);

    start_run();
    for (int i = 0; i < MODEL_CONFIG && model_config[i][43:32] != 12'hFFF; i++)
      write_register(model_config[i][43:32], model_config[i][31:0]);
    tick(LATENCY);
    model_base = cyc - 1;
    model_next = 0;
    model_active = 1;
    index = 0;
    for (int k = 1; k <= length; k++) begin
      while (index < events && int'(model_events[index][179:160]) == k) begin
        entry = model_events[index];
        case (entry[183:180])
          4'h1: begin
            adc_strobe = 1'b1;
            adc_data = entry[159:0];
            strobe_count++;
          end
          4'h2: begin
            seq_valid = 1'b1;
            {seq_tag, seq_x, seq_y, seq_z} = entry[55:0];
          end
          4'h3: core_rst_n = 1'b0;
          4'h4: core_rst_n = 1'b1;
          default: bench_fail($sformatf("model vector %0d has kind %h", index, entry[183:180]));
        endcase
        index++;
      end
      tick();
      if (adc_strobe) begin
        adc_strobe = 1'b0;
        adc_data = random_adc();
      end
      if (seq_valid) begin
        seq_valid = 1'b0;
        {seq_tag, seq_x, seq_y, seq_z} = 56'({random32(), random32()});
      end
    end
    model_active = 0;
    if (model_next != model_count)
      bench_fail($sformatf("%0d of %0d model pulses seen", model_next, model_count));
    $display("INFO %0d model pulses matched over %0d cycles", model_count, length);
    read_status();
    finish_run();
  endtask

  initial begin
    string test;
    int watchdog;
    #1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    watchdog = test == "discards" ? DISCARD_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    fork
      begin
        #(period_ns * watchdog);
        bench_fail($sformatf("watchdog after %0d cycles", watchdog));
      end
    join_none
    @(negedge core_clk);
    case (test)
      "workload": test_workload();
      "random": test_random();
      "boundaries": test_boundaries();
      "capture": test_capture();
      "resets": test_resets();
      "axi": test_axi();
      "spacing": test_spacing();
      "model": test_model();
      "discards": test_discards();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
