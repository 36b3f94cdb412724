// -----------------------------------------------------------------------------
// cvf_requant.sv    pass-2 scaling, radix-4 Booth, and INT8 requantization
// -----------------------------------------------------------------------------

module cvf_requant #(
  parameter int SCALE_COPIES = 1
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          advance,
  input  logic [19:0]                   sum,
  input  logic [SCALE_COPIES-1:0][15:0] scale,
  input  logic [5:0]                    shift,
  output logic [7:0]                    result,
  output cvf_pkg::cvf_range_t           range
);

  import cvf_pkg::*;

  localparam int DIGITS       = SCALE_BITS / 2 + 1;
  localparam int ROW_BITS     = SUM_BITS + 1;

  // Bits of a row that a copy of the scale selects
  function automatic logic [ROW_BITS-1:0] copy_bits(input int copy);
    logic [ROW_BITS-1:0] bits;
    int                  share;
    share = 0;
    for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
      bits[bit_index] = share / ROW_BITS == copy;
      share += SCALE_COPIES;
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Booth digits of the scale
  // ---------------------------------------------------------------------------

  // The scale is unsigned, so two zero bits on top give it a ninth,
  // never negative, digit. Each copy of the scale, from a register of its
  // own, selects its share of the bits of every row.
  logic [SCALE_COPIES-1:0][DIGITS-1:0] copy_one;
  logic [SCALE_COPIES-1:0][DIGITS-1:0] copy_two;
  logic [SCALE_COPIES-1:0][DIGITS-1:0] copy_negative;
  logic [DIGITS-1:0]                   digit_one;
  logic [DIGITS-1:0]                   digit_two;
  logic [DIGITS-1:0]                   digit_negative;

  for (genvar copy = 0; copy < SCALE_COPIES; copy++) begin : g_copy
    logic [SCALE_BITS+2:0] scale_bits;

    assign scale_bits = {2'b00, scale[copy], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic low;
      logic middle;
      logic high;

      assign low    = scale_bits[2*digit];
      assign middle = scale_bits[2*digit+1];
      assign high   = scale_bits[2*digit+2];

      assign copy_one[copy][digit]      = middle ^ low;
      assign copy_two[copy][digit]      = (high & ~middle & ~low) | (~high & middle & low);
      assign copy_negative[copy][digit] = high & ~(middle & low);
    end
  end

  assign digit_one      = copy_one[0];
  assign digit_two      = copy_two[0];
  assign digit_negative = copy_negative[0];

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [ROW_BITS-1:0]     single;
  logic [ROW_BITS-1:0]     double;
  logic [DIGITS-1:0][PRODUCT_BITS-1:0] rows;

  assign single = {sum[SUM_BITS-1], sum};
  assign double = {sum, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_product
    logic [SCALE_COPIES-1:0][ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0]                   partial;
    logic                                  sign;

    for (genvar copy = 0; copy < SCALE_COPIES; copy++) begin : g_copy
      logic [ROW_BITS-1:0] magnitude;

      assign magnitude      = ({ROW_BITS{copy_one[copy][digit]}} & single)
                            | ({ROW_BITS{copy_two[copy][digit]}} & double);
      assign selected[copy] = magnitude ^ {ROW_BITS{copy_negative[copy][digit]}};
    end

    always_comb begin
      partial = '0;
      for (int copy = 0; copy < SCALE_COPIES; copy++) begin
        partial = partial | (selected[copy] & copy_bits(copy));
      end
    end

    assign sign = partial[ROW_BITS-1];

    if (digit == 0) begin : g_first
      // The constant -(2^20 + 2^22 + .. + 2^34) of the dropped sign extensions
      // is folded into the first row: it leaves sign, sign, ~sign in columns
      // 20 to 22 and ones in the odd columns 23 to 35.
      assign rows[0] = {13'b1010101010101, ~sign, sign, sign, partial[SUM_BITS-1:0]};
    end else begin : g_next
      logic [PRODUCT_BITS-1:0] placed;

      assign placed = {{(PRODUCT_BITS-ROW_BITS){1'b0}}, ~sign, partial[SUM_BITS-1:0]} << (2 * digit);

      // Increment of the digit below, in the two free columns under this row
      assign rows[digit] = placed
                         | ({{(PRODUCT_BITS-1){1'b0}}, digit_negative[digit-1]} << (2*digit - 2));
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree of 3:2 counters
  // ---------------------------------------------------------------------------

  function automatic int rows_after(input int level);
    int count;
    count = DIGITS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_depth();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS   = rows_after(level);
    localparam int COUNTERS = INPUTS / 3;
    localparam int OUTPUTS  = rows_after(level + 1);

    logic [INPUTS-1:0][PRODUCT_BITS-1:0]  level_in;
    logic [OUTPUTS-1:0][PRODUCT_BITS-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
      logic [PRODUCT_BITS-1:0] a;
      logic [PRODUCT_BITS-1:0] b;
      logic [PRODUCT_BITS-1:0] c;
      logic [PRODUCT_BITS-2:0] majority;

      assign a        = level_in[3*counter];
      assign b        = level_in[3*counter+1];
      assign c        = level_in[3*counter+2];
      assign majority = (a[PRODUCT_BITS-2:0] & b[PRODUCT_BITS-2:0]) | (a[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]) | (b[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]);

      assign level_out[2*counter]   = a ^ b ^ c;
      assign level_out[2*counter+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * COUNTERS; row < INPUTS; row++) begin : g_pass
      assign level_out[row-COUNTERS] = level_in[row];
    end
  end

  logic [PRODUCT_BITS-1:0] save_d;
  logic [PRODUCT_BITS-1:0] carry_d;

  assign save_d  = g_level[LEVELS-1].level_out[0];
  assign carry_d = g_level[LEVELS-1].level_out[1];

  // ---------------------------------------------------------------------------
  // Rank-B register
  // ---------------------------------------------------------------------------

  // The shift is taken here with the product it belongs to, so a new setting
  // between frames never meets the last product of the old one. It is held
  // decoded, one flop a shift, which keeps the rounding shallow and the load
  // on each flop small.
  logic                    gated_clk;
  logic [PRODUCT_BITS-1:0] save_q;
  logic [PRODUCT_BITS-1:0] carry_q;
  logic [PRODUCT_BITS-1:0] pick_d;
  logic [PRODUCT_BITS-1:0] pick_q;
  logic [2:0][SHIFT2_BITS-1:0] saturation_shift_q;

  always_comb begin
    for (int value = 0; value < PRODUCT_BITS; value++) begin
      pick_d[value] = shift == SHIFT2_BITS'(value);
    end
  end

  cvf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    save_q  <= save_d;
    carry_q <= carry_d;
    pick_q  <= pick_d;
  end

  // The saturation test takes three copies of its own of the shift, in
  // binary, so that neither they nor the pick flops drive more than 24 sinks.
  // Two copies left 23 sinks, and the layout's repairs took one to 26.
  always_ff @(posedge gated_clk) begin
    saturation_shift_q <= {3{shift}};
  end

  // ---------------------------------------------------------------------------
  // Final adder
  // ---------------------------------------------------------------------------

  logic [PRODUCT_BITS-1:0] product;

  cvf_prefix_adder #(
    .WIDTH (PRODUCT_BITS)
  ) u_adder (
    .save  (save_q),
    .carry (carry_q),
    .sum   (product)
  );

  // ---------------------------------------------------------------------------
  // Shift, round and saturate
  // ---------------------------------------------------------------------------

  cvf_shift_round #(
    .WIDTH (PRODUCT_BITS)
  ) u_shift_round (
    .value  (product),
    .pick   (pick_q),
    .result (result)
  );

  // ---------------------------------------------------------------------------
  // Saturation test
  // ---------------------------------------------------------------------------

  cvf_saturation #(
    .WIDTH      (PRODUCT_BITS),
    .SHIFT_BITS (SHIFT2_BITS),
    .COPIES     (3)
  ) u_saturation (
    .value (product),
    .shift (saturation_shift_q),
    .range (range)
  );

endmodule
