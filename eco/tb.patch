# -----------------------------------------------------------------------------
# tb.patch    testbench of release 1.7: CORE_RESET checks
# -----------------------------------------------------------------------------
# Written with diff -ru from tb/ of release 1.6; make patched applies it.

--- a/tb/cvf_tb.sv
+++ b/tb/cvf_tb.sv
@@ -139,8 +139,13 @@
       $display("BENCH ERROR %0t cycle %0d %s: %s", $realtime, u_src.cycle, test, text);
   endfunction
 
+  int cr_errors          = 0;
+  int cr_checks [string];
+  int cr_fails  [string];
+  int status_exact_reads = 0;
+
   function int all_errors();
-    return errors + u_src.errors + u_sink.errors + u_sb.errors;
+    return errors + cr_errors + u_src.errors + u_sink.errors + u_sb.errors;
   endfunction
 
   task automatic fail(string text);
@@ -154,6 +159,11 @@
                        u_sb.pending(), u_sb.frame_list[0], u_sb.position));
     $display("BENCH NOTE %0d result beats, %0d frames, %0d input beats, %0d APB transfers",
              u_sb.beats_total, u_sb.frames_done, u_src.taken_beats, u_apb.accesses);
+    foreach (cr_checks[check])
+      $display("BENCH NOTE CORE_RESET %s: %0d checks, %0d failed", check, cr_checks[check],
+               cr_fails[check]);
+    $display("BENCH NOTE STATUS read exactly %0d times", status_exact_reads);
+    $display("BENCH NOTE errors: %0d CORE_RESET, %0d others", cr_errors, all_errors() - cr_errors);
     $display("FIGURE cycles %0d", u_src.cycle);
     if (all_errors() == 0) begin
       $display("BENCH PASS");
