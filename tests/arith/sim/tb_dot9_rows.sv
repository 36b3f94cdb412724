// -----------------------------------------------------------------------------
// tb_dot9_rows.sv    exhaustive sum of the Booth rows of each tap
// -----------------------------------------------------------------------------

module tb_dot9_rows;

  logic                 clk;
  logic                 scan_en;
  logic                 advance;
  logic [8:0][7:0]      operand;
  logic [8:0][7:0]      weight;
  logic [19:0]          single_sum;
  logic [19:0]          copied_sum;

  cvf_dot9 single (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  (weight),
    .sum     (single_sum)
  );

  cvf_dot9 #(
    .WEIGHT_COPIES (2)
  ) copied (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .weight  ({2{weight}}),
    .sum     (copied_sum)
  );

  int          errors;
  int          checks;
  logic [19:0] offset   [2][9];
  logic [19:0] constant [2];

  // Rows of one tap, with its top increment that the count row carries
  function automatic logic [19:0] tap_rows(input logic [37:0][19:0] rows, input logic top_negative, input int tap);
    logic [19:0] total;
    total = 20'(top_negative) << 6;
    for (int digit = 0; digit < 4; digit++) begin
      total = total + rows[9*digit+tap];
    end
    return total;
  endfunction

  task automatic check_tap(input int instance_index, input int tap, input int pair, input logic [19:0] total);
    logic [19:0] product;
    logic [19:0] difference;
    product    = 20'($signed(weight[tap]) * $signed(operand[tap]));
    difference = total - product;
    checks++;
    if (pair == 0) begin
      offset[instance_index][tap] = difference;
    end else if (difference !== offset[instance_index][tap]) begin
      errors++;
      if (errors < 10) begin
        $display("copies %0d tap %0d: weight %h operand %h rows %h product %h, offset %h not %h",
                 instance_index + 1, tap, weight[tap], operand[tap], total, product,
                 difference, offset[instance_index][tap]);
      end
    end
  endtask

  initial begin
    clk     = 1'b0;
    scan_en = 1'b0;
    advance = 1'b0;
    errors  = 0;
    checks  = 0;

    // Every tap sees every weight and operand pair, each tap in its own order
    for (int pair = 0; pair < 65536; pair++) begin
      for (int tap = 0; tap < 9; tap++) begin
        weight[tap]  = 8'(pair >> 8) ^ 8'(37 * tap);
        operand[tap] = 8'(pair) ^ 8'(91 * tap);
      end
      #1;
      for (int tap = 0; tap < 9; tap++) begin
        check_tap(0, tap, pair, tap_rows(single.rows, single.digit_negative[tap][3], tap));
        check_tap(1, tap, pair, tap_rows(copied.rows, copied.digit_negative[tap][3], tap));
      end
      if (pair == 0) begin
        constant[0] = single.rows[37];
        constant[1] = copied.rows[37];
      end else if (single.rows[37] !== constant[0] || copied.rows[37] !== constant[1]) begin
        errors++;
        $display("constant row changed: %h %h", single.rows[37], copied.rows[37]);
      end
    end

    // The offsets of the nine taps and the constant row cancel
    for (int instance_index = 0; instance_index < 2; instance_index++) begin
      logic [19:0] total;
      total = constant[instance_index];
      for (int tap = 0; tap < 9; tap++) begin
        total = total + offset[instance_index][tap];
      end
      $display("copies %0d: tap offsets %h .. %h, constant row %h, sum of both %h",
               instance_index + 1, offset[instance_index][0], offset[instance_index][8],
               constant[instance_index], total);
      if (total !== 20'd0) begin
        errors++;
        $display("copies %0d: offsets and constant row do not cancel", instance_index + 1);
      end
    end

    $display("tb_dot9_rows: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_dot9_rows failed");
    end
    $finish;
  end

endmodule
