// Target position for each distance unit in the current issue slot
module rtb_centre_select #(
  parameter int DISTANCE_UNITS = 3,
  parameter int SLOTS = (20 + DISTANCE_UNITS - 1) / DISTANCE_UNITS
) (
  input  logic [SLOTS-1:0]                       issue_slot,
  input  logic [3:0][2:0][15:0]                  source_position,
  input  logic [15:0][2:0][15:0]                 centre_position,
  output logic [DISTANCE_UNITS-1:0][2:0][15:0]   centre
);

  // Distance order: rx(0) to rx(7), tx(0) to tx(3), rx(8) to rx(15)
  for (genvar u = 0; u < DISTANCE_UNITS; u++) begin : unit
    logic [SLOTS-1:0][2:0][15:0] candidate;

    for (genvar s = 0; s < SLOTS; s++) begin : slot
      localparam int INDEX = s * DISTANCE_UNITS + u;

      if (INDEX < 8) begin : receive_low
        assign candidate[s] = issue_slot[s] ? centre_position[INDEX] : '0;
      end else if (INDEX < 12) begin : transmit
        assign candidate[s] = issue_slot[s] ? source_position[INDEX-8] : '0;
      end else if (INDEX < 20) begin : receive_high
        assign candidate[s] = issue_slot[s] ? centre_position[INDEX-4] : '0;
      end else begin : unused
        assign candidate[s] = '0;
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
