// Point pipeline control. Every accepted request enters a shift line of valid
// bits, one per cycle of latency, and each pipeline step takes its control from
// a fixed tap of that line. Because requests are at least one point interval
// apart, at most one point occupies each window of taps, so the schedule needs
// no counters and the latency is the same for every point.
module rtb_point_control #(
  parameter int DISTANCE_UNITS = 3,
  parameter int SLOTS = (20 + DISTANCE_UNITS - 1) / DISTANCE_UNITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    control_rst_n,
  input  logic                    scan_en,
  input  logic [15:0]             seq_x,
  input  logic [15:0]             seq_y,
  input  logic [15:0]             seq_z,
  input  logic [7:0]              seq_tag,
  input  logic                    seq_valid,
  input  logic                    control_restart,
  input  logic                    control_clear,
  output logic                    restart_pulse,
  output logic                    clear_pulse,
  output logic signed [15:0]      point_x,
  output logic signed [15:0]      point_y,
  output logic signed [15:0]      point_z,
  output logic [DISTANCE_UNITS-1:0][2:0][SLOTS-1:0] issue_slot,
  output logic [SLOTS-1:0]        store_slot,
  output logic [7:0]              read_phase,
  output logic                    sum_first,
  output logic                    sum_last,
  output logic                    points_busy,
  output logic                    up_valid,
  output logic [7:0]              up_tag,
  output logic [15:0]             dropped_requests
);

  localparam int INTERVAL = (DISTANCE_UNITS == 3) ? 8 : 10;
  localparam int FIRST_READ = (DISTANCE_UNITS == 3) ? 12 : 15;
  localparam int LATENCY = FIRST_READ + 15;
  localparam int STORE_OFFSET = 9;

  logic [LATENCY:1] in_flight;
  logic             accept;
  logic             too_soon;

  logic [3:0][7:0]  tag_ring;
  logic [1:0]       tag_write;
  logic [3:0]       tag_read;
  logic [7:0]       tag_selected;

  logic             restart_seen;
  logic             clear_seen;

  // request acceptance
  assign too_soon = |in_flight[INTERVAL-1:1];
  assign accept = seq_valid && !too_soon;

  // The point and tag registers load only on an accepting edge
  logic accept_clk;

  rtb_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    point_x <= seq_x;
    point_y <= seq_y;
    point_z <= seq_z;
  end

  // keep: synthesis would otherwise merge the taps with the equal strobe copies
  // below and load those copies with the taps' own sinks as well.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[LATENCY-1:1], accept};
    end
  end

  // Cleared at a clock edge, never by the reset's assertion: the register
  // file's write decision on cfg_clk reads it, and a core reset does not reset
  // that decision. A point abandoned by a reset is no longer busy from the
  // first core_clk edge of the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_busy <= 1'b0;
    end else begin
      points_busy <= accept || (|in_flight[LATENCY-1:1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_requests <= '0;
    end else if (clear_pulse) begin
      dropped_requests <= '0;
    end else if (seq_valid && too_soon && dropped_requests != 16'hffff) begin
      dropped_requests <= dropped_requests + 16'd1;
    end
  end

  // schedule taps
  // Issue strobes. Each unit and axis has its own copy, each loaded from the
  // tap before, so that no strobe register drives more than 16 selects; keep
  // stops synthesis from merging the copies back. Bit 0 is high in issue slot
  // 0 (cycle r + 1). Bit s >= 1 is high one cycle ahead of issue slot s, in
  // cycle r + s, because rtb_centre_select registers the target of slot s in
  // the cycle before it is used.
  for (genvar u = 0; u < DISTANCE_UNITS; u++) begin : g_issue_unit
    for (genvar a = 0; a < 3; a++) begin : g_issue_axis
      (* keep *) logic             first;
      (* keep *) logic [SLOTS-1:1] ahead;

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else begin
          first <= accept;
        end
      end

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ahead <= '0;
        end else begin
          ahead <= {in_flight[SLOTS-2:1], accept};
        end
      end

      assign issue_slot[u][a] = {ahead, first};
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      store_slot[s] = in_flight[STORE_OFFSET+s];
    end
    for (int j = 0; j < 8; j++) begin
      read_phase[j] = in_flight[FIRST_READ+j];
    end
  end

  assign sum_first = in_flight[FIRST_READ+5];
  assign sum_last = in_flight[FIRST_READ+12];
  assign up_valid = in_flight[LATENCY];

  // tags of the points in flight
  always_ff @(posedge accept_clk)
    tag_ring[tag_write] <= seq_tag;

  // The read pointer is one-hot, so each of its bits selects one entry.
  always_comb begin
    tag_selected = '0;
    for (int k = 0; k < 4; k++) begin
      tag_selected = tag_selected | (tag_ring[k] & {8{tag_read[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= 4'b0001;
      up_tag <= '0;
    end else begin
      if (accept) begin
        tag_write <= tag_write + 2'd1;
      end
      if (in_flight[LATENCY-1]) begin
        up_tag <= tag_selected;
        tag_read <= {tag_read[2:0], tag_read[3]};
      end
    end
  end

  // control pulses from the cfg_clk domain
  // CONTROL bits stay high for a whole cfg_clk cycle, two core cycles, so only
  // their rising edge acts. The seen flags take the capture's reset
  // (control_rst_n, the core reset alone), as the CONTROL bits are cleared only
  // at clock edges: a cfg reset then changes neither pulse between two edges.
  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      restart_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      restart_seen <= control_restart;
      clear_seen <= control_clear;
    end
  end

  assign restart_pulse = control_restart && !restart_seen;
  assign clear_pulse = control_clear && !clear_seen;

endmodule
