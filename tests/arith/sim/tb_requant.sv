// -----------------------------------------------------------------------------
// tb_requant.sv    random and corner test of the requantizer
// -----------------------------------------------------------------------------

module tb_requant;

  import arith_reference_pkg::*;

  logic        clk;
  logic        scan_en;
  logic        advance;
  logic [19:0] sum;
  logic [15:0] scale;
  logic [5:0]  shift;
  logic [7:0]  result;

  cvf_requant dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   (scale),
    .shift   (shift),
    .result  (result)
  );

  int         errors;
  int         checks;
  logic [7:0] expected;
  logic       valid;

  task automatic apply(input logic [19:0] s, input logic [15:0] k, input logic [5:0] n, input logic enable);
    sum     = s;
    scale   = k;
    shift   = n;
    advance = enable;
    scan_en = 1'b0;
    #5 clk = 1'b1;
    if (enable) begin
      expected = requant_reference(s, k, int'(n));
      valid    = 1'b1;
    end
    // A new shift or scale must wait for the next enabled edge
    #1 sum = ~s;
    scale = ~k;
    shift = ~n;
    #4 clk = 1'b0;
    if (valid) begin
      checks++;
      if (result !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("requant mismatch: sum %h scale %h shift %0d result %h expected %h", s, k, n, result, expected);
        end
      end
    end
  endtask

  function automatic logic [19:0] corner_sum();
    case ($urandom_range(7))
      0:       return 20'd147456;
      1:       return -20'sd147456;
      2:       return 20'h7ffff;
      3:       return 20'h80000;
      4:       return 20'd0;
      5:       return 20'hfffff;
      default: return 20'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] corner_scale();
    case ($urandom_range(5))
      0:       return 16'd0;
      1:       return 16'hffff;
      2:       return 16'd1;
      3:       return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [5:0] corner_shift();
    case ($urandom_range(4))
      0:       return 6'd0;
      1:       return 6'd63;
      2:       return 6'($urandom_range(34, 37));
      default: return 6'($urandom);
    endcase
  endfunction

  initial begin
    logic [19:0] s;
    logic [5:0]  n;

    clk     = 1'b0;
    errors  = 0;
    checks  = 0;
    valid   = 1'b0;

    // Exact halves: sum * 1 = (2m + 1) * 2^(n-1), either sign
    for (int trial = 0; trial < 4000; trial++) begin
      n = 6'($urandom_range(1, 19));
      s = 20'((2 * $urandom_range(0, 200) + 1) << (n - 1));
      if ($urandom_range(1) == 1) begin
        s = -s;
      end
      apply(s, 16'd1, n, 1'b1);
    end

    // Corners, random values and held cycles
    for (int trial = 0; trial < 20000; trial++) begin
      if (trial % 2 == 0) begin
        apply(corner_sum(), corner_scale(), corner_shift(), $urandom_range(3) != 0);
      end else begin
        apply(20'($urandom), 16'($urandom), 6'($urandom_range(0, 40)), $urandom_range(3) != 0);
      end
    end

    $display("tb_requant: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_requant failed");
    end
    $finish;
  end

endmodule
