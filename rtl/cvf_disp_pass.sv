// -----------------------------------------------------------------------------
// cvf_disp_pass.sv    pass-1 lanes: dot product, shift, round, saturate
// -----------------------------------------------------------------------------

module cvf_disp_pass
  import cvf_pkg::*;
#(
  parameter int SINKS = LANES << 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [SINKS-1:0]                advance,

  input  logic [LANES-1:0][TAPS-1:0][7:0] operand,
  input  logic                            p1_step_start,
  input  logic [TAPS-1:0][7:0]            p1_weight,
  input  logic [SHIFT1_BITS-1:0]          p1_shift,

  output logic [LANES-1:0][7:0]           result,
  output cvf_range_t [LANES-1:0]          range,

  input  logic [LANES-1:0][31:0]          operand_stamp,
  output logic [LANES-1:0][31:0]          result_stamp
);

  localparam int WEIGHT_COPIES = 2;

  // SHIFT1 decoded once, one flop a shift in each lane's copy
  logic [SUM_BITS-1:0] shift_pick;

  always_comb begin
    for (int value = 0; value < SUM_BITS; value++) begin
      shift_pick[value] = p1_shift == SHIFT1_BITS'(value);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SINK_DOT    = lane << 1;
    localparam int SINK_WEIGHT = (lane << 1) + 1;

    // Own copy of the step's weights and SHIFT1, loaded in the step's first
    // cycle. SHIFT1 only changes between frames, which drain periods separate.
    // The weights are held twice, each register selecting half of the bits
    // of the Booth rows.
    logic                                    weight_clk;
    logic [WEIGHT_COPIES-1:0][TAPS-1:0][7:0] weight_q;
    logic [SUM_BITS-1:0]                     pick_q;
    logic [SUM_BITS-1:0]                     sum;

    cvf_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (advance[SINK_WEIGHT] & p1_step_start),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= {WEIGHT_COPIES{p1_weight}};
      pick_q   <= shift_pick;
    end

    cvf_dot9 #(
      .WEIGHT_COPIES (WEIGHT_COPIES)
    ) u_dot9 (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (advance[SINK_DOT]),
      .operand (operand[lane]),
      .weight  (weight_q),
      .sum     (sum)
    );

    cvf_shift_round #(
      .WIDTH (SUM_BITS)
    ) u_shift_round (
      .value  (sum),
      .pick   (pick_q),
      .result (result[lane])
    );

    // The saturation test takes its own copy of SHIFT1, in binary, so that
    // the pick flops keep their load.
    logic [SHIFT1_BITS-1:0] saturation_shift_q;

    always_ff @(posedge weight_clk) begin
      saturation_shift_q <= p1_shift;
    end

    cvf_saturation #(
      .WIDTH      (SUM_BITS),
      .SHIFT_BITS (SHIFT1_BITS)
    ) u_saturation (
      .value (sum),
      .shift (saturation_shift_q),
      .range (range[lane])
    );

    // Read stamp of the operands, one rank on
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_stamp[lane] <= 32'd0;
      end else if (advance[SINK_DOT]) begin
        result_stamp[lane] <= operand_stamp[lane];
      end
    end
  end

endmodule
