// -----------------------------------------------------------------------------
// tb_cvf_loader.sv    unit testbench of the stream loader
// -----------------------------------------------------------------------------

module tb_cvf_loader;
  import cvf_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              vol_valid = 1'b0;
  logic [127:0]      vol_data = '0;
  logic              vol_start = 1'b0;
  logic              vol_last = 1'b0;
  logic              vol_ready;
  cvf_cfg_t          cfg_live;
  logic              cfg_valid = 1'b0;
  logic [1:0]        bank_write_en;
  logic [7:0]        bank_write_addr;
  logic [127:0]      bank_write_data;
  logic              row_valid;
  logic              row_bank;
  logic [5:0]        row_strip;
  logic [9:0]        row_index;
  logic              row_first;
  logic              row_last;
  cvf_cfg_t          row_cfg;
  logic              row_take = 1'b0;
  logic [1:0]        bank_release = 2'b00;
  cvf_errors_t       error_events;
  logic              busy;

  cvf_loader u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .vol_valid       (vol_valid),
    .vol_data        (vol_data),
    .vol_start       (vol_start),
    .vol_last        (vol_last),
    .vol_ready       (vol_ready),
    .cfg_live        (cfg_live),
    .cfg_valid       (cfg_valid),
    .bank_write_en   (bank_write_en),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .row_valid       (row_valid),
    .row_bank        (row_bank),
    .row_strip       (row_strip),
    .row_index       (row_index),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_cfg         (row_cfg),
    .row_take        (row_take),
    .bank_release    (bank_release),
    .error_events    (error_events),
    .busy            (busy)
  );

  always #5 clk = ~clk;

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Configurations, one per frame in order
  // ---------------------------------------------------------------------------

  cvf_cfg_t cfg_list[$];

  function automatic cvf_cfg_t make_cfg(int width, int height, int seed);
    cvf_cfg_t value;
    value = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      value.weight1[tap] = 8'(seed * 7 + tap);
      value.weight2[tap] = 8'(seed * 13 + tap);
    end
    value.scale2  = 16'(seed);
    value.cols_m1 = 10'(width - 1);
    value.rows_m1 = 10'(height - 1);
    return value;
  endfunction

  function automatic int strips_of(cvf_cfg_t value);
    return (int'(value.cols_m1) + 1 + STRIP_OUT - 1) / STRIP_OUT;
  endfunction

  function automatic int beats_of(cvf_cfg_t value);
    return BANK_WORDS * strips_of(value) * (int'(value.rows_m1) + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream to send
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic         start;
    logic         last;
  } beat_t;

  beat_t sent[$];

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A frame of `count` beats; vol_last on beat `last_at` (-1 for none)
  function automatic void add_frame(int count, int last_at, bit with_start);
    for (int index = 0; index < count; index++) begin
      beat_t item;
      item.data  = random_data();
      item.start = with_start && index == 0;
      item.last  = index == last_at;
      sent.push_back(item);
    end
  endfunction

  function automatic void add_loose(int count);
    add_frame(count, -1, 1'b0);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference framing model, fed with every transferred beat
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data [BANK_WORDS];
    int           strip;
    int           row;
    bit           first;
    bit           last;
    int           frame;
  } row_t;

  row_t     expected_rows[$];
  bit       model_in_frame = 0;
  int       model_frame = -1;
  int       model_count = 0;
  int       model_total = 0;
  cvf_cfg_t model_cfg;
  row_t     model_row;
  int       model_errors[4];
  int       seen_errors[4];

  function automatic logic [127:0] zeroed(logic [127:0] data, int beat, int strip, cvf_cfg_t value);
    logic [127:0] result;
    int width;
    width  = int'(value.cols_m1) + 1;
    result = '0;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      int position;
      int column;
      position = (beat % 2 == 0) ? byte_index : 16 + byte_index;
      column   = STRIP_OUT * strip - 1 + position;
      if (position < STRIP_POS && column >= 0 && column < width
          && !(beat % 2 == 1 && byte_index >= 8)) begin
        result[8*byte_index +: 8] = data[8*byte_index +: 8];
      end
    end
    return result;
  endfunction

  function automatic void model_emit(logic [127:0] data);
    int beat;
    int row_number;
    int rows;
    rows       = int'(model_cfg.rows_m1) + 1;
    beat       = model_count % BANK_WORDS;
    row_number = model_count / BANK_WORDS;
    if (beat == 0) begin
      model_row.strip = row_number / rows;
      model_row.row   = row_number % rows;
      model_row.first = row_number == 0;
      model_row.last  = row_number == strips_of(model_cfg) * rows - 1;
      model_row.frame = model_frame;
    end
    model_row.data[beat] = zeroed(data, beat, model_row.strip, model_cfg);
    model_count++;
    if (beat == BANK_WORDS - 1) begin
      expected_rows.push_back(model_row);
    end
  endfunction

  function automatic void model_pad();
    while (model_count < model_total) begin
      model_emit('0);
    end
    model_in_frame = 0;
  endfunction

  function automatic void model_beat(beat_t item);
    if (model_in_frame && item.start) begin
      model_errors[0]++;
      model_pad();
    end
    if (!model_in_frame) begin
      if (!item.start) begin
        model_errors[3]++;
        return;
      end
      model_frame++;
      model_cfg      = cfg_list[model_frame];
      model_total    = beats_of(model_cfg);
      model_count    = 0;
      model_in_frame = 1;
    end
    model_emit(item.data);
    if (model_count == model_total) begin
      if (!item.last) begin
        model_errors[2]++;
      end
      model_in_frame = 0;
    end else if (item.last) begin
      model_errors[1]++;
      model_pad();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Source: holds each beat until it is taken
  // ---------------------------------------------------------------------------

  int  send_index = 0;
  int  valid_percent = 70;
  int  transferred = 0;

  always @(posedge clk) begin
    if (vol_valid && vol_ready) begin
      model_beat(sent[send_index]);
      send_index++;
      transferred++;
      vol_valid <= 1'b0;
    end
    if ((!vol_valid || vol_ready) && send_index < sent.size()
        && ($urandom % 100) < valid_percent) begin
      vol_valid <= 1'b1;
      vol_data  <= sent[send_index].data;
      vol_start <= sent[send_index].start;
      vol_last  <= sent[send_index].last;
    end else if (!vol_valid || vol_ready) begin
      vol_valid <= 1'b0;
      vol_data  <= random_data();
      vol_start <= 1'($urandom);
      vol_last  <= 1'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // Banks, configuration driver and sequencer model
  // ---------------------------------------------------------------------------

  logic [127:0] bank_mirror [2][BANK_WORDS];
  int  frames_opened = -1;
  bit  row_busy = 0;
  int  busy_bank = 0;
  int  release_at = 0;
  int  cycle = 0;
  int  rows_checked = 0;
  int  take_percent = 30;
  int  period_cycles = 200;

  function automatic void check_row(int bank, bit with_meta, string when);
    row_t want;
    if (expected_rows.size() == 0) begin
      $error("row taken (%s) that the model did not produce", when);
      errors++;
      return;
    end
    want = expected_rows[0];
    if (with_meta && (row_strip != 6'(want.strip) || row_index != 10'(want.row)
        || row_first != want.first || row_last != want.last)) begin
      $error("row meta: got s %0d r %0d first %b last %b, expected s %0d r %0d first %b last %b",
             row_strip, row_index, row_first, row_last, want.strip, want.row, want.first, want.last);
      errors++;
    end
    if (with_meta && row_first && row_cfg != cfg_list[want.frame]) begin
      $error("row_cfg of frame %0d differs from its configuration", want.frame);
      errors++;
    end
    for (int beat = 0; beat < BANK_WORDS; beat++) begin
      if (bank_mirror[bank][beat] !== want.data[beat]) begin
        $error("%s, frame %0d s %0d r %0d beat %0d: bank holds %h, expected %h", when,
               want.frame, want.strip, want.row, beat, bank_mirror[bank][beat], want.data[beat]);
        errors++;
        break;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_write_en[bank]) begin
        if (row_busy && busy_bank == bank) begin
          $error("bank %0d written while its row is read", bank);
          errors++;
        end
        bank_mirror[bank][bank_write_addr] = bank_write_data;
      end
    end
    if (!rst_n) begin
      row_take     <= 1'b0;
      bank_release <= 2'b00;
      row_busy      = 0;
    end else begin
      if (u_dut.frame_open) begin
        frames_opened++;
        cfg_live <= cfg_list[frames_opened + 1];
      end
      for (int kind = 0; kind < 4; kind++) begin
        if (error_events[kind]) begin
          seen_errors[kind]++;
        end
      end

      // Pulses last one cycle
      bank_release <= 2'b00;
      row_take     <= 1'b0;
      if (row_take) begin
        check_row(int'(row_bank), 1'b1, "take");
        row_busy   = 1;
        busy_bank  = int'(row_bank);
        release_at = cycle + ($urandom % period_cycles);
      end else if (row_busy && cycle >= release_at) begin
        // The rows are checked again at the end of the period
        check_row(busy_bank, 1'b0, "release");
        void'(expected_rows.pop_front());
        rows_checked++;
        bank_release[busy_bank] <= 1'b1;
        row_busy = 0;
      end
      if (row_valid && !row_busy && !row_take && ($urandom % 100) < take_percent) begin
        row_take <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready rules
  // ---------------------------------------------------------------------------

  logic cfg_valid_seen;

  always @(posedge clk) begin
    cfg_valid_seen <= cfg_valid;
    if (rst_n && vol_ready && !cfg_valid_seen) begin
      $error("vol_ready without a configuration");
      errors++;
    end
    if (rst_n && vol_ready && u_dut.padding_q) begin
      $error("vol_ready while padding");
      errors++;
    end
    if (rst_n && vol_ready && u_dut.bank_busy_q == 2'b11) begin
      $error("vol_ready with both banks full");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((send_index < sent.size() || busy || expected_rows.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("stream did not drain: sent %0d of %0d, %0d rows left", send_index, sent.size(),
             expected_rows.size());
      errors++;
    end
  endtask

  function automatic void check_counts(string phase);
    string names[4] = '{"EARLY_START", "EARLY_LAST", "MISSING_LAST", "NO_START"};
    $display("%s: events %0d %0d %0d %0d (early start, early last, missing last, no start)",
             phase, seen_errors[0], seen_errors[1], seen_errors[2], seen_errors[3]);
    for (int kind = 0; kind < 4; kind++) begin
      if (seen_errors[kind] != model_errors[kind]) begin
        $error("%s: %0d %s events, expected %0d", phase, seen_errors[kind], names[kind],
               model_errors[kind]);
        errors++;
      end
    end
  endfunction

  initial begin
    cvf_cfg_t first_cfg;

    // Frame sizes: (W, H) with N = 162 S H
    cfg_list.push_back(make_cfg(30, 2, 1));     // 0  normal
    cfg_list.push_back(make_cfg(5, 3, 2));      // 1  normal
    cfg_list.push_back(make_cfg(45, 1, 3));     // 2  early start
    cfg_list.push_back(make_cfg(22, 2, 4));     // 3  normal
    cfg_list.push_back(make_cfg(23, 1, 5));     // 4  early last, then loose beats
    cfg_list.push_back(make_cfg(30, 2, 6));     // 5  missing last
    cfg_list.push_back(make_cfg(1, 1, 7));      // 6  early start with vol_last
    cfg_list.push_back(make_cfg(16, 2, 8));     // 7  starts on that beat: early last at beat 0
    cfg_list.push_back(make_cfg(44, 1, 9));     // 8  early start on beat N-1
    cfg_list.push_back(make_cfg(67, 1, 10));    // 9  normal, 4 strips
    cfg_list.push_back(make_cfg(22, 1, 11));    // 10 frame cut by the reset
    cfg_list.push_back(make_cfg(25, 2, 12));    // 11 normal after the reset
    cfg_list.push_back(make_cfg(12, 1, 13));    // 12 spare
    cfg_list.push_back(make_cfg(12, 1, 14));    // 13 spare

    add_loose(3);
    add_frame(beats_of(cfg_list[0]), beats_of(cfg_list[0]) - 1, 1'b1);
    add_frame(beats_of(cfg_list[1]), beats_of(cfg_list[1]) - 1, 1'b1);
    add_frame(200, -1, 1'b1);
    add_frame(beats_of(cfg_list[3]), beats_of(cfg_list[3]) - 1, 1'b1);
    add_frame(100, 99, 1'b1);
    add_loose(4);
    add_frame(beats_of(cfg_list[5]), -1, 1'b1);
    add_frame(7, -1, 1'b1);
    sent.push_back('{data: random_data(), start: 1'b1, last: 1'b1});
    add_loose(2);
    add_frame(beats_of(cfg_list[8]) - 1, -1, 1'b1);
    add_frame(beats_of(cfg_list[9]), beats_of(cfg_list[9]) - 1, 1'b1);

    first_cfg = cfg_list[0];
    cfg_live  = first_cfg;

    // No configuration yet: vol_ready must stay low
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    if (transferred != 0) begin
      $error("beats taken before the configuration was valid");
      errors++;
    end
    cfg_valid <= 1'b1;

    // Phase 1: framing cases with varying stream and sequencer speed
    for (int step = 0; step < 40; step++) begin
      valid_percent = (step % 3 == 0) ? 100 : 40 + 20 * (step % 3);
      take_percent  = (step % 4 == 0) ? 100 : 20;
      period_cycles = (step % 5 == 0) ? 1 : 300;
      repeat (500) @(posedge clk);
    end
    wait_drained(200000);
    check_counts("phase 1");

    // Phase 2: reset in the middle of a frame; the rest of it is discarded
    add_frame(beats_of(cfg_list[10]), beats_of(cfg_list[10]) - 1, 1'b1);
    add_frame(beats_of(cfg_list[11]), beats_of(cfg_list[11]) - 1, 1'b1);
    valid_percent = 100;
    while (!(u_dut.frame_active_q && u_dut.beat_q == 8'd90)) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (vol_ready !== 1'b0) begin
      $error("vol_ready not cleared by the reset");
      errors++;
    end
    repeat (4) @(posedge clk);
    // The model drops the frame and the queued rows with the reset
    expected_rows.delete();
    model_in_frame = 0;
    model_frame    = frames_opened;
    for (int kind = 0; kind < 4; kind++) begin
      model_errors[kind] = 0;
      seen_errors[kind]  = 0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_drained(200000);
    check_counts("phase 2");
    if (model_errors[3] == 0) begin
      $error("phase 2: the rest of the cut frame was not discarded");
      errors++;
    end

    $display("tb_cvf_loader: %0d beats, %0d frames, %0d rows checked, %0d errors",
             transferred, frames_opened + 1, rows_checked, errors);
    if (errors != 0) begin
      $fatal(1, "tb_cvf_loader failed");
    end
    $finish;
  end

endmodule
