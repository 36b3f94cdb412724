// -----------------------------------------------------------------------------
// cvf.sv    cost-volume filter block top
// -----------------------------------------------------------------------------

module cvf
  import cvf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         vol_valid,
  input  logic [127:0] vol_data,
  input  logic         vol_start,
  input  logic         vol_last,
  output logic         vol_ready,

  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [3:0]   res_keep,
  output logic         res_start,
  output logic         res_last,
  input  logic         res_ready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int T          = STRIP_POS / LANES;
  localparam int CYCLE_BITS = $clog2(T);
  localparam int FANOUT     = 24;

  // ---------------------------------------------------------------------------
  // Advance sinks and copies per unit
  // ---------------------------------------------------------------------------

  localparam int SEQUENCER_SINKS = 11;
  localparam int WINDOW_SINKS    = 1 + (TAPS << 1);
  localparam int DISP_SINKS      = LANES << 1;
  localparam int XBAR_SINKS      = 3;
  localparam int SPATIAL_SINKS   = 4 + (LANES << 1) + LANES;

  function automatic int copies_for(input int sinks);
    return (sinks + FANOUT - 1) / FANOUT;
  endfunction

  localparam int SEQUENCER_BASE = 0;
  localparam int WINDOW_BASE    = SEQUENCER_BASE + copies_for(SEQUENCER_SINKS);
  localparam int DISP_BASE      = WINDOW_BASE + copies_for(WINDOW_SINKS);
  localparam int XBAR_BASE      = DISP_BASE + copies_for(DISP_SINKS);
  localparam int SPATIAL_BASE   = XBAR_BASE + copies_for(XBAR_SINKS);
  localparam int PACK_BASE      = SPATIAL_BASE + copies_for(SPATIAL_SINKS);
  localparam int GATE_BASE      = PACK_BASE + 1;
  localparam int COPIES         = GATE_BASE + 2;

  // ---------------------------------------------------------------------------
  // Resets and scan
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic presetn_sync;

  cvf_reset_sync u_rst_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  cvf_reset_sync u_rst_sync_apb (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (presetn_sync)
  );

  // Check enable
  // The start state is arbitrary, so the RTL checks judge an edge only once
  // the core reset has been applied and released. Only checks read the flag,
  // so synthesis removes it.
  logic reset_seen;
  logic check_en;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  assign check_en = reset_seen & core_rst_n;

  // Scan chains are stitched in the layout.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'h00;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  cvf_cfg_t    cfg_live;
  logic        cfg_valid;
  cvf_errors_t error_events;
  logic        core_busy;
  logic        frame_done;
  logic        loader_busy;
  logic        sequencer_busy;
  logic        draining_first;
  logic        pack_busy;
  logic [26:0] sat1_core;
  logic [26:0] sat2_core;

  assign core_busy = loader_busy | sequencer_busy | pack_busy;

  cvf_apb_regs u_regs (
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
    .rst_n        (core_rst_n),
    .cfg_live     (cfg_live),
    .cfg_valid    (cfg_valid),
    .error_events (error_events),
    .core_busy    (core_busy),
    .frame_done   (frame_done),
    .sat1_core    (sat1_core),
    .sat2_core    (sat2_core)
  );

  // ---------------------------------------------------------------------------
  // Stream loader and displacement banks
  // ---------------------------------------------------------------------------

  logic [1:0]   bank_write_en;
  logic [1:0]   bank_write_next;
  logic [7:0]   bank_write_addr;
  logic [127:0] bank_write_data;
  logic         row_valid;
  logic         row_bank;
  logic [5:0]   row_strip;
  logic [9:0]   row_index;
  logic         row_first;
  logic         row_last;
  cvf_cfg_t     row_cfg;
  logic         row_take;
  logic [1:0]   bank_release;
  logic [1:0]   bank_read_en;
  logic [1:0]   bank_read_next;
  logic [7:0]   bank_read_addr;
  logic [127:0] bank_a_data;
  logic [127:0] bank_b_data;

  cvf_loader u_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .vol_valid       (vol_valid),
    .vol_data        (vol_data),
    .vol_start       (vol_start),
    .vol_last        (vol_last),
    .vol_ready       (vol_ready),
    .cfg_live        (cfg_live),
    .cfg_valid       (cfg_valid),
    .bank_write_en   (bank_write_en),
    .bank_write_next (bank_write_next),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .row_valid       (row_valid),
    .row_bank        (row_bank),
    .row_strip       (row_strip),
    .row_index       (row_index),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_cfg         (row_cfg),
    .row_take        (row_take),
    .bank_release    (bank_release),
    .error_events    (error_events),
    .busy            (loader_busy)
  );

  cvf_bank_sram u_bank_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .check_en    (check_en),
    .access_next (bank_write_next[0] | bank_read_next[0]),
    .write_en    (bank_write_en[0]),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .read_en     (bank_read_en[0]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_a_data)
  );

  cvf_bank_sram u_bank_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .check_en    (check_en),
    .access_next (bank_write_next[1] | bank_read_next[1]),
    .write_en    (bank_write_en[1]),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .read_en     (bank_read_en[1]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_b_data)
  );

  // ---------------------------------------------------------------------------
  // Advance enable
  // ---------------------------------------------------------------------------

  logic                       advance_root;
  logic [COPIES-1:0]          advance;
  logic [SEQUENCER_SINKS-1:0] sequencer_advance;
  logic [WINDOW_SINKS-1:0]    window_advance;
  logic [DISP_SINKS-1:0]      disp_advance;
  logic [XBAR_SINKS-1:0]      xbar_advance;
  logic [SPATIAL_SINKS-1:0]   spatial_advance;

  cvf_advance_tree #(
    .COPIES (COPIES),
    .FANOUT (FANOUT)
  ) u_advance (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .advance_root (advance_root),
    .advance      (advance)
  );

  for (genvar sink = 0; sink < SEQUENCER_SINKS; sink++) begin : g_sequencer_sink
    assign sequencer_advance[sink] = advance[SEQUENCER_BASE + sink / FANOUT];
  end

  for (genvar sink = 0; sink < WINDOW_SINKS; sink++) begin : g_window_sink
    assign window_advance[sink] = advance[WINDOW_BASE + sink / FANOUT];
  end

  for (genvar sink = 0; sink < DISP_SINKS; sink++) begin : g_disp_sink
    assign disp_advance[sink] = advance[DISP_BASE + sink / FANOUT];
  end

  for (genvar sink = 0; sink < XBAR_SINKS; sink++) begin : g_xbar_sink
    assign xbar_advance[sink] = advance[XBAR_BASE + sink / FANOUT];
  end

  for (genvar sink = 0; sink < SPATIAL_SINKS; sink++) begin : g_spatial_sink
    assign spatial_advance[sink] = advance[SPATIAL_BASE + sink / FANOUT];
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic                         p1_valid;
  logic [CYCLE_BITS-1:0]        p1_cycle;
  logic                         p1_step_start;
  logic                         p1_read_valid;
  logic [8:0]                   p1_read_slot;
  logic                         p1_read_half;
  logic [1:0]                   p1_read_bank;
  logic                         p1_write_valid;
  logic [7:0]                   p1_write_addr;
  logic [3:0]                   p1_write_line;
  logic [TAPS-1:0][7:0]         p1_weight;
  logic [SHIFT1_BITS-1:0]       p1_shift;
  logic                         p2_valid;
  logic [CYCLE_BITS-1:0]        p2_cycle;
  logic                         p2_load;
  logic                         p2_read_valid;
  logic [1:0]                   p2_read_word;
  logic [2:0][3:0]              p2_row_line;
  logic                         p2_first;
  logic                         p2_last;
  logic [4:0]                   p2_count;
  logic [TAPS-1:0][7:0]         p2_weight;
  logic [SCALE_BITS-1:0]        p2_scale;
  logic [SHIFT2_BITS-1:0]       p2_shift;
  logic [3:0]                   line_read_en;
  logic [3:0]                   line_read_next;
  logic [7:0]                   line_read_addr;
  logic [31:0]                  stamp;
  logic [3:0]                   pass1_line;

  cvf_sequencer #(
    .SINKS (SEQUENCER_SINKS)
  ) u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (sequencer_advance),
    .gate_advance   (advance[GATE_BASE]),
    .row_valid      (row_valid),
    .row_bank       (row_bank),
    .row_strip      (row_strip),
    .row_index      (row_index),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_cfg        (row_cfg),
    .row_take       (row_take),
    .bank_release   (bank_release),
    .bank_read_en   (bank_read_en),
    .bank_read_next (bank_read_next),
    .bank_read_addr (bank_read_addr),
    .p1_valid       (p1_valid),
    .p1_cycle       (p1_cycle),
    .p1_step_start  (p1_step_start),
    .p1_read_valid  (p1_read_valid),
    .p1_read_slot   (p1_read_slot),
    .p1_read_half   (p1_read_half),
    .p1_read_bank   (p1_read_bank),
    .p1_write_valid (p1_write_valid),
    .p1_write_addr  (p1_write_addr),
    .p1_write_line  (p1_write_line),
    .p1_weight      (p1_weight),
    .p1_shift       (p1_shift),
    .p2_valid       (p2_valid),
    .p2_cycle       (p2_cycle),
    .p2_load        (p2_load),
    .p2_read_valid  (p2_read_valid),
    .p2_read_word   (p2_read_word),
    .p2_row_line    (p2_row_line),
    .p2_first       (p2_first),
    .p2_last        (p2_last),
    .p2_count       (p2_count),
    .p2_weight      (p2_weight),
    .p2_scale       (p2_scale),
    .p2_shift       (p2_shift),
    .line_read_en   (line_read_en),
    .line_read_next (line_read_next),
    .line_read_addr (line_read_addr),
    .busy           (sequencer_busy),
    .draining_first (draining_first),
    .stamp          (stamp),
    .pass1_line     (pass1_line)
  );

  // ---------------------------------------------------------------------------
  // Pass 1
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][TAPS-1:0][7:0] disp_operand;
  logic [LANES-1:0][31:0]          disp_operand_stamp;
  logic [LANES-1:0][7:0]           disp_result;
  logic [LANES-1:0][31:0]          disp_result_stamp;
  cvf_range_t [LANES-1:0]          disp_range;
  logic                            disp_entry_valid;
  logic [3:0]                      line_write_en;
  logic [3:0]                      line_write_next;
  logic [7:0]                      line_write_addr;
  logic [63:0]                     line_write_data;

  cvf_slice_window #(
    .SINKS (WINDOW_SINKS)
  ) u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance       (window_advance),
    .p1_cycle      (p1_cycle),
    .p1_read_valid (p1_read_valid),
    .p1_read_slot  (p1_read_slot),
    .p1_read_half  (p1_read_half),
    .p1_read_bank  (p1_read_bank),
    .bank_a_data   (bank_a_data),
    .bank_b_data   (bank_b_data),
    .operand       (disp_operand),
    .stamp         (stamp),
    .operand_stamp (disp_operand_stamp)
  );

  cvf_disp_pass #(
    .SINKS (DISP_SINKS)
  ) u_disp (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance       (disp_advance),
    .operand       (disp_operand),
    .p1_step_start (p1_step_start),
    .p1_weight     (p1_weight),
    .p1_shift      (p1_shift),
    .result        (disp_result),
    .range         (disp_range),
    .operand_stamp (disp_operand_stamp),
    .result_stamp  (disp_result_stamp)
  );

  cvf_xbar #(
    .SINKS (XBAR_SINKS)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (xbar_advance),
    .gate_advance    (advance[GATE_BASE + 1]),
    .p1_valid        (p1_valid),
    .p1_cycle        (p1_cycle),
    .p1_write_valid  (p1_write_valid),
    .p1_write_addr   (p1_write_addr),
    .p1_write_line   (p1_write_line),
    .result          (disp_result),
    .line_write_en   (line_write_en),
    .line_write_next (line_write_next),
    .line_write_addr (line_write_addr),
    .line_write_data (line_write_data),
    .entry_valid     (disp_entry_valid),
    .stamp           (stamp),
    .result_stamp    (disp_result_stamp)
  );

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] line_read_data;

  cvf_line_sram u_line0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .check_en    (check_en),
    .access_next (line_write_next[0] | line_read_next[0]),
    .write_en    (line_write_en[0]),
    .write_addr  (line_write_addr),
    .write_data  (line_write_data),
    .read_en     (line_read_en[0]),
    .read_addr   (line_read_addr),
    .read_data   (line_read_data[0])
  );

  cvf_line_sram u_line1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .check_en    (check_en),
    .access_next (line_write_next[1] | line_read_next[1]),
    .write_en    (line_write_en[1]),
    .write_addr  (line_write_addr),
    .write_data  (line_write_data),
    .read_en     (line_read_en[1]),
    .read_addr   (line_read_addr),
    .read_data   (line_read_data[1])
  );

  cvf_line_sram u_line2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .check_en    (check_en),
    .access_next (line_write_next[2] | line_read_next[2]),
    .write_en    (line_write_en[2]),
    .write_addr  (line_write_addr),
    .write_data  (line_write_data),
    .read_en     (line_read_en[2]),
    .read_addr   (line_read_addr),
    .read_data   (line_read_data[2])
  );

  cvf_line_sram u_line3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .check_en    (check_en),
    .access_next (line_write_next[3] | line_read_next[3]),
    .write_en    (line_write_en[3]),
    .write_addr  (line_write_addr),
    .write_data  (line_write_data),
    .read_en     (line_read_en[3]),
    .read_addr   (line_read_addr),
    .read_data   (line_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Pass 2 and output
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][7:0] spatial_result;
  cvf_range_t [LANES-1:0] spatial_range;
  logic [LANES-1:0]      spatial_carried;
  logic                  spatial_last_token;
  logic [LANES-1:0]      token_carried;
  logic [LANES-1:0]      sat_carried;
  logic                  token_valid;
  logic [4:0]            token_pos;
  logic [4:0]            token_pos_copy;
  logic [4:0]            token_count;
  logic                  token_first;
  logic                  token_last;

  cvf_spatial_pass #(
    .SINKS (SPATIAL_SINKS)
  ) u_spatial (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (spatial_advance),
    .p2_valid       (p2_valid),
    .p2_cycle       (p2_cycle),
    .p2_load        (p2_load),
    .p2_read_valid  (p2_read_valid),
    .p2_read_word   (p2_read_word),
    .p2_row_line    (p2_row_line),
    .p2_first       (p2_first),
    .p2_last        (p2_last),
    .p2_count       (p2_count),
    .p2_weight      (p2_weight),
    .p2_scale       (p2_scale),
    .p2_shift       (p2_shift),
    .line_read_data (line_read_data),
    .result         (spatial_result),
    .range          (spatial_range),
    .token_valid    (token_valid),
    .token_pos      (token_pos),
    .token_pos_copy (token_pos_copy),
    .token_count    (token_count),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_carried  (token_carried),
    .stamp          (stamp)
  );

  cvf_out_pack u_pack (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_en       (check_en),
    .scan_en        (scan_en),
    .advance        (advance[PACK_BASE]),
    .result         (spatial_result),
    .token_valid    (token_valid),
    .token_pos      (token_pos),
    .token_pos_copy (token_pos_copy),
    .token_count    (token_count),
    .token_first    (token_first),
    .token_last     (token_last),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_keep       (res_keep),
    .res_start      (res_start),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .entry_carried  (spatial_carried),
    .last_token     (spatial_last_token),
    .advance_root   (advance_root),
    .frame_done     (frame_done),
    .busy           (pack_busy)
  );

  // ---------------------------------------------------------------------------
  // Saturation counts (release 1.2)
  // ---------------------------------------------------------------------------

  assign sat_carried = token_carried & {LANES{advance[PACK_BASE]}};

  cvf_sat_count u_sat (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .check_en          (check_en),
    .p1_entry_valid    (disp_entry_valid),
    .p1_range          (disp_range),
    .p1_draining_first (draining_first),
    .p2_range          (spatial_range),
    .p2_carried        (sat_carried),
    .p2_last_token     (spatial_last_token),
    .frame_done        (frame_done),
    .sat1              (sat1_core),
    .sat2              (sat2_core)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_line_port: assert property (@(posedge clk) disable iff (!check_en)
    (line_write_en & line_read_en) == 4'b0000)
    else $error("line SRAM read and written in one cycle");

  a_line_target: assert property (@(posedge clk) disable iff (!check_en)
    (line_write_en & ~pass1_line) == 4'b0000)
    else $error("pass 1 wrote a line SRAM other than its period's");

  a_sat_carried: assert property (@(posedge clk) disable iff (!check_en)
    sat_carried == spatial_carried)
    else $error("saturation count and result packer disagree on the carried lanes");

endmodule
