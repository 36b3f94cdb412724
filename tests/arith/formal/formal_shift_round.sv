// -----------------------------------------------------------------------------
// formal_shift_round.sv    rounding shift and saturation against the arithmetic
// -----------------------------------------------------------------------------

module formal_shift_round
  import cvf_pkg::*;
#(
  parameter int WIDTH       = 20,
  parameter int SHIFT_WIDTH = 5,
  parameter int COPIES      = 1
) (
  input logic [WIDTH-1:0]       value,
  input logic [SHIFT_WIDTH-1:0] shift
);

  logic [WIDTH-1:0] pick;
  logic [7:0]       result;
  cvf_range_t       range;
  logic             saturated;

  // Shift decoded as the callers' registers hold it
  assign pick = (int'(shift) < WIDTH) ? WIDTH'(1) << shift : '0;

  cvf_shift_round #(
    .WIDTH (WIDTH)
  ) dut (
    .value  (value),
    .pick   (pick),
    .result (result)
  );

  cvf_saturation #(
    .WIDTH      (WIDTH),
    .SHIFT_BITS (SHIFT_WIDTH),
    .COPIES     (COPIES)
  ) terms (
    .value (value),
    .shift ({COPIES{shift}}),
    .range (range)
  );

  assign saturated = saturates(range);

  // Definition, on 128 bits
  logic signed [127:0] exact;
  logic signed [127:0] quotient;
  logic signed [127:0] remainder;
  logic signed [127:0] half;
  logic signed [127:0] rounded;
  logic                outside;
  logic [7:0]          clamped;

  always_comb begin
    exact     = $signed(value);
    quotient  = exact >>> shift;
    remainder = exact - (quotient <<< shift);
    half      = (shift == 0) ? 128'sd0 : 128'sd1 <<< (shift - 1);
    if (shift == 0 || remainder < half) begin
      rounded = quotient;
    end else if (remainder > half) begin
      rounded = quotient + 1;
    end else begin
      rounded = quotient + quotient[0];
    end
  end

  assign outside = rounded > 127 || rounded < -128;

  always_comb begin
    if (rounded > 127) begin
      clamped = 8'h7f;
    end else if (rounded < -128) begin
      clamped = 8'h80;
    end else begin
      clamped = rounded[7:0];
    end
  end

  // Result and flag
  always_comb begin
    assert (result == clamped);
    assert (saturated == outside);
  end

  // Range ends. A quotient of -129 rounds up to -128 at a half or more and
  // must not count, although the clamp sees it.
  always_comb begin
    if (shift != 0) begin
      cover (quotient == -129 && remainder == half && rounded == -128 && !saturated);
      cover (quotient == -129 && remainder > half && rounded == -128 && !saturated);
      cover (quotient == -129 && remainder < half && rounded == -129 && saturated);
      cover (quotient == 127 && remainder == half && rounded == 128 && saturated);
      cover (quotient == 126 && remainder == half && rounded == 126 && !saturated);
    end
  end

endmodule
