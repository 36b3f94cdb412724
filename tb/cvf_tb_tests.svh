// -----------------------------------------------------------------------------
// cvf_tb_tests.svh    test programs of the cvf testbench
// -----------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Sustained workload
// ---------------------------------------------------------------------------

task automatic test_workload();
  bit          done = 0;
  logic [31:0] status, frames;
  int          busy_seen = 0;
  real         rate;
  load_cases("workload");
  watchdog_us = 400.0;
  power_on(6, 5, 0);
  fork
    begin
      run_lists(0, lists - 1);
      done = 1;
    end
    begin
      logic [31:0] previous = 0;
      while (!done) begin
        int outstanding;
        repeat (3000) @(posedge clk);
        if (done)
          break;
        outstanding = u_sb.pending();
        reg_read(REG_STATUS, status);
        reg_read(REG_FRAMES, frames);
        if (outstanding > 0 && u_sb.pending() > 0) begin
          if ((status & CORE_BUSY) == 0)
            report($sformatf("CORE_BUSY is 0 with %0d frames in flight", outstanding));
          else
            busy_seen++;
        end
        if (frames < previous || frames > 32'(u_sb.frames_done))
          report($sformatf("FRAMES reads %0d after %0d, with %0d frames done", frames, previous,
                           u_sb.frames_done));
        previous = frames;
        sat_group("counts during the workload");
      end
    end
  join
  idle_check("end of the workload");
  if (busy_seen == 0)
    report("CORE_BUSY was never read during traffic");
  rate = 1000.0 * real'(u_sb.entries_total) / real'(u_sb.last_cycle - u_sb.first_cycle);
  $display("BENCH NOTE %0d entries between cycles %0d and %0d", u_sb.entries_total,
           u_sb.first_cycle, u_sb.last_cycle);
  $display("FIGURE entries_per_kcycle %0.1f", rate);
  $display("FIGURE result_first_ns %0.1f", u_sb.first_ns);
  $display("FIGURE result_last_ns %0.1f", u_sb.last_ns);
endtask

// ---------------------------------------------------------------------------
// Late strip rows, then random throttling and ready
// ---------------------------------------------------------------------------

task automatic test_stalls();
  bit done = 0;
  load_cases("basic");
  watchdog_us = 600.0;
  power_on(5, 4, 0);

  u_src.configure(seed, 0, 1, 1);
  run_watched(0, 2, "late rows");
  if (u_src.period == 0)
    report("the row period was never measured, so no row was held");
  for (int offset = u_src.late_low; offset <= u_src.late_high; offset++)
    if (!u_src.late_seen.exists(offset))
      report($sformatf("no strip row was completed at offset %0d from its turn", offset));
  $display("BENCH NOTE %0d strip rows held, offsets %0d to %0d", u_src.late_done,
           u_src.late_low, u_src.late_high);

  u_src.configure(seed + 1, 30, 6, 0);
  fork
    begin
      run_watched(2, 4, "random ready");
      done = 1;
    end
    while (!done) begin
      case (rnd.range(0, 3))
        0: u_sink.configure(rnd.next(), u_sink.RANDOM, 25);
        1: u_sink.configure(rnd.next(), u_sink.RANDOM, 60);
        2: u_sink.configure(rnd.next(), u_sink.RANDOM, 90);
        3: u_sink.configure(rnd.next(), u_sink.BURSTS, 0);
      endcase
      repeat (rnd.range(500, 4000)) @(posedge clk);
    end
  join
  u_sink.configure(seed, u_sink.ALWAYS, 100);
  idle_check("end of the stalls");
endtask

// ---------------------------------------------------------------------------
// Ready only after valid
// ---------------------------------------------------------------------------

task automatic test_waitvalid();
  load_cases("basic");
  watchdog_us = 300.0;
  power_on(5, 4, 0);
  u_sink.configure(seed, u_sink.AFTER_VALID, 0);
  u_src.configure(seed, 10, 3, 0);
  run_lists(4, 4);
  idle_check("end of the lists");
endtask

// ---------------------------------------------------------------------------
// One frame, then idle
// ---------------------------------------------------------------------------

int drain_busy_reads = 0;

function automatic int pclk_edge_index();
  return int'(($realtime - pclk_phase_ns) / pclk_period_ns);
endfunction

// STATUS read back to back from the last input beat of a one-row frame until
// after res_last, so the drain periods alone keep the core busy. A read shows
// the core at some instant of the synchronizer lag before it completes, so
// only reads whose lag lies wholly inside the frame or wholly after it are
// judged. With send_at set, the frame is sent at that clk cycle.
task automatic busy_through_drain(int k, int unsigned send_at = 0);
  real         lag_ns    = 5.0 * pclk_period_ns + 2.0;
  real         settle_ns = 8.0 * period_ns;
  real         input_end_ns;
  real         read_ns [$];
  logic [31:0] read_status [$];
  logic [31:0] status;
  int          busy_reads = 0;
  int          idle_reads = 0;
  real         first_idle_ns = -1.0;
  bit          aborted;

  wait_results();
  if (field(k, 0) != live_cfg)
    commit_set(field(k, 0), 0);
  if (send_at != 0) begin
    if (u_src.cycle >= send_at)
      report($sformatf("list %0d is due at cycle %0d, too late", k, send_at));
    while (u_src.cycle < send_at)
      @(posedge clk);
  end
  send_list(k, aborted);
  input_end_ns = $realtime;

  // A read takes two pclk cycles and sees the synchronizer at every other
  // edge. The reads start on even edges to keep that grid from frame to frame.
  @(posedge pclk);
  if (pclk_edge_index() % 2 != 0)
    @(posedge pclk);
  do begin
    reg_read(REG_STATUS, status);
    read_ns.push_back($realtime);
    read_status.push_back(status);
  end while (u_sb.pending() != 0
             || $realtime < u_sb.frame_end_ns + settle_ns + lag_ns + 8.0 * pclk_period_ns);

  foreach (read_ns[i]) begin
    if (read_ns[i] - lag_ns >= input_end_ns && read_ns[i] <= u_sb.frame_end_ns) begin
      busy_reads++;
      if ((read_status[i] & CORE_BUSY) == 0)
        report($sformatf("CORE_BUSY reads 0 at %0.1f ns, %0.1f ns after the last input beat and %0.1f ns before res_last",
                         read_ns[i], read_ns[i] - input_end_ns, u_sb.frame_end_ns - read_ns[i]));
    end else if (read_ns[i] - lag_ns >= u_sb.frame_end_ns + settle_ns) begin
      idle_reads++;
      if ((read_status[i] & CORE_BUSY) != 0)
        report($sformatf("CORE_BUSY reads 1 at %0.1f ns, %0.1f ns after res_last", read_ns[i],
                         read_ns[i] - u_sb.frame_end_ns));
    end
    if (first_idle_ns < 0.0 && read_ns[i] > u_sb.frame_end_ns && (read_status[i] & CORE_BUSY) == 0)
      first_idle_ns = read_ns[i];
  end

  // The two drain periods alone take 984 cycles at four lanes, some forty reads.
  if (busy_reads < 30 || idle_reads < 4)
    report($sformatf("only %0d reads inside the frame and %0d after it", busy_reads, idle_reads));
  drain_busy_reads += busy_reads;
  if (send_at == 0)
    $display("BENCH NOTE CORE_BUSY 1 on %0d reads over the drain, 0 from %0.1f ns after res_last",
             busy_reads, first_idle_ns - u_sb.frame_end_ns);
endtask

// Between two row periods the sequencer rests for one clk cycle, in which only
// the pending drain keeps a one-row frame busy. A read sees such a cycle only
// when its pclk edge falls inside it, so the frames are sent at a fixed
// spacing of clk cycles that moves both cycles by less than one clk period
// on the 20 ns grid of the reads. Enough frames for one turn of that grid
// bring every such cycle under some read.
task automatic drain_sweep(int first, int last, int unsigned spacing);
  real         turn_ns = 2.0 * pclk_period_ns;
  real         clk_ns, step_ns, start_ns;
  int          frames;
  int unsigned base;

  @(posedge clk);
  start_ns = $realtime;
  @(posedge clk);
  clk_ns = $realtime - start_ns;

  // spacing whose step is 0.7 to 0.95 clk periods either way
  for (int tries = 0; tries < 200; tries++) begin
    step_ns = real'(spacing) * clk_ns;
    step_ns = step_ns - turn_ns * $floor(step_ns / turn_ns);
    if (step_ns > turn_ns / 2.0)
      step_ns = turn_ns - step_ns;
    if (step_ns >= 0.7 * clk_ns && step_ns <= 0.95 * clk_ns)
      break;
    spacing++;
  end
  if (step_ns < 0.7 * clk_ns || step_ns > 0.95 * clk_ns)
    fail("no frame spacing sweeps the drain phase");
  frames = int'($ceil(turn_ns / step_ns)) + 1;

  drain_busy_reads = 0;
  base = u_src.cycle + 100;
  for (int j = 0; j < frames; j++)
    busy_through_drain(first + j % (last - first + 1), base + spacing * j);
  $display("BENCH NOTE %0d one-row frames %0d cycles apart, step %0.3f ns, %0d drain rests, CORE_BUSY read 1 %0d times",
           frames, spacing, step_ns, 2 * frames, drain_busy_reads);
endtask

task automatic test_idle();
  int unsigned sent;
  load_cases("basic");
  watchdog_us = 300.0;
  power_on(5, 4, 0);
  run_lists(0, 0);
  repeat (4000) @(posedge clk);
  idle_check("long idle after one frame");
  if (u_sb.frames_done != 1)
    report($sformatf("%0d frames left after one frame was sent", u_sb.frames_done));
  run_lists(4, 4);
  idle_check("second frame after idle");
  commit_set(field(5, 0), 0);
  sent = u_src.cycle;
  busy_through_drain(5);
  idle_check("one-row frame");
  drain_sweep(5, lists - 1, u_src.cycle - sent + 100);
  idle_check("one-row frames");
endtask

// ---------------------------------------------------------------------------
// Heights and widths
// ---------------------------------------------------------------------------

task automatic test_sizes();
  load_cases("sizes");
  watchdog_us = 300.0;
  power_on(5, 4, 0);
  u_sink.configure(seed, u_sink.RANDOM, 85);
  u_src.configure(seed, 10, 4, 0);
  run_watched(0, lists - 1, "sizes");
  idle_check("end of the sizes");
endtask

// ---------------------------------------------------------------------------
// Every register changed between back-to-back frames
// ---------------------------------------------------------------------------

task automatic test_configs();
  load_cases("configs");
  watchdog_us = 200.0;
  power_on(5, 4, 0);
  probe_pending = 1;
  run_lists(0, lists - 1);
  probe_pending = 0;
  idle_check("end of the configurations");
endtask

// ---------------------------------------------------------------------------
// Rounding and saturation at the extremes
// ---------------------------------------------------------------------------

task automatic test_extremes();
  load_cases("extremes");
  watchdog_us = 300.0;
  power_on(5, 4, 0);
  run_watched(0, lists - 1, "extremes");
  idle_check("end of the extremes");
endtask

// ---------------------------------------------------------------------------
// Framing errors and recovery
// ---------------------------------------------------------------------------

task automatic test_framing();
  load_cases("framing");
  watchdog_us = 300.0;
  power_on(5, 4, 0);
  u_sink.configure(seed, u_sink.RANDOM, 70);
  u_src.configure(seed, 5, 3, 0);
  run_watched(0, 2, "framing");
  // CLEAR_ERRORS without COMMIT has no effect
  reg_write(REG_CTRL, CTRL_CLEAR);
  idle_check("CLEAR_ERRORS without COMMIT");
  run_watched(3, lists - 1, "framing");
  idle_check("end of the framing");
endtask

// ---------------------------------------------------------------------------
// Register map
// ---------------------------------------------------------------------------

task automatic test_regs();
  logic [11:0] unlisted [10] = '{12'h01C, 12'h02C, 12'h03C, 12'h042, 12'h046, 12'h048, 12'h0FC,
                                 12'h440, 12'h800, 12'hFFC};
  logic [11:0] readonly [5] = '{REG_ID, REG_STATUS, REG_FRAMES, REG_SAT1, REG_SAT2};
  logic [31:0] written [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0400_0001};
  logic [31:0] data;
  bit          error, aborted;
  int          waits;
  int          tiny, identity, probed, counted;
  load_cases("resets");
  tiny     = 1;
  identity = 3;
  probed   = 4;
  counted  = 5;
  watchdog_us = 100.0;

  // The first read is in the first pclk cycle after presetn.
  power_on(5, 4, 1);
  wait_configured("after power-on");
  repeat (6) @(posedge pclk);
  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after power-on");
  reg_expect(REG_FRAMES, 0, "FRAMES after power-on");
  reg_expect(REG_SAT1, 0, "SAT1 after power-on");
  reg_expect(REG_SAT2, 0, "SAT2 after power-on");
  reg_expect(REG_CTRL, 0, "CTRL");
  for (int i = 0; i < 9; i++)
    reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "reset value");

  // Unlisted addresses and read-only registers
  foreach (unlisted[i]) begin
    apb(0, unlisted[i], 0, data, error, waits, aborted);
    if (!error || data != 0)
      report($sformatf("read of unlisted %h: PSLVERR %b, data %h", unlisted[i], error, data));
    reg_write(unlisted[i], 32'hFFFF_FFFF, 1);
  end
  foreach (readonly[i])
    reg_write(readonly[i], 32'hFFFF_FFFF, 1);
  reg_expect(REG_ID, ID_VALUE, "ID after a write");
  reg_expect(REG_FRAMES, 0, "FRAMES after a write");
  reg_expect(REG_SAT1, 0, "SAT1 after a write");
  reg_expect(REG_SAT2, 0, "SAT2 after a write");
  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after a write");
  for (int i = 0; i < 9; i++)
    reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "value after writes elsewhere");

  // Unused bits read 0
  for (int i = 0; i < 9; i++) begin
    reg_write(CONFIG_REGS[i], 32'hFFFF_FFFF);
    reg_expect(CONFIG_REGS[i], CONFIG_MASKS[i], "all ones written");
    reg_write(CONFIG_REGS[i], 32'h0000_0000);
    reg_expect(CONFIG_REGS[i], 0, "zero written");
  end
  reg_write(REG_CTRL, 0);
  reg_expect(REG_CTRL, 0, "CTRL after a write");
  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after a write of CTRL without COMMIT");

  // A write during a commit changes the register file only, and a frame
  // uses the committed set
  probe_pending = 1;
  commit_set(field(tiny, 0), 0);
  probe_pending = 0;
  write_set(field(tiny, 0));
  run_lists(tiny, tiny);
  idle_check("first frame");

  // A COMMIT during a commit is remembered and takes the register file as it
  // is when it starts
  write_set(field(tiny, 0));
  reg_write(REG_CTRL, CTRL_COMMIT);
  reg_write(REG_SCALE2, cfg_word(field(probed, 0), 2));
  regfile[2] = cfg_word(field(probed, 0), 2);
  apb(1, REG_CTRL, CTRL_COMMIT, data, error, waits, aborted);
  if (error || aborted)
    report($sformatf("COMMIT written during a commit: PSLVERR %b, abandoned %b", error, aborted));
  wait_commit("commit written during a commit");
  repeat (10) @(posedge pclk);
  wait_commit("commit written during a commit");
  live_cfg = field(probed, 0);
  run_lists(probed, probed);
  idle_check("frame after a remembered commit");

  // presetn alone: registers return to reset, the core keeps its set
  pulse_apb(0.3, 5, 0.6);
  reg_expect(CONFIG_REGS[0], CONFIG_RESET[0], "value in the first cycle after presetn", 1);
  for (int i = 0; i < 9; i++)
    reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "value after presetn");
  repeat (6) @(posedge pclk);
  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after presetn");
  reg_expect(REG_FRAMES, 32'(u_sb.frames_done), "FRAMES after presetn");
  run_lists(probed, probed);
  idle_check("frame after presetn");

  // The identity filters of the reset values, with a small volume
  reg_write(REG_VOL_SIZE, cfg_word(field(identity, 0), 0));
  regfile[0] = cfg_word(field(identity, 0), 0);
  commit(0, "commit of the reset values");
  live_cfg = field(identity, 0);
  run_lists(identity, identity);
  idle_check("identity frame");

  // Writes to the counts answer PSLVERR and change neither
  run_lists(counted, counted);
  idle_check("frame with both counts");
  foreach (written[i]) begin
    reg_write(REG_SAT1, written[i], 1);
    reg_write(REG_SAT2, written[i], 1);
  end
  reg_expect(REG_SAT1, field(counted, FIELD_SAT1), "SAT1 after writes");
  reg_expect(REG_SAT2, field(counted, FIELD_SAT2), "SAT2 after writes");

  // presetn keeps the counts, also for a read in the first cycle after it
  for (int round = 0; round < 2; round++) begin
    pulse_apb(0.3 + 0.4 * real'(round), 4 + round, 0.6 - 0.4 * real'(round));
    sat_read(round, "count in the first cycle after presetn", 1);
    sat_read(1 - round, "count after presetn");
    repeat (6) @(posedge pclk);
    sat_group("counts after presetn");
  end

  // rst_n clears them. Past four pclk cycles from its fall they read 0, before
  // that they may still show the last frame's counts. The second reset comes
  // after two frames, so that FRAMES falls from an even count.
  for (int round = 0; round < 2; round++) begin
    pulse_core(0.4, round ? 4 : 60, 0.3);
    sat_read(round, "count in the first cycle after rst_n", 1);
    sat_read(1 - round, "count after rst_n");
    sat_group("counts after rst_n");
    wait_configured("after rst_n");
    if (round == 0)
      run_lists(tiny, tiny);
    run_lists(counted, counted);
    idle_check("frame after rst_n");
  end

  // Both resets together
  for (int round = 0; round < 2; round++) begin
    real fall_ns;
    @(posedge pclk);
    #((0.2 + 0.5 * real'(round)) * pclk_period_ns);
    rst_n   = 0;
    presetn = 0;
    fall_ns   = $realtime;
    live_cfg  = -1;
    exp_flags = 0;
    repeat (4 + round) @(posedge pclk);
    hold_reset(1, fall_ns, longer(rst_n_min_ns(), presetn_min_ns()), 0.5 * pclk_period_ns);
    rst_n   = 1;
    presetn = 1;
    for (int i = 0; i < 9; i++)
      regfile[i] = CONFIG_RESET[i];
    sat_read(round, "count in the first cycle after both resets", 1);
    sat_read(1 - round, "count after both resets");
    repeat (6) @(posedge pclk);
    sat_group("counts after both resets");
    wait_configured("after both resets");
    if (round == 0) begin
      run_lists(tiny, tiny);
      run_lists(counted, counted);
      idle_check("frames after both resets");
    end
  end
endtask

// ---------------------------------------------------------------------------
// Frame count through its synchronizer
// ---------------------------------------------------------------------------

// FRAMES is read after every frame, once the count has had eight pclk cycles
// to cross, so each read must equal the frames completed. Bit 12 of the Gray
// code first changes at 4,096 frames, so the run goes past that. Around that
// count FRAMES is also read back to back, and a read that starts within the
// synchronizer lag of a frame end may show the count before it.
task automatic test_frames();
  int          tiny      = 1;
  int          total     = 4097;
  int          window;
  real         lag_ns    = 5.0 * pclk_period_ns + 2.0;
  int          reads     = 0;
  int          close     = 0;
  int          straddled = 0;
  int          seen      = 0;
  int unsigned first_end = 0;
  int unsigned last_end  = 0;
  int unsigned gap_low   = '1;
  int unsigned gap_high  = 0;
  logic [31:0] frames;
  load_cases("resets");
  void'($value$plusargs("frames=%d", total));
  window = ((total < 4097) ? total : 4097) - 4;
  if (field(tiny, 7) != ROW_BEATS)
    fail($sformatf("list %0d is not a one-position frame", tiny));

  // one-position frames back to back take three row periods each
  watchdog_us = 100.0 + real'(total) * 1600.0 * period_ns / 1000.0;
  power_on(5, 4, 0);
  commit_set(field(tiny, 0), 0);
  u_src.ready_wait = 1;

  fork
    for (int j = 0; j < total; j++) begin
      bit aborted;
      send_list(tiny, aborted);
    end
    while (seen < total) begin
      logic [31:0] low, high;
      wait (u_sb.frames_done != seen);
      seen = u_sb.frames_done;
      if (seen == 1) begin
        first_end = u_sb.cycle;
      end else begin
        gap_low  = (u_sb.cycle - last_end < gap_low) ? u_sb.cycle - last_end : gap_low;
        gap_high = (u_sb.cycle - last_end > gap_high) ? u_sb.cycle - last_end : gap_high;
      end
      last_end = u_sb.cycle;

      // The next frame ends three row periods later, long after the read.
      #(8.0 * pclk_period_ns);
      low = 32'(seen);
      reg_read(REG_FRAMES, frames);
      high = 32'(u_sb.frames_done);
      reads++;
      if (frames < (low & 32'hFFFF) || frames > (high & 32'hFFFF))
        report($sformatf("FRAMES reads %0d after frame %0d", frames, seen));
    end
    begin
      logic [31:0] value, low, high;
      logic [31:0] previous = 0;
      wait (u_sb.frames_done >= window);
      while (u_sb.frames_done < window + 4) begin
        low = 32'(u_sb.frames_done);
        if (low > 0 && $realtime - u_sb.frame_end_ns < lag_ns)
          low--;
        reg_read(REG_FRAMES, value);
        high = 32'(u_sb.frames_done);
        close++;
        if (high != low)
          straddled++;
        if (value < (low & 32'hFFFF) || value > (high & 32'hFFFF) || value < previous)
          report($sformatf("FRAMES reads %0d after %0d, between frames %0d and %0d", value,
                           previous, low, high));
        previous = value;

        // a pause lets the read after each frame take the bus
        @(posedge pclk);
        #(2.0);
      end
    end
  join

  idle_check("end of the frame count");
  if (seen < 4096)
    $display("BENCH NOTE %0d frames do not reach bit 12 of the Gray count", seen);
  $display("BENCH NOTE FRAMES read %0d times after frames, and %0d times back to back from frame %0d, %0d of them across a frame end",
           reads, close, window, straddled);
  $display("BENCH NOTE %0d frames, %0d to %0d cycles apart, %0d on average", seen, gap_low,
           gap_high, (seen > 1) ? (last_end - first_end) / (seen - 1) : 0);
endtask

// ---------------------------------------------------------------------------
// Saturation counts of a full-size frame
// ---------------------------------------------------------------------------

// Most entries of both passes clamp, so both counts pass 2^26.
task automatic test_fullsize();
  logic [31:0] sat1, sat2;
  load_cases("fullsize");
  watchdog_us = 100.0 + real'(field(0, 7)) * 6.0 * period_ns / 1000.0;
  power_on(5, 4, 0);
  u_src.ready_wait = 1;
  run_lists(0, 0);
  idle_check("full-size frame");
  reg_read(REG_SAT1, sat1);
  reg_read(REG_SAT2, sat2);
  $display("BENCH NOTE %0d x %0d frame: SAT1 %0d, SAT2 %0d, expected %0d and %0d",
           (cfg_word(field(0, 0), 0) & 32'h3FF) + 1,
           ((cfg_word(field(0, 0), 0) >> 16) & 32'h3FF) + 1,
           sat1, sat2, field(0, FIELD_SAT1), field(0, FIELD_SAT2));
endtask

// ---------------------------------------------------------------------------
// Resets in traffic
// ---------------------------------------------------------------------------

// The register file and the live set hold the set of list 0 on entry. rst_n
// lasts its minimum and extra clk cycles more. The first APB access after the
// release writes VOL_SIZE (first 0) or reads SAT1 (first 1) or SAT2 (first 2).
task automatic core_reset_in_traffic(int kind, int extra, string what, int first = 0);
  int  judged;
  bit  aborted;
  int  base_in  = u_src.taken_beats;
  int  base_out = u_sb.beats_total;
  real assert_at  = 0.05 + 0.9 * real'(rnd.range(0, 99)) / 100.0;
  real release_at = 0.05 + 0.9 * real'(rnd.range(0, 99)) / 100.0;
  real fall_ns;
  $display("BENCH NOTE %s: rst_n %0d edges over its minimum at %0.2f, release at %0.2f", what,
           extra, assert_at, release_at);
  fork
    send_list(0, aborted);
    begin
      case (kind)
        0: begin
          // input in progress, a beat offered
          int beats = rnd.range(40, 2 * ROW_BEATS * 3);
          while (u_src.taken_beats < base_in + beats || !vol_valid)
            @(posedge clk);
        end
        1: begin
          // output blocked long enough to fill the skid FIFO
          int beats = rnd.range(5, 400);
          while (u_sb.beats_total < base_out + beats)
            @(posedge clk);
          u_sink.configure(rnd.next(), u_sink.RANDOM, 0);
          repeat (rnd.range(10, 60)) @(posedge clk);
          while (!res_valid)
            @(posedge clk);
        end
        default: begin
          // drain periods of the frame
          while (u_src.taken_beats < base_in + field(0, 2))
            @(posedge clk);
          repeat (rnd.range(10, 1600)) @(posedge clk);
        end
      endcase
      @(posedge clk);
      #(assert_at * period_ns);
      rst_n = 0;
      fall_ns = $realtime;
    end
  join
  hold_reset(0, fall_ns, rst_n_min_ns() + real'(extra) * period_ns, release_at * period_ns);
  rst_n = 1;
  live_cfg  = field(0, 0);
  exp_flags = 0;
  u_sink.configure(rnd.next(), u_sink.ALWAYS, 100);

  // A beat and an APB access in the first cycle after the release. The
  // counts read 0 until the frame after the reset completes.
  fork
    send_list(0, aborted, 1);
    begin
      if (first == 0) begin
        reg_write(REG_VOL_SIZE, regfile[0], 0, 1);
        sat_read(0, {what, ", SAT1 after the release"});
        sat_read(1, {what, ", SAT2 after the release"});
      end else begin
        sat_read(first - 1, {what, ", count in the first cycle after the release"}, 1);
        sat_read(2 - first, {what, ", count after the release"});
        reg_write(REG_VOL_SIZE, regfile[0]);
      end
      reg_expect(REG_ID, ID_VALUE, "ID after rst_n");
      judged = sat_judged;
      while (u_sb.done_list.size() == 0)
        sat_group({what, ", before the next frame completes"});
      if (sat_judged == judged)
        report($sformatf("%s: the counts were never judged before the next frame", what));
    end
  join
  if (aborted)
    report("frame after rst_n abandoned");
  wait_results();
  idle_check(what);
endtask

// presetn alone falls a few beats before the res_last of list k and rises
// well after it, so FRAMES and the counts move while the APB side is in reset.
task automatic apb_reset_across_end(int k, int first, string what);
  bit  aborted;
  int  done = u_sb.done_list.size();
  real fall_ns;
  if (field(k, 0) != live_cfg)
    commit_set(field(k, 0), 0);
  fork
    send_list(k, aborted);
    begin
      while (u_sb.pending() == 0 || u_sb.position < field(k, 4) - 12)
        @(posedge clk);
      @(posedge pclk);
      #(0.3 * pclk_period_ns);
      presetn = 0;
      fall_ns = $realtime;
      if (u_sb.done_list.size() > done)
        report($sformatf("%s: the frame ended before presetn fell", what));
      wait (u_sb.done_list.size() > done);
      repeat (8) @(posedge pclk);
      hold_reset(1, fall_ns, presetn_min_ns(), 0.6 * pclk_period_ns);
      presetn = 1;
      for (int i = 0; i < 9; i++)
        regfile[i] = CONFIG_RESET[i];
      sat_read(first, {what, ", count in the first cycle after presetn"}, 1);
      sat_read(1 - first, {what, ", count after presetn"});
      repeat (6) @(posedge pclk);
      sat_group(what);
    end
  join
  if (aborted)
    report($sformatf("%s: frame abandoned", what));
  if (u_sb.done_list.size() != done + 1)
    report($sformatf("%s: %0d frames completed, expected one", what,
                     u_sb.done_list.size() - done));
  idle_check(what);
endtask

// presetn falls in the access phase of a write while frames flow, and lasts
// its minimum and extra pclk cycles more.
task automatic apb_reset_in_traffic(int extra, string what);
  bit          aborted, error, write_aborted;
  logic [31:0] data;
  int          waits;
  logic [31:0] scale = 32'h0000_1234 ^ 32'(rnd.range(0, 255));
  real         fall_ns;
  $display("BENCH NOTE %s: presetn %0d edges over its minimum", what, extra);
  fork
    send_list(0, aborted);
    begin
      repeat (rnd.range(300, 2500)) @(posedge clk);
      fork
        apb(1, CONFIG_REGS[3], regfile[3], data, error, waits, write_aborted);
        begin
          @(posedge pclk);
          #((0.2 + 0.6 * real'(rnd.range(0, 99)) / 100.0) * pclk_period_ns);
          presetn = 0;
          fall_ns = $realtime;
        end
      join
      if (!write_aborted)
        report("a write survived presetn");
      hold_reset(1, fall_ns, presetn_min_ns() + real'(extra) * pclk_period_ns,
                 real'(rnd.range(5, 95)) / 100.0 * pclk_period_ns);
      presetn = 1;
      for (int i = 0; i < 9; i++)
        regfile[i] = CONFIG_RESET[i];
      // first cycle after the release
      apb(1, REG_SCALE2, scale, data, error, waits, write_aborted, 1);
      if (write_aborted || error)
        report($sformatf("write in the first cycle after presetn: PSLVERR %b, abandoned %b",
                         error, write_aborted));
      regfile[2] = scale;
      sat_read(0, {what, ", SAT1 after presetn"});
      sat_read(1, {what, ", SAT2 after presetn"});
      for (int i = 0; i < 9; i++)
        reg_expect(CONFIG_REGS[i], regfile[i], "after presetn");
      repeat (6) @(posedge pclk);
      reg_read(REG_STATUS, data);
      if ((data & (CORE_CONFIGURED | COMMIT_PENDING)) != CORE_CONFIGURED)
        report($sformatf("STATUS %h after presetn, the core keeps its set", data));
    end
  join
  if (aborted)
    report("frame abandoned by presetn");
  wait_results();
  idle_check(what);
  commit_set(field(0, 0), 1);
  run_lists(0, 0);
  idle_check({what, ", next frame"});
endtask

// Both resets while frames flow; order 0 releases rst_n first, 1 presetn
// first, 2 both at once. Each is held over its edges after the fall or after
// the other's release, and on to its minimum where that is later.
task automatic both_resets_in_traffic(int order, int core_edges, int apb_edges, string what);
  bit          aborted, error, write_aborted;
  logic [31:0] data;
  int          waits;
  logic [31:0] size = cfg_word(field(0, 0), 0);
  real         fall_ns;
  $display("BENCH NOTE %s: order %0d", what, order);
  fork
    send_list(0, aborted);
    begin
      repeat (rnd.range(300, 3000)) @(posedge clk);
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n   = 0;
      presetn = 0;
      fall_ns = $realtime;
    end
  join
  live_cfg  = -1;
  exp_flags = 0;
  fork
    begin
      if (order == 1)
        @(posedge presetn);
      repeat (core_edges) @(posedge clk);
      hold_reset(0, fall_ns, rst_n_min_ns(), 0.4 * period_ns);
      if (order == 2)
        wait (presetn);
      rst_n = 1;
      // a beat without start in the first cycle is dropped with NO_START
      u_src.offer(128'h0123_4567_89AB_CDEF_0011_2233_4455_6677, 0, 0, aborted, 1);
      exp_flags |= 32'h80;
    end
    begin
      if (order == 0)
        @(posedge rst_n);
      repeat (apb_edges) @(posedge pclk);
      hold_reset(1, fall_ns, presetn_min_ns(), 0.5 * pclk_period_ns);
      presetn = 1;
      apb(1, REG_VOL_SIZE, size, data, error, waits, write_aborted, 1);
      if (write_aborted || error)
        report($sformatf("write in the first cycle after presetn: PSLVERR %b, abandoned %b",
                         error, write_aborted));
      for (int i = 0; i < 9; i++)
        regfile[i] = CONFIG_RESET[i];
      regfile[0] = size;
      sat_read(0, {what, ", SAT1 after presetn"});
      sat_read(1, {what, ", SAT2 after presetn"});
      reg_expect(REG_VOL_SIZE, size, "VOL_SIZE after both resets");
      reg_expect(REG_SCALE2, CONFIG_RESET[2], "SCALE2 after both resets");
    end
  join
  // the dropped beat and the reset values are seen before a set is chosen
  wait_configured(what);
  commit_set(field(0, 0), 0);
  run_lists(0, 0);
  idle_check(what);
  commit_set(field(0, 0), 1);
endtask

task automatic test_resets();
  load_cases("resets");
  watchdog_us = 600.0;
  power_on(5, 4, 0);
  commit_set(field(0, 0), 0);
  // In the second round FRAMES falls once from 2 instead of 1
  for (int round = 0; round < 2; round++) begin
    if (round == 1)
      run_lists(0, 0);
    core_reset_in_traffic(0, rnd.range(0, 6), "rst_n during input", round ? 0 : 1);
    core_reset_in_traffic(1, rnd.range(0, 6), "rst_n with the output blocked", round ? 1 : 2);
    core_reset_in_traffic(2, rnd.range(0, 6), "rst_n during the drain periods", round ? 2 : 0);
  end
  apb_reset_in_traffic(rnd.range(0, 4), "presetn during traffic");
  apb_reset_across_end(5, 0, "presetn across a frame end");
  apb_reset_across_end(0, 1, "presetn across the next frame end");
  commit_set(field(0, 0), 0);
  both_resets_in_traffic(0, 6, 5, "both resets, rst_n released first");
  both_resets_in_traffic(1, 6, 5, "both resets, presetn released first");
  both_resets_in_traffic(2, 6, 5, "both resets released together");
endtask

// ---------------------------------------------------------------------------
// Minimum-length resets and the commit handshake
// ---------------------------------------------------------------------------

task automatic commit_handshake_sweep();
  int          lists_ab [2] = '{1, 2};
  logic [31:0] data;
  bit          error, aborted;
  int          waits;
  int unsigned start;
  int          span;

  // length of one commit, in clk cycles, rounded up by the polling
  write_set(field(lists_ab[0], 0));
  start = u_src.cycle;
  reg_write(REG_CTRL, CTRL_COMMIT);
  wait_commit("measured commit");
  live_cfg = field(lists_ab[0], 0);
  span = int'(u_src.cycle - start) + 12;
  $display("BENCH NOTE a commit takes at most %0d clk cycles", span);

  // rst_n in each clk cycle of a commit
  for (int offset = 0; offset <= span; offset++) begin
    int k = lists_ab[offset % 2];
    write_set(field(k, 0));
    fork
      reg_write(REG_CTRL, CTRL_COMMIT);
      begin
        do begin
          @(posedge pclk);
          #(0.05);
        end while (!u_apb.done_at_edge);
        repeat (offset) @(posedge clk);
        #(0.1 * period_ns);
        rst_n = 0;
        hold_reset(0, $realtime, rst_n_min_ns(), 0.1 * period_ns);
        rst_n = 1;
      end
    join
    exp_flags = 0;
    wait_configured($sformatf("rst_n at cycle %0d of a commit", offset));
    live_cfg = field(k, 0);
    // A frame shows the live set; one in three offsets, with the two sets in
    // turn, keeps the run short.
    if (offset % 3 == 0 || offset == span) begin
      run_lists(k, k);
      idle_check($sformatf("rst_n at cycle %0d of a commit", offset));
    end
  end

  // presetn, and both, in each pclk cycle of a commit
  for (int both = 0; both < 2; both++) begin
    for (int offset = 0; offset <= span / 11 + 2; offset++) begin
      int k = lists_ab[offset % 2];
      write_set(field(lists_ab[1 - offset % 2], 0));
      fork
        reg_write(REG_CTRL, CTRL_COMMIT);
        begin
          do begin
            @(posedge pclk);
            #(0.05);
          end while (!u_apb.done_at_edge);
          repeat (offset) @(posedge pclk);
          #((0.2 + 0.3 * real'(offset % 3)) * pclk_period_ns);
          presetn = 0;
          if (both)
            rst_n = 0;
          hold_reset(1, $realtime,
                     both ? longer(rst_n_min_ns(), presetn_min_ns()) : presetn_min_ns(),
                     0.1 * pclk_period_ns);
          presetn = 1;
          rst_n = 1;
        end
      join
      for (int i = 0; i < 9; i++)
        regfile[i] = CONFIG_RESET[i];
      reg_expect(REG_VOL_SIZE, CONFIG_RESET[0], "VOL_SIZE after presetn in a commit", 1);
      if (both) begin
        exp_flags = 0;
        wait_configured($sformatf("both resets at pclk cycle %0d of a commit", offset));
      end
      commit_set(field(k, 0), 0);
      if (offset % 2 == both) begin
        run_lists(k, k);
        idle_check($sformatf("%s at pclk cycle %0d of a commit", both ? "both resets" : "presetn",
                             offset));
      end
    end
  end
endtask

task automatic test_reset_min();
  bit aborted;
  load_cases("resets");
  watchdog_us = 1500.0;

  // From the random start: both resets at their minimum length, a beat
  // without start in the first clk cycle and a read in the first pclk cycle
  // after their releases.
  fork
    power_on(4, 4, 1);
    begin
      @(posedge rst_n);
      u_src.offer(128'hFEDC_BA98_7654_3210_FEDC_BA98_7654_3210, 0, 1, aborted, 1);
    end
  join
  exp_flags = 32'h80;
  wait_configured("after power-on");
  for (int i = 0; i < 9; i++)
    reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "reset value");
  repeat (6) @(posedge pclk);
  idle_check("power-on");
  commit_set(field(0, 0), 1);

  // Each alone and both, at the minimum length, in traffic
  core_reset_in_traffic(0, 0, "rst_n at the minimum length during input", 1);
  core_reset_in_traffic(1, 0, "rst_n at the minimum length with the output blocked", 2);
  apb_reset_in_traffic(0, "presetn at the minimum length during traffic");
  both_resets_in_traffic(2, 4, 4, "both resets at the minimum length");

  commit_handshake_sweep();
endtask
