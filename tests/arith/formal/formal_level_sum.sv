// -----------------------------------------------------------------------------
// formal_level_sum.sv    one counter level keeps the sum of its rows
// -----------------------------------------------------------------------------

module formal_level_sum #(
  parameter int WIDTH   = 20,
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2
) (
  input logic [INPUTS-1:0][WIDTH-1:0]  level_in,
  input logic [OUTPUTS-1:0][WIDTH-1:0] level_out
);

  localparam int COUNTERS = INPUTS / 3;

  if (OUTPUTS != INPUTS - COUNTERS) begin : g_size
    $error("level of %0d rows gives %0d rows, not %0d", INPUTS, OUTPUTS, INPUTS - COUNTERS);
  end

  // Both sums are grouped by counter, which gives the fraig pass ahead of PDR
  // one pair of equal nodes per counter and makes the proof several times
  // faster than with plain sums. Each row is named once, so the grouping
  // changes no sum modulo 2^WIDTH.

  logic [WIDTH-1:0] total_in;
  logic [WIDTH-1:0] total_out;

  always_comb begin
    total_in  = '0;
    total_out = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      total_in  = total_in + WIDTH'(level_in[3*counter] + level_in[3*counter+1] + level_in[3*counter+2]);
      total_out = total_out + WIDTH'(level_out[2*counter] + level_out[2*counter+1]);
    end
    for (int row = 3 * COUNTERS; row < INPUTS; row++) begin
      total_in  = total_in + level_in[row];
      total_out = total_out + level_out[row-COUNTERS];
    end
  end

  always_comb begin
    assert (total_in == total_out);
  end

endmodule
