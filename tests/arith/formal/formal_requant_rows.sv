// -----------------------------------------------------------------------------
// formal_requant_rows.sv    each requantizer row is its multiple plus an offset
// -----------------------------------------------------------------------------

// A second instance takes the same scale and a zero value. Each row must
// exceed its row there by exactly the selected multiple at its place, so the
// offset of a row depends on the scale alone. The multiple is picked by a mux
// on the digit, never multiplied, so the solver sees one addition a row.

module formal_requant_rows (
  input logic        clk,
  input logic        scan_en,
  input logic        advance,
  input logic [19:0] sum,
  input logic [15:0] scale,
  input logic [5:0]  shift
);

  logic [7:0] result;
  logic [7:0] zero_result;

  cvf_requant dut (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (sum),
    .scale   (scale),
    .shift   (shift),
    .result  (result)
  );

  cvf_requant zero (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (20'd0),
    .scale   (scale),
    .shift   (shift),
    .result  (zero_result)
  );

  logic [18:0] scale_bits;
  logic [35:0] value;

  assign scale_bits = {2'b00, scale, 1'b0};
  assign value      = 36'($signed(sum));

  // Digit as in the Booth proof, -2 .. 2, and its multiple of the value
  for (genvar j = 0; j < 9; j++) begin : g_digit
    logic signed [3:0] digit;
    logic [35:0]       selected;

    assign digit = -2 * $signed({3'b000, scale_bits[2*j+2]})
                 + $signed({3'b000, scale_bits[2*j+1]})
                 + $signed({3'b000, scale_bits[2*j]});

    always_comb begin
      case (digit)
        4'sd1:   selected = value;
        4'sd2:   selected = value << 1;
        -4'sd1:  selected = -value;
        -4'sd2:  selected = -(value << 1);
        default: selected = 36'd0;
      endcase
    end

    always_comb begin
      assert (dut.rows[j] == (selected << (2*j)) + zero.rows[j]);
    end
  end

endmodule
