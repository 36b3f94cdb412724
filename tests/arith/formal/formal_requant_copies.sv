// -----------------------------------------------------------------------------
// formal_requant_copies.sv    rows with copied scales equal single-copy rows
// -----------------------------------------------------------------------------

module formal_requant_copies #(
  parameter int COPIES = 4               // SCALE_COPIES of the spatial pass
) (
  input logic        clk,
  input logic        scan_en,
  input logic        advance,
  input logic [19:0] sum,
  input logic [15:0] scale,
  input logic [5:0]  shift
);

  logic [7:0] single_result;
  logic [7:0] copied_result;

  cvf_requant single (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   (scale),
    .shift   (shift),
    .result  (single_result)
  );

  // Every copy holds the same scale, as loaded in the pass
  cvf_requant #(
    .SCALE_COPIES (COPIES)
  ) copied (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   ({COPIES{scale}}),
    .shift   (shift),
    .result  (copied_result)
  );

  always_comb begin
    assert (copied.rows == single.rows);
  end

endmodule
