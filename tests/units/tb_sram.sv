// -----------------------------------------------------------------------------
// tb_sram.sv    unit testbench of the SRAM wrappers and models
// -----------------------------------------------------------------------------

module tb_sram;
  import cvf_pkg::*;

  logic         clk = 1'b0;
  logic         bank_write_en = 1'b0;
  logic [7:0]   bank_write_addr = '0;
  logic [127:0] bank_write_data = '0;
  logic         bank_read_en = 1'b0;
  logic [7:0]   bank_read_addr = '0;
  logic [127:0] bank_read_data;
  logic         line_write_en = 1'b0;
  logic [7:0]   line_write_addr = '0;
  logic [63:0]  line_write_data = '0;
  logic         line_read_en = 1'b0;
  logic [7:0]   line_read_addr = '0;
  logic [63:0]  line_read_data;

  always #5 clk = ~clk;

  // Reset for the first cycles, then the wrappers' checks are armed. Each
  // operation is planned a cycle ahead, as the design plans its accesses, so
  // that the macro clock gates open exactly in the cycles of an access.
  logic rst_n = 1'b0;
  int   bank_plan = 2;
  int   line_plan = 2;
  logic [7:0]   bank_plan_addr = '0;
  logic [127:0] bank_plan_data = '0;
  logic [7:0]   line_plan_addr = '0;
  logic [63:0]  line_plan_data = '0;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  cvf_bank_sram u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .check_en    (rst_n),
    .access_next (bank_plan != 2),
    .write_en    (bank_write_en),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .read_en     (bank_read_en),
    .read_addr   (bank_read_addr),
    .read_data   (bank_read_data)
  );

  cvf_line_sram u_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .check_en    (rst_n),
    .access_next (line_plan != 2),
    .write_en    (line_write_en),
    .write_addr  (line_write_addr),
    .write_data  (line_write_data),
    .read_en     (line_read_en),
    .read_addr   (line_read_addr),
    .read_data   (line_read_data)
  );

  logic [127:0] bank_model [256];
  logic [63:0]  line_model [256];
  bit           bank_written [256];
  bit           line_written [256];
  logic [127:0] bank_expected;
  logic [63:0]  line_expected;
  bit           bank_known = 0;
  bit           line_known = 0;
  int           errors = 0;
  int           reads = 0;
  int           bank_choice;
  int           line_choice;

  // Each gate is open in reset, from the first edge of the reset on
  always @(posedge clk) begin
    if (!rst_n && $time > 10 && (u_bank.clock_en_q !== 1'b1 || u_line.clock_en_q !== 1'b1)) begin
      $error("macro clock enable %b %b in reset, expected open", u_bank.clock_en_q, u_line.clock_en_q);
      errors++;
    end
  end

  // Port activity, one operation per memory and cycle; a read data check in
  // every cycle, also those without a read (the output holds)
  always @(posedge clk) begin
    if (bank_known && bank_read_data !== bank_expected) begin
      $error("bank read data %h, expected %h", bank_read_data, bank_expected);
      errors++;
    end
    if (line_known && line_read_data !== line_expected) begin
      $error("line read data %h, expected %h", line_read_data, line_expected);
      errors++;
    end

    if (bank_write_en) begin
      bank_model[bank_write_addr]   = bank_write_data;
      bank_written[bank_write_addr] = 1;
    end else if (bank_read_en && bank_written[bank_read_addr]) begin
      bank_expected = bank_model[bank_read_addr];
      bank_known    = 1;
      reads++;
    end else if (bank_read_en) begin
      bank_known = 0;
    end
    if (line_write_en) begin
      line_model[line_write_addr]   = line_write_data;
      line_written[line_write_addr] = 1;
    end else if (line_read_en && line_written[line_read_addr]) begin
      line_expected = line_model[line_read_addr];
      line_known    = 1;
      reads++;
    end else if (line_read_en) begin
      line_known = 0;
    end

    // The planned operation goes to the ports, and the next one is planned:
    // few addresses, so that rewrites are common. The random choice is drawn
    // first, since a case on $urandom may draw once per item.
    case (bank_plan)
      0: begin
        bank_write_en   <= 1'b1;
        bank_read_en    <= 1'b0;
        bank_write_addr <= bank_plan_addr;
        bank_write_data <= bank_plan_data;
      end
      1: begin
        bank_write_en  <= 1'b0;
        bank_read_en   <= 1'b1;
        bank_read_addr <= bank_plan_addr;
      end
      default: begin
        bank_write_en <= 1'b0;
        bank_read_en  <= 1'b0;
      end
    endcase
    case (line_plan)
      0: begin
        line_write_en   <= 1'b1;
        line_read_en    <= 1'b0;
        line_write_addr <= line_plan_addr;
        line_write_data <= line_plan_data;
      end
      1: begin
        line_write_en  <= 1'b0;
        line_read_en   <= 1'b1;
        line_read_addr <= line_plan_addr;
      end
      default: begin
        line_write_en <= 1'b0;
        line_read_en  <= 1'b0;
      end
    endcase
    bank_choice    = rst_n ? $urandom % 3 : 2;
    line_choice    = rst_n ? $urandom % 3 : 2;
    bank_plan      <= bank_choice;
    line_plan      <= line_choice;
    bank_plan_addr <= 8'($urandom % 12);
    bank_plan_data <= {$urandom, $urandom, $urandom, $urandom};
    line_plan_addr <= 8'(200 + $urandom % 12);
    line_plan_data <= {$urandom, $urandom};
  end

  initial begin
    repeat (5000) @(posedge clk);
    $display("tb_sram: %0d checked reads, %0d errors", reads, errors);
    if (errors != 0) begin
      $fatal(1, "tb_sram failed");
    end
    $finish;
  end

endmodule
