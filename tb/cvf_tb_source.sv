// -----------------------------------------------------------------------------
// cvf_tb_source.sv    volume stream driver with throttling
// -----------------------------------------------------------------------------

module cvf_tb_source
  import cvf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vol_ready,
  output logic         vol_valid,
  output logic [127:0] vol_data,
  output logic         vol_start,
  output logic         vol_last,

  // Frames whose start beat was taken, for the scoreboard
  output int           push_seq,
  output int           push_list,
  output int           push_first,
  output int           push_count
);

  logic [129:0] beats [BEAT_DEPTH];

  // Settings
  real  skew_ns     = 0.1;
  int   gap_percent = 0;
  int   gap_max     = 1;
  bit   late_rows   = 0;
  int   late_low    = -12;
  int   late_high   = 8;
  bit   armed       = 0;
  bit   trace       = 0;
  bit   ready_wait  = 0;

  cvf_tb_random rnd = new(1, 1);

  // Observed counts and figures
  int unsigned cycle       = 0;
  int          starts      = 0;
  int          start_mark  = 0;
  int          taken_beats = 0;
  int          period      = 0;
  int          late_done   = 0;
  int          late_seen [int];
  int          errors      = 0;

  initial begin
    vol_valid  = 0;
    vol_data   = '0;
    vol_start  = 0;
    vol_last   = 0;
    push_seq   = 0;
    push_list  = 0;
    push_first = 0;
    push_count = 0;
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  logic        took         = 0;
  logic        ready_before = 0;
  int unsigned ready_rise   = 0;
  int          since_reset  = 1000;

  // The clear may reach the port flop up to 400 ps after rst_n falls.
  real reset_fall = 0.0;

  always @(negedge rst_n)
    reset_fall = $realtime;

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    took         <= vol_valid && vol_ready && rst_n;
    ready_before <= vol_ready;
    if (vol_ready && !ready_before)
      ready_rise <= cycle + 1;
    if (vol_valid && vol_ready && rst_n)
      taken_beats <= taken_beats + 1;

    since_reset <= rst_n ? ((since_reset < 1000) ? since_reset + 1 : since_reset) : 0;
    if (armed && !rst_n && vol_ready && $realtime - reset_fall >= 0.4)
      report($sformatf("vol_ready is 1 at an edge while rst_n is asserted"));
    if (armed && rst_n && since_reset < 4 && vol_ready)
      report($sformatf("vol_ready is 1 at edge %0d after the release of rst_n", since_reset + 1));
  end

  function void report(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR %0t cycle %0d source: %s", $realtime, cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Sending
  // ---------------------------------------------------------------------------

  task automatic wait_edge();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic idle();
    vol_valid = 0;
  endtask

  // One list of beats. Returns when every beat is taken, or early when rst_n
  // is seen asserted. With now set, the first beat is offered at once, which
  // the caller uses away from clk edges (a reset release); otherwise it
  // follows the next edge, since a change right at an edge races the design.
  // With rounds above 1 the list is sent that many times as one frame, its
  // start flag kept in the first round and its last flag in the last.
  task automatic send(input int list, input int first, input int count,
                      input int res_first, input int res_count, output bit aborted,
                      input bit now = 0, input int rounds = 1);
    int          frame_beat = -1;
    int unsigned row_base   = 0;
    int unsigned prev_base  = 0;
    int          last_gap   = 0;
    bit          row_paced  = 0;
    bit          prev_paced = 0;
    bit          held_row   = 0;
    bit          prev_held  = 0;

    aborted = 0;
    if (!now)
      wait_edge();
    for (int i = 0; i < count * rounds; i++) begin
      logic [129:0] word;
      int gap;
      word = beats[first + i % count];
      if (i >= count)
        word[128] = 0;
      if (i < count * (rounds - 1))
        word[129] = 0;
      gap  = (gap_percent > 0 && rnd.chance(gap_percent)) ? rnd.range(1, gap_max) : 0;

      if (word[128])
        frame_beat = 0;
      else if (frame_beat >= 0)
        frame_beat++;

      if (gap > 0) begin
        vol_valid = 0;
        repeat (gap) begin
          wait_edge();
          if (!rst_n) begin
            aborted = 1;
            return;
          end
        end
      end

      // Late rows: the last beat of a strip row waits until a chosen offset
      // from the cycle in which the sequencer would start that row.
      if (late_rows && period > 0 && row_paced && frame_beat % ROW_BEATS == ROW_BEATS - 1) begin
        int offset;
        int unsigned target;
        offset = late_low + (late_done % (late_high - late_low + 1));
        target = row_base + period + offset;
        vol_valid = 0;
        while (cycle + 1 < target) begin
          wait_edge();
          if (!rst_n) begin
            aborted = 1;
            return;
          end
        end
        if (late_seen.exists(offset))
          late_seen[offset]++;
        else
          late_seen[offset] = 1;
        late_done++;
        held_row = 1;
      end

      vol_data  = word[127:0];
      vol_start = word[128];
      vol_last  = word[129];
      vol_valid = 1;
      do begin
        // With ready_wait set, a long vol_ready = 0 costs no wake-up per edge.
        // The beat is still taken at the first edge with vol_ready = 1.
        if (ready_wait && rst_n && !vol_ready)
          wait (vol_ready || !rst_n);
        wait_edge();
        if (!rst_n) begin
          vol_valid = 0;
          aborted = 1;
          return;
        end
      end while (!took);

      if (trace && (i < 3 || i == count * rounds - 1))
        $display("BENCH TRACE cycle %0d beat %0d of list %0d taken (start %b last %b)", cycle, i,
                 list, word[128], word[129]);
      if (word[128]) begin
        if (trace)
          $display("BENCH TRACE cycle %0d start beat of list %0d taken", cycle, list);
        start_mark = taken_beats;
        starts++;
        push_list  = list;
        push_first = res_first;
        push_count = res_count;
        push_seq++;
      end

      // A row is paced when one of its beats waited for a free bank: the
      // bank that frees then must hold the complete row one period later.
      // Two paced rows in a row, with no hold between, give the period.
      if (frame_beat >= 0) begin
        if (frame_beat % ROW_BEATS == 0) begin
          prev_paced = row_paced;
          prev_base  = row_base;
          prev_held  = held_row;
          row_paced  = 0;
          held_row   = 0;
        end
        if (!row_paced && ready_rise == cycle && frame_beat >= 2 * ROW_BEATS
            && frame_beat % ROW_BEATS != ROW_BEATS - 1) begin
          row_paced = 1;
          row_base  = cycle;
          if (trace)
            $display("BENCH TRACE cycle %0d row %0d of list %0d paced", cycle,
                     frame_beat / ROW_BEATS, list);
          if (late_rows && prev_paced && !prev_held && period == 0) begin
            if (last_gap == int'(row_base - prev_base)) begin
              period = last_gap;
              $display("BENCH NOTE row period %0d cycles, measured at cycle %0d", period, cycle);
            end
            last_gap = int'(row_base - prev_base);
          end
        end
      end
    end
    vol_valid = 0;
  endtask

  // A single beat outside the case files, offered until taken
  task automatic offer(input logic [127:0] data, input bit start, input bit last,
                       output bit aborted, input bit now = 0);
    aborted   = 0;
    if (!now)
      wait_edge();
    vol_data  = data;
    vol_start = start;
    vol_last  = last;
    vol_valid = 1;
    do begin
      wait_edge();
      if (!rst_n) begin
        vol_valid = 0;
        aborted = 1;
        return;
      end
    end while (!took);
    vol_valid = 0;
  endtask

  task automatic load(input string path, input int count);
    $readmemh(path, beats, 0, count - 1);
  endtask

  function void configure(int unsigned seed, int gaps, int longest, bit late);
    rnd.reseed(seed, 11);
    gap_percent = gaps;
    gap_max     = longest;
    late_rows   = late;
  endfunction

endmodule
