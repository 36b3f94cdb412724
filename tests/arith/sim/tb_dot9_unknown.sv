// -----------------------------------------------------------------------------
// tb_dot9_unknown.sv    masked taps under unknown operands, four-state
// -----------------------------------------------------------------------------

module tb_dot9_unknown;

  import arith_reference_pkg::*;

  logic            clk;
  logic            advance;
  logic [8:0][7:0] operand;
  logic [8:0][7:0] weight;
  logic [19:0]     sum;

  cvf_dot9 dut (
    .clk     (clk),
    .scan_en (1'b0),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (sum)
  );

  int errors;

  initial begin
    logic [19:0] expected;

    clk     = 1'b0;
    advance = 1'b1;
    errors  = 0;

    for (int trial = 0; trial < 200; trial++) begin
      operand  = 'x;
      weight   = '0;
      for (int tap = 0; tap < 9; tap++) begin
        if ($urandom_range(2) == 0) begin
          operand[tap] = 8'($urandom);
          weight[tap]  = 8'($urandom);
        end
      end
      expected = 20'(dot9_reference(operand, weight));
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (sum !== expected) begin
        errors++;
        $display("unknown operand reached the sum: weight %h sum %b expected %h", weight, sum, expected);
      end
    end

    $display("tb_dot9_unknown: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "tb_dot9_unknown failed");
    end
    $finish;
  end

endmodule
