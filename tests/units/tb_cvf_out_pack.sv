// -----------------------------------------------------------------------------
// tb_cvf_out_pack.sv    unit testbench of the output packer
// -----------------------------------------------------------------------------

module tb_cvf_out_pack;
  import cvf_pkg::*;

  localparam int STEP_CYCLES = STRIP_POS / LANES;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  advance;
  logic [LANES-1:0][7:0] result;
  logic                  token_valid;
  logic [4:0]            token_pos;
  logic [4:0]            token_count;
  logic                  token_first;
  logic                  token_last;
  logic                  res_valid;
  logic [31:0]           res_data;
  logic [3:0]            res_keep;
  logic                  res_start;
  logic                  res_last;
  logic                  res_ready = 1'b0;
  logic                  advance_root;
  logic                  frame_done;
  logic                  busy;

  cvf_out_pack u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .check_en       (rst_n),
    .scan_en        (1'b0),
    .advance        (advance),
    .result         (result),
    .token_valid    (token_valid),
    .token_pos      (token_pos),
    .token_pos_copy (token_pos),
    .token_count    (token_count),
    .token_first    (token_first),
    .token_last     (token_last),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_keep       (res_keep),
    .res_start      (res_start),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .advance_root   (advance_root),
    .frame_done     (frame_done),
    .busy           (busy)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Stimulus plan
  // ---------------------------------------------------------------------------

  typedef struct {
    int group;
    int count;
    bit first;
    bit last;
  } group_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        start;
    logic        last;
  } beat_t;

  group_t groups[$];
  beat_t  expected[$];
  int     errors = 0;

  function automatic logic [7:0] entry_value(int group, int position);
    return 8'((group * 37 + position * 11 + (group >> 3)) ^ (position << 5));
  endfunction

  // Groups cover every n from 1 to 22 several times, in frames of 1 to 6 groups
  initial begin
    int group_index;
    group_index = 0;
    for (int round = 0; round < 30; round++) begin
      for (int count = 1; count <= 22; ) begin
        int frame_groups;
        frame_groups = 1 + ($urandom % 6);
        for (int member = 0; member < frame_groups && count <= 22; member++) begin
          group_t item;
          item.group = group_index;
          item.count = (round >= 3) ? 1 + ($urandom % 22) : count;
          item.first = (member == 0);
          item.last  = (member == frame_groups - 1) || (count == 22);
          groups.push_back(item);
          group_index++;
          count++;
        end
      end
    end

    foreach (groups[index]) begin
      int beats;
      beats = (groups[index].count + 3) / 4;
      for (int beat = 0; beat < beats; beat++) begin
        beat_t item;
        item.data  = '0;
        item.keep  = '0;
        for (int slot = 0; slot < 4; slot++) begin
          int position;
          position = 4 * beat + 1 + slot;
          if (position <= groups[index].count) begin
            item.data[8*slot +: 8] = entry_value(groups[index].group, position);
            item.keep[slot]        = 1'b1;
          end
        end
        item.start = groups[index].first && beat == 0;
        item.last  = groups[index].last && beat == beats - 1;
        expected.push_back(item);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Advance tree model: root, two levels, acting on the third edge
  // ---------------------------------------------------------------------------

  logic tree_level1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_level1 <= 1'b1;
      advance     <= 1'b1;
    end else begin
      tree_level1 <= advance_root;
      advance     <= tree_level1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rank-B token source, stepping only on advancing edges
  // ---------------------------------------------------------------------------

  int  source_group = 0;
  int  source_cycle = 0;
  bit  source_done = 0;
  int  empty_percent = 10;

  // Tokens change with nonblocking assignments, as a register would
  task automatic present_token();
    if (source_group >= groups.size()) begin
      token_valid <= 1'b0;
      source_done = 1;
    end else if (($urandom % 100) < empty_percent) begin
      token_valid <= 1'b0;
      token_pos   <= 5'($urandom);
      result      <= {LANES{8'($urandom)}};
    end else begin
      logic [LANES-1:0][7:0] values;
      for (int lane = 0; lane < LANES; lane++) begin
        values[lane] = entry_value(groups[source_group].group, LANES * source_cycle + lane);
      end
      token_valid <= 1'b1;
      token_pos   <= 5'(LANES * source_cycle);
      token_count <= 5'(groups[source_group].count);
      token_first <= groups[source_group].first;
      token_last  <= groups[source_group].last;
      result      <= values;
    end
  endtask

  bit token_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      source_group = 0;
      source_cycle = 0;
      present_token();
    end else if (advance) begin
      token_taken = token_valid;
      if (token_taken) begin
        source_cycle++;
        if (source_cycle == STEP_CYCLES) begin
          source_cycle = 0;
          source_group++;
        end
      end
      present_token();
    end
  end

  // ---------------------------------------------------------------------------
  // Sink and checks
  // ---------------------------------------------------------------------------

  int ready_percent = 50;
  int received = 0;
  int last_beats = 0;
  int done_pulses = 0;
  int max_fifo = 0;

  // Negative percentages select special sinks: -1 waits for res_valid before
  // it raises res_ready, -2 takes beats in short bursts between long stalls.
  int sink_cycle = 0;

  always @(negedge clk) begin
    sink_cycle++;
    if (rst_n) begin
      if (ready_percent == -2) begin
        res_ready = (sink_cycle % 11) < 2 + (sink_cycle / 11) % 3;
      end else if (ready_percent < 0) begin
        res_ready = res_valid && !res_ready && (($urandom % 2) == 0);
      end else begin
        res_ready = (($urandom % 100) < ready_percent);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_done) begin
        done_pulses++;
      end
      if (u_dut.fifo_count_q > max_fifo) begin
        max_fifo = u_dut.fifo_count_q;
      end
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          $error("beat without an expected one");
          errors++;
        end else begin
          beat_t want;
          logic [31:0] mask;
          want = expected.pop_front();
          mask = {{8{res_keep[3]}}, {8{res_keep[2]}}, {8{res_keep[1]}}, {8{res_keep[0]}}};
          if (res_keep !== want.keep || (res_data & mask) !== want.data
              || res_start !== want.start || res_last !== want.last) begin
            $error("beat %0d: got data %h keep %b start %b last %b, expected %h %b %b %b",
                   received, res_data & mask, res_keep, res_start, res_last,
                   want.data, want.keep, want.start, want.last);
            errors++;
          end
        end
        received++;
        if (res_last) begin
          last_beats++;
        end
      end
    end
  end

  initial begin
    int total;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    total = expected.size();

    // Phases of sink behaviour
    for (int phase = 0; phase < 100000 && !(source_done && expected.size() == 0); phase++) begin
      case ((phase / 150) % 7)
        0: ready_percent = 100;
        1: ready_percent = 50;
        2: ready_percent = 10;
        3: ready_percent = -1;
        4: ready_percent = 85;
        5: ready_percent = -2;
        default: ready_percent = 30;
      endcase
      empty_percent = ((phase / 700) % 2 == 0) ? 0 : 25;
      @(posedge clk);
    end

    ready_percent = 100;
    repeat (200) @(posedge clk);

    if (expected.size() != 0) begin
      $error("%0d of %0d beats never left", expected.size(), total);
      errors++;
    end
    if (done_pulses != last_beats) begin
      $error("%0d frame_done pulses for %0d res_last beats", done_pulses, last_beats);
      errors++;
    end
    if (busy) begin
      $error("busy after the last beat");
      errors++;
    end
    $display("tb_cvf_out_pack LANES=%0d: %0d beats, %0d frames, FIFO peak %0d, %0d errors",
             LANES, received, last_beats, max_fifo, errors);
    if (errors != 0) begin
      $fatal(1, "tb_cvf_out_pack failed");
    end
    $finish;
  end

endmodule
