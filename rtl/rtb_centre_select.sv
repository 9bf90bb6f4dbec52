// Target position for each distance unit in the current issue slot. Every
// unit and axis has its own copy of the slot strobes (rtb_point_control).
//
// The targets of slots 1 and later are selected one cycle ahead and held in a
// register, so that the difference in rtb_distance_unit starts from a register
// and one OR gate rather than from a seven-way select. Slot 0 cannot be taken
// ahead: its cycle follows the accepting edge directly, and a configuration
// write at that edge must already apply (interface, Requests meeting on one
// resource). Its target is a configuration register, read through one AND
// gate, while the held register is zero: no slot strobe is high in the cycle
// that accepts a request, since requests are at least a point interval apart.
module rtb_centre_select #(
  parameter int DISTANCE_UNITS = 3,
  parameter int SLOTS = (20 + DISTANCE_UNITS - 1) / DISTANCE_UNITS
) (
  input  logic                                      clk,
  // bit 0: issue slot 0; bit s >= 1: the cycle before issue slot s
  input  logic [DISTANCE_UNITS-1:0][2:0][SLOTS-1:0] issue_slot,
  input  logic [3:0][2:0][15:0]                     source_position,
  input  logic [15:0][2:0][15:0]                    centre_position,
  output logic [DISTANCE_UNITS-1:0][2:0][15:0]      centre
);

  // Distance order: rx(0) to rx(7), tx(0) to tx(3), rx(8) to rx(15)
  for (genvar u = 0; u < DISTANCE_UNITS; u++) begin : unit
    logic [SLOTS-1:0][2:0][15:0] candidate;

    for (genvar s = 0; s < SLOTS; s++) begin : slot
      localparam int INDEX = s * DISTANCE_UNITS + u;

      for (genvar a = 0; a < 3; a++) begin : axis
        if (INDEX < 8) begin : receive_low
          assign candidate[s][a] = issue_slot[u][a][s] ? centre_position[INDEX][a] : '0;
        end else if (INDEX < 12) begin : transmit
          assign candidate[s][a] = issue_slot[u][a][s] ? source_position[INDEX-8][a] : '0;
        end else if (INDEX < 20) begin : receive_high
          assign candidate[s][a] = issue_slot[u][a][s] ? centre_position[INDEX-4][a] : '0;
        end else begin : unused
          assign candidate[s][a] = '0;
        end
      end
    end

    logic [2:0][15:0] ahead;
    logic [2:0][15:0] held;

    always_comb begin
      ahead = '0;
      for (int s = 1; s < SLOTS; s++)
        ahead = ahead | candidate[s];
    end

    // zero outside issue slots 1 to SLOTS - 1
    always_ff @(posedge clk) begin
      held <= ahead;
    end

    assign centre[u] = held | candidate[0];
  end

endmodule
