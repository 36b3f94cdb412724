// -----------------------------------------------------------------------------
// formal_requant_rank.sv    requantizer level chain, register and ports
// -----------------------------------------------------------------------------

// The parts join as in the dot product, modulo 2^36. The Booth rows add up to
// sum * scale, every level keeps the sum of its rows, and the register takes
// the two rows of level 3 and the decoded shift in the same enabled cycle.
// The product is therefore sum * scale, exact in 36 bits, and the rounding
// proof takes it from there with the same decoded shift.

module formal_requant_rank #(
  parameter int COPIES = 3
) (
  input logic        clk,
  input logic        scan_en,
  input logic        advance,
  input logic [19:0] sum,
  input logic [15:0] scale,
  input logic [5:0]  shift
);

  // Four levels, as the level tasks, and the register behind the last
  localparam int LEVELS = 4;
  localparam int WIDTH  = 36;

  logic [7:0] result;

  // Copies of the scale as in the pass
  cvf_requant #(
    .SCALE_COPIES (COPIES)
  ) dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   ({COPIES{scale}}),
    .shift   (shift),
    .result  (result)
  );

  // Level chain
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    if (level == 0) begin : g_first
      always_comb begin
        assert (dut.g_level[level].level_in == dut.rows);
      end
    end else begin : g_next
      always_comb begin
        assert (dut.g_level[level].level_in == dut.g_level[level-1].level_out);
      end
    end
  end

  always_comb begin
    assert (dut.g_level[LEVELS-1].level_out == {dut.carry_d, dut.save_d});
  end

  // Register, with the shift decoded as the rounding proof takes it
  logic [WIDTH-1:0] expected_save;
  logic [WIDTH-1:0] expected_carry;
  logic [WIDTH-1:0] expected_pick;
  logic             valid;

  initial valid = 1'b0;

  always_ff @(posedge clk) begin
    if (advance | scan_en) begin
      expected_save  <= dut.save_d;
      expected_carry <= dut.carry_d;
      expected_pick  <= (int'(shift) < WIDTH) ? WIDTH'(1) << shift : '0;
      valid          <= 1'b1;
    end
  end

  always_comb begin
    if (valid) begin
      assert (dut.save_q == expected_save);
      assert (dut.carry_q == expected_carry);
      assert (dut.pick_q == expected_pick);
    end
  end

  // Final adder and rounding
  always_comb begin
    assert (dut.u_adder.save == dut.save_q);
    assert (dut.u_adder.carry == dut.carry_q);
    assert (dut.product == dut.u_adder.sum);
    assert (dut.u_shift_round.value == dut.product);
    assert (dut.u_shift_round.pick == dut.pick_q);
    assert (result == dut.u_shift_round.result);
  end

endmodule
