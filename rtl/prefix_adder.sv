// Kogge-Stone adder without carry in or carry out, for a sum whose one operand arrives late.
//
// Logic mapping reads slack without wires and folds an adder's prefix tree into a carry chain
// wherever it sees room; placement and wiring then take that room away. Each prefix level's
// generate and propagate bits are kept, so mapping builds the tree level by level and the
// depth stays at log2(WIDTH - 1) levels of and-or cells.
module prefix_adder #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // carries into bits 1 to WIDTH - 1 come from the prefixes of bits 0 to WIDTH - 2
  localparam int SPAN = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] half_sum;
  (* keep *) logic [LEVELS:0][SPAN-1:0] group_generate;
  (* keep *) logic [LEVELS-1:0][SPAN-1:0] group_propagate;

  assign half_sum = a ^ b;
  assign group_generate[0] = a[SPAN-1:0] & b[SPAN-1:0];
  assign group_propagate[0] = half_sum[SPAN-1:0];

  // level l joins each bit's group with the group 2^l bits below it
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int DISTANCE = 1 << l;
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (i < DISTANCE) begin : g_pass
        assign group_generate[l+1][i] = group_generate[l][i];
      end else begin : g_join
        assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-DISTANCE]);
      end
      // a group that reaches bit 0 has its carry settled, so its propagate is not used again
      if (l + 1 < LEVELS) begin : g_next
        if (i < 2 * DISTANCE) begin : g_settled
          assign group_propagate[l+1][i] = 1'b0;
        end else begin : g_join
          assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-DISTANCE];
        end
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS], 1'b0};

endmodule
