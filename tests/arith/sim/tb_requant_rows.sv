// -----------------------------------------------------------------------------
// tb_requant_rows.sv    exhaustive row offsets of the requantizer
// -----------------------------------------------------------------------------

// With a zero value every selected multiple is 0, so the rows hold only
// their offsets: the increments and the folded sign constant. These must
// cancel for every scale.

module tb_requant_rows;

  logic             clk;
  logic             scan_en;
  logic             advance;
  logic [15:0]      scale;
  logic [5:0]       shift;
  logic [7:0]       single_result;
  logic [7:0]       copied_result;

  cvf_requant single (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (20'd0),
    .scale   (scale),
    .shift   (shift),
    .result  (single_result)
  );

  cvf_requant #(
    .SCALE_COPIES (3)
  ) copied (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .sum     (20'd0),
    .scale   ({3{scale}}),
    .shift   (shift),
    .result  (copied_result)
  );

  int errors;
  int checks;

  function automatic logic [35:0] rows_total(input logic [8:0][35:0] rows);
    logic [35:0] total;
    total = '0;
    for (int digit = 0; digit < 9; digit++) begin
      total = total + rows[digit];
    end
    return total;
  endfunction

  initial begin
    clk     = 1'b0;
    scan_en = 1'b0;
    advance = 1'b0;
    shift   = '0;
    errors  = 0;
    checks  = 0;

    for (int value = 0; value < 65536; value++) begin
      scale = 16'(value);
      #1;
      checks += 2;
      if (rows_total(single.rows) !== 36'd0 || rows_total(copied.rows) !== 36'd0) begin
        errors++;
        if (errors < 10) begin
          $display("scale %h: row offsets add up to %h (one copy), %h (three copies)",
                   scale, rows_total(single.rows), rows_total(copied.rows));
        end
      end
    end

    $display("tb_requant_rows: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_requant_rows failed");
    end
    $finish;
  end

endmodule