@@ -164,6 +174,102 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // CORE_RESET
+  // ---------------------------------------------------------------------------
+
+  // Predicted flag: cr_values[i] from cr_times[i] on, or CR_EITHER where
+  // either value is allowed, which is a code and not x because two-state
+  // simulators hold no x. A read shows the core as it was at some instant of
+  // the four pclk cycles before the edge that registers its data, and reads 1
+  // once that edge is four pclk cycles after a fall of rst_n.
+  localparam int CR_EITHER = 2;
+
+  real         cr_times  [$];
+  int          cr_values [$];
+  bit          cr_own_read        = 0;
+  bit          cr_configured      = 0;
+  bit          cr_clearing        = 0;
+  bit          cr_voided          = 0;
+  bit          cr_abandoned       = 0;
+  real         cr_fall_ns         = -1.0e9;
+  real         read_edge_ns       = 0.0;
+
+  // Edge at which PREADY rises, where the read data is registered
+  always @(posedge pclk)
+    if (psel && !pwrite && !pready)
+      read_edge_ns <= $realtime;
+
+  function automatic real cr_lag_ns();
+    return 4.0 * pclk_period_ns;
+  endfunction
+
+  function automatic void cr_predict(int value);
+    cr_times.push_back($realtime);
+    cr_values.push_back(value);
+  endfunction
+
+  function automatic void cr_start();
+    cr_fall_ns    = $realtime;
+    cr_configured = 0;
+    cr_voided     = cr_clearing;
+    cr_predict(1);
+  endfunction
+
+  function automatic bit cr_allows(logic value, real edge_ns);
+    if (value !== 1'b0 && value !== 1'b1)
+      return 0;
+    if (cr_values.size() == 0)
+      return 1;
+    for (int i = cr_values.size() - 1; i >= 0; i--) begin
+      if (cr_times[i] <= edge_ns && (cr_values[i] == CR_EITHER || cr_values[i] == int'(value)))
+        return 1;
+      if (cr_times[i] <= edge_ns - cr_lag_ns())
+        return 0;
+    end
+    return 0;
+  endfunction
+
+  function automatic string cr_allowed(real edge_ns);
+    bit low  = cr_allows(0, edge_ns);
+    bit high = cr_allows(1, edge_ns);
+    return (low && high) ? "0 or 1 is allowed" : (high ? "1 is expected" : "0 is expected");
+  endfunction
+
+  // One check of a named rule. The first failures of each rule are printed
+  // whatever the other errors.
+  function automatic void cr_judge(string check, bit passed, string text);
+    if (!cr_checks.exists(check)) begin
+      cr_checks[check] = 0;
+      cr_fails[check]  = 0;
+    end
+    cr_checks[check]++;
+    if (passed)
+      return;
+    cr_fails[check]++;
+    cr_errors++;
+    if (cr_fails[check] <= 3)
+      $display("BENCH ERROR %0t cycle %0d %s: CORE_RESET %s: %s", $realtime, u_src.cycle, test,
+               check, text);
+  endfunction
+
+  // Every STATUS read is judged against the prediction, and one that shows
+  // CORE_CONFIGURED from after the last rst_n proves the core configured.
+  function automatic void cr_status_read(logic [31:0] status);
+    if ((status & CORE_CONFIGURED) != 0 && rst_n && read_edge_ns - cr_lag_ns() > cr_fall_ns)
+      cr_configured = 1;
+    if (!cr_own_read)
+      cr_judge("status-reads", cr_allows(status[3], read_edge_ns),
+               $sformatf("STATUS reads %h, CORE_RESET %b where %s", status, status[3],
+                         cr_allowed(read_edge_ns)));
+  endfunction
+
+  always @(negedge rst_n)
+    cr_start();
+
+  always @(negedge presetn)
+    cr_abandoned = cr_clearing;
+
+  // ---------------------------------------------------------------------------
   // APB helpers
   // ---------------------------------------------------------------------------
 
@@ -205,6 +311,8 @@
       report($sformatf("read of %h answers PSLVERR %b", addr, error));
     else if (waits != 0 && $realtime > presetn_rise_ns + 5.0 * pclk_period_ns)
       report($sformatf("read of %h took %0d wait states", addr, waits));
+    if (!aborted && !error && addr == REG_STATUS)
+      cr_status_read(data);
   endtask
 
   task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what, bit now = 0);
@@ -238,7 +346,17 @@
   // completes without wait states and changes the register file only.
   bit probe_pending = 0;
 
+  // A CLEAR_ERRORS commit clears CORE_RESET only on a core known to be
+  // configured before the write; otherwise the capture may be the one that
+  // configures it, and the flag is left unpredicted.
   task automatic commit(bit clear, string what);
+    bit configured = cr_configured;
+    if (clear) begin
+      cr_clearing  = 1;
+      cr_voided    = 0;
+      cr_abandoned = 0;
+      cr_predict(CR_EITHER);
+    end
     reg_write(REG_CTRL, CTRL_COMMIT | (clear ? CTRL_CLEAR : 0));
     if (u_src.trace)
       $display("BENCH TRACE cycle %0d %s written", u_src.cycle, what);
@@ -264,6 +382,16 @@
       $display("BENCH TRACE cycle %0d %s complete", u_src.cycle, what);
     if (clear)
       exp_flags = 0;
+    if (clear) begin
+      cr_clearing = 0;
+      if (cr_abandoned)
+        cr_predict(CR_EITHER);
+      else if (!cr_voided && configured)
+        cr_predict(0);
+      else if (!cr_voided)
+        $display("BENCH NOTE CORE_RESET not predicted after %s: the core was not known to be configured",
+                 what);
+    end
   endtask
 
   task automatic commit_set(int cfg, bit clear);
@@ -640,6 +768,9 @@
   task automatic power_on(int core_edges, int apb_edges, bit apb_access);
     rst_n   = 0;
     presetn = 0;
+    cr_times.delete();
+    cr_values.delete();
+    cr_start();
     fork
       begin
         repeat (apb_edges) @(posedge pclk);
@@ -694,6 +825,67 @@
     presetn_rise_ns = $realtime;
 
   // ---------------------------------------------------------------------------
+  // CORE_RESET checks
+  // ---------------------------------------------------------------------------
+
+  // STATUS as a whole: CORE_RESET as predicted, every other bit as given
+  task automatic status_expect(logic [31:0] others, string check, string what, input bit now = 0);
+    logic [31:0] status;
+    cr_own_read = 1;
+    reg_read(REG_STATUS, status, 0, now);
+    cr_own_read = 0;
+    status_exact_reads++;
+    if ((status & ~CORE_RESET) !== others)
+      report($sformatf("%s: STATUS reads %h, expected %h apart from CORE_RESET", what, status,
+                       others));
+    cr_judge(check, cr_allows(status[3], read_edge_ns),
+             $sformatf("%s: STATUS reads %h, CORE_RESET %b where %s", what, status, status[3],
+                       cr_allowed(read_edge_ns)));
+  endtask
+
+  // CORE_RESET once the prediction has settled
+  task automatic core_reset_expect(string check, logic value, string what);
+    logic [31:0] status;
+    real         settled = cr_times.size() ? cr_times[$] + cr_lag_ns() : 0.0;
+    while ($realtime < settled)
+      @(posedge pclk);
+    cr_own_read = 1;
+    reg_read(REG_STATUS, status);
+    cr_own_read = 0;
+    cr_judge(check, status[3] === value,
+             $sformatf("%s: STATUS reads %h, CORE_RESET %b, expected %b", what, status, status[3],
+                       value));
+  endtask
+
+  // A read in the first pclk cycle after a reset ends
+  task automatic core_reset_first(string check, string what);
+    logic [31:0] status;
+    cr_own_read = 1;
+    reg_read(REG_STATUS, status, 0, 1);
+    cr_own_read = 0;
+    cr_judge(check, cr_allows(status[3], read_edge_ns),
+             $sformatf("%s: STATUS reads %h, CORE_RESET %b where %s", what, status, status[3],
+                       cr_allowed(read_edge_ns)));
+    $display("BENCH NOTE CORE_RESET %s: reads %b, %0.1f ns after the last rst_n fall, where %s",
+             what, status[3], read_edge_ns - cr_fall_ns, cr_allowed(read_edge_ns));
+  endtask
+
+  // A CLEAR_ERRORS commit of the register file, which must hold the live set
+  task automatic core_reset_clear(string what);
+    logic [31:0] status;
+    if (!cr_configured)
+      wait_configured(what);
+    cr_own_read = 1;
+    reg_read(REG_STATUS, status);
+    cr_own_read = 0;
+    cr_judge("cleared", cr_allows(status[3], read_edge_ns),
+             $sformatf("%s, before the clear: STATUS reads %h, CORE_RESET %b where %s", what,
+                       status, status[3], cr_allowed(read_edge_ns)));
+    commit(1, {what, ", CLEAR_ERRORS commit"});
+    core_reset_expect("cleared", 0, {what, ", after a CLEAR_ERRORS commit on a configured core"});
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Watchdog
   // ---------------------------------------------------------------------------
 
@@ -750,6 +942,7 @@
       "resets":    test_resets();
       "reset_min": test_reset_min();
       "fullsize":  test_fullsize();
+      "core_reset": test_core_reset();
       default:     fail($sformatf("no test named %s", test));
     endcase
     finish();
--- a/tb/cvf_tb_pkg.sv
+++ b/tb/cvf_tb_pkg.sv
@@ -30,6 +30,7 @@
   localparam logic [31:0] COMMIT_PENDING  = 32'h01;
   localparam logic [31:0] CORE_BUSY       = 32'h02;
   localparam logic [31:0] CORE_CONFIGURED = 32'h04;
+  localparam logic [31:0] CORE_RESET      = 32'h08;
   localparam logic [31:0] ERROR_FLAGS     = 32'hF0;
   localparam logic [31:0] CTRL_COMMIT     = 32'h01;
   localparam logic [31:0] CTRL_CLEAR      = 32'h02;
--- a/tb/cvf_tb_tests.svh
+++ b/tb/cvf_tb_tests.svh
@@ -325,7 +325,7 @@
   power_on(5, 4, 1);
   wait_configured("after power-on");
   repeat (6) @(posedge pclk);
-  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after power-on");
+  status_expect(CORE_CONFIGURED, "power-on", "STATUS after power-on");
   reg_expect(REG_FRAMES, 0, "FRAMES after power-on");
   reg_expect(REG_SAT1, 0, "SAT1 after power-on");
   reg_expect(REG_SAT2, 0, "SAT2 after power-on");
@@ -346,7 +346,7 @@
   reg_expect(REG_FRAMES, 0, "FRAMES after a write");
   reg_expect(REG_SAT1, 0, "SAT1 after a write");
   reg_expect(REG_SAT2, 0, "SAT2 after a write");
-  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after a write");
+  status_expect(CORE_CONFIGURED, "read-only", "STATUS after a write of all ones");
   for (int i = 0; i < 9; i++)
     reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "value after writes elsewhere");
 
