// -----------------------------------------------------------------------------
// cvf_spatial_pass.sv    line window, pass-2 lanes and requantizers
// -----------------------------------------------------------------------------

module cvf_spatial_pass
  import cvf_pkg::*;
#(
  parameter int SINKS = 4 + (LANES << 1) + LANES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [SINKS-1:0]                   advance,

  input  logic                               p2_valid,
  input  logic [$clog2(STRIP_POS/LANES)-1:0] p2_cycle,
  input  logic                               p2_load,
  input  logic                               p2_read_valid,
  input  logic [1:0]                         p2_read_word,
  input  logic [2:0][3:0]                    p2_row_line,
  input  logic                               p2_first,
  input  logic                               p2_last,
  input  logic [4:0]                         p2_count,
  input  logic [TAPS-1:0][7:0]               p2_weight,
  input  logic [SCALE_BITS-1:0]              p2_scale,
  input  logic [SHIFT2_BITS-1:0]             p2_shift,

  input  logic [3:0][63:0]                   line_read_data,

  output logic [LANES-1:0][7:0]              result,
  output cvf_range_t [LANES-1:0]             range,
  output logic                               token_valid,
  output logic [4:0]                         token_pos,
  output logic [4:0]                         token_pos_copy,
  output logic [4:0]                         token_count,
  output logic                               token_first,
  output logic                               token_last,
  output logic [LANES-1:0]                   token_carried,

  input  logic [31:0]                        stamp
);

  localparam int T          = STRIP_POS / LANES;
  localparam int CYCLE_BITS = $clog2(T);
  localparam int ROW_BITS   = 8;
  localparam int ROW_COPIES = 64 / ROW_BITS;

  // Registers of the weights and SCALE2 in each lane
  localparam int WEIGHT_COPIES = 2;
  localparam int SCALE_COPIES  = 4;

  // Advance sinks
  localparam int SINK_CONTROL = 0;
  localparam int SINK_WINDOW  = 1;
  localparam int SINK_LANE    = 4;

  // Position of lane i in cycle k
  function automatic int position(input int lane, input int cycle);
    int value;
    value = lane;
    for (int k = 0; k < cycle; k++) begin
      value += LANES;
    end
    return value;
  endfunction

  // The same as a table, for the logic that runs every cycle
  function automatic logic [LANES-1:0][T-1:0][4:0] positions();
    logic [LANES-1:0][T-1:0][4:0] table_value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < T; k++) begin
        table_value[lane][k] = 5'(position(lane, k));
      end
    end
    return table_value;
  endfunction

  localparam logic [LANES-1:0][T-1:0][4:0] POSITION = positions();

  // Column offset c of lane i reads position Lk + i + c - 1. It is taken from
  // the SRAM where the schedule reads its word in cycle k; these cycles and
  // the bytes of the word that they give are fixed by the lane count.
  function automatic logic [LANES-1:0][2:0][T-1:0] bypass_cycles();
    logic [LANES-1:0][2:0][T-1:0] cycles;
    cycles = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < 3; column++) begin
        for (int k = 0; k < T; k++) begin
          int neighbour;
          neighbour = position(lane, k) + column - 1;
          if (neighbour >= 0 && neighbour < STRIP_POS && k == line_read_cycle(neighbour / 8)) begin
            cycles[lane][column][k] = 1'b1;
          end
        end
      end
    end
    return cycles;
  endfunction

  localparam logic [LANES-1:0][2:0][T-1:0] BYPASS_CYCLES = bypass_cycles();

  function automatic logic [LANES-1:0][2:0][7:0] bypass_bytes();
    logic [LANES-1:0][2:0][7:0] bytes;
    bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < 3; column++) begin
        for (int k = 0; k < T; k++) begin
          if (BYPASS_CYCLES[lane][column][k]) begin
            bytes[lane][column][(position(lane, k) + column - 1) % 8] = 1'b1;
          end
        end
      end
    end
    return bytes;
  endfunction

  localparam logic [LANES-1:0][2:0][7:0] BYPASS_BYTES = bypass_bytes();

  function automatic logic [7:0] bypass_row_bytes();
    logic [7:0] bytes;
    bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < 3; column++) begin
        bytes = bytes | BYPASS_BYTES[lane][column];
      end
    end
    return bytes;
  endfunction

  localparam logic [7:0] BYPASS_ROW_BYTES = bypass_row_bytes();

  // ---------------------------------------------------------------------------
  // Row select and lane selects, one cycle after the sequencer
  // ---------------------------------------------------------------------------

  logic                                control_clk;
  logic [2:0]                          capture_q;
  logic [2:0][3:0][ROW_COPIES-1:0]     row_select_q;
  logic [2:0][3:0][7:0]                bypass_select_q;
  logic [LANES-1:0][TAPS-1:0][T-1:0]  select_q;
  logic [LANES-1:0][TAPS-1:0][7:0]     pick_q;

  logic [T-1:0]               cycle_select;
  logic [LANES-1:0][2:0]      bypass_next;
  logic [LANES-1:0][2:0][7:0] byte_next;

  always_comb begin
    for (int k = 0; k < T; k++) begin
      cycle_select[k] = p2_cycle == CYCLE_BITS'(k);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < 3; column++) begin
        bypass_next[lane][column] = 1'b0;
        byte_next[lane][column]   = '0;
        for (int k = 0; k < T; k++) begin
          if (BYPASS_CYCLES[lane][column][k]) begin
            int  neighbour;
            logic now;
            neighbour = int'(POSITION[lane][k]) + column - 1;
            now       = cycle_select[k] & p2_read_valid & (p2_read_word == 2'(neighbour / 8));
            bypass_next[lane][column]              = bypass_next[lane][column] | now;
            byte_next[lane][column][neighbour % 8] = byte_next[lane][column][neighbour % 8] | now;
          end
        end
      end
    end
  end

  cvf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance[SINK_CONTROL] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      capture_q <= 3'b000;
    end else begin
      capture_q <= {3{p2_read_valid}} & (3'b001 << p2_read_word);
    end
  end

  // Each tap has its own cycle select for the window, off in the cycles in
  // which it takes the SRAM byte, and pick flops only for the bytes that the
  // schedule can give it.
  always_ff @(posedge control_clk) begin
    for (int row = 0; row < 3; row++) begin
      for (int line = 0; line < 4; line++) begin
        row_select_q[row][line]    <= {ROW_COPIES{p2_row_line[row][line]}};
        bypass_select_q[row][line] <= {8{p2_row_line[row][line]}} & BYPASS_ROW_BYTES;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        select_q[lane][tap] <= cycle_select & ~{T{bypass_next[lane][tap % 3]}};
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_pick_tap
      for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_pick_byte
        if (BYPASS_BYTES[lane][tap % 3][byte_index]) begin : g_flop
          always_ff @(posedge control_clk) begin
            pick_q[lane][tap][byte_index] <= byte_next[lane][tap % 3][byte_index];
          end
        end
      end
    end
  end

  // Rows above, centre and below: one selection for the window, and one for
  // the bytes that the lanes take straight from the SRAMs, which keeps the
  // window's flops off the late path.
  logic [2:0][7:0][7:0] row_data;
  logic [2:0][7:0][7:0] bypass_data;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        bypass_data[row][byte_index] = 8'h00;
        for (int line = 0; line < 4; line++) begin
          bypass_data[row][byte_index] = bypass_data[row][byte_index]
                                       | ({8{bypass_select_q[row][line][byte_index]}}
                                          & line_read_data[line][8*byte_index +: 8]);
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        logic value;
        value = 1'b0;
        for (int line = 0; line < 4; line++) begin
          value = value | (row_select_q[row][line][bit_index / ROW_BITS] & line_read_data[line][bit_index]);
        end
        row_data[row][bit_index / 8][bit_index % 8] = value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line window
  // ---------------------------------------------------------------------------

  logic [2:0][STRIP_POS-1:0][7:0] window;

  for (genvar word = 0; word < 3; word++) begin : g_word
    logic                 word_clk;
    logic [2:0][7:0][7:0] word_q;

    cvf_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (advance[SINK_WINDOW + word] & capture_q[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= row_data;
    end

    for (genvar row = 0; row < 3; row++) begin : g_row
      assign window[row][(word << 3) +: 8] = word_q[row];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane operands
  // ---------------------------------------------------------------------------

  // Tap 3i + j is row i, column offset j. Positions -1 and 24 read zero. The
  // SRAM data passes the row select and the pick on its way to the Booth rows.
  logic [LANES-1:0][TAPS-1:0][7:0] operand;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_operand_tap
      always_comb begin
        operand[lane][tap] = 8'h00;
        for (int k = 0; k < T; k++) begin
          int neighbour;
          neighbour = int'(POSITION[lane][k]) + tap % 3 - 1;
          if (neighbour >= 0 && neighbour < STRIP_POS) begin
            operand[lane][tap] = operand[lane][tap]
                               | ({8{select_q[lane][tap][k]}} & window[tap / 3][neighbour]);
          end
        end
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (BYPASS_BYTES[lane][tap % 3][byte_index]) begin
            operand[lane][tap] = operand[lane][tap]
                               | ({8{pick_q[lane][tap][byte_index]}} & bypass_data[tap / 3][byte_index]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SINK_DOT     = SINK_LANE + lane;
    localparam int SINK_COPY    = SINK_LANE + LANES + lane;
    localparam int SINK_REQUANT = SINK_LANE + (LANES << 1) + lane;

    // Own copy of the period's masked weights, SCALE2 and SHIFT2. The weights
    // are held twice and SCALE2 four times, each register selecting its
    // share of the bits of the Booth rows.
    logic                                    copy_clk;
    logic [WEIGHT_COPIES-1:0][TAPS-1:0][7:0] weight_q;
    logic [SCALE_COPIES-1:0][SCALE_BITS-1:0] scale_q;
    logic [SHIFT2_BITS-1:0]                  shift_q;
    logic [SUM_BITS-1:0]                     sum;

    cvf_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (advance[SINK_COPY] & p2_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      weight_q <= {WEIGHT_COPIES{p2_weight}};
      scale_q  <= {SCALE_COPIES{p2_scale}};
      shift_q  <= p2_shift;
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

    cvf_requant #(
      .SCALE_COPIES (SCALE_COPIES)
    ) u_requant (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (advance[SINK_REQUANT]),
      .sum     (sum),
      .scale   (scale_q),
      .shift     (shift_q),
      .result    (result[lane]),
      .range     (range[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Token beside rank A and rank B
  // ---------------------------------------------------------------------------

  logic                  lane_valid_q;
  logic [CYCLE_BITS-1:0] lane_cycle_q;
  logic                  lane_first_q;
  logic                  lane_last_q;
  logic [4:0]            lane_count_q;
  logic                  sum_valid_q;
  logic [4:0]            sum_pos_q;
  logic                  sum_first_q;
  logic                  sum_last_q;
  logic [4:0]            sum_count_q;
  logic [4:0]            lane_pos;

  always_comb begin
    lane_pos = 5'd0;
    for (int k = 0; k < T; k++) begin
      if (lane_cycle_q == CYCLE_BITS'(k)) begin
        lane_pos = POSITION[0][k];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      sum_valid_q  <= 1'b0;
      token_valid  <= 1'b0;
    end else begin
      lane_valid_q <= p2_valid;
      sum_valid_q  <= lane_valid_q;
      token_valid  <= sum_valid_q;
    end
  end

  // Lanes whose entries the result stream carries, for the saturation count.
  // They are decided a rank early and held beside the token, so that the
  // token flops keep their load.
  logic [LANES-1:0] carried_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] entry;
      entry              = 6'(sum_pos_q) + 6'(lane);
      carried_next[lane] = sum_valid_q && entry != 6'd0 && entry <= 6'(sum_count_q);
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      token_carried <= '0;
    end else begin
      token_carried <= carried_next;
    end
  end

  always_ff @(posedge control_clk) begin
    lane_cycle_q   <= p2_cycle;
    lane_first_q   <= p2_first;
    lane_last_q    <= p2_last;
    lane_count_q   <= p2_count;
    sum_pos_q      <= lane_pos;
    sum_first_q    <= lane_first_q;
    sum_last_q     <= lane_last_q;
    sum_count_q    <= lane_count_q;
    token_pos      <= sum_pos_q;
    token_pos_copy <= sum_pos_q;
    token_first    <= sum_first_q;
    token_last     <= sum_last_q;
    token_count    <= sum_count_q;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Advancing cycle of the read of each window word, and per lane the read of
  // the word that holds its right-hand neighbour, the latest it depends on
  logic [2:0][31:0]             word_stamp_q;
  logic [LANES-1:0][31:0]       lane_stamp;
  logic [LANES-1:0][31:0]       sum_stamp_q;
  logic [LANES-1:0][31:0]       token_stamp_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int word;
      word = 0;
      for (int k = 0; k < T; k++) begin
        if (lane_cycle_q == CYCLE_BITS'(k)) begin
          word = ((int'(POSITION[lane][k]) + 1 < STRIP_POS) ? int'(POSITION[lane][k]) + 1 : STRIP_POS - 1) / 8;
        end
      end
      lane_stamp[lane] = capture_q[word] ? stamp : word_stamp_q[word];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stamp_q  <= '0;
      sum_stamp_q   <= '0;
      token_stamp_q <= '0;
    end else if (advance[SINK_CONTROL]) begin
      for (int word = 0; word < 3; word++) begin
        if (capture_q[word]) begin
          word_stamp_q[word] <= stamp;
        end
      end
      sum_stamp_q   <= lane_stamp;
      token_stamp_q <= sum_stamp_q;
    end
  end

  // The bound is checked at the packer's input. A completed beat enters the
  // output register at the next advancing edge, or one edge later when it is
  // the second beat completed in the same cycle. Each beat is measured from
  // the read of its first entry, whose latest read is the oldest of the beat.
  logic [31:0] beat_stamp_q;
  logic [31:0] beat_stamp_next;
  logic        bound_missed;
  logic [31:0] beat_age;

  always_comb begin
    logic second;
    beat_stamp_next = beat_stamp_q;
    bound_missed    = 1'b0;
    second          = 1'b0;
    beat_age        = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] entry;
      entry = 6'(token_pos) + 6'(lane);
      if (token_valid && entry != 6'd0 && entry <= 6'(token_count)) begin
        if (entry[1:0] == 2'd1) begin
          beat_stamp_next = token_stamp_q[lane];
        end
        if (entry[1:0] == 2'd0 || entry == 6'(token_count)) begin
          beat_age = stamp + (second ? 32'd2 : 32'd1) - beat_stamp_next;
          if (beat_age > 32'd10) begin
            bound_missed = 1'b1;
          end
          second = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_stamp_q <= '0;
    end else if (advance[SINK_CONTROL]) begin
      beat_stamp_q <= beat_stamp_next;
    end
  end

  a_ten_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 ~(advance[SINK_CONTROL] & bound_missed))
    else $error("result beat registered %0d advancing cycles after its line read", beat_age);

endmodule
