// -----------------------------------------------------------------------------
// cvf_pkg.sv    shared sizes of the cost-volume filter
// -----------------------------------------------------------------------------

package cvf_pkg;

  // Lanes per pass
  localparam int LANES = 4;

  // Strip and window geometry
  localparam int STRIP_POS    = 24;
  localparam int STRIP_OUT    = 22;
  localparam int WINDOW_SIDE  = 9;
  localparam int DISPLACEMENTS = 81;
  localparam int TAPS         = 9;

  // Words per strip row
  localparam int BANK_WORDS = 2 * DISPLACEMENTS;
  localparam int LINE_WORDS = 3 * DISPLACEMENTS;

  // Read schedules. A pass-1 step reads its h1 words from cycle
  // H1_READ_FIRST on, and at two lanes its h0 words again from cycle
  // H0_AGAIN_FIRST on. Pass 2 reads line word g at line_read_cycle(g) of its
  // step.
  localparam int H1_READ_FIRST  = (LANES == 2) ? 6 : (LANES == 3) ? 3 : 1;
  localparam int H0_AGAIN_FIRST = (LANES == 2) ? 2 : STRIP_POS / LANES;

  function automatic int line_read_cycle(input int word);
    return (word == 0) ? 0 : ((word << 3) - 1) / LANES;
  endfunction

  // Arithmetic widths
  localparam int SUM_BITS     = 20;
  localparam int SCALE_BITS   = 16;
  localparam int PRODUCT_BITS = SUM_BITS + SCALE_BITS;
  localparam int SHIFT1_BITS  = 5;
  localparam int SHIFT2_BITS  = 6;

  // Volume size fields (size minus one)
  localparam int COLS_BITS = 10;
  localparam int ROWS_BITS = 10;

  // One complete configuration set
  typedef struct packed {
    logic [TAPS-1:0][7:0]       weight1;
    logic [TAPS-1:0][7:0]       weight2;
    logic [SHIFT1_BITS-1:0]     shift1;
    logic [SCALE_BITS-1:0]      scale2;
    logic [SHIFT2_BITS-1:0]     shift2;
    logic [COLS_BITS-1:0]       cols_m1;
    logic [ROWS_BITS-1:0]       rows_m1;
  } cvf_cfg_t;

  // Sticky framing errors
  typedef struct packed {
    logic no_start;
    logic missing_last;
    logic early_last;
    logic early_start;
  } cvf_errors_t;

  // Range terms of a rounded value, registered ahead of the saturation test
  typedef struct packed {
    logic       sign;
    logic       outside;
    logic       half;
    logic       sticky;
    logic [6:0] quotient;
    logic       above_ones;
  } cvf_range_t;

  // The rounded value lies outside -128..127. A negative value outside the
  // range by its truncated quotient still rounds up to -128 where that
  // quotient is -129: its low seven bits and every bit above bit 7 are set.
  function automatic logic saturates(input cvf_range_t range);
    logic round_up;
    logic low_ones;
    round_up = range.half & (range.sticky | range.quotient[0]);
    low_ones = &range.quotient;
    if (range.sign) begin
      return range.outside & ~(round_up & low_ones & range.above_ones);
    end
    return range.outside | (round_up & low_ones);
  endfunction

endpackage