@@ -359,7 +359,8 @@
   end
   reg_write(REG_CTRL, 0);
   reg_expect(REG_CTRL, 0, "CTRL after a write");
-  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after a write of CTRL without COMMIT");
+  reg_write(REG_CTRL, CTRL_CLEAR);
+  status_expect(CORE_CONFIGURED, "no-commit", "STATUS after a write of CTRL without COMMIT");
 
   // A write during a commit changes the register file only, and a frame
   // uses the committed set
@@ -392,7 +393,7 @@
   for (int i = 0; i < 9; i++)
     reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "value after presetn");
   repeat (6) @(posedge pclk);
-  reg_expect(REG_STATUS, CORE_CONFIGURED, "STATUS after presetn");
+  status_expect(CORE_CONFIGURED, "presetn", "STATUS after presetn alone");
   reg_expect(REG_FRAMES, 32'(u_sb.frames_done), "FRAMES after presetn");
   run_lists(probed, probed);
   idle_check("frame after presetn");
@@ -466,6 +467,210 @@
       idle_check("frames after both resets");
     end
   end
+
+  core_reset_rules(tiny);
+endtask
+
+// ---------------------------------------------------------------------------
+// CORE_RESET
+// ---------------------------------------------------------------------------
+
+// Each reset alone and both, from CORE_RESET at 1 and at 0, with a read in the
+// first pclk cycle after the release. Such a read may show the flag as it was
+// up to four pclk cycles before the edge that registers its data. After an
+// rst_n shorter than that it may still read the value from before the reset,
+// after a longer one it reads 1, and after presetn alone it reads the value
+// from before.
+task automatic core_reset_resets(int tiny);
+  commit_set(field(tiny, 0), 0);
+
+  // presetn alone sets and clears nothing
+  for (int round = 0; round < 2; round++) begin
+    if (round == 1)
+      core_reset_clear("before presetn");
+    pulse_apb(0.3, 4 + round, 0.6);
+    core_reset_first("first-cycle", $sformatf("first cycle after presetn alone, CORE_RESET %0d",
+                                              1 - round));
+    core_reset_expect("presetn", round == 0, "after presetn alone");
+    commit_set(field(tiny, 0), 0);
+  end
+
+  // rst_n alone, long and at its minimum length
+  for (int round = 0; round < 2; round++) begin
+    core_reset_clear("before rst_n");
+    pulse_core(0.4, round ? 4 : 60, 0.3);
+    core_reset_first("first-cycle", round ? "first cycle after rst_n at its minimum length"
+                                          : "first cycle after a long rst_n");
+    core_reset_expect(round ? "rst_n-minimum" : "rst_n-long", 1, "before the automatic commit");
+    wait_configured("after rst_n");
+    core_reset_expect("automatic-commit", 1, "after the automatic commit");
+  end
+
+  // Both resets, released in order 0 rst_n first, 1 presetn first, 2 together
+  for (int order = 0; order < 3; order++) begin
+    real fall_ns;
+    core_reset_clear("before both resets");
+    @(posedge pclk);
+    #(0.3 * pclk_period_ns);
+    rst_n     = 0;
+    presetn   = 0;
+    fall_ns   = $realtime;
+    live_cfg  = -1;
+    exp_flags = 0;
+    repeat (4) @(posedge pclk);
+    hold_reset(1, fall_ns, presetn_min_ns(), 0.5 * pclk_period_ns);
+    if (order != 1)
+      rst_n = 1;
+    if (order != 0)
+      presetn = 1;
+    if (order != 2) begin
+      repeat (3) @(posedge pclk);
+      #(0.4 * pclk_period_ns);
+      rst_n   = 1;
+      presetn = 1;
+    end
+    for (int i = 0; i < 9; i++)
+      regfile[i] = CONFIG_RESET[i];
+    core_reset_first("first-cycle", $sformatf("first cycle after both resets, order %0d", order));
+    wait_configured($sformatf("after both resets, order %0d", order));
+    core_reset_expect("both-resets", 1, $sformatf("after both resets, order %0d", order));
+    commit_set(field(tiny, 0), 0);
+  end
+endtask
+
+// A CLEAR_ERRORS commit written in each pclk cycle from inside rst_n to some
+// cycles after it ends. One in flight at the release, or one that starts its
+// handshake before the core asks for a set or in the same cycle as the
+// automatic commit, is the capture that configures the core and leaves
+// CORE_RESET at 1. One written while the automatic commit is pending is
+// queued behind it and clears the flag, as does one on a configured core.
+// The bench cannot see the automatic commit start, so a STATUS read right
+// before the write and the length of the commit tell the cases apart. A write
+// that follows a read of COMMIT_PENDING and CORE_CONFIGURED at 0 meets the
+// automatic commit only if it started in the three pclk cycles between them,
+// and then waits for most of it. A length between the two is not judged.
+task automatic core_reset_merges(int tiny);
+  int  inflight = 0;
+  int  singles  = 0;
+  int  queued   = 0;
+  int  unjudged = 0;
+  real longest  = 0.0;
+
+  // the longest handshake on a configured core, written and polled as below
+  commit_set(field(tiny, 0), 0);
+  wait_configured("before the merges");
+  for (int round = 0; round < 4; round++) begin
+    logic [31:0] status;
+    real         length_ns;
+    repeat (round) @(posedge clk);
+    reg_read(REG_STATUS, status);
+    reg_write(REG_CTRL, CTRL_COMMIT);
+    length_ns = $realtime;
+    wait_commit("measured commit");
+    length_ns = $realtime - length_ns;
+    longest = (length_ns > longest) ? length_ns : longest;
+  end
+
+  for (int offset = 0; offset <= 8; offset++) begin
+    logic [31:0] status, earlier;
+    real         release_ns, write_ns, length_ns;
+    string       what;
+
+    @(posedge pclk);
+    #(0.3 * pclk_period_ns);
+    rst_n     = 0;
+    live_cfg  = -1;
+    exp_flags = 0;
+    fork
+      begin
+        repeat (5) @(posedge pclk);
+        #(0.4 * pclk_period_ns);
+        rst_n = 1;
+        release_ns = $realtime;
+      end
+      begin
+        repeat (offset) @(posedge pclk);
+        reg_read(REG_STATUS, earlier);
+        reg_write(REG_CTRL, CTRL_COMMIT | CTRL_CLEAR);
+        write_ns = $realtime;
+      end
+    join
+    cr_predict(CR_EITHER);
+    wait_commit("CLEAR_ERRORS commit around rst_n");
+    length_ns = $realtime - ((write_ns > release_ns) ? write_ns : release_ns);
+    wait_configured("CLEAR_ERRORS commit around rst_n");
+    what = $sformatf("CLEAR_ERRORS commit written %0.1f ns after rst_n ends, STATUS %h before it, pending for %0.1f ns, at most %0.1f alone",
+                     write_ns - release_ns, earlier, length_ns, longest);
+
+    if (write_ns < release_ns) begin
+      inflight++;
+      cr_predict(1);
+      core_reset_expect("clear-in-flight", 1, {what, ": in flight when rst_n ends"});
+    end else if ((earlier & (COMMIT_PENDING | CORE_CONFIGURED)) != 0) begin
+      queued++;
+      cr_predict(0);
+      core_reset_expect("queued-clear", 0, {what, ": queued behind the automatic commit"});
+    end else if (length_ns <= longest) begin
+      singles++;
+      cr_predict(1);
+      core_reset_expect("merged-clear", 1, {what, ": alone or merged with the automatic commit"});
+    end else if (length_ns >= longest + 3.0 * pclk_period_ns) begin
+      queued++;
+      cr_predict(0);
+      core_reset_expect("queued-clear", 0, {what, ": queued behind the automatic commit"});
+    end else begin
+      unjudged++;
+    end
+    $display("BENCH NOTE %s", what);
+  end
+  live_cfg = field(tiny, 0);
+
+  if (inflight == 0 || singles == 0 || queued == 0)
+    report($sformatf("CORE_RESET merges: %0d in flight, %0d alone or merged, %0d queued, %0d not judged",
+                     inflight, singles, queued, unjudged));
+  $display("BENCH NOTE CORE_RESET merges: %0d in flight, %0d alone or merged, %0d queued, %0d not judged",
+           inflight, singles, queued, unjudged);
+endtask
+
+// A CLEAR_ERRORS commit written once a read shows the automatic commit
+// pending is queued behind it, or follows it on a configured core, and
+// clears CORE_RESET either way.
+task automatic core_reset_queued(int tiny);
+  logic [31:0] status;
+  int          polls = 0;
+  pulse_core(0.4, 60, 0.3);
+  do begin
+    cr_own_read = 1;
+    reg_read(REG_STATUS, status);
+    cr_own_read = 0;
+    polls++;
+  end while ((status & COMMIT_PENDING) == 0 && polls < 20);
+  cr_judge("queued-clear", status[3] === 1'b1 && (status & COMMIT_PENDING) != 0,
+           $sformatf("automatic commit after a long rst_n: STATUS reads %h, expected CORE_RESET and COMMIT_PENDING at 1",
+                     status));
+  cr_predict(CR_EITHER);
+  reg_write(REG_CTRL, CTRL_COMMIT | CTRL_CLEAR);
+  wait_commit("CLEAR_ERRORS commit behind the automatic commit");
+  cr_predict(0);
+  core_reset_expect("queued-clear", 0, "CLEAR_ERRORS commit written during the automatic commit");
+  live_cfg = field(tiny, 0);
+endtask
+
+task automatic core_reset_rules(int tiny);
+  core_reset_resets(tiny);
+  core_reset_queued(tiny);
+  core_reset_merges(tiny);
+  run_lists(tiny, tiny);
+  idle_check("frame after the CORE_RESET rules");
+endtask
+
+task automatic test_core_reset();
+  load_cases("resets");
+  watchdog_us = 100.0;
+  power_on(5, 4, 1);
+  wait_configured("after power-on");
+  status_expect(CORE_CONFIGURED, "power-on", "STATUS after power-on");
+  core_reset_rules(1);
 endtask
 
 // ---------------------------------------------------------------------------
@@ -601,6 +806,7 @@
   real fall_ns;
   $display("BENCH NOTE %s: rst_n %0d edges over its minimum at %0.2f, release at %0.2f", what,
            extra, assert_at, release_at);
+  core_reset_clear(what);
   fork
     send_list(0, aborted);
     begin
@@ -655,6 +861,7 @@
         reg_write(REG_VOL_SIZE, regfile[0]);
       end
       reg_expect(REG_ID, ID_VALUE, "ID after rst_n");
+      core_reset_expect(extra == 0 ? "rst_n-minimum" : "rst_n-traffic", 1, what);
       judged = sat_judged;
       while (u_sb.done_list.size() == 0)
         sat_group({what, ", before the next frame completes"});
@@ -666,6 +873,7 @@
     report("frame after rst_n abandoned");
   wait_results();
   idle_check(what);
+  core_reset_expect("automatic-commit", 1, {what, ", after the frame"});
 endtask
 
 // presetn alone falls a few beats before the res_last of list k and rises
@@ -771,6 +979,7 @@
   logic [31:0] size = cfg_word(field(0, 0), 0);
   real         fall_ns;
   $display("BENCH NOTE %s: order %0d", what, order);
+  core_reset_clear(what);
   fork
     send_list(0, aborted);
     begin
@@ -818,6 +1027,7 @@
   join
   // the dropped beat and the reset values are seen before a set is chosen
   wait_configured(what);
+  core_reset_expect("both-resets", 1, what);
   commit_set(field(0, 0), 0);
   run_lists(0, 0);
   idle_check(what);
@@ -828,6 +1038,8 @@
   load_cases("resets");
   watchdog_us = 600.0;
   power_on(5, 4, 0);
+  wait_configured("after power-on");
+  status_expect(CORE_CONFIGURED, "power-on", "STATUS after power-on");
   commit_set(field(0, 0), 0);
   // In the second round FRAMES falls once from 2 instead of 1
   for (int round = 0; round < 2; round++) begin
@@ -867,12 +1079,15 @@
   span = int'(u_src.cycle - start) + 12;
   $display("BENCH NOTE a commit takes at most %0d clk cycles", span);
 
-  // rst_n in each clk cycle of a commit
+  // rst_n in each clk cycle of a CLEAR_ERRORS commit, from CORE_RESET at 0.
+  // Whether the capture comes before, with or after the reset, CORE_RESET
+  // reads 1 afterwards.
   for (int offset = 0; offset <= span; offset++) begin
     int k = lists_ab[offset % 2];
+    core_reset_clear($sformatf("before rst_n at cycle %0d of a commit", offset));
     write_set(field(k, 0));
     fork
-      reg_write(REG_CTRL, CTRL_COMMIT);
+      reg_write(REG_CTRL, CTRL_COMMIT | CTRL_CLEAR);
       begin
         do begin
           @(posedge pclk);
@@ -888,6 +1103,9 @@
     exp_flags = 0;
     wait_configured($sformatf("rst_n at cycle %0d of a commit", offset));
     live_cfg = field(k, 0);
+    core_reset_expect("rst_n-in-commit", 1,
+                      $sformatf("rst_n at clk cycle %0d (pclk cycle %0d) of a CLEAR_ERRORS commit",
+                                offset, int'(real'(offset) * period_ns / pclk_period_ns)));
     // A frame shows the live set; one in three offsets, with the two sets in
     // turn, keeps the run short.
     if (offset % 3 == 0 || offset == span) begin
