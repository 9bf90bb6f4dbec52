// Target position for each distance unit in the current issue slot. Every
// unit and axis has its own copy of the slot strobes.
module rtb_centre_select #(
  parameter int DISTANCE_UNITS = 3,
  parameter int SLOTS = (20 + DISTANCE_UNITS - 1) / DISTANCE_UNITS
) (
  input  logic [DISTANCE_UNITS-1:0][2:0][SLOTS-1:0] issue_slot,
  input  logic [3:0][2:0][15:0]                  source_position,
  input  logic [15:0][2:0][15:0]                 centre_position,
  output logic [DISTANCE_UNITS-1:0][2:0][15:0]   centre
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

    logic [2:0][15:0] selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLOTS; s++)
        selected = selected | candidate[s];
    end

    assign centre[u] = selected;
  end

endmodule
