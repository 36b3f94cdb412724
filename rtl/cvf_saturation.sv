// -----------------------------------------------------------------------------
// cvf_saturation.sv    range terms of a rounded value, for saturation counts
// -----------------------------------------------------------------------------

module cvf_saturation
  import cvf_pkg::*;
#(
  parameter int WIDTH      = 20,
  parameter int SHIFT_BITS = 5,
  parameter int COPIES     = 1
) (
  input  logic [WIDTH-1:0]                   value,
  input  logic [COPIES-1:0][SHIFT_BITS-1:0] shift,
  output cvf_range_t                         range
);

  // The terms are those of the rounding and range test of cvf_shift_round,
  // which saturates() in cvf_pkg combines a cycle later. The shift arrives
  // in binary here, and each mask bit is a comparison with a constant, so
  // the masks settle well ahead of the sum. A shift of WIDTH or more rounds
  // every value to 0. Each copy of the shift, from a register of its own,
  // serves its share of the mask bits.
  logic             sign;
  logic [WIDTH+6:0] extended;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] below_half_mask;
  logic [WIDTH-1:0] above_int8_mask;
  logic [WIDTH-1:0] above_ones_mask;
  logic [6:0]       quotient;

  assign sign     = value[WIDTH-1];
  assign extended = {{7{sign}}, value};

  // Masks
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      int copy;
      int amount;
      copy                       = bit_index * COPIES / WIDTH;
      amount                     = int'(shift[copy]);
      pick[bit_index]            = amount == bit_index;
      below_half_mask[bit_index] = amount < WIDTH && amount >= bit_index + 2;
      above_int8_mask[bit_index] = amount < WIDTH && amount + 7 <= bit_index;
      above_ones_mask[bit_index] = amount < WIDTH && amount + 8 <= bit_index;
    end
  end

  // Low quotient bits, sign-extended past the top of the value
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      quotient[bit_index] = |(pick & extended[bit_index +: WIDTH]);
    end
  end

  // Terms
  assign range.sign         = sign;
  assign range.outside      = sign ? |(~value & above_int8_mask) : |(value & above_int8_mask);
  assign range.half         = |(pick[WIDTH-1:1] & value[WIDTH-2:0]);
  assign range.sticky       = |(value & below_half_mask);
  assign range.quotient     = quotient;
  assign range.above_ones   = ~|(~value & above_ones_mask);

endmodule
