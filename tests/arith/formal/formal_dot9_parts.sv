// -----------------------------------------------------------------------------
// formal_dot9_parts.sv    dot product Booth rows against the arithmetic
// -----------------------------------------------------------------------------

// Booth: each row holds digit * operand, shifted to its place, less the
// digit's own increment and plus 2^8 there, and the increment of the digit
// below. Summed over the four digits of a tap, the increments cancel but for
// the top one, and the digits rebuild the weight, so the rows add up to
// operand * weight - 64 * top increment + 21760. The count row adds the top
// increments back and the constant row takes 9 * 21760 away, so all rows
// together add up to the dot product.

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

endmodule
