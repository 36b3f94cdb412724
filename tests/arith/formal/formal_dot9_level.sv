// -----------------------------------------------------------------------------
// formal_dot9_level.sv    one counter level of the dot product
// -----------------------------------------------------------------------------

module formal_dot9_level #(
  parameter int COPIES = 2
) (
  input logic            clk,
  input logic            scan_en,
  input logic            advance,
  input logic [8:0][7:0] operand,
  input logic [8:0][7:0] weight
);

  logic [19:0] sum;

  // Copies of the weights as in the passes
  cvf_dot9 #(
    .WEIGHT_COPIES (COPIES)
  ) dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  ({COPIES{weight}}),
    .sum     (sum)
  );

  // Bound into the design, so the row counts are its own
  bind cvf_dot9 formal_level_sum #(
    .WIDTH   (SUM_BITS),
    .INPUTS  (rows_after(`TREE_LEVEL)),
    .OUTPUTS (rows_after(`TREE_LEVEL + 1))
  ) u_level_sum (
    .level_in  (g_level[`TREE_LEVEL].level_in),
    .level_out (g_level[`TREE_LEVEL].level_out)
  );

endmodule
