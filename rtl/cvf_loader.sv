// -----------------------------------------------------------------------------
// cvf_loader.sv    volume stream input, framing and bank writes
// -----------------------------------------------------------------------------

module cvf_loader
  import cvf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              vol_valid,
  input  logic [127:0]      vol_data,
  input  logic              vol_start,
  input  logic              vol_last,
  output logic              vol_ready,

  input  cvf_cfg_t          cfg_live,
  input  logic              cfg_valid,

  output logic [1:0]        bank_write_en,
  output logic [1:0]        bank_write_next,
  output logic [7:0]        bank_write_addr,
  output logic [127:0]      bank_write_data,

  output logic              row_valid,
  output logic              row_bank,
  output logic [5:0]        row_strip,
  output logic [9:0]        row_index,
  output logic              row_first,
  output logic              row_last,
  output cvf_cfg_t          row_cfg,
  input  logic              row_take,
  input  logic [1:0]        bank_release,

  output cvf_errors_t       error_events,
  output logic              busy
);

  localparam int LAST_BEAT   = BANK_WORDS - 1;
  localparam int DATA_BITS   = 16;
  localparam int DATA_COPIES = 128 / DATA_BITS;

  typedef struct packed {
    logic         start;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The port pins go straight into flops. input_valid marks a beat taken at
  // the last edge, where vol_valid and vol_ready were both high.
  logic  pin_valid_q;
  logic  ready_seen_q;
  beat_t pin_beat_q;
  logic  input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q  <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      pin_valid_q  <= vol_valid;
      ready_seen_q <= vol_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_beat_q <= '{start: vol_start, last: vol_last, data: vol_data};
  end

  assign input_valid = pin_valid_q & ready_seen_q;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // Two entries cover the beats that arrive after vol_ready is decided, because
  // vol_ready only rises when the buffer will be empty.
  logic [1:0] skid_count_q;
  logic       skid_read_q;
  logic       skid_write_q;
  beat_t      skid_beat [2];
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_count_next;

  logic                   skid_filled_q;
  logic [DATA_COPIES-1:0] skid_select_q;
  logic [DATA_COPIES-1:0] skid_data_read_q;
  logic                   head_valid;
  beat_t                  head;
  logic [127:0]           head_data;
  logic                   consume;

  // The framing logic and the 128-bit data multiplexer each get their own
  // copy of the buffer state, to keep the wide select off the control path,
  // and the multiplexer one copy for each DATA_BITS bits.
  assign head_valid = skid_filled_q | input_valid;
  assign head.start = skid_filled_q ? skid_beat[skid_read_q].start : pin_beat_q.start;
  assign head.last  = skid_filled_q ? skid_beat[skid_read_q].last : pin_beat_q.last;
  assign head.data  = head_data;

  always_comb begin
    for (int copy = 0; copy < DATA_COPIES; copy++) begin
      head_data[copy*DATA_BITS +: DATA_BITS] = skid_select_q[copy]
                                             ? skid_beat[skid_data_read_q[copy]].data[copy*DATA_BITS +: DATA_BITS]
                                             : pin_beat_q.data[copy*DATA_BITS +: DATA_BITS];
    end
  end

  assign skid_pop        = consume & skid_filled_q;
  assign skid_push       = input_valid & ~(consume & ~skid_filled_q);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q  <= 2'd0;
      skid_filled_q <= 1'b0;
      skid_select_q    <= '0;
      skid_read_q      <= 1'b0;
      skid_data_read_q <= '0;
      skid_write_q     <= 1'b0;
    end else begin
      skid_count_q     <= skid_count_next;
      skid_filled_q    <= skid_count_next != 2'd0;
      skid_select_q    <= {DATA_COPIES{skid_count_next != 2'd0}};
      skid_read_q      <= skid_read_q ^ skid_pop;
      skid_data_read_q <= skid_data_read_q ^ {DATA_COPIES{skid_pop}};
      skid_write_q     <= skid_write_q ^ skid_push;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic  entry_clk;
    beat_t entry_q;

    cvf_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && (skid_write_q == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pin_beat_q;
    end

    assign skid_beat[entry] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Frame state and copy A
  // ---------------------------------------------------------------------------

  logic                 frame_active_q;
  logic [1:0]           limit_active_q;
  logic                 padding_q;
  logic                 copy_waiting_q;
  logic [7:0]           beat_q;
  logic [ROWS_BITS-1:0] row_q;
  logic [5:0]           strip_q;
  logic [10:0]          strip_limit_q;
  cvf_cfg_t             copy_a_q;

  logic                 frame_open;
  logic                 write_beat;
  logic                 write_pad;
  logic                 write_fire;
  logic                 discard;
  logic                 early_start;
  logic                 early_last;
  logic                 missing_last;
  logic                 padding_next;
  logic                 frame_end;

  logic                 write_bank_q;
  logic [1:0]           bank_busy_q;
  logic [1:0]           bank_queued_q;
  logic [1:0]           bank_busy_next;
  logic                 head_bank_q;
  logic [1:0]           head_meta_q;
  logic                 bank_free;

  logic                 last_strip;
  logic                 last_row;
  logic                 last_beat_of_row;
  logic                 last_beat_of_frame;

  assign bank_free          = ~bank_busy_q[write_bank_q];
  assign last_strip         = strip_limit_q <= 11'(STRIP_OUT);
  assign last_row           = row_q == copy_a_q.rows_m1;
  assign last_beat_of_row   = beat_q == 8'(LAST_BEAT);
  assign last_beat_of_frame = last_beat_of_row & last_row & last_strip;

  // Framing decisions on the head beat
  always_comb begin
    consume      = 1'b0;
    frame_open   = 1'b0;
    write_beat   = 1'b0;
    write_pad    = 1'b0;
    discard      = 1'b0;
    early_start  = 1'b0;
    early_last   = 1'b0;
    missing_last = 1'b0;
    padding_next = padding_q;

    if (padding_q) begin
      write_pad = bank_free;
    end else if (frame_active_q) begin
      if (head_valid && head.start) begin
        // Held in the buffer until the padding has finished the frame
        early_start  = 1'b1;
        padding_next = 1'b1;
      end else if (head_valid && bank_free) begin
        consume    = 1'b1;
        write_beat = 1'b1;
        if (last_beat_of_frame) begin
          missing_last = ~head.last;
        end else if (head.last) begin
          early_last   = 1'b1;
          padding_next = 1'b1;
        end
      end
    end else if (head_valid) begin
      if (!head.start) begin
        consume = 1'b1;
        discard = 1'b1;
      end else if (cfg_valid && !copy_waiting_q && bank_free) begin
        consume    = 1'b1;
        frame_open = 1'b1;
        write_beat = 1'b1;
        if (head.last) begin
          // A frame is at least one strip row long, so a first beat with
          // vol_last always ends the frame early.
          early_last   = 1'b1;
          padding_next = 1'b1;
        end
      end
    end
  end

  assign write_fire = write_beat | write_pad;
  assign frame_end  = write_fire & last_beat_of_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      limit_active_q <= 2'b00;
      padding_q      <= 1'b0;
    end else if (frame_end) begin
      frame_active_q <= 1'b0;
      limit_active_q <= 2'b00;
      padding_q      <= 1'b0;
    end else begin
      frame_active_q <= frame_active_q | frame_open;
      limit_active_q <= {2{frame_active_q | frame_open}};
      padding_q      <= padding_next;
    end
  end

  // Copy A waits from the frame's vol_start until the sequencer takes row 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_waiting_q <= 1'b0;
    end else if (frame_open) begin
      copy_waiting_q <= 1'b1;
    end else if (row_take && row_first) begin
      copy_waiting_q <= 1'b0;
    end
  end

  logic copy_clk;

  cvf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (frame_open),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_a_q <= cfg_live;
  end

  // ---------------------------------------------------------------------------
  // Beat, row and strip counters
  // ---------------------------------------------------------------------------

  // strip_limit_q holds W - 22s, the last valid position of the strip. The
  // counters rest at zero between frames, so beat_q addresses the first beat.
  logic [10:0] frame_width;

  assign frame_width = 11'(cfg_live.cols_m1) + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      beat_q        <= 8'd0;
      row_q         <= '0;
      strip_q       <= 6'd0;
      strip_limit_q <= 11'd0;
    end else if (write_fire) begin
      if (frame_open) begin
        strip_limit_q <= frame_width;
      end
      if (last_beat_of_row) begin
        beat_q <= 8'd0;
        if (last_row) begin
          row_q         <= '0;
          strip_q       <= strip_q + 6'd1;
          strip_limit_q <= strip_limit_q - 11'(STRIP_OUT);
        end else begin
          row_q <= row_q + 1'b1;
        end
      end else begin
        beat_q <= beat_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column zeroing
  // ---------------------------------------------------------------------------

  // Position q of strip s is column 22s-1+q. It is kept where 1-22s <= q and
  // q <= W-22s. Before the frame opens, the limit comes from the live set that
  // copy A is about to take. limit_active_q holds two copies of
  // frame_active_q for this logic alone, each choosing part of the limit.
  logic [10:0]          limit;
  logic                 first_strip;
  logic [STRIP_POS-1:0] position_keep;
  logic [15:0]          byte_keep;

  assign limit[5:0]  = limit_active_q[0] ? strip_limit_q[5:0] : frame_width[5:0];
  assign limit[10:6] = limit_active_q[1] ? strip_limit_q[10:6] : frame_width[10:6];
  assign first_strip = ~limit_active_q[1] | (strip_q == 6'd0);

  always_comb begin
    for (int position = 0; position < STRIP_POS; position++) begin
      position_keep[position] = (11'(position) <= limit) && !(first_strip && position == 0);
    end
  end

  always_comb begin
    if (write_pad) begin
      byte_keep = '0;
    end else if (beat_q[0]) begin
      byte_keep = {8'h00, position_keep[23:16]};
    end else begin
      byte_keep = position_keep[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      bank_write_data[8*byte_index +: 8] = byte_keep[byte_index] ? head.data[8*byte_index +: 8] : 8'h00;
    end
  end

  assign bank_write_en   = {write_fire & write_bank_q, write_fire & ~write_bank_q};
  assign bank_write_addr = beat_q;

  // ---------------------------------------------------------------------------
  // Filled rows
  // ---------------------------------------------------------------------------

  // Rows alternate between the banks and the sequencer takes them in order,
  // so the oldest queued row is always in head_bank_q. The row's strip and
  // index are read through copies of it.
  logic       row_done;
  logic [1:0] row_done_bank;
  logic [1:0] take_bank;
  logic [5:0] meta_strip [2];
  logic [9:0] meta_row   [2];
  logic [1:0] meta_first;
  logic [1:0] meta_last;

  assign row_done      = write_fire & last_beat_of_row;
  assign row_done_bank = {row_done & write_bank_q, row_done & ~write_bank_q};
  assign take_bank     = {row_take & head_bank_q, row_take & ~head_bank_q};

  assign bank_busy_next = (bank_busy_q | row_done_bank) & ~bank_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q  <= 1'b0;
      head_bank_q   <= 1'b0;
      head_meta_q   <= 2'b00;
      bank_busy_q   <= 2'b00;
      bank_queued_q <= 2'b00;
      meta_first    <= 2'b00;
      meta_last     <= 2'b00;
    end else begin
      write_bank_q  <= write_bank_q ^ row_done;
      head_bank_q   <= head_bank_q ^ row_take;
      head_meta_q   <= head_meta_q ^ {2{row_take}};
      bank_busy_q   <= bank_busy_next;
      bank_queued_q <= (bank_queued_q | row_done_bank) & ~take_bank;
      if (row_done) begin
        meta_first[write_bank_q] <= (strip_q == 6'd0) && (row_q == '0);
        meta_last[write_bank_q]  <= last_row && last_strip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      meta_strip[write_bank_q] <= strip_q;
      meta_row[write_bank_q]   <= row_q;
    end
  end

  assign row_valid = bank_queued_q[head_bank_q];
  assign row_bank  = head_bank_q;
  assign row_strip = meta_strip[head_meta_q[0]];
  assign row_index = meta_row[head_meta_q[1]];
  assign row_first = meta_first[head_meta_q[0]];
  assign row_last  = meta_last[head_meta_q[0]];
  assign row_cfg   = copy_a_q;

  // Banks that can be written at the next edge, for the macro clock gates.
  // A beat is written from the skid buffer, from the input register when
  // vol_ready was high, or as padding, and only into a free bank, so this
  // covers every write without using a port input.
  logic write_bank_next;
  logic write_next;

  assign write_bank_next = write_bank_q ^ row_done;
  assign write_next      = vol_ready | (skid_count_next != 2'd0) | padding_next;

  assign bank_write_next = {write_next & write_bank_next & ~bank_busy_next[1],
                            write_next & ~write_bank_next & ~bank_busy_next[0]};

  // ---------------------------------------------------------------------------
  // Ready, errors and busy
  // ---------------------------------------------------------------------------

  // vol_ready rises only when the skid buffer will be empty, so that at most
  // two beats are in flight when the head stops.
  logic ready_next;

  assign ready_next = cfg_valid
                    & ~(padding_next & ~frame_end)
                    & ~(&bank_busy_next)
                    & (skid_count_next == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vol_ready <= 1'b0;
    end else begin
      vol_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= '0;
    end else begin
      error_events.early_start  <= early_start;
      error_events.early_last   <= early_last;
      error_events.missing_last <= missing_last;
      error_events.no_start     <= discard;
    end
  end

  assign busy = frame_active_q | (bank_busy_q != 2'b00) | head_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Each check starts one edge before it looks, so the first edge, where a
  // random start state meets a reset synchronizer not yet cleared, is never
  // judged.
  a_skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 ~((skid_count_q == 2'd2) & skid_push & ~skid_pop))
    else $error("loader skid buffer overflow");

  a_write_busy_bank: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 ~(write_fire & bank_busy_q[write_bank_q]))
    else $error("loader wrote a bank that was not released");

  a_take_empty: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 (row_valid | ~row_take))
    else $error("row taken while none was offered");

  a_release_idle: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 ((bank_release & ~(bank_busy_q & ~bank_queued_q)) == 2'b00))
    else $error("bank released that was not being read");

endmodule
