// -----------------------------------------------------------------------------
// cvf_shift_round.sv    shift, round half to even, saturate to INT8
// -----------------------------------------------------------------------------

module cvf_shift_round #(
  parameter int WIDTH       = 20,
  parameter int SHIFT_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       value,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [7:0]             result
);

  // The value is sign-extended far enough that every shift, up to the largest,
  // still reads defined bits.
  localparam int EXTENDED = WIDTH + (1 << SHIFT_WIDTH);

  logic                sign;
  logic [EXTENDED-1:0] extended;
  logic [EXTENDED:0]   lowered;
  logic [7:0]          quotient;

  assign sign     = value[WIDTH-1];
  assign extended = {{(EXTENDED-WIDTH){sign}}, value};
  assign lowered  = {extended, 1'b0};

  // Low quotient bits
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_quotient
    assign quotient[bit_index] = extended[shift + bit_index];
  end

  // Masks from the shift
  logic [WIDTH-1:0] below_half_mask;
  logic [WIDTH-1:0] above_int8_mask;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_mask
    assign below_half_mask[bit_index] = (bit_index + 1 < shift);
    assign above_int8_mask[bit_index] = (bit_index >= shift + 7);
  end

  // Rounding
  logic half;
  logic sticky;
  logic round_up;

  assign half     = lowered[shift + 0];
  assign sticky   = |(value & below_half_mask);
  assign round_up = half & (sticky | quotient[0]);

  // Saturation
  logic outside;
  logic clamp_high;
  logic clamp_low;

  assign outside    = |((value ^ {WIDTH{sign}}) & above_int8_mask);
  assign clamp_high = ~sign & (outside | (&quotient[6:0] & round_up));
  assign clamp_low  = sign & outside;

  always_comb begin
    if (clamp_high) begin
      result = 8'h7f;
    end else if (clamp_low) begin
      result = 8'h80;
    end else begin
      result = quotient + {7'd0, round_up};
    end
  end

endmodule
