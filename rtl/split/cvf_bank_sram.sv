// -----------------------------------------------------------------------------
// cvf_bank_sram.sv    displacement bank, two 256 x 64 macros
// -----------------------------------------------------------------------------

module cvf_bank_sram
  import cvf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         check_en,
  input  logic         access_next,
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  logic [7:0] address;

  assign address = write_en ? write_addr : read_addr;

  // Macro clock gates
  // The enable flop holds access_next, which covers every cycle of a read or
  // write one cycle ahead. Each half has its own gate on the one flop, so the
  // halves are never clocked apart. Reset keeps the gates open.
  logic clock_en_q;
  logic macro_clk_lo;
  logic macro_clk_hi;

  always_ff @(posedge clk) begin
    clock_en_q <= access_next | ~rst_n;
  end

  cvf_clock_gate u_macro_gate_lo (
    .clk         (clk),
    .enable      (clock_en_q),
    .test_enable (scan_en),
    .gated_clk   (macro_clk_lo)
  );

  cvf_clock_gate u_macro_gate_hi (
    .clk         (clk),
    .enable      (clock_en_q),
    .test_enable (scan_en),
    .gated_clk   (macro_clk_hi)
  );

  // Halves of the word
  fakeram_256x64 u_macro_lo (
    .clk     (macro_clk_lo),
    .ce_in   (write_en | read_en),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_macro_hi (
    .clk     (macro_clk_hi),
    .ce_in   (write_en | read_en),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

  // Checks
  always_ff @(posedge clk) begin
    if (check_en) begin
      a_no_meet: assert ((write_en & read_en) !== 1'b1)
        else $error("bank written and read in one cycle");
      a_clock_en: assert (((write_en | read_en) & ~clock_en_q) !== 1'b1)
        else $error("bank accessed with its clock gated");
    end
  end

endmodule
