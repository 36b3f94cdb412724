// -----------------------------------------------------------------------------
// cvf_dot9.sv    nine-tap INT8 dot product, radix-4 Booth
// -----------------------------------------------------------------------------

module cvf_dot9 #(
  parameter int WEIGHT_COPIES = 1
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               advance,
  input  logic [8:0][7:0]                    operand,
  input  logic [WEIGHT_COPIES-1:0][8:0][7:0] weight,
  output logic [19:0]                        sum
);

  import cvf_pkg::*;

  localparam int DIGITS      = 4;
  localparam int PRODUCT_ROWS = TAPS * DIGITS;
  localparam int ROWS        = PRODUCT_ROWS + 2;

  // Bits of a row that a copy of the weights selects
  function automatic logic [8:0] copy_bits(input int copy);
    logic [8:0] bits;
    int         share;
    share = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      bits[bit_index] = share / 9 == copy;
      share += WEIGHT_COPIES;
    end
    return bits;
  endfunction

  // Sum of the dropped sign extensions, -(2^8 + 2^10 + 2^12 + 2^14) per tap
  localparam logic [SUM_BITS-1:0] SIGN_CONSTANT = 20'hd0300;

  // ---------------------------------------------------------------------------
  // Booth digits of the weights
  // ---------------------------------------------------------------------------

  // Each copy of the weights, from registers of its own, selects its share
  // of the bits of every row. The first copy also gives the increments.
  logic [WEIGHT_COPIES-1:0][TAPS-1:0][DIGITS-1:0] copy_one;
  logic [WEIGHT_COPIES-1:0][TAPS-1:0][DIGITS-1:0] copy_two;
  logic [WEIGHT_COPIES-1:0][TAPS-1:0][DIGITS-1:0] copy_negative;
  logic [TAPS-1:0][DIGITS-1:0]                    digit_one;
  logic [TAPS-1:0][DIGITS-1:0]                    digit_two;
  logic [TAPS-1:0][DIGITS-1:0]                    digit_negative;

  for (genvar copy = 0; copy < WEIGHT_COPIES; copy++) begin : g_digit_copy
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_digit_tap
      logic [8:0] weight_bits;

      assign weight_bits = {weight[copy][tap], 1'b0};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic low;
        logic middle;
        logic high;

        assign low    = weight_bits[2*digit];
        assign middle = weight_bits[2*digit+1];
        assign high   = weight_bits[2*digit+2];

        // A zero digit (000 or 111) is never negative, so its row is all zero.
        assign copy_one[copy][tap][digit]      = middle ^ low;
        assign copy_two[copy][tap][digit]      = (high & ~middle & ~low) | (~high & middle & low);
        assign copy_negative[copy][tap][digit] = high & ~(middle & low);
      end
    end
  end

  assign digit_one      = copy_one[0];
  assign digit_two      = copy_two[0];
  assign digit_negative = copy_negative[0];

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Row j of tap t is placed at index j * TAPS + t, so rows of equal span
  // meet in the first counters.
  logic [ROWS-1:0][SUM_BITS-1:0] rows;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product_tap
    logic [8:0] single;
    logic [8:0] double;

    assign single = {operand[tap][7], operand[tap]};
    assign double = {operand[tap], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_product
      logic [WEIGHT_COPIES-1:0][8:0] selected;
      logic [8:0]                    partial;
      logic [SUM_BITS-1:0]           placed;

      for (genvar copy = 0; copy < WEIGHT_COPIES; copy++) begin : g_copy
        logic one;
        logic two;
        logic negative;

        assign one      = copy_one[copy][tap][digit];
        assign two      = copy_two[copy][tap][digit];
        assign negative = copy_negative[copy][tap][digit];

        // The selects come from the weight alone, so the late operand passes
        // one AND-OR level. All four are 0 under a zero digit, which keeps
        // the row at 0 whatever the operand holds.
        assign selected[copy] = ({9{one & ~negative}} & single)
                              | ({9{one & negative}}  & ~single)
                              | ({9{two & ~negative}} & double)
                              | ({9{two & negative}}  & ~double);
      end

      always_comb begin
        partial = 9'd0;
        for (int copy = 0; copy < WEIGHT_COPIES; copy++) begin
          partial = partial | (selected[copy] & copy_bits(copy));
        end
      end

      assign placed = {{(SUM_BITS-9){1'b0}}, ~partial[8], partial[7:0]} << (2 * digit);

      if (digit == 0) begin : g_first
        assign rows[tap] = placed;
      end else begin : g_next
        // Increment of the digit below, in the two free columns under this row
        assign rows[digit*TAPS+tap] = placed
                                    | ({{(SUM_BITS-1){1'b0}}, digit_negative[tap][digit-1]} << (2*digit - 2));
      end
    end
  end

  // Increments of the top digits, all in column 6, counted ahead of the tree
  // because they depend on the weights alone
  logic [TAPS-1:0] top_negative;
  logic [2:0]      count_sum;
  logic [2:0]      count_carry;
  logic            ones_bit;
  logic            twos_bit;
  logic            twos_carry;
  logic            fours_carry;
  logic            fours_bit;
  logic            eights_bit;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_top_negative
    assign top_negative[tap] = digit_negative[tap][DIGITS-1];
  end

  for (genvar group = 0; group < 3; group++) begin : g_count
    logic a;
    logic b;
    logic c;

    assign a                  = top_negative[3*group];
    assign b                  = top_negative[3*group+1];
    assign c                  = top_negative[3*group+2];
    assign count_sum[group]   = a ^ b ^ c;
    assign count_carry[group] = (a & b) | (a & c) | (b & c);
  end

  assign ones_bit    = count_sum[0] ^ count_sum[1] ^ count_sum[2];
  assign twos_carry  = (count_sum[0] & count_sum[1]) | (count_sum[0] & count_sum[2]) | (count_sum[1] & count_sum[2]);
  assign twos_bit    = count_carry[0] ^ count_carry[1] ^ count_carry[2] ^ twos_carry;
  assign fours_carry = (count_carry[0] & count_carry[1]) | (count_carry[0] & count_carry[2]) | (count_carry[1] & count_carry[2]);
  assign fours_bit   = fours_carry ^ ((count_carry[0] ^ count_carry[1] ^ count_carry[2]) & twos_carry);
  assign eights_bit  = fours_carry & (count_carry[0] ^ count_carry[1] ^ count_carry[2]) & twos_carry;

  assign rows[PRODUCT_ROWS]   = {{(SUM_BITS-10){1'b0}}, eights_bit, fours_bit, twos_bit, ones_bit, 6'd0};
  assign rows[PRODUCT_ROWS+1] = SIGN_CONSTANT;

  // ---------------------------------------------------------------------------
  // Carry-save tree of 3:2 counters
  // ---------------------------------------------------------------------------

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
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

  // The register stands in front of the last level, three rows wide, which
  // leaves the late operands about 100 ps more room than a register at the end.
  localparam int LEVELS         = tree_depth();
  localparam int REGISTER_LEVEL = LEVELS - 1;
  localparam int HELD_ROWS      = rows_after(REGISTER_LEVEL);

  logic [HELD_ROWS-1:0][SUM_BITS-1:0] held_q;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS   = rows_after(level);
    localparam int COUNTERS = INPUTS / 3;
    localparam int OUTPUTS  = rows_after(level + 1);

    logic [INPUTS-1:0][SUM_BITS-1:0]  level_in;
    logic [OUTPUTS-1:0][SUM_BITS-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else if (level == REGISTER_LEVEL) begin : g_held
      assign level_in = held_q;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
      logic [SUM_BITS-1:0] a;
      logic [SUM_BITS-1:0] b;
      logic [SUM_BITS-1:0] c;
      logic [SUM_BITS-2:0] majority;

      assign a        = level_in[3*counter];
      assign b        = level_in[3*counter+1];
      assign c        = level_in[3*counter+2];
      assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);

      assign level_out[2*counter]   = a ^ b ^ c;
      assign level_out[2*counter+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * COUNTERS; row < INPUTS; row++) begin : g_pass
      assign level_out[row-COUNTERS] = level_in[row];
    end
  end

  // ---------------------------------------------------------------------------
  // Rank-A register
  // ---------------------------------------------------------------------------

  logic gated_clk;

  cvf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_q <= g_level[REGISTER_LEVEL-1].level_out;
  end

  logic [SUM_BITS-1:0] save_q;
  logic [SUM_BITS-1:0] carry_q;

  if (REGISTER_LEVEL == LEVELS) begin : g_held_last
    assign save_q  = held_q[0];
    assign carry_q = held_q[1];
  end else begin : g_held_inside
    assign save_q  = g_level[LEVELS-1].level_out[0];
    assign carry_q = g_level[LEVELS-1].level_out[1];
  end

  // ---------------------------------------------------------------------------
  // Final adder
  // ---------------------------------------------------------------------------

  cvf_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_adder (
    .save  (save_q),
    .carry (carry_q),
    .sum   (sum)
  );

endmodule
