// one cluster of spare kit cells for a change of metal layers only. the cells are
// instances of the kit's cells, so each keeps its name from the RTL to the final
// netlist; outputs drive nothing and inputs are tied. each flip-flop is clocked
// by the ungated clock of its region and reset by the reset of the registers that
// it stands beside; the flow makes both scan flip-flops and stitches them into the
// scan chains. synthesis keeps every cell (keep), the flow marks the logic and the
// ties dont_touch, and its floorplan step places the cluster (specification,
// section "Spare cells and revision number").
module spare_cluster (
  input logic clk,
  input logic rst_n
);

  logic tie_hi;
  logic tie_lo;

  (* keep *) sg13g2_tiehi u_tiehi (.L_HI(tie_hi));
  (* keep *) sg13g2_tielo u_tielo (.L_LO(tie_lo));

  (* keep *) sg13g2_dfrbp_1 u_dff0 (.CLK(clk), .RESET_B(rst_n), .D(tie_lo), .Q(), .Q_N());
  (* keep *) sg13g2_dfrbp_1 u_dff1 (.CLK(clk), .RESET_B(rst_n), .D(tie_lo), .Q(), .Q_N());

  (* keep *) sg13g2_mux2_1 u_mux0 (.A0(tie_lo), .A1(tie_lo), .S(tie_lo), .X());
  (* keep *) sg13g2_mux2_1 u_mux1 (.A0(tie_lo), .A1(tie_lo), .S(tie_lo), .X());
  (* keep *) sg13g2_nand2_1 u_nand0 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_nand2_1 u_nand1 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_nor2_1 u_nor0 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_nor2_1 u_nor1 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_xor2_1 u_xor (.A(tie_lo), .B(tie_lo), .X());
  (* keep *) sg13g2_a21oi_1 u_a21oi (.A1(tie_hi), .A2(tie_hi), .B1(tie_hi), .Y());
  (* keep *) sg13g2_o21ai_1 u_o21ai (.A1(tie_hi), .A2(tie_hi), .B1(tie_hi), .Y());
  (* keep *) sg13g2_inv_1 u_inv0 (.A(tie_lo), .Y());
  (* keep *) sg13g2_inv_1 u_inv1 (.A(tie_lo), .Y());
  (* keep *) sg13g2_buf_4 u_buf (.A(tie_lo), .X());

endmodule
