// -----------------------------------------------------------------------------
// formal_dot9_rows.sv    dot product rows outside the per-tap enumeration
// -----------------------------------------------------------------------------

// The rows of a tap are enumerated over its own weight and operand only, so
// they must not depend on the other taps. The count row must carry the top
// increments, and the constant row must not depend on any input.

module formal_dot9_rows (
  input logic            clk,
  input logic            scan_en,
  input logic            advance,
  input logic [8:0][7:0] operand,
  input logic [8:0][7:0] weight,
  input logic [8:0][7:0] other_operand,
  input logic [8:0][7:0] other_weight
);

  logic [19:0] sum;
  logic [19:0] other_sum;

  cvf_dot9 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (sum)
  );

  cvf_dot9 other (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (other_operand),
    .weight  (other_weight),
    .sum     (other_sum)
  );

  // Tap isolation
  for (genvar tap = 0; tap < 9; tap++) begin : g_tap
    logic same;

    assign same = operand[tap] == other_operand[tap] && weight[tap] == other_weight[tap];

    always_comb begin
      if (same) begin
        for (int digit = 0; digit < 4; digit++) begin
          assert (dut.rows[9*digit+tap] == other.rows[9*digit+tap]);
        end
        assert (dut.digit_negative[tap][3] == other.digit_negative[tap][3]);
      end
    end
  end

  // Count row and constant row
  logic [19:0] increments;

  always_comb begin
    increments = '0;
    for (int tap = 0; tap < 9; tap++) begin
      increments = increments + 20'(dut.digit_negative[tap][3]);
    end
  end

  always_comb begin
    assert (dut.rows[36] == increments << 6);
    assert (dut.rows[37] == other.rows[37]);
  end

endmodule