@@ -896,10 +1114,14 @@
     end
   end
 
-  // presetn, and both, in each pclk cycle of a commit
+  // presetn, and both, in each pclk cycle of a commit. presetn alone leaves
+  // CORE_RESET at 0, both set it.
+  core_reset_clear("before presetn in a commit");
   for (int both = 0; both < 2; both++) begin
     for (int offset = 0; offset <= span / 11 + 2; offset++) begin
       int k = lists_ab[offset % 2];
+      if (both)
+        core_reset_clear($sformatf("before both resets at pclk cycle %0d of a commit", offset));
       write_set(field(lists_ab[1 - offset % 2], 0));
       fork
         reg_write(REG_CTRL, CTRL_COMMIT);
@@ -928,6 +1150,9 @@
         wait_configured($sformatf("both resets at pclk cycle %0d of a commit", offset));
       end
       commit_set(field(k, 0), 0);
+      core_reset_expect(both ? "both-resets" : "presetn", both,
+                        $sformatf("%s at pclk cycle %0d of a commit", both ? "both resets" : "presetn",
+                                  offset));
       if (offset % 2 == both) begin
         run_lists(k, k);
         idle_check($sformatf("%s at pclk cycle %0d of a commit", both ? "both resets" : "presetn",
@@ -958,6 +1183,7 @@
     reg_expect(CONFIG_REGS[i], CONFIG_RESET[i], "reset value");
   repeat (6) @(posedge pclk);
   idle_check("power-on");
+  status_expect(CORE_CONFIGURED | exp_flags, "power-on", "STATUS after power-on");
   commit_set(field(0, 0), 1);
 
   // Each alone and both, at the minimum length, in traffic
