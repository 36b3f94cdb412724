// -----------------------------------------------------------------------------
// formal_sat_acc.sv    saturation count against a wide running sum
// -----------------------------------------------------------------------------

module formal_sat_acc #(
  parameter int WIDTH     = 27,
  parameter int FLAGS     = 4,
  parameter int SUM_WIDTH = 64
) (
  input logic             clk,
  input logic             rst_n,
  input logic [FLAGS-1:0] flags,
  input logic             close
);

  localparam logic [SUM_WIDTH-1:0] MODULUS = SUM_WIDTH'(1) << WIDTH;

  logic [WIDTH-1:0] total;

  cvf_sat_acc #(
    .WIDTH (WIDTH),
    .FLAGS (FLAGS)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .flags (flags),
    .close (close),
    .total (total)
  );

  // Flags added since the last close or reset
  logic [SUM_WIDTH-1:0] added;
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH-1:0] sum;

  assign added = SUM_WIDTH'($countones(flags));
  assign sum   = sum_q + added;

  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum;
    end
  end

  // Start
  logic first_q;
  logic cleared_q;

  initial first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q   <= 1'b0;
    cleared_q <= !rst_n || close;
  end

  // A run from reset wraps the count only after 2^25 cycles of four flags.
  // START_ANY starts instead from any count below 2^WIDTH that agrees with
  // the sum, so that the carry out of every bit and the wrap are a few
  // cycles from the start.
  always_comb begin
    if (first_q) begin
`ifdef START_ANY
      assume (sum_q < MODULUS);
      assume (total == WIDTH'(sum));
`else
      assume (!rst_n);
`endif
    end
  end

  // Count
  always_comb begin
    if (!first_q) begin
      assert (total == WIDTH'(sum));
      if (cleared_q) begin
        assert (dut.count_q == '0);
      end
    end
  end

  // Carries and wrap
  always_comb begin
    if (!first_q && rst_n && !close) begin
`ifdef START_ANY
      cover (sum_q < (MODULUS >> 1) && sum >= (MODULUS >> 1));
      cover (sum_q < MODULUS && sum > MODULUS && total != '0);
      cover (sum_q == MODULUS - 1 && added == FLAGS);
`else
      cover (cleared_q && sum == FLAGS);
      cover (!cleared_q && sum_q > FLAGS && added == FLAGS);
`endif
    end
  end

endmodule
