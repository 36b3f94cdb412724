// -----------------------------------------------------------------------------
// core_reset.sv    CORE_RESET flag of the register file against its rules
// -----------------------------------------------------------------------------

module formal_core_reset
  import cvf_pkg::*;
(
  input logic        pclk,
  input logic        presetn_sync,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata,

  input logic        clk,
  input logic        rst_n,
  input cvf_errors_t error_events,
  input logic        core_busy,
  input logic        frame_done,
  input logic [26:0] sat1_core,
  input logic [26:0] sat2_core
);

  localparam logic [11:0] ADDR_STATUS = 12'h008;

  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  cvf_cfg_t    cfg_live;
  logic        cfg_valid;

  cvf_apb_regs dut (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_live     (cfg_live),
    .cfg_valid    (cfg_valid),
    .error_events (error_events),
    .core_busy    (core_busy),
    .frame_done   (frame_done),
    .sat1_core    (sat1_core),
    .sat2_core    (sat2_core)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // Every register of the unit starts in any state. The clear rule is checked
  // from the second clk edge on, because before the first edge the copy of
  // cfg_valid may differ from it.
  logic [1:0] clk_edges_q;
  logic       reset_edge_q;
  logic       clearing_q;
  logic       configuring_q;
  logic       flag_before_q;

  initial clk_edges_q = '0;

  always_ff @(posedge clk) begin
    clk_edges_q   <= (clk_edges_q == 2'd2) ? 2'd2 : clk_edges_q + 2'd1;
    reset_edge_q  <= !rst_n;
    clearing_q    <= dut.capture && dut.copy_clear_q && cfg_valid;
    configuring_q <= dut.capture && dut.copy_clear_q && !cfg_valid;
    flag_before_q <= dut.core_reset_q;
  end

  // Set by the reset, also against a clearing capture
  always_comb begin
    if (clk_edges_q != 2'd0 && reset_edge_q) begin
      reset_sets: assert (dut.core_reset_q);
    end
  end

  // Copy of CORE_CONFIGURED
  always_comb begin
    if (clk_edges_q != 2'd0) begin
      configured_copy: assert (dut.core_configured_q == cfg_valid);
    end
  end

  // Cleared by a CLEAR_ERRORS capture while configured, held otherwise
  always_comb begin
    if (clk_edges_q == 2'd2 && !reset_edge_q) begin
      clear_or_hold: assert (dut.core_reset_q == (flag_before_q && !clearing_q));
    end
  end

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  // flag_sampled_q[0] is the flag as sampled at the latest pclk edge, [1] at
  // the edge before and [2] at the one before that. The first stage holds
  // the complement of the flag.
  logic [1:0] pclk_edges_q;
  logic [2:0] flag_sampled_q;
  logic       status_read_q;

  initial pclk_edges_q = '0;

  always_ff @(posedge pclk) begin
    pclk_edges_q   <= (pclk_edges_q == 2'd3) ? 2'd3 : pclk_edges_q + 2'd1;
    flag_sampled_q <= {flag_sampled_q[1:0], dut.core_reset_q};
    status_read_q  <= psel && !pwrite && paddr == ADDR_STATUS;
  end

  // Synchronizer stages
  always_comb begin
    if (pclk_edges_q >= 2'd1) begin
      first_stage: assert (dut.core_reset_meta_n == !flag_sampled_q[0]);
    end
    if (pclk_edges_q >= 2'd2) begin
      second_stage: assert (dut.core_reset_sync == flag_sampled_q[1]);
    end
  end

  // STATUS[3] on a read
  always_comb begin
    if (pclk_edges_q == 2'd3 && status_read_q) begin
      status_read: assert (prdata[3] == flag_sampled_q[2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------

  // FROM_RESET holds both resets low until each clock has had a few edges
  // after the other one started, so that the synchronizers hold their reset
  // values too and the covers are reached from a reset rather than from any
  // state.
`ifdef FROM_RESET
  logic [2:0] clk_reset_edges_q;
  logic [1:0] pclk_reset_edges_q;
  logic       in_reset;

  initial clk_reset_edges_q  = '0;
  initial pclk_reset_edges_q = '0;

  always_ff @(posedge clk) begin
    if (pclk_edges_q != 2'd0 && clk_reset_edges_q != 3'd4) begin
      clk_reset_edges_q <= clk_reset_edges_q + 3'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (clk_edges_q != 2'd0 && pclk_reset_edges_q != 2'd3) begin
      pclk_reset_edges_q <= pclk_reset_edges_q + 2'd1;
    end
  end

  assign in_reset = clk_reset_edges_q != 3'd4 || pclk_reset_edges_q != 2'd3;

  always_comb begin
    if (in_reset) begin
      assume (!rst_n && !presetn_sync);
    end
  end
`endif

  always_comb begin
    if (clk_edges_q == 2'd2) begin
      cleared: cover (!reset_edge_q && flag_before_q && clearing_q);
      configured_kept: cover (!reset_edge_q && flag_before_q && configuring_q && dut.core_reset_q);
      reset_and_clear: cover (reset_edge_q && clearing_q);
    end
    if (pclk_edges_q == 2'd3 && status_read_q) begin
      read_set: cover (prdata[3] && !flag_sampled_q[0]);
      read_clear: cover (!prdata[3] && flag_sampled_q[0]);
    end
  end

endmodule
