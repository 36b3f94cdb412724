// -----------------------------------------------------------------------------
// formal_shift_round.sv    rounding shift against its arithmetic definition
// -----------------------------------------------------------------------------

module formal_shift_round #(
  parameter int WIDTH       = 20,
  parameter int SHIFT_WIDTH = 5
) (
  input logic [WIDTH-1:0]       value,
  input logic [SHIFT_WIDTH-1:0] shift
);

  logic [WIDTH-1:0] pick;
  logic [7:0]       result;

  // Shift decoded as the callers' registers hold it
  assign pick = (int'(shift) < WIDTH) ? WIDTH'(1) << shift : '0;

  cvf_shift_round #(
    .WIDTH (WIDTH)
  ) dut (
    .value  (value),
    .pick   (pick),
    .result (result)
  );

  // Definition, on 128 bits
  function automatic logic [7:0] rounded(input logic signed [127:0] x, input int s);
    logic signed [127:0] quotient;
    logic signed [127:0] remainder;
    logic signed [127:0] half;
    logic signed [127:0] y;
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

  always_comb begin
    assert (result == rounded($signed(value), int'(shift)));
  end

endmodule
