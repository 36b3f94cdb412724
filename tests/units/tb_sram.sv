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

  cvf_bank_sram u_bank (
    .clk        (clk),
    .write_en   (bank_write_en),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data),
    .read_en    (bank_read_en),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data)
  );

  cvf_line_sram u_line (
    .clk        (clk),
    .write_en   (line_write_en),
    .write_addr (line_write_addr),
    .write_data (line_write_data),
    .read_en    (line_read_en),
    .read_addr  (line_read_addr),
    .read_data  (line_read_data)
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

    // Next operation: few addresses, so that rewrites are common. The random
    // choice is drawn first, since a case on $urandom may draw once per item.
    bank_choice = $urandom % 3;
    line_choice = $urandom % 3;
    case (bank_choice)
      0: begin
        bank_write_en   <= 1'b1;
        bank_read_en    <= 1'b0;
        bank_write_addr <= 8'($urandom % 12);
        bank_write_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      1: begin
        bank_write_en  <= 1'b0;
        bank_read_en   <= 1'b1;
        bank_read_addr <= 8'($urandom % 12);
      end
      default: begin
        bank_write_en <= 1'b0;
        bank_read_en  <= 1'b0;
      end
    endcase
    case (line_choice)
      0: begin
        line_write_en   <= 1'b1;
        line_read_en    <= 1'b0;
        line_write_addr <= 8'(200 + $urandom % 12);
        line_write_data <= {$urandom, $urandom};
      end
      1: begin
        line_write_en  <= 1'b0;
        line_read_en   <= 1'b1;
        line_read_addr <= 8'(200 + $urandom % 12);
      end
      default: begin
        line_write_en <= 1'b0;
        line_read_en  <= 1'b0;
      end
    endcase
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
