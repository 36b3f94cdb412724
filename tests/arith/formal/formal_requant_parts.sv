// -----------------------------------------------------------------------------
// formal_requant_parts.sv    requantizer Booth rows against the arithmetic
// -----------------------------------------------------------------------------

// Booth: each row holds digit * sum, shifted to its place, less the digit's
// own increment and plus 2^20 there, and the increment of the digit below;
// the first row also holds the constant that stands for the dropped sign
// extensions. Summed over the nine digits the increments cancel (the top
// digit is never negative), the 2^20 terms cancel the constant, and the
// digits rebuild the scale, so the rows add up to sum * scale.

module formal_requant_parts (
  input logic        clk,
  input logic        scan_en,
  input logic        advance,
  input logic [19:0] sum,
  input logic [15:0] scale,
  input logic [5:0]  shift
);

  localparam logic [35:0] SIGN_CONSTANT = 36'haaab00000;

  logic [7:0] result;

  cvf_requant dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   (scale),
    .shift   (shift),
    .result  (result)
  );

  logic [18:0]       scale_bits;
  logic signed [3:0] digit [9];
  logic [35:0]       recoded;

  assign scale_bits = {2'b00, scale, 1'b0};

  for (genvar j = 0; j < 9; j++) begin : g_digit
    logic [35:0] row;
    logic [35:0] lower_increment;
    logic [35:0] own_increment;
    logic [35:0] placed_product;
    logic [35:0] constant;

    assign digit[j] = -2 * $signed({3'b000, scale_bits[2*j+2]})
                    + $signed({3'b000, scale_bits[2*j+1]})
                    + $signed({3'b000, scale_bits[2*j]});

    assign row             = dut.rows[j];
    assign own_increment   = 36'(dut.digit_negative[j]) << (2*j);
    assign lower_increment = (j == 0) ? 36'd0 : 36'(dut.digit_negative[(j+8)%9]) << (2*j - 2);
    assign placed_product  = 36'($signed(22'($signed(sum) * digit[j]))) << (2*j);
    assign constant        = (j == 0) ? SIGN_CONSTANT : 36'd0;

    always_comb begin
      assert (row - lower_increment + own_increment - (36'h100000 << (2*j)) - constant == placed_product);
    end
  end

  always_comb begin
    recoded = '0;
    for (int j = 0; j < 9; j++) begin
      recoded = recoded + 36'(digit[j] * (36'sd1 <<< (2*j)));
    end
  end

  always_comb begin
    assert (recoded == {20'd0, scale});
    assert (!dut.digit_negative[8]);
  end

endmodule
