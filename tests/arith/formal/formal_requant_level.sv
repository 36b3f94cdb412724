// -----------------------------------------------------------------------------
// formal_requant_level.sv    one counter level of the requantizer
// -----------------------------------------------------------------------------

module formal_requant_level #(
  parameter int COPIES = 3
) (
  input logic        clk,
  input logic        scan_en,
  input logic        advance,
  input logic [19:0] sum,
  input logic [15:0] scale,
  input logic [5:0]  shift
);

  logic [7:0] result;

  // Copies of the scale as in the pass
  cvf_requant #(
    .SCALE_COPIES (COPIES)
  ) dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   ({COPIES{scale}}),
    .shift   (shift),
    .result  (result)
  );

  // Bound into the design, so the row counts are its own
  bind cvf_requant formal_level_sum #(
    .WIDTH   (PRODUCT_BITS),
    .INPUTS  (rows_after(`TREE_LEVEL)),
    .OUTPUTS (rows_after(`TREE_LEVEL + 1))
  ) u_level_sum (
    .level_in  (g_level[`TREE_LEVEL].level_in),
    .level_out (g_level[`TREE_LEVEL].level_out)
  );

endmodule
