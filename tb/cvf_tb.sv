// -----------------------------------------------------------------------------
// cvf_tb.sv    self-checking top-level testbench of cvf
// -----------------------------------------------------------------------------

module cvf_tb;
  import cvf_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  period_ns      = 0.84175;
  real  pclk_period_ns = 10.0;
  real  pclk_phase_ns  = 0.0;
  logic clk     = 0;
  logic pclk    = 0;
  logic rst_n   = 1;
  logic presetn = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_phase_ns = 0.1 + real'(seed % 97) * 0.1;
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Design and bench parts
  // ---------------------------------------------------------------------------

  logic [11:0]  paddr;
  logic         psel, penable, pwrite, pready, pslverr;
  logic [31:0]  pwdata, prdata;
  logic         vol_valid, vol_start, vol_last, vol_ready;
  logic [127:0] vol_data;
  logic         res_valid, res_ready, res_start, res_last;
  logic [31:0]  res_data;
  logic [3:0]   res_keep;
  logic [7:0]   scan_out;
  int           push_seq, push_list, push_first, push_count;

  cvf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .vol_valid (vol_valid),
    .vol_data  (vol_data),
    .vol_start (vol_start),
    .vol_last  (vol_last),
    .vol_ready (vol_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_keep  (res_keep),
    .res_start (res_start),
    .res_last  (res_last),
    .res_ready (res_ready),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  cvf_tb_apb u_apb (
    .pclk, .presetn, .paddr, .psel, .penable, .pwrite, .pwdata, .prdata, .pready, .pslverr
  );

  cvf_tb_source u_src (
    .clk, .rst_n, .vol_ready, .vol_valid, .vol_data, .vol_start, .vol_last,
    .push_seq, .push_list, .push_first, .push_count
  );

  cvf_tb_sink u_sink (
    .clk, .rst_n, .res_valid, .res_data, .res_keep, .res_start, .res_last, .res_ready
  );

  cvf_tb_scoreboard u_sb (
    .clk, .rst_n, .res_valid, .res_ready, .res_data, .res_keep, .res_start, .res_last,
    .push_seq, .push_list, .push_first, .push_count
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0] list_words [LIST_WORDS * 64];
  logic [31:0] cfg_words  [9 * 64];
  int          lists = 0;

  function int field(int list, int index);
    return int'(list_words[LIST_WORDS * (list + 1) + index]);
  endfunction

  function logic [31:0] cfg_word(int cfg, int index);
    return cfg_words[9 * cfg + index];
  endfunction

  task automatic load_cases(string set);
    string folder = {"tests/cases/", set, "/"};
    $readmemh({folder, "list.hex"}, list_words);
    $readmemh({folder, "cfg.hex"}, cfg_words);
    lists = int'(list_words[0]);
    if (lists < 1 || lists > 63 || list_words[1] > 64 || list_words[2] > BEAT_DEPTH
        || list_words[3] > BEAT_DEPTH || list_words[4] > RUN_DEPTH)
      fail($sformatf("case set %s does not fit the bench", set));
    u_src.load({folder, "vol.hex"}, int'(list_words[2]));
    u_sb.load({folder, "res.hex"}, int'(list_words[3]));
    if (list_words[4] != 0)
      u_sb.load_runs({folder, "runs.hex"}, int'(list_words[4]));
    $display("BENCH NOTE case set %s: %0d lists, %0d input beats, %0d result beats",
             set, lists, list_words[2], list_words[3]);
  endtask

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  string       test      = "workload";
  int unsigned seed      = 1;
  int          errors    = 0;
  cvf_tb_random rnd      = new(1, 3);

  function void report(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t cycle %0d %s: %s", $realtime, u_src.cycle, test, text);
  endfunction

  function int all_errors();
    return errors + u_src.errors + u_sink.errors + u_sb.errors;
  endfunction

  task automatic fail(string text);
    $display("BENCH FAIL %s: %s", test, text);
    $finish;
  endtask

  task automatic finish();
    if (u_sb.pending() != 0)
      report($sformatf("%0d frames still expected at the end, next list %0d beat %0d",
                       u_sb.pending(), u_sb.frame_list[0], u_sb.position));
    $display("BENCH NOTE %0d result beats, %0d frames, %0d input beats, %0d APB transfers",
             u_sb.beats_total, u_sb.frames_done, u_src.taken_beats, u_apb.accesses);
    $display("FIGURE cycles %0d", u_src.cycle);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, all_errors());
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // APB helpers
  // ---------------------------------------------------------------------------

  bit          apb_lock = 0;
  real         presetn_rise_ns = 0.0;
  logic [31:0] regfile [9];
  int          live_cfg = -1;
  logic [31:0] exp_flags = 0;

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error, output int waits, output bit aborted, input bit now = 0);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    u_apb.access(write, addr, wdata, rdata, error, waits, aborted, now);
    apb_lock = 0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0,
                           bit now = 0);
    logic [31:0] rdata;
    bit error, aborted;
    int waits;
    apb(1, addr, data, rdata, error, waits, aborted, now);
    if (aborted)
      report($sformatf("write of %h to %h abandoned", data, addr));
    else if (error != expect_error)
      report($sformatf("write of %h to %h answers PSLVERR %b", data, addr, error));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data,
                          input bit expect_error = 0, input bit now = 0);
    bit error, aborted;
    int waits;
    apb(0, addr, 0, data, error, waits, aborted, now);
    if (aborted)
      report($sformatf("read of %h abandoned", addr));
    else if (error != expect_error)
      report($sformatf("read of %h answers PSLVERR %b", addr, error));
    else if (waits != 0 && $realtime > presetn_rise_ns + 5.0 * pclk_period_ns)
      report($sformatf("read of %h took %0d wait states", addr, waits));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what, bit now = 0);
    logic [31:0] data;
    reg_read(addr, data, 0, now);
    if (data !== value)
      report($sformatf("%s: register %h reads %h (%b), expected %h", what, addr, data, data[7:0], value));
  endtask

  task automatic wait_commit(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status & COMMIT_PENDING) != 0 && polls < 400);
    if ((status & COMMIT_PENDING) != 0)
      report($sformatf("%s: COMMIT_PENDING still 1 after %0d reads", what, polls));
  endtask

  // Registers that already hold their value are not written again.
  task automatic write_set(int cfg);
    for (int i = 0; i < 9; i++) begin
      if (regfile[i] !== cfg_word(cfg, i))
        reg_write(CONFIG_REGS[i], cfg_word(cfg, i));
      regfile[i] = cfg_word(cfg, i);
    end
  endtask

  // With probe_pending set, a register write follows the commit at once. It
  // completes without wait states and changes the register file only.
  bit probe_pending = 0;

  task automatic commit(bit clear, string what);
    reg_write(REG_CTRL, CTRL_COMMIT | (clear ? CTRL_CLEAR : 0));
    if (u_src.trace)
      $display("BENCH TRACE cycle %0d %s written", u_src.cycle, what);
    if (probe_pending) begin
      logic [31:0] data;
      logic [31:0] value = regfile[2] ^ 32'h0000_5A5A;
      bit          error, aborted;
      int          waits;
      apb(1, REG_SCALE2, value, data, error, waits, aborted);
      if (u_src.trace) begin
        reg_read(REG_STATUS, data);
        $display("BENCH TRACE cycle %0d probe write took %0d wait states, STATUS then %h",
                 u_src.cycle, waits, data);
      end
      if (waits != 0 || error || aborted)
        report($sformatf("SCALE2 written during a commit: %0d wait states, PSLVERR %b", waits,
                         error));
      reg_expect(REG_SCALE2, value, "SCALE2 written during a commit");
      regfile[2] = value;
    end
    wait_commit(what);
    if (u_src.trace)
      $display("BENCH TRACE cycle %0d %s complete", u_src.cycle, what);
    if (clear)
      exp_flags = 0;
  endtask

  task automatic commit_set(int cfg, bit clear);
    write_set(cfg);
    commit(clear, $sformatf("commit of set %0d", cfg));
    live_cfg = cfg;
  endtask

  task automatic wait_configured(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (((status & COMMIT_PENDING) != 0 || (status & CORE_CONFIGURED) == 0) && polls < 400);
    if ((status & CORE_CONFIGURED) == 0 || (status & COMMIT_PENDING) != 0)
      report($sformatf("%s: STATUS %h, the core is never configured", what, status));
  endtask

  // ---------------------------------------------------------------------------
  // Idle checks
  // ---------------------------------------------------------------------------

  task automatic wait_results();
    while (u_sb.pending() != 0)
      @(posedge clk);
  endtask

  task automatic idle_check(string what);
    logic [31:0] status, frames;
    int polls = 0;
    wait_results();
    repeat (6) @(posedge pclk);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status & CORE_BUSY) != 0 && polls < 200);
    if ((status & CORE_BUSY) != 0)
      report($sformatf("%s: CORE_BUSY stays 1 after every result left", what));
    if ((status & (COMMIT_PENDING | CORE_CONFIGURED)) != CORE_CONFIGURED)
      report($sformatf("%s: STATUS %h, expected configured and no commit pending", what, status));
    if ((status & ERROR_FLAGS) != exp_flags)
      report($sformatf("%s: error flags %h, expected %h", what, status & ERROR_FLAGS, exp_flags));
    reg_read(REG_FRAMES, frames);
    if (frames !== (32'(u_sb.frames_done) & 32'hFFFF))
      report($sformatf("%s: FRAMES reads %0d, %0d frames left", what, frames, u_sb.frames_done));
    sat_group(what);
  endtask

  // ---------------------------------------------------------------------------
  // Saturation counts
  // ---------------------------------------------------------------------------

  real         core_fall_ns   = -1.0e9;
  int          core_falls     = 0;
  logic [31:0] counts_before [2] = '{0, 0};
  int          sat_groups     = 0;
  int          sat_judged     = 0;
  int          sat_straddled  = 0;
  bit          sat_seen [int];
  cvf_tb_random sat_rnd       = new(1, 5);

  // Counts of frame number frame since the last core reset, 0 before the first
  function automatic logic [31:0] frame_counts(int frame, int which);
    if (frame <= 0 || frame > u_sb.done_list.size())
      return 0;
    return 32'(field(u_sb.done_list[frame - 1], FIELD_SAT1 + which));
  endfunction

  always @(negedge rst_n) begin
    core_fall_ns = $realtime;
    core_falls++;
    counts_before[0] = frame_counts(u_sb.done_list.size(), 0);
    counts_before[1] = frame_counts(u_sb.done_list.size(), 1);
  end

  function automatic bit in_core_window(real at);
    return at - core_fall_ns <= 5.0 * pclk_period_ns;
  endfunction

  // Frames completed since the last core reset by a time
  function automatic int frames_by(real at);
    int count = 0;
    foreach (u_sb.done_ns[i])
      if (u_sb.done_ns[i] <= at)
        count = i + 1;
    return count;
  endfunction

  // One read of SAT1 (which 0) or SAT2 (which 1), judged against every frame
  // that may show while it runs. Within four pclk cycles of a fall of rst_n
  // it may show the counts from before the reset or 0.
  task automatic sat_read(int which, string what, input bit now = 0);
    logic [31:0] value;
    real         start = $realtime;
    int          falls = core_falls;
    bit          legal = 0;
    int          low, high;
    reg_read(which ? REG_SAT2 : REG_SAT1, value, 0, now);
    if (falls != core_falls || in_core_window($realtime))
      legal = value === counts_before[which] || value === 0;
    // SAT1 and SAT2 follow FRAMES one pclk cycle late, some five pclk
    // cycles after the res_last transfer.
    low  = frames_by(start - 6.0 * pclk_period_ns);
    high = u_sb.done_list.size();
    for (int frame = low; frame <= high; frame++)
      legal |= value === frame_counts(frame, which);
    if (!legal)
      report($sformatf("%s: SAT%0d reads %0d, expected the counts of frame %0d to %0d (%0d to %0d)",
                       what, which + 1, value, low, high, frame_counts(low, which),
                       frame_counts(high, which)));
  endtask

  // FRAMES, SAT1, SAT2 and FRAMES again. Where both FRAMES reads agree, the
  // counts are those of that frame; across one frame end each count may be
  // that of either frame. Groups that meet the window of a core reset, or
  // the restart of the synchronizers after presetn, are not judged.
  task automatic sat_judge(string what, real start, int falls, logic [31:0] frames_a,
                           logic [31:0] sat1, logic [31:0] sat2, logic [31:0] frames_b);
    int frame = int'(frames_a);
    sat_groups++;
    if (falls != core_falls || in_core_window(start)
        || start - presetn_rise_ns < 6.0 * pclk_period_ns || !presetn)
      return;
    if (frames_a == frames_b) begin
      if (frame > u_sb.done_list.size()) begin
        report($sformatf("%s: FRAMES reads %0d with %0d frames done", what, frame,
                         u_sb.done_list.size()));
      end else begin
        sat_judged++;
        sat_seen[frame] = 1;
        if (sat1 !== frame_counts(frame, 0) || sat2 !== frame_counts(frame, 1))
          report($sformatf("%s: frame %0d shows SAT1 %0d and SAT2 %0d, expected %0d and %0d",
                           what, frame, sat1, sat2, frame_counts(frame, 0),
                           frame_counts(frame, 1)));
      end
    end else if (frames_b == frames_a + 1 && frames_b <= u_sb.done_list.size()) begin
      sat_straddled++;
      if ((sat1 !== frame_counts(frame, 0) && sat1 !== frame_counts(frame + 1, 0))
          || (sat2 !== frame_counts(frame, 1) && sat2 !== frame_counts(frame + 1, 1)))
        report($sformatf("%s: between frames %0d and %0d SAT1 reads %0d and SAT2 %0d",
                         what, frame, frame + 1, sat1, sat2));
    end else begin
      report($sformatf("%s: FRAMES reads %0d and then %0d with %0d frames done", what,
                       frames_a, frames_b, u_sb.done_list.size()));
    end
  endtask

  task automatic sat_group(string what);
    logic [31:0] frames_a, frames_b, sat1, sat2;
    real         start = $realtime;
    int          falls = core_falls;
    reg_read(REG_FRAMES, frames_a);
    reg_read(REG_SAT1, sat1);
    reg_read(REG_SAT2, sat2);
    reg_read(REG_FRAMES, frames_b);
    sat_judge(what, start, falls, frames_a, sat1, sat2, frames_b);
  endtask

  // FRAMES read back to back from a frame end until it moves, then at once
  // SAT1, SAT2 and FRAMES. The first count read falls one or two pclk cycles
  // after FRAMES moved, where the counts must have followed. With pairs set,
  // SAT1 is read before each FRAMES read, and while FRAMES has not moved it
  // must still show the counts of the frame before. The bus stays with this
  // task throughout, so that the reads follow each other.
  task automatic sat_chase(string what, logic [31:0] previous, bit pairs);
    logic [31:0] frames_a, frames_b, sat1, sat2, early;
    bit          error, aborted;
    bit          failed = 0;
    int          waits;
    int          polls = 0;
    int          leads = 0;
    real         start;
    int          falls = core_falls;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    start = $realtime;
    frames_a = previous;
    while (frames_a == previous && polls < 12) begin
      if (pairs) begin
        u_apb.access(0, REG_SAT1, 0, early, error, waits, aborted);
        failed |= error | aborted;
      end
      u_apb.access(0, REG_FRAMES, 0, frames_a, error, waits, aborted);
      failed |= error | aborted;
      if (pairs && frames_a == previous && early !== frame_counts(int'(previous), 0))
        leads++;
      polls++;
    end
    u_apb.access(0, REG_SAT1, 0, sat1, error, waits, aborted);
    failed |= error | aborted;
    u_apb.access(0, REG_SAT2, 0, sat2, error, waits, aborted);
    failed |= error | aborted;
    u_apb.access(0, REG_FRAMES, 0, frames_b, error, waits, aborted);
    failed |= error | aborted;
    apb_lock = 0;
    if (falls != core_falls)
      return;
    if (failed)
      report($sformatf("%s: a read after a frame end answers PSLVERR or is abandoned", what));
    else if (frames_a == previous)
      report($sformatf("%s: FRAMES stays %0d for %0d reads after a frame end", what, previous,
                       polls));
    else
      sat_judge(what, start, falls, frames_a, sat1, sat2, frames_b);
    if (leads > 0)
      report($sformatf("%s: SAT1 moved ahead of FRAMES %0d in %0d of %0d reads", what, previous,
                       leads, polls));
  endtask

  // Groups while frames flow: one at a random phase, then one chasing the
  // next frame end, in turn. Every frame completed meanwhile must be judged.
  bit sat_watching = 0;
  int sat_watch_first = 0;

  task automatic sat_watch(string what);
    int seen = u_sb.done_list.size();
    sat_watch_first = seen + 1;
    sat_rnd.reseed(seed, 5);
    while (sat_watching) begin
      sat_group(what);
      @(posedge pclk);
      #(2.0);
      repeat (sat_rnd.range(0, 6)) @(posedge pclk);
      seen = u_sb.done_list.size();
      wait (u_sb.done_list.size() != seen || !sat_watching);
      // The frame end is a clk edge, and the count takes about two pclk
      // edges from there to FRAMES. Starting one edge later lets the first
      // FRAMES read that shows the new count fall on the earliest edge that
      // can, and so the count reads on the second edge after it.
      if (sat_watching) begin
        if (seen % 4 != 0)
          @(posedge pclk);
        sat_chase(what, 32'(seen) & 32'hFFFF, seen % 4 == 2);
      end
      @(posedge pclk);
      #(2.0);
    end
  endtask

  task automatic sat_watch_end(string what);
    int missed = 0;
    for (int frame = sat_watch_first; frame <= u_sb.done_list.size(); frame++)
      if (!sat_seen.exists(frame))
        missed++;
    if (missed > 0)
      report($sformatf("%s: counts of %0d of frames %0d to %0d never judged", what, missed,
                       sat_watch_first, u_sb.done_list.size()));
    $display("BENCH NOTE %s: %0d count groups so far, %0d judged, %0d across a frame end",
             what, sat_groups, sat_judged, sat_straddled);
  endtask

  // ---------------------------------------------------------------------------
  // Lists back to back
  // ---------------------------------------------------------------------------

  int cfg_ready = -1;
  int sent_upto = -1;

  // Every list waits for its set to be live. A new set is committed only
  // after the previous frame has sent its first result: the port can take a
  // start beat well before the loader captures the live set (the beat waits
  // in the input stage for the previous frame's configuration copy, or
  // behind an early start), and only a result proves the capture.
  task automatic run_lists(int first, int last);
    int base = u_src.starts;
    cfg_ready = first - 1;
    sent_upto = first - 1;
    fork
      begin
        for (int k = first; k <= last; k++) begin
          bit aborted;
          while (cfg_ready < k)
            @(posedge clk);
          u_src.send(k, field(k, 1), field(k, 2), field(k, 3), field(k, 4), aborted, 0,
                     field(k, FIELD_ROUNDS));
          exp_flags |= 32'(field(k, 5));
          sent_upto = k;
        end
      end
      begin
        for (int k = first; k <= last; k++) begin
          int control = field(k, 6);
          if (k > first) begin
            while (u_src.starts < base + (k - first))
              @(posedge clk);
            if (field(k, 0) != live_cfg || (control & LIST_COMMIT) != 0)
              while (!u_sb.all_begun())
                @(posedge clk);
            if ((field(k - 1, 6) & LIST_IDLE) != 0 || (control & LIST_CLEAR) != 0)
              while (sent_upto < k - 1)
                @(posedge clk);
            if ((field(k - 1, 6) & LIST_IDLE) != 0)
              idle_check($sformatf("after list %0d", k - 1));
          end
          if (field(k, 0) != live_cfg || (control & LIST_COMMIT) != 0)
            commit_set(field(k, 0), (control & LIST_CLEAR) != 0);
          cfg_ready = k;
        end
        while (sent_upto < last)
          @(posedge clk);
        if ((field(last, 6) & LIST_IDLE) != 0)
          idle_check($sformatf("after list %0d", last));
      end
    join
    wait_results();
  endtask

  // Lists back to back while the counts are watched
  task automatic run_watched(int first, int last, string what);
    sat_watching = 1;
    fork
      sat_watch(what);
      begin
        run_lists(first, last);
        sat_watching = 0;
      end
    join
    sat_watch_end(what);
  endtask

  task automatic send_list(int k, output bit aborted, input bit now = 0);
    u_src.send(k, field(k, 1), field(k, 2), field(k, 3), field(k, 4), aborted, now,
               field(k, FIELD_ROUNDS));
    if (!aborted)
      exp_flags |= 32'(field(k, 5));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  bit core_reset_low = 0;

  task automatic arm();
    u_src.armed  = 1;
    u_sink.armed = 1;
    u_sb.armed   = 1;
  endtask

  // Minimum reset lengths
  function automatic real longer(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real rst_n_min_ns();
    return longer(4.0 * period_ns, 2.0 * pclk_period_ns);
  endfunction

  function automatic real presetn_min_ns();
    return 4.0 * pclk_period_ns;
  endfunction

  // A pulse counts from its fall to its release, which follows an edge of its
  // clock (pclk with on_pclk set) by release_ns. The first edge that gives at
  // least length_ns is taken, so a pulse held to its minimum is less than one
  // cycle longer. The 0.1 ps of slack keeps rounding from adding an edge to
  // an exact length. Delays are whole picoseconds, so no pulse comes out short.
  task automatic hold_reset(bit on_pclk, real fall_ns, real length_ns, real release_ns);
    while ($realtime + release_ns - fall_ns < length_ns - 1.0e-4)
      if (on_pclk)
        @(posedge pclk);
      else
        @(posedge clk);
    #(release_ns);
  endtask

  // Both resets from time zero, each held over the given number of edges of
  // its own clock, and longer where its minimum needs it.
  // The resets start high and fall at time zero, as at power-on, so their
  // falling edges clear the reset synchronizers from any start state. pclk
  // only runs from pclk_phase_ns, so the minimum lengths count from there.
  task automatic power_on(int core_edges, int apb_edges, bit apb_access);
    rst_n   = 0;
    presetn = 0;
    fork
      begin
        repeat (apb_edges) @(posedge pclk);
        hold_reset(1, pclk_phase_ns, presetn_min_ns(), 1.0);
        presetn = 1;
        if (apb_access)
          reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn", 1);
      end
      begin
        repeat (core_edges) @(posedge clk);
        hold_reset(0, pclk_phase_ns, rst_n_min_ns(), 0.1);
        rst_n = 1;
      end
    join
    arm();
    live_cfg  = -1;
    exp_flags = 0;
    for (int i = 0; i < 9; i++)
      regfile[i] = CONFIG_RESET[i];
  endtask

  // rst_n asserted at a fraction of a clk cycle, held over edges edges, or
  // more where its minimum needs them, and released at another fraction
  task automatic pulse_core(real assert_at, int edges, real release_at);
    real fall_ns;
    @(posedge clk);
    #(assert_at * period_ns);
    rst_n = 0;
    fall_ns   = $realtime;
    live_cfg  = -1;
    exp_flags = 0;
    repeat (edges) @(posedge clk);
    hold_reset(0, fall_ns, rst_n_min_ns(), release_at * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_apb(real assert_at, int edges, real release_at);
    real fall_ns;
    @(posedge pclk);
    #(assert_at * pclk_period_ns);
    presetn = 0;
    fall_ns = $realtime;
    repeat (edges) @(posedge pclk);
    hold_reset(1, fall_ns, presetn_min_ns(), release_at * pclk_period_ns);
    presetn = 1;
    for (int i = 0; i < 9; i++)
      regfile[i] = CONFIG_RESET[i];
  endtask

  // Reads may wait while the APB side leaves its reset
  always @(posedge presetn)
    presetn_rise_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  real watchdog_us = 2000.0;

  initial begin
    longint progress = -1;
    #(1.0);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
      end
      forever begin
        longint now;
        repeat (40000) @(posedge clk);
        now = longint'(u_src.taken_beats) + longint'(u_sb.beats_total) + longint'(u_apb.accesses);
        if (now == progress)
          fail($sformatf("watchdog: no transfer for 40000 cycles, %0d frames outstanding, %0d beats in, %0d out, vol_valid %b vol_ready %b res_valid %b res_ready %b",
                         u_sb.pending(), u_src.taken_beats, u_sb.beats_total,
                         vol_valid, vol_ready, res_valid, res_ready));
        progress = now;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "cvf_tb_tests.svh"

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rnd.reseed(seed, 3);
    u_src.trace = $test$plusargs("trace");
    u_src.configure(seed, 0, 1, 0);
    u_sink.configure(seed, u_sink.ALWAYS, 100);
    $display("BENCH NOTE test %s seed %0d clk %0.5f ns pclk %0.1f ns", test, seed, period_ns,
             pclk_period_ns);
    case (test)
      "workload":  test_workload();
      "stalls":    test_stalls();
      "waitvalid": test_waitvalid();
      "idle":      test_idle();
      "sizes":     test_sizes();
      "configs":   test_configs();
      "extremes":  test_extremes();
      "framing":   test_framing();
      "regs":      test_regs();
      "frames":    test_frames();
      "resets":    test_resets();
      "reset_min": test_reset_min();
      "fullsize":  test_fullsize();
      default:     fail($sformatf("no test named %s", test));
    endcase
    finish();
  end

endmodule
