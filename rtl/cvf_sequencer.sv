// -----------------------------------------------------------------------------
// cvf_sequencer.sv    row periods, steps, read schedule and tokens
// -----------------------------------------------------------------------------

module cvf_sequencer
  import cvf_pkg::*;
#(
  parameter int SINKS = 11
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [SINKS-1:0]           advance,
  input  logic                       gate_advance,

  input  logic                       row_valid,
  input  logic                       row_bank,
  input  logic [5:0]                 row_strip,
  input  logic [9:0]                 row_index,
  input  logic                       row_first,
  input  logic                       row_last,
  input  cvf_cfg_t                   row_cfg,
  output logic                       row_take,
  output logic [1:0]                 bank_release,

  output logic [1:0]                 bank_read_en,
  output logic [1:0]                 bank_read_next,
  output logic [7:0]                 bank_read_addr,

  output logic                       p1_valid,
  output logic [$clog2(STRIP_POS/LANES)-1:0] p1_cycle,
  output logic                       p1_step_start,
  output logic                       p1_read_valid,
  output logic [8:0]                 p1_read_slot,
  output logic                       p1_read_half,
  output logic [1:0]                 p1_read_bank,
  output logic                       p1_write_valid,
  output logic [7:0]                 p1_write_addr,
  output logic [3:0]                 p1_write_line,
  output logic [TAPS-1:0][7:0]       p1_weight,
  output logic [SHIFT1_BITS-1:0]     p1_shift,

  output logic                       p2_valid,
  output logic [$clog2(STRIP_POS/LANES)-1:0] p2_cycle,
  output logic                       p2_load,
  output logic                       p2_read_valid,
  output logic [1:0]                 p2_read_word,
  output logic [2:0][3:0]            p2_row_line,
  output logic                       p2_first,
  output logic                       p2_last,
  output logic [4:0]                 p2_count,
  output logic [TAPS-1:0][7:0]       p2_weight,
  output logic [SCALE_BITS-1:0]      p2_scale,
  output logic [SHIFT2_BITS-1:0]     p2_shift,

  output logic [3:0]                 line_read_en,
  output logic [3:0]                 line_read_next,
  output logic [7:0]                 line_read_addr,

  output logic                       busy,
  output logic                       draining_first,
  output logic [31:0]                stamp,
  output logic [3:0]                 pass1_line
);

  localparam int T          = STRIP_POS / LANES;
  localparam int CYCLE_BITS = $clog2(T);
  localparam int LAST_STEP  = DISPLACEMENTS;

  // Advance sinks
  localparam int SINK_STATE     = 0;
  localparam int SINK_COPY_B    = 1;
  localparam int SINK_COPY_C    = 2;
  localparam int SINK_TAKE      = 3;
  localparam int SINK_RELEASE   = 4;
  localparam int SINK_BANK_READ = 5;
  localparam int SINK_LINE_READ = 7;

  typedef logic [CYCLE_BITS-1:0] cycle_t;

  // ---------------------------------------------------------------------------
  // Schedules derived from the lane count
  // ---------------------------------------------------------------------------

  // Bank reads of a step, by cycle: {valid, next step, half, slice}. The h0
  // words are read at offsets -2, -1 and 0; at two lanes they are read again
  // before position 8, which keeps line word 1 within the 9-cycle bound.
  function automatic logic [4:0] read_plan(input int cycle);
    if (cycle == T - 2) begin
      return {1'b1, 1'b1, 1'b0, 2'd0};
    end
    if (cycle == T - 1) begin
      return {1'b1, 1'b1, 1'b0, 2'd1};
    end
    if (cycle == 0) begin
      return {1'b1, 1'b0, 1'b0, 2'd2};
    end
    if (cycle >= H0_AGAIN_FIRST && cycle < H0_AGAIN_FIRST + 3) begin
      return {1'b1, 1'b0, 1'b0, 2'(cycle - H0_AGAIN_FIRST)};
    end
    if (cycle >= H1_READ_FIRST && cycle < H1_READ_FIRST + 3) begin
      return {1'b1, 1'b0, 1'b1, 2'(cycle - H1_READ_FIRST)};
    end
    return 5'd0;
  endfunction

  // Cycle in which the last position of line word g leaves the lanes
  function automatic int word_done_cycle(input int word);
    return ((word << 3) + 7) / LANES;
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] total;
    total = {1'b0, a} + {1'b0, b};
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  function automatic logic [1:0] negate_mod3(input logic [1:0] a);
    return (a == 2'd0) ? 2'd0 : 2'(3 - a);
  endfunction

  function automatic logic [8:0] slot_select(input logic [1:0] row, input logic [1:0] column);
    logic [8:0] select;
    for (int slot = 0; slot < TAPS; slot++) begin
      select[slot] = (row == 2'(slot / 3)) && (column == 2'(slot % 3));
    end
    return select;
  endfunction

  // ---------------------------------------------------------------------------
  // Period state
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       row;
    logic       row_zero;
    logic       row_end;
    logic       first;
    logic       last;
    logic [4:0] count;
  } descriptor_t;

  typedef enum logic [1:0] {
    MOVE_FORWARD,
    MOVE_BACKWARD,
    MOVE_TURN
  } move_t;

  typedef struct packed {
    logic [3:0] dv;
    logic [3:0] du;
    logic [1:0] dv_mod3;
    logic [1:0] du_mod3;
    move_t      move;
    logic [6:0] displacement;
  } walk_t;

  logic        state_clk;
  logic        running_q;
  logic        counting_q;
  logic [6:0]  step_q;
  cycle_t      cycle_q;
  logic        pass1_q;
  logic        bank_q;
  logic [1:0]  line_q;
  logic [1:0]  drain_q;
  descriptor_t current_q;
  descriptor_t previous_q;
  descriptor_t centre_q;
  logic [2:0]  zero_mask_q;
  logic [2:0]  end_mask_q;
  walk_t       walk_q;
  logic [3:0]  weight_dv_q;
  logic [3:0]  weight_du_q;
  logic [1:0]  weight_dv_mod3_q;
  logic [1:0]  weight_du_mod3_q;
  logic [1:0]  held_q;
  logic [31:0] stamp_q;

  cvf_cfg_t    copy_b_q;
  logic [TAPS-1:0][7:0] weight2_c_q;
  logic [SCALE_BITS-1:0]  scale2_c_q;
  logic [SHIFT2_BITS-1:0] shift2_c_q;

  // Boundary decision
  logic       start_row;
  logic       start_drain;
  logic       start;
  logic       issue;
  logic [6:0] step;
  cycle_t     cycle;
  logic       pass1;
  logic       read_bank;
  logic       step_end;
  logic       period_end;

  // counting_q is a copy of running_q for the step and cycle counts alone,
  // which halves the load on each.
  assign start_row   = ~running_q & (drain_q == 2'd0) & row_valid;
  assign start_drain = ~running_q & (drain_q != 2'd0);
  assign start       = start_row | start_drain;
  assign issue       = running_q | start;
  assign step        = counting_q ? step_q : 7'd0;
  assign cycle       = counting_q ? cycle_q : '0;
  assign pass1       = running_q ? pass1_q : start_row;
  assign read_bank   = running_q ? bank_q : row_bank;
  assign step_end    = cycle == cycle_t'(T - 1);
  assign period_end  = step_end & (step == 7'(LAST_STEP));

  assign row_take        = start_row & advance[SINK_TAKE];
  assign bank_release[0] = issue & period_end & pass1 & ~bank_q & advance[SINK_RELEASE];
  assign bank_release[1] = issue & period_end & pass1 & bank_q & advance[SINK_RELEASE];

  // Strip width left for this row and the new period's descriptor
  logic [COLS_BITS-1:0] row_cols_m1;
  logic [ROWS_BITS-1:0] row_rows_m1;
  logic [10:0] strip_offset;
  logic [10:0] strip_rest;
  descriptor_t fresh;

  assign row_cols_m1  = row_first ? row_cfg.cols_m1 : copy_b_q.cols_m1;
  assign row_rows_m1  = row_first ? row_cfg.rows_m1 : copy_b_q.rows_m1;
  assign strip_offset = ({5'd0, row_strip} << 4) + ({5'd0, row_strip} << 2) + ({5'd0, row_strip} << 1);
  assign strip_rest   = 11'(row_cols_m1) + 11'd1 - strip_offset;

  always_comb begin
    fresh.row      = start_row;
    fresh.row_zero = row_index == '0;
    fresh.row_end  = row_index == row_rows_m1;
    fresh.first    = row_first;
    fresh.last     = row_last;
    fresh.count    = (strip_rest >= 11'(STRIP_OUT)) ? 5'(STRIP_OUT) : strip_rest[4:0];
    if (!start_row) begin
      fresh = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Serpentine walk
  // ---------------------------------------------------------------------------

  walk_t walk_next;

  always_comb begin
    walk_next = walk_q;
    if (step == 7'd0) begin
      walk_next = '{dv: 4'd0, du: 4'd0, dv_mod3: 2'd0, du_mod3: 2'd0,
                    move: MOVE_FORWARD, displacement: 7'd0};
    end else if (!walk_q.dv[0] && walk_q.du != 4'd8) begin
      walk_next.du           = walk_q.du + 4'd1;
      walk_next.du_mod3      = add_mod3(walk_q.du_mod3, 2'd1);
      walk_next.move         = MOVE_FORWARD;
      walk_next.displacement = walk_q.displacement + 7'd1;
    end else if (walk_q.dv[0] && walk_q.du != 4'd0) begin
      walk_next.du           = walk_q.du - 4'd1;
      walk_next.du_mod3      = add_mod3(walk_q.du_mod3, 2'd2);
      walk_next.move         = MOVE_BACKWARD;
      walk_next.displacement = walk_q.displacement - 7'd1;
    end else begin
      walk_next.dv           = walk_q.dv + 4'd1;
      walk_next.dv_mod3      = add_mod3(walk_q.dv_mod3, 2'd1);
      walk_next.move         = MOVE_TURN;
      walk_next.displacement = walk_q.displacement + 7'd9;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read of this cycle
  // ---------------------------------------------------------------------------

  logic [4:0]        plan;
  logic              plan_valid;
  logic              plan_next;
  logic              plan_half;
  logic [1:0]        plan_slice;
  logic [3:0]        read_dv;
  logic [3:0]        read_du;
  logic [1:0]        read_dv_mod3;
  logic [1:0]        read_du_mod3;
  move_t             read_move;
  logic signed [4:0] slice_dv;
  logic signed [4:0] slice_du;
  logic [1:0]        slice_dv_mod3;
  logic [1:0]        slice_du_mod3;
  logic              read_valid;
  logic              read_half;
  logic [7:0]        read_addr;
  logic [8:0]        read_slot;

  always_comb begin
    plan = '0;
    for (int k = 0; k < T; k++) begin
      if (cycle == cycle_t'(k)) begin
        plan = read_plan(k);
      end
    end
  end

  assign {plan_valid, plan_next, plan_half, plan_slice} = plan;
  assign read_dv      = plan_next ? walk_next.dv : walk_q.dv;
  assign read_du      = plan_next ? walk_next.du : walk_q.du;
  assign read_dv_mod3 = plan_next ? walk_next.dv_mod3 : walk_q.dv_mod3;
  assign read_du_mod3 = plan_next ? walk_next.du_mod3 : walk_q.du_mod3;
  assign read_move    = plan_next ? walk_next.move : walk_q.move;

  always_comb begin
    slice_dv      = 5'($signed({1'b0, read_dv}));
    slice_du      = 5'($signed({1'b0, read_du}));
    slice_dv_mod3 = read_dv_mod3;
    slice_du_mod3 = read_du_mod3;
    read_half     = plan_half;
    // Where the step's new row or column lies outside the window, the step
    // reads the row or column it moved to once more. The slots get the same
    // data again, and the line words keep a read within the 9-cycle bound.
    case (read_move)
      MOVE_FORWARD: begin
        slice_dv      = slice_dv + 5'($signed({3'b000, plan_slice})) - 5'sd1;
        slice_dv_mod3 = add_mod3(slice_dv_mod3, add_mod3(plan_slice, 2'd2));
        if (read_du != 4'd8) begin
          slice_du      = slice_du + 5'sd1;
          slice_du_mod3 = add_mod3(slice_du_mod3, 2'd1);
        end
      end
      MOVE_BACKWARD: begin
        slice_dv      = slice_dv + 5'($signed({3'b000, plan_slice})) - 5'sd1;
        slice_dv_mod3 = add_mod3(slice_dv_mod3, add_mod3(plan_slice, 2'd2));
        if (read_du != 4'd0) begin
          slice_du      = slice_du - 5'sd1;
          slice_du_mod3 = add_mod3(slice_du_mod3, 2'd2);
        end
      end
      default: begin
        slice_du      = slice_du + 5'($signed({3'b000, plan_slice})) - 5'sd1;
        slice_du_mod3 = add_mod3(slice_du_mod3, add_mod3(plan_slice, 2'd2));
        if (read_dv != 4'd8) begin
          slice_dv      = slice_dv + 5'sd1;
          slice_dv_mod3 = add_mod3(slice_dv_mod3, 2'd1);
        end
      end
    endcase
    read_valid = plan_valid
               & (slice_dv >= 5'sd0) & (slice_dv <= 5'sd8)
               & (slice_du >= 5'sd0) & (slice_du <= 5'sd8)
               & ~(plan_next & (step == 7'(LAST_STEP)));

    // Preload of step 0: slices (0, 0) and (1, 0), h0 then h1
    if (step == 7'd0 && !plan_next) begin
      slice_dv      = 5'(cycle[1]);
      slice_du      = 5'sd0;
      slice_dv_mod3 = {1'b0, cycle[1]};
      slice_du_mod3 = 2'd0;
      read_half     = cycle[0];
      read_valid    = cycle < cycle_t'(4);
    end

    read_valid = read_valid & issue & pass1;
  end

  assign read_addr = (8'(slice_dv[3:0]) << 4) + (8'(slice_dv[3:0]) << 1)
                   + (8'(slice_du[3:0]) << 1) + {7'd0, read_half};
  assign read_slot = slot_select(slice_dv_mod3, slice_du_mod3);

  // ---------------------------------------------------------------------------
  // Line word write of this cycle
  // ---------------------------------------------------------------------------

  logic       write_valid;
  logic [1:0] write_word;
  logic [7:0] line_base;
  logic [1:0] period_line;

  always_comb begin
    write_valid = 1'b0;
    write_word  = 2'd0;
    for (int word = 0; word < 3; word++) begin
      if (cycle == cycle_t'(word_done_cycle(word))) begin
        write_valid = 1'b1;
        write_word  = 2'(word);
      end
    end
    write_valid = write_valid & issue & pass1 & (step != 7'd0);
  end

  assign line_base   = ({1'b0, walk_q.displacement} << 1) + {1'b0, walk_q.displacement};
  assign period_line = start ? line_q + 2'd1 : line_q;

  // ---------------------------------------------------------------------------
  // Pass 2, two cycles behind pass 1
  // ---------------------------------------------------------------------------

  logic [6:0] p2_step;
  cycle_t     p2_step_cycle;
  logic       p2_on;
  logic       p2_read;
  logic [1:0] p2_word;
  logic [7:0] p2_addr;

  always_comb begin
    if (cycle >= cycle_t'(2)) begin
      p2_step       = step;
      p2_step_cycle = cycle - cycle_t'(2);
    end else begin
      p2_step       = step - 7'd1;
      p2_step_cycle = cycle + cycle_t'(T - 2);
    end
  end

  // Before cycle 2 of step 0 the step count wraps past 80, so pass 2 rests.
  assign p2_on = running_q & centre_q.row & (p2_step < 7'(DISPLACEMENTS));

  always_comb begin
    p2_read = 1'b0;
    p2_word = 2'd0;
    for (int word = 0; word < 3; word++) begin
      if (p2_step_cycle == cycle_t'(line_read_cycle(word))) begin
        p2_read = p2_on;
        p2_word = 2'(word);
      end
    end
  end

  assign p2_addr = ({1'b0, p2_step} << 1) + {1'b0, p2_step} + {6'd0, p2_word};

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------

  // Control state sits behind a gate that reset keeps open.
  cvf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance[SINK_STATE] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      counting_q <= 1'b0;
      step_q    <= 7'd0;
      cycle_q   <= '0;
      pass1_q   <= 1'b0;
      bank_q    <= 1'b0;
      line_q    <= 2'd3;
      drain_q   <= 2'd0;
      current_q <= '0;
      previous_q   <= '0;
      centre_q  <= '0;
      zero_mask_q <= 3'b000;
      end_mask_q  <= 3'b000;
      walk_q    <= '0;
    end else begin
      if (issue) begin
        running_q <= ~period_end;
        counting_q <= ~period_end;
        if (step_end) begin
          step_q  <= period_end ? 7'd0 : step + 7'd1;
          cycle_q <= '0;
          walk_q  <= walk_next;
        end else begin
          step_q  <= step;
          cycle_q <= cycle + cycle_t'(1);
        end
      end
      if (start) begin
        pass1_q   <= start_row;
        bank_q    <= row_bank;
        line_q    <= line_q + 2'd1;
        current_q <= fresh;
        previous_q   <= current_q;
        centre_q  <= previous_q;
        zero_mask_q <= {3{previous_q.row_zero}};
        end_mask_q  <= {3{previous_q.row_end}};
      end
      if (start_row && row_last) begin
        drain_q <= 2'd2;
      end else if (start_drain) begin
        drain_q <= drain_q - 2'd1;
      end
    end
  end

  // The step weights take their own copy of the walk, which halves the load
  // on these flops.
  always_ff @(posedge state_clk) begin
    if (issue && step_end) begin
      weight_dv_q      <= walk_next.dv;
      weight_du_q      <= walk_next.du;
      weight_dv_mod3_q <= walk_next.dv_mod3;
      weight_du_mod3_q <= walk_next.du_mod3;
    end
  end

  // Configuration copies B and C
  logic copy_b_clk;
  logic copy_c_clk;

  cvf_clock_gate u_copy_b_gate (
    .clk         (clk),
    .enable      (advance[SINK_COPY_B] & start_row & row_first),
    .test_enable (scan_en),
    .gated_clk   (copy_b_clk)
  );

  always_ff @(posedge copy_b_clk) begin
    copy_b_q <= row_cfg;
  end

  cvf_clock_gate u_copy_c_gate (
    .clk         (clk),
    .enable      (advance[SINK_COPY_C] & start & previous_q.row & previous_q.first),
    .test_enable (scan_en),
    .gated_clk   (copy_c_clk)
  );

  always_ff @(posedge copy_c_clk) begin
    weight2_c_q <= copy_b_q.weight2;
    scale2_c_q  <= copy_b_q.scale2;
    shift2_c_q  <= copy_b_q.shift2;
  end

  // ---------------------------------------------------------------------------
  // Token registers
  // ---------------------------------------------------------------------------

  logic [1:0] bank_read_load;
  logic [3:0] line_read_load;
  logic [1:0] bank_read_q;
  logic [3:0] line_read_q;

  assign bank_read_load = {read_valid & read_bank, read_valid & ~read_bank};

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      line_read_load[line] = p2_read & (line_q != 2'(line));
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      p1_valid       <= 1'b0;
      p1_step_start  <= 1'b0;
      p1_read_valid  <= 1'b0;
      p1_write_valid <= 1'b0;
      bank_read_q    <= 2'b00;
      p2_valid       <= 1'b0;
      p2_load        <= 1'b0;
      p2_read_valid  <= 1'b0;
      line_read_q    <= 4'b0000;
    end else begin
      p1_valid       <= issue & pass1 & (step != 7'd0);
      p1_step_start  <= issue & pass1 & (step != 7'd0) & (cycle == '0);
      p1_read_valid  <= read_valid;
      p1_write_valid <= write_valid;
      bank_read_q    <= bank_read_load;
      p2_valid       <= p2_on;
      p2_load        <= p2_on & (p2_step == 7'd0) & (p2_step_cycle == '0);
      p2_read_valid  <= p2_read;
      line_read_q    <= line_read_load;
    end
  end

  always_ff @(posedge state_clk) begin
    p1_cycle       <= cycle;
    p1_read_slot   <= read_slot;
    p1_read_half   <= read_half;
    p1_read_bank   <= {2{read_bank}};
    bank_read_addr <= read_addr;
    p1_write_addr  <= line_base + {6'd0, write_word};
    p1_write_line  <= 4'b0001 << period_line;
    p2_cycle       <= p2_step_cycle;
    p2_read_word   <= p2_word;
    p2_first       <= centre_q.first & (p2_step == 7'd0);
    p2_last        <= centre_q.last & (p2_step == 7'(DISPLACEMENTS - 1));
    p2_count       <= centre_q.count;
    line_read_addr <= p2_addr;
    for (int row = 0; row < 3; row++) begin
      p2_row_line[row] <= 4'b0001 << 2'(line_q + 2'(row + 1));
    end
  end

  assign bank_read_en = bank_read_q & advance[SINK_BANK_READ +: 2];
  assign line_read_en = line_read_q & advance[SINK_LINE_READ +: 4];

  // Reads that can come at the next edge, for the macro clock gates: the
  // token register's input where the state clock runs, its output where it
  // stops. gate_advance is an advance copy of these terms' own, since the
  // copy of the state clock has no sinks to spare.
  assign bank_read_next = gate_advance ? bank_read_load : bank_read_q;
  assign line_read_next = gate_advance ? line_read_load : line_read_q;

  // ---------------------------------------------------------------------------
  // Step weights
  // ---------------------------------------------------------------------------

  // Physical slot (a, b) holds logical neighbour ((a - dv + 1) mod 3,
  // (b - du + 1) mod 3). A neighbour outside the 9 x 9 window gets weight 0.
  always_comb begin
    for (int slot = 0; slot < TAPS; slot++) begin
      logic [1:0] i;
      logic [1:0] j;
      logic       in_window;
      i = add_mod3(add_mod3(2'(slot / 3), 2'd1), negate_mod3(weight_dv_mod3_q));
      j = add_mod3(add_mod3(2'(slot % 3), 2'd1), negate_mod3(weight_du_mod3_q));
      in_window = ~(i == 2'd0 && weight_dv_q == 4'd0) & ~(i == 2'd2 && weight_dv_q == 4'd8)
                & ~(j == 2'd0 && weight_du_q == 4'd0) & ~(j == 2'd2 && weight_du_q == 4'd8);
      p1_weight[slot] = 8'h00;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (in_window && i == 2'(tap / 3) && j == 2'(tap % 3)) begin
          p1_weight[slot] = copy_b_q.weight1[tap];
        end
      end
    end
  end

  assign p1_shift = copy_b_q.shift1;

  // Rows -1 and H read zero through the weights of the row above and below.
  // The centre row's two flags are held once a tap, so each flop masks one
  // weight.
  always_comb begin
    p2_weight = weight2_c_q;
    for (int tap = 0; tap < 3; tap++) begin
      if (zero_mask_q[tap]) begin
        p2_weight[tap] = 8'h00;
      end
      if (end_mask_q[tap]) begin
        p2_weight[6 + tap] = 8'h00;
      end
    end
  end

  assign p2_scale = scale2_c_q;
  assign p2_shift = shift2_c_q;

  assign busy = running_q | (drain_q != 2'd0);

  // The first of a frame's two drain periods, in which no pass-1 token of
  // any frame is issued
  assign draining_first = drain_q == 2'd1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Stamps count advancing cycles
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      stamp_q <= 32'd0;
    end else begin
      stamp_q <= stamp_q + 32'd1;
    end
  end

  assign stamp = stamp_q;

  // Banks taken and not yet released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 2'b00;
    end else begin
      held_q <= (held_q | ({1'b0, row_take} << row_bank)) & ~bank_release;
    end
  end

  // Line SRAM of the token three advancing cycles back, where pass 1 writes
  logic [2:0][2:0] line_history_q;

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      line_history_q <= '0;
    end else begin
      line_history_q <= {line_history_q[1:0], {issue & pass1, period_line}};
    end
  end

  assign pass1_line = {4{line_history_q[2][2]}} & (4'b0001 << line_history_q[2][1:0]);

  a_bank_read_held: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 (bank_read_en & ~held_q) == 2'b00)
    else $error("bank read of a row that was not taken");

  a_take_offered: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 (row_valid | ~row_take))
    else $error("row taken while none was offered");

endmodule
