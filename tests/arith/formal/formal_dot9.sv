// -----------------------------------------------------------------------------
// formal_dot9.sv    dot product against its arithmetic definition
// -----------------------------------------------------------------------------

module formal_dot9 (
  input logic            clk,
  input logic            scan_en,
  input logic            advance,
  input logic [8:0][7:0] operand,
  input logic [8:0][7:0] weight
);

  logic [19:0] sum;

  cvf_dot9 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (sum)
  );

  // Definition
  function automatic logic [19:0] dot(input logic [8:0][7:0] a, input logic [8:0][7:0] w);
    logic signed [19:0] total;
    total = '0;
    for (int tap = 0; tap < 9; tap++) begin
      total = total + $signed(a[tap]) * $signed(w[tap]);
    end
    return total;
  endfunction

  // One enabled cycle of delay
  logic [19:0] expected;
  logic        valid;

  initial valid = 1'b0;

  always_ff @(posedge clk) begin
    if (advance | scan_en) begin
      expected <= dot(operand, weight);
      valid    <= 1'b1;
    end
  end

  always_comb begin
    if (valid) begin
      assert (sum == expected);
    end
  end

endmodule
