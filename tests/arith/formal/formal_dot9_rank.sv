// -----------------------------------------------------------------------------
// formal_dot9_rank.sv    dot product level chain, register and adder ports
// -----------------------------------------------------------------------------

// The tree is proved in parts, in the manner of Automated and Scalable
// Verification of Integer Multipliers (artifact, section 1.4): the final adder
// on its own against a plain sum, each counter level on its own against the
// sum of its rows, and here what joins them. The parts join by equal sums
// modulo 2^20. The Booth rows add up to the dot product, every level keeps the
// sum of any rows it is given, every level reads the rows of the one before,
// the register gives level 7 the rows of level 6 from the last enabled cycle,
// and the adder adds the two rows of level 7. The sum is therefore the dot
// product of the last enabled cycle modulo 2^20, which holds it exactly.

module formal_dot9_rank #(
  parameter int COPIES = 2
) (
  input logic            clk,
  input logic            scan_en,
  input logic            advance,
  input logic [8:0][7:0] operand,
  input logic [8:0][7:0] weight
);

  // Eight levels, the register in front of the last, as the level tasks
  localparam int LEVELS         = 8;
  localparam int REGISTER_LEVEL = 7;

  logic [19:0] sum;

  // Copies of the weights as in the passes
  cvf_dot9 #(
    .WEIGHT_COPIES (COPIES)
  ) dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  ({COPIES{weight}}),
    .sum     (sum)
  );

  // Level chain
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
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

  // Register
  logic [2:0][19:0] expected_held;
  logic             valid;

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

  // Final adder
  always_comb begin
    assert (dut.g_level[LEVELS-1].level_out == {dut.carry_q, dut.save_q});
    assert (dut.u_adder.save == dut.save_q);
    assert (dut.u_adder.carry == dut.carry_q);
    assert (sum == dut.u_adder.sum);
  end

endmodule
