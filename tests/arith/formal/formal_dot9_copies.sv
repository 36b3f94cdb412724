// -----------------------------------------------------------------------------
// formal_dot9_copies.sv    rows with copied weights equal single-copy rows
// -----------------------------------------------------------------------------

module formal_dot9_copies #(
  parameter int COPIES = 2
) (
  input logic            clk,
  input logic            scan_en,
  input logic            advance,
  input logic [8:0][7:0] operand,
  input logic [8:0][7:0] weight
);

  logic [19:0] single_sum;
  logic [19:0] copied_sum;

  cvf_dot9 single (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (single_sum)
  );

  // Every copy holds the same weights, as loaded in the passes
  cvf_dot9 #(
    .WEIGHT_COPIES (COPIES)
  ) copied (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  ({COPIES{weight}}),
    .sum     (copied_sum)
  );

  always_comb begin
    assert (copied.rows == single.rows);
  end

endmodule
