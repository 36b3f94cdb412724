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
        || list_words[3] > BEAT_DEPTH)
      fail($sformatf("case set %s does not fit the bench", set));
    u_src.load({folder, "vol.hex"}, int'(list_words[2]));
    u_sb.load({folder, "res.hex"}, int'(list_words[3]));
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
          u_src.send(k, field(k, 1), field(k, 2), field(k, 3), field(k, 4), aborted);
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

  task automatic send_list(int k, output bit aborted, input bit now = 0);
    u_src.send(k, field(k, 1), field(k, 2), field(k, 3), field(k, 4), aborted, now);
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

  // Both resets from time zero, each held over the given number of edges of
  // its own clock.
  // The resets start high and fall at time zero, as at power-on, so their
  // falling edges clear the reset synchronizers from any start state.
  task automatic power_on(int core_edges, int apb_edges, bit apb_access);
    rst_n   = 0;
    presetn = 0;
    fork
      begin
        repeat (apb_edges) @(posedge pclk);
        #(1.0);
        presetn = 1;
        if (apb_access)
          reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn", 1);
      end
      begin
        repeat (core_edges) @(posedge clk);
        #(0.1);
        rst_n = 1;
      end
    join
    arm();
    live_cfg  = -1;
    exp_flags = 0;
    for (int i = 0; i < 9; i++)
      regfile[i] = CONFIG_RESET[i];
  endtask

  // rst_n asserted at a fraction of a clk cycle, held over edges edges, and
  // released at another fraction
  task automatic pulse_core(real assert_at, int edges, real release_at);
    @(posedge clk);
    #(assert_at * period_ns);
    rst_n = 0;
    live_cfg  = -1;
    exp_flags = 0;
    repeat (edges) @(posedge clk);
    #(release_at * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_apb(real assert_at, int edges, real release_at);
    @(posedge pclk);
    #(assert_at * pclk_period_ns);
    presetn = 0;
    repeat (edges) @(posedge pclk);
    #(release_at * pclk_period_ns);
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
      default:     fail($sformatf("no test named %s", test));
    endcase
    finish();
  end

endmodule
