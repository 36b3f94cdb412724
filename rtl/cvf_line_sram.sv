// -----------------------------------------------------------------------------
// cvf_line_sram.sv    line buffer row, one 256 x 64 macro
// -----------------------------------------------------------------------------

module cvf_line_sram
  import cvf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [63:0]  read_data
);

  logic [7:0] address;

  assign address = write_en ? write_addr : read_addr;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (write_en | read_en),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Single port
  // The check starts once the core's reset has been applied and released,
  // since the start state is arbitrary. Only the check reads reset_seen, so
  // synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n)
      a_no_meet: assert ((write_en & read_en) !== 1'b1)
        else $error("line SRAM written and read in one cycle");
  end

endmodule
