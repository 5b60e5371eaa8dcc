// one bit of the revision number in the status word. the bit's net is on the tielo
// or the tiehi cell beside it, and a change of metal layers alone moves it from one
// to the other. both cells are instances of the kit's cells, so synthesis cannot
// fold the constant into the ring register that loads it (specification, section
// "Spare cells and revision number").
module revision_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_hi;
  logic tie_lo;

  (* keep *) sg13g2_tiehi u_tiehi (.L_HI(tie_hi));
  (* keep *) sg13g2_tielo u_tielo (.L_LO(tie_lo));

  assign value = VALUE ? tie_hi : tie_lo;

endmodule
