// -----------------------------------------------------------------------------
// fakeram_256x128.sv    simulation model of the 256 x 128 SRAM macro
// -----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] storage [256];

  // Write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

  // Read, output held between reads
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
    end
  end

endmodule
