// Metal revision: the low four bits of ID. Each bit has a tie-high and a
// tie-low cell of the kit side by side, both kept, with the bit's net on one
// of them. Synthesis can't fold the value into the read multiplexer, and a
// metal-only ECO changes a bit by moving its net to the other cell with one
// via or strap. A revision change is a change of function: it comes with the
// ECO's patch of REVISION here and of the bench's expected ID.
module rtb_revision #(
  parameter logic [3:0] REVISION = 4'h1
) (
  output logic [3:0] revision
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_hi (.L_HI(high));
    (* keep *) sg13g2_tielo u_lo (.L_LO(low));

    if (REVISION[b]) begin : g_one
      assign revision[b] = high;
    end else begin : g_zero
      assign revision[b] = low;
    end
  end

endmodule
