// -----------------------------------------------------------------------------
// cvf_saturation.sv    rounded value outside INT8, for the saturation counts
// -----------------------------------------------------------------------------

module cvf_saturation #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] pick,
  output logic             saturated
);

  // The shift arrives decoded as in cvf_shift_round, and the value saturates
  // exactly where cvf_shift_round clamps it, except for a quotient of -129
  // that rounds up to -128. That quotient has every bit from shift + 8 up
  // set, bit shift + 7 clear and its low seven bits set.
  logic             sign;
  logic [WIDTH+6:0] extended;
  logic [6:0]       quotient;

  assign sign     = value[WIDTH-1];
  assign extended = {{7{sign}}, value};

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      quotient[bit_index] = |(pick & extended[bit_index +: WIDTH]);
    end
  end

  // Masks from the decoded shift
  logic [WIDTH-1:0] shift_above;
  logic [WIDTH-1:0] shift_below;
  logic [WIDTH-1:0] below_half_mask;
  logic [WIDTH-1:0] above_int8_mask;

  always_comb begin
    shift_above = pick;
    shift_below = pick;
    for (int span = 1; span < WIDTH; span = span << 1) begin
      shift_above = shift_above | (shift_above >> span);
      shift_below = shift_below | (shift_below << span);
    end
  end

  assign below_half_mask = shift_above >> 2;
  assign above_int8_mask = shift_below << 7;

  // Rounding
  logic half;
  logic sticky;
  logic round_up;

  assign half     = |(pick[WIDTH-1:1] & value[WIDTH-2:0]);
  assign sticky   = |(value & below_half_mask);
  assign round_up = half & (sticky | quotient[0]);

  // Range
  logic outside_high;
  logic outside_low;
  logic above_int8_ones;
  logic rounds_to_low;

  assign outside_high    = |(value & above_int8_mask);
  assign outside_low     = |(~value & above_int8_mask);
  assign above_int8_ones = ~|(~value & (above_int8_mask << 1));
  assign rounds_to_low   = round_up & (&quotient) & above_int8_ones;

  always_comb begin
    if (sign) begin
      saturated = outside_low & ~rounds_to_low;
    end else begin
      saturated = outside_high | (round_up & (&quotient));
    end
  end

endmodule
