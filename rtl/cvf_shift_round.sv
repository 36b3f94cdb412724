// -----------------------------------------------------------------------------
// cvf_shift_round.sv    shift, round half to even, saturate to INT8
// -----------------------------------------------------------------------------

module cvf_shift_round #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] pick,
  output logic [7:0]       result
);

  // The shift arrives decoded: pick[s] is set for a shift s below WIDTH, and
  // no bit for a larger one, which rounds every value to 0. Each pick bit
  // then drives a few gates, and the value passes one AND-OR per bit instead
  // of a shifter.
  logic             sign;
  logic [WIDTH+6:0] extended;
  logic [7:0]       quotient;

  assign sign     = value[WIDTH-1];
  assign extended = {{7{sign}}, value};

  // Low quotient bits, sign-extended past the top of the value
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      quotient[bit_index] = |(pick & extended[bit_index +: WIDTH]);
    end
  end

  // Masks from the decoded shift: the shifts at or above each bit, and at or
  // below it, each gathered in steps that double
  logic [WIDTH-1:0] shift_above;
  logic [WIDTH-1:0] shift_below;
  logic [WIDTH-1:0] below_half_mask;
  logic [WIDTH-1:0] above_int8_mask;
  logic             half;

  always_comb begin
    shift_above = pick;
    shift_below = pick;
    for (int span = 1; span < WIDTH; span = span << 1) begin
      shift_above = shift_above | (shift_above >> span);
      shift_below = shift_below | (shift_below << span);
    end
  end

  // Bit b lies below the half where b + 1 < shift, and outside INT8 where
  // b >= shift + 7.
  assign below_half_mask = shift_above >> 2;
  assign above_int8_mask = shift_below << 7;
  assign half            = |(pick[WIDTH-1:1] & value[WIDTH-2:0]);

  // Rounding
  logic       sticky;
  logic       round_up;
  logic [7:0] incremented;
  logic [7:0] rounded;

  assign sticky   = |(value & below_half_mask);
  assign round_up = half & (sticky | quotient[0]);

  assign incremented = quotient + 8'd1;
  assign rounded     = round_up ? incremented : quotient;

  // Saturation. Both senses of the range test are formed before the sign,
  // the last bit of the value, picks one.
  logic outside_high;
  logic outside_low;
  logic outside;
  logic clamp_high;
  logic clamp_low;

  assign outside_high = |(value & above_int8_mask);
  assign outside_low  = |(~value & above_int8_mask);
  assign outside      = sign ? outside_low : outside_high;
  assign clamp_high   = ~sign & (outside | (&quotient[6:0] & round_up));
  assign clamp_low    = sign & outside;

  always_comb begin
    if (clamp_high) begin
      result = 8'h7f;
    end else if (clamp_low) begin
      result = 8'h80;
    end else begin
      result = rounded;
    end
  end

endmodule
