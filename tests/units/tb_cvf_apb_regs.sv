// -----------------------------------------------------------------------------
// tb_cvf_apb_regs.sv    unit testbench of the register file and commit
// -----------------------------------------------------------------------------

module tb_cvf_apb_regs;
  import cvf_pkg::*;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        presetn_pin = 1'b0;
  logic        rst_n;
  logic        presetn_sync;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  cvf_cfg_t    cfg_live;
  logic        cfg_valid;
  cvf_errors_t error_events;
  logic        core_busy = 1'b0;
  logic        frame_done = 1'b0;

  // Periods in ps: clk 842, pclk 10,000
  bit clk_run = 1;

  always #421 begin
    if (clk_run) begin
      clk = ~clk;
    end
  end
  always #5000 pclk = ~pclk;

  cvf_reset_sync u_rst_sync_core (
    .clk         (clk),
    .async_rst_n (rst_pin_n),
    .sync_rst_n  (rst_n)
  );

  cvf_reset_sync u_rst_sync_apb (
    .clk         (pclk),
    .async_rst_n (presetn_pin),
    .sync_rst_n  (presetn_sync)
  );

  // Saturation counts held by the core, which this bench never changes
  localparam logic [26:0] SAT1_VALUE = 27'h5A5_A5A5;
  localparam logic [26:0] SAT2_VALUE = 27'h2C3_1D2E;

  cvf_apb_regs u_dut (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_live     (cfg_live),
    .cfg_valid    (cfg_valid),
    .error_events (error_events),
    .core_busy    (core_busy),
    .frame_done   (frame_done),
    .sat1_core    (SAT1_VALUE),
    .sat2_core    (SAT2_VALUE)
  );

  int errors = 0;

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] STATUS    = 12'h008;
  localparam logic [11:0] FRAMES    = 12'h00C;
  localparam logic [11:0] VOL_SIZE  = 12'h010;
  localparam logic [11:0] SHIFTS    = 12'h014;
  localparam logic [11:0] SCALE2    = 12'h018;
  localparam logic [11:0] WEIGHT1_0 = 12'h020;
  localparam logic [11:0] WEIGHT1_1 = 12'h024;
  localparam logic [11:0] WEIGHT1_2 = 12'h028;
  localparam logic [11:0] WEIGHT2_0 = 12'h030;
  localparam logic [11:0] WEIGHT2_1 = 12'h034;
  localparam logic [11:0] WEIGHT2_2 = 12'h038;

  logic [11:0] rw_address [9] = '{VOL_SIZE, SHIFTS, SCALE2, WEIGHT1_0, WEIGHT1_1, WEIGHT1_2,
                                  WEIGHT2_0, WEIGHT2_1, WEIGHT2_2};
  logic [31:0] rw_mask    [9] = '{32'h03FF_03FF, 32'h0000_3F1F, 32'h0000_FFFF, 32'hFFFF_FFFF,
                                  32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                  32'h0000_00FF};
  logic [31:0] rw_reset   [9] = '{32'h021B_03BF, 32'h0, 32'h1, 32'h0, 32'h1, 32'h0, 32'h0, 32'h1,
                                  32'h0};
  logic [31:0] rw_model   [9];

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int waits, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        $fatal(1, "access to %h never completed", address);
      end
    end
    read_data = prdata;
    error     = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwdata  = $urandom;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] want, logic want_error, string what);
    logic [31:0] value;
    int waits;
    logic error;
    apb_access(1'b0, address, '0, value, waits, error);
    if (value !== want || error !== want_error || waits != 0) begin
      $error("%s: read %h gave %h err %b after %0d waits, expected %h err %b without waits",
             what, address, value, error, waits, want, want_error);
      errors++;
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic want_error);
    logic [31:0] value;
    int waits;
    logic error;
    apb_access(1'b1, address, data, value, waits, error);
    if (error !== want_error || waits != 0) begin
      $error("write %h: err %b after %0d waits, expected err %b without waits",
             address, error, waits, want_error);
      errors++;
    end
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] value);
    int waits;
    logic error;
    apb_access(1'b0, address, '0, value, waits, error);
    if (waits != 0) begin
      $error("read %h waited %0d cycles", address, waits);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic cvf_cfg_t model_cfg();
    cvf_cfg_t value;
    value.cols_m1 = rw_model[0][9:0];
    value.rows_m1 = rw_model[0][25:16];
    value.shift1  = rw_model[1][4:0];
    value.shift2  = rw_model[1][13:8];
    value.scale2  = rw_model[2][15:0];
    for (int tap = 0; tap < 4; tap++) begin
      value.weight1[tap]     = rw_model[3][8*tap +: 8];
      value.weight1[tap + 4] = rw_model[4][8*tap +: 8];
      value.weight2[tap]     = rw_model[6][8*tap +: 8];
      value.weight2[tap + 4] = rw_model[7][8*tap +: 8];
    end
    value.weight1[8] = rw_model[5][7:0];
    value.weight2[8] = rw_model[8][7:0];
    return value;
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < 9; index++) begin
      rw_model[index] = rw_reset[index];
    end
  endfunction

  task automatic wait_not_pending(int limit, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read(STATUS, status);
      polls++;
    end while (status[0] && polls < limit);
    if (status[0]) begin
      $error("%s: COMMIT_PENDING stuck", what);
      errors++;
    end
  endtask

  task automatic check_live(cvf_cfg_t want, string what);
    if (!cfg_valid || cfg_live !== want) begin
      $error("%s: live set %h valid %b, expected %h", what, cfg_live, cfg_valid, want);
      errors++;
    end
  endtask

  task automatic write_all_random();
    for (int index = 0; index < 9; index++) begin
      logic [31:0] value;
      value = $urandom;
      write(rw_address[index], value, 1'b0);
      rw_model[index] = value & rw_mask[index];
    end
  endtask

  // Commit starts and captures
  int       commit_starts = 0;
  cvf_cfg_t captures [$];

  always @(posedge u_dut.request_q) begin
    commit_starts++;
  end

  always @(posedge clk) begin
    if (u_dut.capture) begin
      #1;
      captures.push_back(cfg_live);
    end
  end

  task automatic check_quiet(int polls, string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read(STATUS, status);
      if (status[0]) begin
        $error("%s: COMMIT_PENDING = 1", what);
        errors++;
        break;
      end
    end
  endtask

  task automatic check_captures(cvf_cfg_t want [$], string what);
    if (captures.size() != want.size()) begin
      $error("%s: %0d captures, expected %0d", what, captures.size(), want.size());
      errors++;
    end else begin
      for (int index = 0; index < want.size(); index++) begin
        if (captures[index] !== want[index]) begin
          $error("%s: capture %0d took %h, expected %h", what, index, captures[index], want[index]);
          errors++;
        end
      end
    end
  endtask

  // Core-side stimulus, on clk
  logic [3:0] event_request = '0;
  bit         collide_armed = 0;
  int         frames_sent = 0;
  int         frame_pulses_wanted = 0;

  always @(posedge clk) begin
    if (frame_pulses_wanted > 0 && !frame_done) begin
      frame_done <= 1'b1;
      frames_sent++;
      frame_pulses_wanted--;
    end else begin
      frame_done <= 1'b0;
    end
  end

  // An EARLY_LAST event placed exactly in the capture cycle when armed
  assign error_events = event_request | ((collide_armed && u_dut.capture) ? 4'b0010 : 4'b0000);

  task automatic pulse_event(logic [3:0] kinds);
    @(posedge clk);
    #1;
    event_request = kinds;
    @(posedge clk);
    #1;
    event_request = '0;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #1;
    rst_pin_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_pin_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int          waits;
    cvf_cfg_t    previous_live;
    int          frames_seen;

    model_reset();

    // Power-up: APB side programmed while the core is held in reset
    $display("%0t ps: %s", $time, "Power-up: APB side programmed while the core is held in reset");
    repeat (5) @(posedge pclk);
    presetn_pin = 1'b1;
    repeat (3) @(posedge pclk);
    write_all_random();
    check_quiet(10, "core held in reset");
    read(STATUS, status);
    if (status !== 32'h0000_0000 || commit_starts != 0) begin
      $error("STATUS %h and %0d commits with the core in reset", status, commit_starts);
      errors++;
    end
    rst_pin_n = 1'b1;
    begin
      int polls;
      polls = 0;
      do begin
        read(STATUS, status);
        polls++;
      end while (!status[0] && polls < 10);
      if (!status[0]) begin
        $error("no automatic commit after the core reset ended");
        errors++;
      end
    end
    wait_not_pending(20, "power-up");
    check_live(model_cfg(), "auto-commit after power-up");
    read(STATUS, status);
    if (status !== 32'h0000_0004 || commit_starts != 1) begin
      $error("STATUS after power-up %h, %0d commits", status, commit_starts);
      errors++;
    end
    model_reset();
    for (int index = 0; index < 9; index++) begin
      write(rw_address[index], rw_reset[index], 1'b0);
    end
    write(CTRL, 32'h1, 1'b0);
    wait_not_pending(20, "commit of the reset values");
    check_live(model_cfg(), "commit of the reset values");

    // Map: reset values, ID, CTRL, unmapped addresses, read-only writes
    $display("%0t ps: %s", $time, "Map: reset values, ID, CTRL, unmapped addresses, read-only writes");
    check_read(ID, 32'h4356_4631, 1'b0, "ID");
    check_read(CTRL, 32'h0, 1'b0, "CTRL");
    check_read(FRAMES, 32'h0, 1'b0, "FRAMES");
    for (int index = 0; index < 9; index++) begin
      check_read(rw_address[index], rw_reset[index], 1'b0, "reset value");
    end
    begin
      logic [11:0] unmapped [8] = '{12'h01C, 12'h02C, 12'h03C, 12'h048, 12'h001, 12'h042,
                                    12'hFFC, 12'h840};
      for (int index = 0; index < 8; index++) begin
        check_read(unmapped[index], 32'h0, 1'b1, "unmapped");
        write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
      end
    end
    check_read(12'h040, {5'd0, SAT1_VALUE}, 1'b0, "SAT1");
    check_read(12'h044, {5'd0, SAT2_VALUE}, 1'b0, "SAT2");
    write(12'h040, 32'h0, 1'b1);
    write(12'h044, 32'h0, 1'b1);
    write(ID, 32'h0, 1'b1);
    write(STATUS, 32'hFFFF_FFFF, 1'b1);
    write(FRAMES, 32'h1234, 1'b1);
    check_read(ID, 32'h4356_4631, 1'b0, "ID after write");
    check_read(FRAMES, 32'h0, 1'b0, "FRAMES after write");

    // Register file and a commit
    $display("%0t ps: %s", $time, "Register file and a commit");
    write_all_random();
    for (int index = 0; index < 9; index++) begin
      check_read(rw_address[index], rw_model[index], 1'b0, "read back");
    end
    previous_live = cfg_live;
    write(CTRL, 32'h1, 1'b0);
    read(STATUS, status);
    if (!status[0]) begin
      $error("COMMIT_PENDING did not rise");
      errors++;
    end
    wait_not_pending(20, "commit");
    check_live(model_cfg(), "commit");
    if (previous_live === cfg_live) begin
      $error("commit changed nothing");
      errors++;
    end

    // A write during a commit changes the file, not the copy. The stopped clk
    // keeps the commit pending while the bus works.
    $display("%0t ps: %s", $time, "A write during a commit changes the file, not the copy");
    begin
      cvf_cfg_t committed [$];
      @(negedge clk);
      clk_run = 0;
      captures.delete();
      write(CTRL, 32'h1, 1'b0);
      committed.push_back(model_cfg());
      write(VOL_SIZE, 32'h0005_0007, 1'b0);
      rw_model[0] = 32'h0005_0007;
      check_read(VOL_SIZE, 32'h0005_0007, 1'b0, "write while pending");
      read(STATUS, status);
      if (!status[0]) begin
        $error("COMMIT_PENDING = 0 with the core clock stopped");
        errors++;
      end
      clk_run = 1;
      wait_not_pending(20, "commit with a write behind it");
      check_captures(committed, "commit with a write behind it");
      write(CTRL, 32'h1, 1'b0);
      wait_not_pending(20, "commit after the write");
      check_live(model_cfg(), "commit after the write");
    end

    // COMMIT during a commit is remembered and takes the file at its start
    $display("%0t ps: %s", $time, "COMMIT during a commit is remembered and takes the file at its start");
    begin
      cvf_cfg_t committed [$];
      int       starts_before;
      pulse_event(4'b0101);
      repeat (4) @(posedge pclk);
      read(STATUS, status);
      if (status[7:4] !== 4'b0101) begin
        $error("error flags %b, expected 0101", status[7:4]);
        errors++;
      end
      starts_before = commit_starts;
      @(negedge clk);
      clk_run = 0;
      captures.delete();
      write_all_random();
      write(CTRL, 32'h1, 1'b0);
      committed.push_back(model_cfg());
      write(VOL_SIZE, 32'h0009_000B, 1'b0);
      rw_model[0] = 32'h0009_000B;
      write(CTRL, 32'h3, 1'b0);
      write(SHIFTS, 32'h0000_0203, 1'b0);
      rw_model[1] = 32'h0000_0203;
      write(CTRL, 32'h1, 1'b0);
      write(SCALE2, 32'h0000_1234, 1'b0);
      rw_model[2] = 32'h0000_1234;
      committed.push_back(model_cfg());
      repeat (6) @(posedge pclk);
      if (commit_starts != starts_before + 1) begin
        $error("%0d commits started with the core clock stopped, expected 1",
               commit_starts - starts_before);
        errors++;
      end
      clk_run = 1;
      wait_not_pending(30, "remembered commit");
      check_captures(committed, "remembered commit");
      if (commit_starts != starts_before + 2) begin
        $error("%0d commits started, expected 2", commit_starts - starts_before);
        errors++;
      end
      repeat (4) @(posedge pclk);
      read(STATUS, status);
      if (status[7:4] !== 4'b0000) begin
        $error("flags %b after a remembered CLEAR_ERRORS", status[7:4]);
        errors++;
      end
      check_live(model_cfg(), "remembered commit");
    end

    // Sticky errors and CLEAR_ERRORS
    $display("%0t ps: %s", $time, "Sticky errors and CLEAR_ERRORS");
    pulse_event(4'b0001);
    pulse_event(4'b1000);
    repeat (4) @(posedge pclk);
    read(STATUS, status);
    if (status[7:4] !== 4'b1001) begin
      $error("error flags %b, expected 1001", status[7:4]);
      errors++;
    end
    write(CTRL, 32'h2, 1'b0);
    repeat (4) @(posedge pclk);
    read(STATUS, status);
    if (status[7:4] !== 4'b1001) begin
      $error("CLEAR_ERRORS without COMMIT cleared flags");
      errors++;
    end
    write(CTRL, 32'h3, 1'b0);
    wait_not_pending(20, "clearing commit");
    repeat (4) @(posedge pclk);
    read(STATUS, status);
    if (status[7:4] !== 4'b0000) begin
      $error("flags %b after CLEAR_ERRORS", status[7:4]);
      errors++;
    end

    // An event in the capture cycle wins over CLEAR_ERRORS
    $display("%0t ps: %s", $time, "An event in the capture cycle wins over CLEAR_ERRORS");
    pulse_event(4'b0100);
    collide_armed = 1;
    write(CTRL, 32'h3, 1'b0);
    wait_not_pending(20, "colliding commit");
    collide_armed = 0;
    repeat (4) @(posedge pclk);
    read(STATUS, status);
    if (status[7:4] !== 4'b0010) begin
      $error("flags %b after a colliding clear, expected 0010", status[7:4]);
      errors++;
    end

    // Busy
    $display("%0t ps: %s", $time, "Busy");
    core_busy = 1'b1;
    repeat (4) @(posedge pclk);
    read(STATUS, status);
    core_busy = 1'b0;
    if (!status[1]) begin
      $error("CORE_BUSY not seen");
      errors++;
    end
    repeat (4) @(posedge pclk);
    read(STATUS, status);
    if (status[1]) begin
      $error("CORE_BUSY stuck");
      errors++;
    end

    // Frame counter through the wrap, read while it counts
    $display("%0t ps: %s", $time, "Frame counter through the wrap, read while it counts");
    frame_pulses_wanted = 66000;
    frames_seen = 0;
    while (frame_pulses_wanted > 0) begin
      int lag;
      read(FRAMES, value);
      lag = (frames_sent - int'(value[15:0])) & 16'hFFFF;
      if (value[31:16] != 16'h0 || lag > 40) begin
        $error("FRAMES read %h while %0d frames were sent", value, frames_sent);
        errors++;
      end
      frames_seen++;
    end
    repeat (6) @(posedge pclk);
    check_read(FRAMES, 32'(frames_sent % 65536), 1'b0, "FRAMES after the wrap");

    // Core reset alone: the file keeps its values and commits them again
    $display("%0t ps: %s", $time, "Core reset alone: the file keeps its values and commits them again");
    core_reset(6);
    repeat (2) @(posedge clk);
    if (cfg_valid) begin
      $error("live set kept over the core reset");
      errors++;
    end
    repeat (8) @(posedge pclk);
    wait_not_pending(20, "core reset");
    check_live(model_cfg(), "auto-commit after the core reset");
    check_read(FRAMES, 32'h0, 1'b0, "FRAMES after the core reset");
    read(STATUS, status);
    if (status !== 32'h0000_0004) begin
      $error("STATUS after the core reset %h", status);
      errors++;
    end

    // Core reset alone while a commit is in flight
    $display("%0t ps: %s", $time, "Core reset alone while a commit is in flight");
    write_all_random();
    write(CTRL, 32'h1, 1'b0);
    core_reset(5);
    wait_not_pending(30, "commit over a core reset");
    check_live(model_cfg(), "commit over a core reset");

    // APB reset alone while a commit is in flight: the core keeps its set
    $display("%0t ps: %s", $time, "APB reset alone while a commit is in flight: the core keeps its set");
    write_all_random();
    write(CTRL, 32'h1, 1'b0);
    @(posedge pclk);
    #1;
    presetn_pin = 1'b0;
    #1;
    if (pready !== 1'b0) begin
      $error("pready not cleared by the APB reset");
      errors++;
    end
    begin
      cvf_cfg_t kept;
      repeat (4) @(posedge pclk);
      kept = cfg_live;
      #1;
      presetn_pin = 1'b1;
      model_reset();
      repeat (3) @(posedge pclk);
      wait_not_pending(30, "APB reset");
      repeat (20) @(posedge pclk);
      if (!cfg_valid || cfg_live !== kept) begin
        $error("core lost its live set over the APB reset");
        errors++;
      end
      for (int index = 0; index < 9; index++) begin
        check_read(rw_address[index], rw_reset[index], 1'b0, "value after the APB reset");
      end
      read(STATUS, status);
      if (status[2:0] !== 3'b100) begin
        $error("STATUS after the APB reset %h", status);
        errors++;
      end
    end

    // APB reset alone while the core is configured: no commit follows
    $display("%0t ps: %s", $time, "APB reset alone while the core is configured: no commit follows");
    begin
      cvf_cfg_t kept;
      int       starts_before;
      write_all_random();
      write(CTRL, 32'h1, 1'b0);
      wait_not_pending(20, "commit before the APB reset");
      check_live(model_cfg(), "commit before the APB reset");
      kept = cfg_live;
      starts_before = commit_starts;
      captures.delete();
      @(posedge pclk);
      #1;
      presetn_pin = 1'b0;
      repeat (5) @(posedge pclk);
      #1;
      presetn_pin = 1'b1;
      model_reset();
      repeat (3) @(posedge pclk);
      check_quiet(15, "after the APB reset");
      read(STATUS, status);
      if (status[2:0] !== 3'b100 || commit_starts != starts_before || captures.size() != 0
          || !cfg_valid || cfg_live !== kept) begin
        $error("APB reset: STATUS %h, %0d commits, %0d captures, live set %s",
               status, commit_starts - starts_before, captures.size(),
               (cfg_valid && cfg_live === kept) ? "kept" : "changed");
        errors++;
      end
    end

    // An access that starts during the APB reset waits, then completes
    $display("%0t ps: %s", $time, "An access that starts during the APB reset waits, then completes");
    @(posedge pclk);
    #1;
    presetn_pin = 1'b0;
    fork
      begin
        logic error;
        apb_access(1'b0, ID, '0, value, waits, error);
        if (value !== 32'h4356_4631 || waits < 2 || error) begin
          $error("read across the APB reset: %h after %0d waits", value, waits);
          errors++;
        end
      end
      begin
        repeat (5) @(posedge pclk);
        #1;
        presetn_pin = 1'b1;
      end
    join

    // Both resets, core released first, then the other order
    $display("%0t ps: %s", $time, "Both resets, core released first, then the other order");
    for (int order = 0; order < 2; order++) begin
      write_all_random();
      @(posedge pclk);
      #1;
      presetn_pin = 1'b0;
      rst_pin_n   = 1'b0;
      model_reset();
      repeat (5) @(posedge pclk);
      #1;
      if (order == 0) begin
        rst_pin_n = 1'b1;
        repeat (3) @(posedge pclk);
        #1;
        presetn_pin = 1'b1;
      end else begin
        presetn_pin = 1'b1;
        repeat (3) @(posedge pclk);
        #1;
        rst_pin_n = 1'b1;
      end
      repeat (10) @(posedge pclk);
      wait_not_pending(30, "both resets");
      check_live(model_cfg(), "auto-commit after both resets");
    end

    $display("tb_cvf_apb_regs: %0d frames counted, %0d FRAMES reads, %0d errors",
             frames_sent, frames_seen, errors);
    if (errors != 0) begin
      $fatal(1, "tb_cvf_apb_regs failed");
    end
    $finish;
  end

endmodule
