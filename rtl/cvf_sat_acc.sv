// -----------------------------------------------------------------------------
// cvf_sat_acc.sv    saturation count of one pass within a frame
// -----------------------------------------------------------------------------

// Adds the flags of one cycle to the running count. total is the count with
// this cycle's flags included; close starts a new count from zero after this
// cycle, so that total at a close is the whole count.
module cvf_sat_acc #(
  parameter int WIDTH = 27,
  parameter int FLAGS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [FLAGS-1:0] flags,
  input  logic             close,
  output logic [WIDTH-1:0] total
);

  logic [WIDTH-1:0] count_q;
  logic [WIDTH-1:0] increment;

  always_comb begin
    increment = '0;
    for (int flag = 0; flag < FLAGS; flag++) begin
      increment = increment + WIDTH'(flags[flag]);
    end
  end

  assign total = count_q + increment;

  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      count_q <= '0;
    end else begin
      count_q <= total;
    end
  end

endmodule
