// one cluster of spare kit cells for a change of metal layers only. the cells are
// instances of the kit's cells, so each keeps its name from the RTL to the final
// netlist. each flip-flop is clocked by the ungated clock of its region and reset by
// the reset of the registers that it stands beside; the flow makes both scan
// flip-flops and stitches them into the scan chains. synthesis keeps every cell
// (keep), the flow marks the logic and the ties dont_touch, and its floorplan step
// places the cluster (specification, section "Spare cells and revision number").
// a cell that a metal change has put to use takes its inputs from the ports that its
// USE parameter selects; every other input stays on the cluster's own tie cells.
module spare_cluster #(
  parameter bit USE_DFF0  = 1'b0,
  parameter bit USE_DFF1  = 1'b0,
  parameter bit USE_MUX0  = 1'b0,
  parameter bit USE_MUX1  = 1'b0,
  parameter bit USE_XOR   = 1'b0,
  parameter bit USE_NAND0 = 1'b0,
  parameter bit USE_INV0  = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic dff0_d,
  output logic dff0_q,
  input  logic dff1_d,
  output logic dff1_q,
  input  logic mux0_a0,
  input  logic mux0_a1,
  input  logic mux0_s,
  output logic mux0_x,
  input  logic mux1_a0,
  input  logic mux1_a1,
  input  logic mux1_s,
  output logic mux1_x,
  input  logic xor_a,
  input  logic xor_b,
  output logic xor_x,
  input  logic nand0_a,
  input  logic nand0_b,
  output logic nand0_y,
  input  logic inv0_a,
  output logic inv0_y,
  output logic tie_hi
);

  logic tie_lo;
  logic dff0_in;
  logic dff1_in;
  logic [2:0] mux0_in;
  logic [2:0] mux1_in;
  logic [1:0] xor_in;
  logic [1:0] nand0_in;
  logic inv0_in;

  (* keep *) sg13g2_tiehi u_tiehi (.L_HI(tie_hi));
  (* keep *) sg13g2_tielo u_tielo (.L_LO(tie_lo));

  // inputs of used cells
  assign dff0_in = USE_DFF0 ? dff0_d : tie_lo;
  assign dff1_in = USE_DFF1 ? dff1_d : tie_lo;
  assign mux0_in = USE_MUX0 ? {mux0_s, mux0_a1, mux0_a0} : {3{tie_lo}};
  assign mux1_in = USE_MUX1 ? {mux1_s, mux1_a1, mux1_a0} : {3{tie_lo}};
  assign xor_in = USE_XOR ? {xor_b, xor_a} : {2{tie_lo}};
  assign nand0_in = USE_NAND0 ? {nand0_b, nand0_a} : {2{tie_hi}};
  assign inv0_in = USE_INV0 ? inv0_a : tie_lo;

  (* keep *) sg13g2_dfrbp_1 u_dff0 (.CLK(clk), .RESET_B(rst_n), .D(dff0_in), .Q(dff0_q), .Q_N());
  (* keep *) sg13g2_dfrbp_1 u_dff1 (.CLK(clk), .RESET_B(rst_n), .D(dff1_in), .Q(dff1_q), .Q_N());

  (* keep *) sg13g2_mux2_1 u_mux0 (.A0(mux0_in[0]), .A1(mux0_in[1]), .S(mux0_in[2]), .X(mux0_x));
  (* keep *) sg13g2_mux2_1 u_mux1 (.A0(mux1_in[0]), .A1(mux1_in[1]), .S(mux1_in[2]), .X(mux1_x));
  (* keep *) sg13g2_nand2_1 u_nand0 (.A(nand0_in[0]), .B(nand0_in[1]), .Y(nand0_y));
  (* keep *) sg13g2_nand2_1 u_nand1 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_nor2_1 u_nor0 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_nor2_1 u_nor1 (.A(tie_hi), .B(tie_hi), .Y());
  (* keep *) sg13g2_xor2_1 u_xor (.A(xor_in[0]), .B(xor_in[1]), .X(xor_x));
  (* keep *) sg13g2_a21oi_1 u_a21oi (.A1(tie_hi), .A2(tie_hi), .B1(tie_hi), .Y());
  (* keep *) sg13g2_o21ai_1 u_o21ai (.A1(tie_hi), .A2(tie_hi), .B1(tie_hi), .Y());
  (* keep *) sg13g2_inv_1 u_inv0 (.A(inv0_in), .Y(inv0_y));
  (* keep *) sg13g2_inv_1 u_inv1 (.A(tie_lo), .Y());
  (* keep *) sg13g2_buf_4 u_buf (.A(tie_lo), .X());

endmodule
