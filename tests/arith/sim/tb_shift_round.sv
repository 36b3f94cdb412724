// -----------------------------------------------------------------------------
// tb_shift_round.sv    random and corner test of the rounding shift
// -----------------------------------------------------------------------------

module tb_shift_round;

  import arith_reference_pkg::*;

  logic [19:0] narrow_value;
  logic [4:0]  narrow_shift;
  logic [19:0] narrow_pick;
  logic [7:0]  narrow_result;
  logic [35:0] wide_value;
  logic [5:0]  wide_shift;
  logic [35:0] wide_pick;
  logic [7:0]  wide_result;

  // Shifts decoded as the callers' registers hold them
  assign narrow_pick = (narrow_shift < 5'd20) ? 20'd1 << narrow_shift : 20'd0;
  assign wide_pick   = (wide_shift < 6'd36) ? 36'd1 << wide_shift : 36'd0;

  cvf_shift_round #(
    .WIDTH (20)
  ) dut_narrow (
    .value  (narrow_value),
    .pick   (narrow_pick),
    .result (narrow_result)
  );

  cvf_shift_round #(
    .WIDTH (36)
  ) dut_wide (
    .value  (wide_value),
    .pick   (wide_pick),
    .result (wide_result)
  );

  int errors;
  int checks;

  task automatic check(input logic [35:0] value, input int s);
    logic [7:0] expected;
    narrow_value = value[19:0];
    narrow_shift = 5'(s);
    wide_value   = value;
    wide_shift   = 6'(s);
    #1;
    expected = round_reference(longint'($signed(value[19:0])), s % 32);
    checks++;
    if (narrow_result !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("narrow mismatch: value %h shift %0d result %h expected %h", value[19:0], s % 32, narrow_result, expected);
      end
    end
    expected = round_reference(longint'($signed(value)), s % 64);
    checks++;
    if (wide_result !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("wide mismatch: value %h shift %0d result %h expected %h", value, s % 64, wide_result, expected);
      end
    end
  endtask

  initial begin
    int s;
    longint v;

    errors = 0;
    checks = 0;

    // Given cases
    check(36'hfff80000, 20);
    if (narrow_result !== 8'd0) begin
      errors++;
    end

    // Corners at every shift
    for (s = 0; s < 64; s++) begin
      check(36'd0, s);
      check(36'd1, s);
      check({36{1'b1}}, s);
      check(36'd147456, s);
      check(-36'sd147456, s);
      check(36'h7ffffffff, s);
      check(36'h800000000, s);
      check(36'h0007ffff, s);
      check(36'hfff80000, s);
    end

    // Exact halves, both parities of the quotient, either sign
    for (int trial = 0; trial < 20000; trial++) begin
      s = $urandom_range(1, 34);
      v = (2 * longint'($urandom_range(0, 300)) + 1) <<< (s - 1);
      if ($urandom_range(1) == 1) begin
        v = -v;
      end
      check(36'(v), s);
    end

    // Random
    for (int trial = 0; trial < 50000; trial++) begin
      check({4'($urandom), 32'($urandom)}, $urandom_range(0, 63));
    end

    $display("tb_shift_round: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_shift_round failed");
    end
    $finish;
  end

endmodule
