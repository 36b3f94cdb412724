// -----------------------------------------------------------------------------
// cvf_out_pack.sv    result beats, skid FIFO and output register
// -----------------------------------------------------------------------------

module cvf_out_pack
  import cvf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_en,
  input  logic                  scan_en,

  input  logic                  advance,
  input  logic [LANES-1:0][7:0] result,
  input  logic                  token_valid,
  input  logic [4:0]            token_pos,
  input  logic [4:0]            token_pos_copy,
  input  logic [4:0]            token_count,
  input  logic                  token_first,
  input  logic                  token_last,

  output logic                  res_valid,
  output logic [31:0]           res_data,
  output logic [3:0]            res_keep,
  output logic                  res_start,
  output logic                  res_last,
  input  logic                  res_ready,

  // Lanes whose results the stream carries, and the frame's last token, in
  // the cycle that takes them
  output logic [LANES-1:0]      entry_carried,
  output logic                  last_token,

  output logic                  advance_root,
  output logic                  frame_done,
  output logic                  busy
);

  localparam int FIFO_DEPTH = 8;

  typedef struct packed {
    logic        start;
    logic        last;
    logic [3:0]  keep;
    logic [31:0] data;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Lane positions
  // ---------------------------------------------------------------------------

  // Position p goes to slot (p-1) mod 4 of beat (p-1)/4. The lanes of one
  // token span at most two beats: the lower one may continue the beat in the
  // collect register, the upper one always starts in this token.
  logic [LANES-1:0][5:0] position;
  logic [LANES-1:0]      in_range;
  logic [LANES-1:0][1:0] slot;
  logic [LANES-1:0]      upper;
  logic [LANES-1:0]      ends_beat;
  logic [3:0]            low_beat;

  assign low_beat = (token_pos == 5'd0) ? 4'd0 : 4'((token_pos - 5'd1) >> 2);

  // The upper lanes take the second copy of the token position, so that
  // neither drives more than 24 sinks.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] offset;
      position[lane]  = {1'b0, (lane < LANES / 2) ? token_pos : token_pos_copy} + 6'(lane);
      offset          = position[lane] - 6'd1;
      in_range[lane]  = token_valid && (position[lane] != 6'd0)
                        && (position[lane] <= {1'b0, token_count});
      slot[lane]      = offset[1:0];
      upper[lane]     = offset[5:2] != low_beat;
      ends_beat[lane] = (offset[1:0] == 2'd3) || (position[lane] == {1'b0, token_count});
    end
  end

  assign entry_carried = in_range & {LANES{advance}};

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  // The selects come from the token and collect registers alone, so each
  // result byte passes one AND-OR into the low or high beat and one more into
  // the collect register, a FIFO entry or the output register. Slots that no
  // entry fills stay 0.
  logic [3:0][7:0]       collect_data_q;
  logic [3:0]            collect_keep_q;
  logic                  collect_start_q;

  logic [3:0][LANES-1:0] low_take;
  logic [3:0][LANES-1:0] high_take;
  logic [3:0]            collect_hold;
  logic [3:0][7:0]       low_data;
  logic [3:0]            low_keep;
  logic                  low_ends;
  logic                  low_start;
  logic                  low_last;
  logic [3:0][7:0]       high_data;
  logic [3:0]            high_keep;
  logic                  high_ends;
  logic                  high_last;

  always_comb begin
    low_ends  = 1'b0;
    low_start = collect_start_q;
    low_last  = 1'b0;
    high_ends = 1'b0;
    high_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 4; entry++) begin
        low_take[entry][lane]  = in_range[lane] & ~upper[lane] & (slot[lane] == 2'(entry));
        high_take[entry][lane] = in_range[lane] & upper[lane] & (slot[lane] == 2'(entry));
      end
      if (in_range[lane] && !upper[lane]) begin
        low_ends  = low_ends | ends_beat[lane];
        low_start = low_start | (token_first && position[lane] == 6'd1);
        low_last  = low_last | (token_last && position[lane] == {1'b0, token_count});
      end
      if (in_range[lane] && upper[lane]) begin
        high_ends = high_ends | ends_beat[lane];
        high_last = high_last | (token_last && position[lane] == {1'b0, token_count});
      end
    end
    for (int entry = 0; entry < 4; entry++) begin
      collect_hold[entry] = collect_keep_q[entry] & ~(|low_take[entry]);
      low_keep[entry]     = collect_keep_q[entry] | (|low_take[entry]);
      high_keep[entry]    = |high_take[entry];
    end
  end

  // The token that holds the frame's last entry
  assign last_token = advance & (low_last | high_last);

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      low_data[entry]  = {8{collect_hold[entry]}} & collect_data_q[entry];
      high_data[entry] = 8'h00;
      for (int lane = 0; lane < LANES; lane++) begin
        low_data[entry]  = low_data[entry] | ({8{low_take[entry][lane]}} & result[lane]);
        high_data[entry] = high_data[entry] | ({8{high_take[entry][lane]}} & result[lane]);
      end
    end
  end

  // Completed beats of this cycle, in stream order
  logic       take_token;
  logic       low_done;
  logic       high_done;
  logic [1:0] beats_done;
  beat_t      first_beat;
  beat_t      second_beat;

  assign take_token  = advance & token_valid;
  assign low_done    = take_token & low_ends;
  assign high_done   = take_token & high_ends;
  assign beats_done  = {1'b0, low_done} + {1'b0, high_done};
  assign first_beat  = '{start: low_start, last: low_last, keep: low_keep, data: low_data};
  assign second_beat = '{start: 1'b0, last: high_last, keep: high_keep, data: high_data};

  // Collect register, a pipeline stage
  logic       collect_clk;
  logic [3:0] collect_keep_next;

  cvf_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (take_token),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_data_q <= low_ends ? high_data : low_data;
  end

  assign collect_keep_next = low_ends ? (high_ends ? 4'b0000 : high_keep) : low_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_keep_q  <= 4'b0000;
      collect_start_q <= 1'b0;
    end else if (take_token) begin
      collect_keep_q  <= collect_keep_next;
      collect_start_q <= low_start & ~low_ends;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  // Every completed beat is written at the write pointer, also the one that
  // goes straight on to the output register; the read pointer then steps over
  // it. res_ready thus moves only the read side. Each half of the FIFO has
  // its own copy of the write pointer.
  logic [2:0] write_pointer_q;
  logic [2:0] write_copy_q;
  logic [2:0] read_pointer_q;
  logic [3:0] fifo_count_q;
  beat_t      fifo_beat [FIFO_DEPTH];
  logic       queue_valid;
  beat_t      queue_head;
  logic       output_free;
  logic       pop;
  logic [4:0] fifo_total;
  logic [3:0] count_kept;
  logic [3:0] count_popped;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic       entry_first;
    logic       entry_second;
    logic       entry_clk;
    logic [2:0] pointer;
    beat_t      entry_q;

    assign pointer      = (entry < FIFO_DEPTH / 2) ? write_pointer_q : write_copy_q;
    assign entry_first  = low_done && (pointer == 3'(entry));
    assign entry_second = high_done && (3'(pointer + {2'b00, low_done}) == 3'(entry));

    cvf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_first | entry_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_first ? first_beat : second_beat;
    end

    assign fifo_beat[entry] = entry_q;
  end

  assign queue_valid = (fifo_count_q != 4'd0) | low_done;
  assign queue_head  = (fifo_count_q != 4'd0) ? fifo_beat[read_pointer_q] : first_beat;
  assign output_free = ~res_valid | res_ready;
  assign pop         = output_free & queue_valid;
  assign fifo_total  = {1'b0, fifo_count_q} + {3'b000, beats_done} - {4'b0000, pop};

  // res_ready arrives late, so both counts are formed ahead and pop only
  // selects between them.
  assign count_kept   = fifo_count_q + {2'b00, beats_done};
  assign count_popped = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 3'd0;
      write_copy_q    <= 3'd0;
      read_pointer_q  <= 3'd0;
      fifo_count_q    <= 4'd0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, beats_done};
      write_copy_q    <= write_pointer_q + {1'b0, beats_done};
      read_pointer_q  <= pop ? read_pointer_q + 3'd1 : read_pointer_q;
      fifo_count_q    <= pop ? count_popped : count_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (res_valid & ~res_ready) | queue_valid;
    end
  end

  // The data flops load whenever the register is free; without a beat their
  // contents do not matter. The gate keeps res_ready off their D pins, where
  // it would meet a hold multiplexer behind a wide fan-out.
  logic output_clk;

  cvf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data  <= queue_head.data;
    res_keep  <= queue_head.keep;
    res_start <= queue_head.start;
    res_last  <= queue_head.last;
  end

  // ---------------------------------------------------------------------------
  // Advance root, frame count and busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_root <= 1'b1;
      frame_done   <= 1'b0;
    end else begin
      advance_root <= ~(res_valid & ~res_ready) & (fifo_count_q <= 4'd1);
      frame_done   <= res_valid & res_ready & res_last;
    end
  end

  assign busy = (collect_keep_q != 4'b0000) | (fifo_count_q != 4'd0) | res_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks look only from the second edge after a reset, and never
  // before the first one, since the start state is arbitrary.
  logic checks_armed_q;

  always_ff @(posedge clk) begin
    checks_armed_q <= rst_n;
  end

  a_fifo_overflow: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    fifo_total <= 5'(FIFO_DEPTH))
    else $error("result skid FIFO overflow");

  a_frame_done: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    frame_done == $past(res_valid && res_ready && res_last))
    else $error("frame_done does not follow the res_last transfer");

  a_result_held: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    !$past(res_valid && !res_ready)
    || (res_valid && res_data == $past(res_data) && res_keep == $past(res_keep)
        && res_start == $past(res_start) && res_last == $past(res_last)))
    else $error("result beat changed before it was taken");

endmodule
