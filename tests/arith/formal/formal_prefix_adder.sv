// -----------------------------------------------------------------------------
// formal_prefix_adder.sv    final adder against plain addition
// -----------------------------------------------------------------------------

module formal_prefix_adder #(
  parameter int WIDTH = 20
) (
  input logic [WIDTH-1:0] save,
  input logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] sum;

  cvf_prefix_adder #(
    .WIDTH (WIDTH)
  ) dut (
    .save  (save),
    .carry (carry),
    .sum   (sum)
  );

  always_comb begin
    assert (sum == WIDTH'(save + carry));
  end

endmodule
