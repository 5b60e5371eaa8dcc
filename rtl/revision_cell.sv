// one bit of the revision number in the status word. the bit's net is on the
// tielo cell; a change of metal layers alone moves it to the tiehi cell beside it.
// both cells are instances of the kit's cells, so synthesis cannot fold the
// constant into the ring register that loads it (specification, section "Spare
// cells and revision number").
module revision_cell (
  output logic value
);

  (* keep *) sg13g2_tiehi u_tiehi (.L_HI());
  (* keep *) sg13g2_tielo u_tielo (.L_LO(value));

endmodule
