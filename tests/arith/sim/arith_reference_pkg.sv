// -----------------------------------------------------------------------------
// arith_reference_pkg.sv    behavioural references of the arithmetic modules
// -----------------------------------------------------------------------------

package arith_reference_pkg;

  function automatic int dot9_reference(input logic [8:0][7:0] operand, input logic [8:0][7:0] weight);
    int total;
    total = 0;
    for (int tap = 0; tap < 9; tap++) begin
      total += int'($signed(operand[tap])) * int'($signed(weight[tap]));
    end
    return total;
  endfunction

  // Round half to even of x / 2^s, saturated to INT8
  function automatic logic [7:0] round_reference(input longint x, input int s);
    longint quotient;
    longint remainder;
    longint half;
    longint y;
    if (s == 0) begin
      y = x;
    end else begin
      quotient  = x >>> s;
      remainder = x - (quotient <<< s);
      half      = 64'sd1 <<< (s - 1);
      if (remainder > half) begin
        y = quotient + 1;
      end else if (remainder < half) begin
        y = quotient;
      end else begin
        y = quotient + (quotient & 1);
      end
    end
    if (y > 127) begin
      return 8'h7f;
    end else if (y < -128) begin
      return 8'h80;
    end
    return y[7:0];
  endfunction

  function automatic logic [7:0] requant_reference(input logic [19:0] sum, input logic [15:0] scale, input int s);
    return round_reference(longint'($signed(sum)) * longint'(scale), s);
  endfunction

endpackage
