// -----------------------------------------------------------------------------
// tb_dot9.sv    random and corner test of the dot product
// -----------------------------------------------------------------------------

module tb_dot9;

  import arith_reference_pkg::*;

  logic            clk;
  logic            scan_en;
  logic            advance;
  logic [8:0][7:0] operand;
  logic [8:0][7:0] weight;
  logic [19:0]     sum;

  cvf_dot9 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (sum)
  );

  int          errors;
  int          checks;
  logic [19:0] expected;
  logic        valid;

  // Corner values of an INT8
  function automatic logic [7:0] corner();
    case ($urandom_range(5))
      0:       return 8'h80;
      1:       return 8'h7f;
      2:       return 8'h00;
      3:       return 8'hff;
      4:       return 8'h01;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic apply(input logic [8:0][7:0] a, input logic [8:0][7:0] w, input logic enable, input logic test);
    operand = a;
    weight  = w;
    advance = enable;
    scan_en = test;
    #5 clk = 1'b1;
    if (enable | test) begin
      expected = 20'(dot9_reference(a, w));
      valid    = 1'b1;
    end
    // New inputs must not reach the output before the next enabled edge
    #1 operand = ~a;
    #4 clk = 1'b0;
    if (valid) begin
      checks++;
      if (sum !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("dot9 mismatch: operand %h weight %h sum %h expected %h", a, w, sum, expected);
        end
      end
    end
  endtask

  initial begin
    logic [8:0][7:0] a;
    logic [8:0][7:0] w;

    clk     = 1'b0;
    errors  = 0;
    checks  = 0;
    valid   = 1'b0;
    scan_en = 1'b0;
    advance = 1'b0;

    // Extremes on every tap
    apply({9{8'h80}}, {9{8'h80}}, 1'b1, 1'b0);
    if (sum !== 20'd147456) begin
      errors++;
    end
    apply({9{8'h80}}, {9{8'h7f}}, 1'b1, 1'b0);
    apply({9{8'h7f}}, {9{8'h80}}, 1'b1, 1'b0);
    apply({9{8'h7f}}, {9{8'h7f}}, 1'b1, 1'b0);
    apply({9{8'h00}}, {9{8'h80}}, 1'b1, 1'b0);

    // Mixed corners, zero weights under random operands, and held cycles
    for (int trial = 0; trial < 20000; trial++) begin
      for (int tap = 0; tap < 9; tap++) begin
        a[tap] = (trial % 2 == 0) ? corner() : 8'($urandom);
        w[tap] = (trial % 3 == 0) ? corner() : 8'($urandom);
        if ($urandom_range(7) == 0) begin
          w[tap] = 8'h00;
        end
      end
      apply(a, w, $urandom_range(3) != 0, $urandom_range(15) == 0);
    end

    $display("tb_dot9: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_dot9 failed");
    end
    $finish;
  end

endmodule
