// -----------------------------------------------------------------------------
// formal_requant.sv    requantizer against its arithmetic definition
// -----------------------------------------------------------------------------

module formal_requant (
  input logic        clk,
  input logic        scan_en,
  input logic        advance,
  input logic [19:0] sum,
  input logic [15:0] scale,
  input logic [5:0]  shift
);

  logic [7:0] result;

  cvf_requant dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   (scale),
    .shift   (shift),
    .result  (result)
  );

  // Definition
  function automatic logic [7:0] requantized(input logic [19:0] s20, input logic [15:0] k, input int s);
    logic signed [127:0] x;
    logic signed [127:0] quotient;
    logic signed [127:0] remainder;
    logic signed [127:0] half;
    logic signed [127:0] y;
    x = $signed(s20) * $signed({1'b0, k});
    if (s == 0) begin
      y = x;
    end else begin
      quotient  = x >>> s;
      remainder = x - (quotient <<< s);
      half      = 128'sd1 <<< (s - 1);
      if (remainder > half) begin
        y = quotient + 1;
      end else if (remainder < half) begin
        y = quotient;
      end else begin
        y = quotient + quotient[0];
      end
    end
    if (y > 127) begin
      return 8'h7f;
    end else if (y < -128) begin
      return 8'h80;
    end
    return y[7:0];
  endfunction

  // One enabled cycle of delay
  logic [7:0] expected;
  logic       valid;

  initial valid = 1'b0;

  always_ff @(posedge clk) begin
    if (advance | scan_en) begin
      expected <= requantized(sum, scale, int'(shift));
      valid    <= 1'b1;
    end
  end

  always_comb begin
    if (valid) begin
      assert (result == expected);
    end
  end

endmodule
