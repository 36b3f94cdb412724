// -----------------------------------------------------------------------------
// formal_dot9_parts.sv    dot product proved as Booth rows plus tree
// -----------------------------------------------------------------------------

// Booth: each row holds digit * operand, shifted to its place, less the
// digit's own increment and plus 2^8 there, and the increment of the digit
// below. Summed over the four digits of a tap, the increments cancel but for
// the top one, and the digits rebuild the weight, so the rows add up to
// operand * weight - 64 * top increment + 21760. The count row adds the top
// increments back and the constant row takes 9 * 21760 away, so all rows
// together add up to the dot product.
//
// Tree: every level keeps the sum of the rows, the register passes them on
// after one enabled cycle, and the final adder adds the last two. Both
// together give the dot product after one enabled cycle.

module formal_dot9_parts (
  input logic            clk,
  input logic            scan_en,
  input logic            advance,
  input logic [8:0][7:0] operand,
  input logic [8:0][7:0] weight
);

  localparam logic [19:0] TAP_CONSTANT = 20'hfab00;   // -(2^8 + 2^10 + 2^12 + 2^14)

  logic [19:0] sum;

  cvf_dot9 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (sum)
  );

`ifdef BOOTH_PROOF

  logic [3:0] increments;

  always_comb begin
    increments = '0;
    for (int tap = 0; tap < 9; tap++) begin
      increments = increments + 4'(dut.digit_negative[tap][3]);
    end
  end

  for (genvar tap = 0; tap < 9; tap++) begin : g_tap
    logic [8:0] weight_bits;
    logic [8:0] recoded;

    assign weight_bits = {weight[tap], 1'b0};

    // Radix-4 digits of the weight, -2 .. 2, and the weight they rebuild
    logic signed [3:0] digit [4];

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [19:0] row;
      logic [19:0] lower_increment;
      logic [19:0] own_increment;
      logic [19:0] placed_product;

      assign digit[j] = -2 * $signed({3'b000, weight_bits[2*j+2]})
                      + $signed({3'b000, weight_bits[2*j+1]})
                      + $signed({3'b000, weight_bits[2*j]});

      // The row holds digit * operand less the digit's own increment, plus 2^8
      // for the dropped sign extension, all at 4^j, and the increment of the
      // digit below at 4^(j-1).
      assign row             = dut.rows[9*j+tap];
      assign own_increment   = 20'(dut.digit_negative[tap][j]) << (2*j);
      assign lower_increment = (j == 0) ? 20'd0 : 20'(dut.digit_negative[tap][(j+3)%4]) << (2*j - 2);
      assign placed_product  = 20'($signed(operand[tap]) * digit[j]) << (2*j);

      always_comb begin
        assert (row - lower_increment + own_increment - (20'd256 << (2*j)) == placed_product);
      end
    end

    assign recoded = 9'(digit[0] + 4 * digit[1] + 16 * digit[2] + 64 * digit[3]);

    always_comb begin
      assert (recoded == {weight[tap][7], weight[tap]});
    end
  end

  always_comb begin
    assert (dut.rows[36] == 20'(increments) << 6);
    assert (dut.rows[37] == 20'(9 * TAP_CONSTANT));
  end

`else

  // Level bookkeeping, as in the design
  function automatic int rows_after(input int level);
    int count;
    count = 38;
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

  // The register stands in front of the last level
  localparam int LEVELS         = tree_depth();
  localparam int REGISTER_LEVEL = LEVELS - 1;

  // Every counter keeps the sum of its three rows, every other row passes
  // unchanged, and every level reads the one before it, so each level keeps
  // the sum of all rows.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS   = rows_after(level);
    localparam int COUNTERS = INPUTS / 3;

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
      always_comb begin
        assert (dut.g_level[level].g_counter[counter].a == dut.g_level[level].level_in[3*counter]);
        assert (dut.g_level[level].g_counter[counter].b == dut.g_level[level].level_in[3*counter+1]);
        assert (dut.g_level[level].g_counter[counter].c == dut.g_level[level].level_in[3*counter+2]);
        assert (dut.g_level[level].g_counter[counter].a + dut.g_level[level].g_counter[counter].b
                + dut.g_level[level].g_counter[counter].c
                == dut.g_level[level].level_out[2*counter] + dut.g_level[level].level_out[2*counter+1]);
      end
    end

    for (genvar row = 3 * COUNTERS; row < INPUTS; row++) begin : g_pass
      always_comb begin
        assert (dut.g_level[level].level_out[row-COUNTERS] == dut.g_level[level].level_in[row]);
      end
    end

    if (level == 0) begin : g_first
      always_comb begin
        assert (dut.g_level[level].level_in == dut.rows);
      end
    end else if (level == REGISTER_LEVEL) begin : g_held
      always_comb begin
        assert (dut.g_level[level].level_in == dut.held_q);
      end
    end else begin : g_next
      always_comb begin
        assert (dut.g_level[level].level_in == dut.g_level[level-1].level_out);
      end
    end
  end

  // The register takes the level in front of it in every enabled cycle
  logic [rows_after(REGISTER_LEVEL)-1:0][20-1:0] expected_held;
  logic                                              valid;

  initial valid = 1'b0;

  always_ff @(posedge clk) begin
    if (advance | scan_en) begin
      expected_held <= dut.g_level[REGISTER_LEVEL-1].level_out;
      valid         <= 1'b1;
    end
  end

  always_comb begin
    if (valid) begin
      assert (dut.held_q == expected_held);
    end
  end

  // The final adder adds the last two rows
  always_comb begin
    assert (dut.save_q == dut.g_level[LEVELS-1].level_out[0]);
    assert (dut.carry_q == dut.g_level[LEVELS-1].level_out[1]);
    assert (sum == dut.save_q + dut.carry_q);
  end

`endif

endmodule
