// -----------------------------------------------------------------------------
// cvf_tb_scoreboard.sv    result beats against the model's expected beats
// -----------------------------------------------------------------------------

module cvf_tb_scoreboard
  import cvf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [31:0] res_data,
  input  logic [3:0]  res_keep,
  input  logic        res_start,
  input  logic        res_last,

  input  int          push_seq,
  input  int          push_list,
  input  int          push_first,
  input  int          push_count
);

  logic [37:0] expected [BEAT_DEPTH];

  // Runs of a frame of repeated segments: first beat, length, repeats
  logic [31:0] runs [3 * RUN_DEPTH];
  int          run_count  = 0;
  int          run_index  = 0;
  int          run_offset = 0;
  int          run_repeat = 0;

  bit armed = 0;

  // Frames in flight, oldest first
  int frame_list  [$];
  int frame_first [$];
  int frame_count [$];
  int position  = 0;
  int seen_seq  = 0;

  // Counts since the last core reset, and over the run
  int          frames_done   = 0;
  int          beats_total   = 0;
  longint      entries_total = 0;
  int unsigned first_cycle   = 0;
  int unsigned last_cycle    = 0;
  real         first_ns      = 0.0;
  real         last_ns       = 0.0;
  real         frame_end_ns  = 0.0;
  int          dropped       = 0;

  // Lists and end times of the frames completed since the last core reset
  int          done_list [$];
  real         done_ns   [$];

  int unsigned cycle  = 0;
  int          errors = 0;

  function void report(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR %0t cycle %0d scoreboard: %s", $realtime, cycle, text);
  endfunction

  function int pending();
    return frame_list.size();
  endfunction

  // Every frame whose start beat was taken has sent a result, so its
  // configuration is captured.
  function bit all_begun();
    return seen_seq == push_seq
           && (frame_list.size() == 0 || (frame_list.size() == 1 && position > 0));
  endfunction

  function int ones(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function string show(logic [37:0] beat);
    return $sformatf("data %h keep %b start %b last %b",
                     beat[31:0], beat[35:32], beat[36], beat[37]);
  endfunction

  // Declared outside the process: a declaration with a value inside it would
  // be set once only.
  int          pos;
  logic [37:0] seen, want;
  logic [31:0] mask;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // The core reset drops every frame in flight; what left before it
      // was checked beat by beat.
      if (frame_list.size() > 0)
        dropped <= dropped + frame_list.size();
      frame_list.delete();
      frame_first.delete();
      frame_count.delete();
      done_list.delete();
      done_ns.delete();
      run_index   = 0;
      run_offset  = 0;
      run_repeat  = 0;
      position    <= 0;
      seen_seq    <= push_seq;
      frames_done <= 0;
    end else begin
      pos = position;
      if (push_seq != seen_seq) begin
        frame_list.push_back(push_list);
        frame_first.push_back(push_first);
        frame_count.push_back(push_count);
        seen_seq <= push_seq;
      end
      if (armed && res_valid && res_ready) begin
        seen = {res_last, res_start, res_keep, res_data};
        if (beats_total == 0) begin
          first_cycle <= cycle + 1;
          first_ns    <= $realtime;
        end
        last_cycle    <= cycle + 1;
        last_ns       <= $realtime;
        beats_total   <= beats_total + 1;
        entries_total <= entries_total + ones(res_keep);
        mask = {{8{res_keep[3]}}, {8{res_keep[2]}}, {8{res_keep[1]}}, {8{res_keep[0]}}};
        if ((res_data & ~mask) != 0)
          report($sformatf("unkept bytes are not 0: %s", show(seen)));
        if (frame_list.size() == 0) begin
          report($sformatf("beat with no frame outstanding: %s", show(seen)));
        end else begin
          if (run_count > 0) begin
            want = expected[int'(runs[3 * run_index]) + run_offset];
            run_offset++;
            if (run_offset == int'(runs[3 * run_index + 1])) begin
              run_offset = 0;
              run_repeat++;
              if (run_repeat == int'(runs[3 * run_index + 2])) begin
                run_repeat = 0;
                run_index  = (run_index + 1) % run_count;
              end
            end
          end else begin
            want = expected[frame_first[0] + pos];
          end
          mask = {{8{want[35]}}, {8{want[34]}}, {8{want[33]}}, {8{want[32]}}};
          if (seen[37:32] != want[37:32] || (seen[31:0] & mask) != (want[31:0] & mask))
            report($sformatf("list %0d beat %0d of %0d: expected %s, seen %s",
                             frame_list[0], pos, frame_count[0], show(want), show(seen)));
          if (pos + 1 == frame_count[0]) begin
            done_list.push_back(frame_list[0]);
            done_ns.push_back($realtime);
            frame_list.pop_front();
            frame_first.pop_front();
            frame_count.pop_front();
            frames_done  <= frames_done + 1;
            frame_end_ns <= $realtime;
            position     <= 0;
          end else begin
            position <= pos + 1;
          end
        end
      end
    end
  end

  task automatic load(input string path, input int count);
    $readmemh(path, expected, 0, count - 1);
    run_count = 0;
  endtask

  task automatic load_runs(input string path, input int count);
    $readmemh(path, runs, 0, 3 * count - 1);
    run_count = count;
  endtask

endmodule
