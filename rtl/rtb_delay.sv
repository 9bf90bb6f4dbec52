// Distance store and per-lane delay calculation. The 20 distances of a point
// are written here as the distance units finish them. In each of the eight
// read cycles of a point, every lane adds one transmit and one receive distance,
// subtracts the zone start and turns the result into a bank address, a pair
// select and an interpolation fraction, all registered for the next cycle.
module rtb_delay #(
  parameter int DISTANCE_UNITS = 3,
  parameter int SLOTS = (20 + DISTANCE_UNITS - 1) / DISTANCE_UNITS
) (
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                scan_en,
  input  logic [DISTANCE_UNITS-1:0][16:0]     distance,
  input  logic [SLOTS-1:0]                    store_slot,
  input  logic [7:0]                          read_phase,
  input  logic [17:0]                         zone_start,
  input  logic [3:0]                          slot_valid,
  output logic [7:0]                          read_enable,
  output logic [7:0][9:0]                     read_address,
  output logic [7:0]                          term_valid,
  output logic [7:0]                          select_odd,
  output logic [7:0][2:0]                     fraction,
  output logic [7:0][2:0]                     read_index
);

  // Distance store, in distance order: rx(0) to rx(7), tx(0) to tx(3),
  // rx(8) to rx(15)
  // Each issue slot's entries have a clock gate of their own, so the slot
  // strobe drives one gate instead of an enable on every entry bit.
  logic [SLOTS-1:0] slot_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : slot_gate
    rtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  for (genvar i = 0; i < 20; i++) begin : entry
    logic [16:0] value;

    always_ff @(posedge slot_clk[i / DISTANCE_UNITS])
      value <= distance[i % DISTANCE_UNITS];
  end

  logic [15:0][16:0] receive_distance;
  logic [3:0][16:0]  transmit_distance;

  for (genvar c = 0; c < 16; c++) begin : receive_entry
    assign receive_distance[c] = entry[c < 8 ? c : c + 4].value;
  end

  for (genvar e = 0; e < 4; e++) begin : transmit_entry
    assign transmit_distance[e] = entry[e + 8].value;
  end

  // Read j of the point
  logic       reading;
  logic [2:0] phase;

  always_comb begin
    phase = '0;
    for (int j = 0; j < 8; j++)
      if (read_phase[j])
        phase = phase | 3'(j);
  end

  assign reading = |read_phase;

  // Transmit distances less the zone start. All four are formed straight
  // from the store, so that the read phase only has to select one of them.
  logic [3:0][18:0] transmit_offset;
  logic [18:0]      offset;
  logic             event_valid;

  for (genvar e = 0; e < 4; e++) begin : transmit_delay
    assign transmit_offset[e] = {2'b00, transmit_distance[e]} - {1'b0, zone_start};
  end

  assign offset = transmit_offset[phase[1:0]];
  assign event_valid = slot_valid[phase[1:0]];

  for (genvar b = 0; b < 8; b++) begin : lane
    logic [16:0] receive;
    logic [18:0] delay;
    logic        in_window;
    logic        used;

    // phase[2] selects in all eight lanes (136 multiplexers) and sits at the
    // head of the critical path, so it needs a balanced buffer tree.
    assign receive = phase[2] ? receive_distance[b + 8] : receive_distance[b];
    assign delay = offset + {2'b00, receive};

    // 0 <= n <= 254 for the sample index n = delay >>> 3
    assign in_window = delay[18:11] == 8'h00 && delay[10:3] != 8'hff;
    assign used = reading && !clear && event_valid && in_window;

    // The address and enable registers drive SRAM pins, so they have no
    // asynchronous reset and are cleared synchronously instead.
    always_ff @(posedge clk) begin
      read_enable[b] <= used;
      term_valid[b] <= used;
      select_odd[b] <= delay[3];
      fraction[b] <= delay[2:0];
      if (clear || !reading)
        read_address[b] <= '0;
      else
        read_address[b] <= {phase, delay[10:4]};
    end

    // One copy of the read index per lane, kept apart for fanout
    (* keep *) always_ff @(posedge clk)
      read_index[b] <= phase;
  end

endmodule
