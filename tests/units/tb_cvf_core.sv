// -----------------------------------------------------------------------------
// tb_cvf_core.sv    core pipeline testbench against a behavioural reference
// -----------------------------------------------------------------------------

module tb_cvf_core;

  import cvf_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, reset and the block
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         vol_valid = 1'b0;
  logic [127:0] vol_data = '0;
  logic         vol_start = 1'b0;
  logic         vol_last = 1'b0;
  logic         vol_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [3:0]   res_keep;
  logic         res_start;
  logic         res_last;
  logic         res_ready = 1'b0;
  logic [7:0]   scan_out;

  always #5 clk = ~clk;
  always #37 pclk = ~pclk;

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

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------

  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    if (shift >= 40) begin
      return 0;
    end
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      return quotient + 1;
    end
    if (remainder < half) begin
      return quotient;
    end
    return quotient + (quotient & 1);
  endfunction

  function automatic int sat8(input longint value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return int'(value);
  endfunction

  typedef struct {
    int width;
    int height;
    int weight1 [9];
    int weight2 [9];
    int shift1;
    int scale2;
    int shift2;
  } frame_cfg_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        start;
    logic        last;
  } beat_t;

  beat_t  expected [$];
  int     beats_seen;
  int     errors;
  int     stall_percent;
  int     gap_percent;

  // Costs of one frame, indexed [row][column][displacement]
  int cost [][][];

  task automatic reference(input frame_cfg_t cfg);
    int pass1 [][][];
    int strips;
    pass1 = new[cfg.height];
    for (int r = 0; r < cfg.height; r++) begin
      pass1[r] = new[cfg.width];
      for (int x = 0; x < cfg.width; x++) begin
        pass1[r][x] = new[81];
        for (int d = 0; d < 81; d++) begin
          longint sum;
          sum = 0;
          for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
              int dv;
              int du;
              dv = d / 9 + i - 1;
              du = d % 9 + j - 1;
              if (dv >= 0 && dv <= 8 && du >= 0 && du <= 8) begin
                sum += cfg.weight1[3*i+j] * cost[r][x][9*dv+du];
              end
            end
          end
          pass1[r][x][d] = sat8(rne(sum, cfg.shift1));
        end
      end
    end

    strips = (cfg.width + 21) / 22;
    for (int s = 0; s < strips; s++) begin
      int count;
      count = cfg.width - 22 * s;
      if (count > 22) begin
        count = 22;
      end
      for (int r = 0; r < cfg.height; r++) begin
        for (int d = 0; d < 81; d++) begin
          beat_t beat;
          int    slot;
          slot = 0;
          beat = '{data: '0, keep: '0, start: 1'b0, last: 1'b0};
          for (int q = 1; q <= count; q++) begin
            int     x;
            longint sum;
            sum = 0;
            x   = 22 * s - 1 + q;
            for (int i = 0; i < 3; i++) begin
              for (int j = 0; j < 3; j++) begin
                int rr;
                int xx;
                rr = r + i - 1;
                xx = x + j - 1;
                if (rr >= 0 && rr < cfg.height && xx >= 0 && xx < cfg.width) begin
                  sum += cfg.weight2[3*i+j] * pass1[rr][xx][d];
                end
              end
            end
            beat.data[8*slot +: 8] = 8'(sat8(rne(sum * cfg.scale2, cfg.shift2)));
            beat.keep[slot]        = 1'b1;
            beat.start             = beat.start | (s == 0 && r == 0 && d == 0 && q == 1);
            beat.last              = s == strips - 1 && r == cfg.height - 1 && d == 80 && q == count;
            slot++;
            if (slot == 4 || q == count) begin
              expected.push_back(beat);
              slot = 0;
              beat = '{data: '0, keep: '0, start: 1'b0, last: 1'b0};
            end
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge pclk);
    end
    read_data = prdata;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  function automatic logic [31:0] pack_weights(input int weight [9], input int first, input int count);
    logic [31:0] word;
    word = '0;
    for (int n = 0; n < count; n++) begin
      word[8*n +: 8] = 8'(weight[first + n]);
    end
    return word;
  endfunction

  task automatic configure(input frame_cfg_t cfg);
    logic [31:0] status;
    apb_write(12'h010, {6'd0, 10'(cfg.height - 1), 6'd0, 10'(cfg.width - 1)});
    apb_write(12'h014, {18'd0, 6'(cfg.shift2), 3'd0, 5'(cfg.shift1)});
    apb_write(12'h018, {16'd0, 16'(cfg.scale2)});
    apb_write(12'h020, pack_weights(cfg.weight1, 0, 4));
    apb_write(12'h024, pack_weights(cfg.weight1, 4, 4));
    apb_write(12'h028, pack_weights(cfg.weight1, 8, 1));
    apb_write(12'h030, pack_weights(cfg.weight2, 0, 4));
    apb_write(12'h034, pack_weights(cfg.weight2, 4, 4));
    apb_write(12'h038, pack_weights(cfg.weight2, 8, 1));
    apb_write(12'h004, 32'd1);
    do begin
      apb_access(1'b0, 12'h008, 32'd0, status);
    end while (status[0] !== 1'b0 || status[2] !== 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Volume stream
  // ---------------------------------------------------------------------------

  task automatic send_frame(input frame_cfg_t cfg);
    int strips;
    int beat_count;
    int total;
    strips = (cfg.width + 21) / 22;
    total  = 162 * strips * cfg.height;
    beat_count = 0;
    @(negedge clk);
    for (int s = 0; s < strips; s++) begin
      for (int r = 0; r < cfg.height; r++) begin
        for (int b = 0; b < 162; b++) begin
          logic [127:0] data;
          data = {$urandom, $urandom, $urandom, $urandom};
          for (int byte_index = 0; byte_index < 16; byte_index++) begin
            int q;
            int x;
            q = (b % 2 == 0) ? byte_index : 16 + byte_index;
            x = 22 * s - 1 + q;
            if (q < 24 && x >= 0 && x < cfg.width) begin
              data[8*byte_index +: 8] = 8'(cost[r][x][b / 2]);
            end
          end
          while ($urandom_range(99) < gap_percent) begin
            vol_valid = 1'b0;
            @(negedge clk);
          end
          vol_valid = 1'b1;
          vol_data  = data;
          vol_start = beat_count == 0;
          vol_last  = beat_count == total - 1;
          while (!vol_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          beat_count++;
        end
      end
    end
    vol_valid = 1'b0;
    vol_start = 1'b0;
    vol_last  = 1'b0;
  endtask

  function automatic frame_cfg_t random_cfg(input int width, input int height);
    frame_cfg_t cfg;
    cfg.width  = width;
    cfg.height = height;
    for (int t = 0; t < 9; t++) begin
      cfg.weight1[t] = $urandom_range(255) - 128;
      cfg.weight2[t] = $urandom_range(255) - 128;
    end
    cfg.shift1 = $urandom_range(12, 6);
    cfg.scale2 = $urandom_range(65535);
    cfg.shift2 = $urandom_range(26, 16);
    return cfg;
  endfunction

  task automatic make_costs(input frame_cfg_t cfg);
    cost = new[cfg.height];
    for (int r = 0; r < cfg.height; r++) begin
      cost[r] = new[cfg.width];
      for (int x = 0; x < cfg.width; x++) begin
        cost[r][x] = new[81];
        for (int d = 0; d < 81; d++) begin
          cost[r][x][d] = $urandom_range(255) - 128;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result stream
  // ---------------------------------------------------------------------------

  // Both sides are sampled and driven at falling edges, where the block's
  // outputs are stable; a beat seen here transfers at the next rising edge.
  always @(negedge clk) begin
    res_ready = $urandom_range(99) >= stall_percent;
    if (res_valid && res_ready) begin
      beat_t want;
      if (expected.size() == 0) begin
        $display("tb_cvf_core: unexpected beat %h", res_data);
        errors++;
      end else begin
        want = expected.pop_front();
        if (res_keep != want.keep || res_start != want.start || res_last != want.last
            || (res_data & {{8{res_keep[3]}}, {8{res_keep[2]}}, {8{res_keep[1]}}, {8{res_keep[0]}}})
               != want.data) begin
          if (errors < 10) begin
            $display("tb_cvf_core: beat %0d got %h keep %b start %b last %b, want %h keep %b start %b last %b",
                     beats_seen, res_data, res_keep, res_start, res_last,
                     want.data, want.keep, want.start, want.last);
          end
          errors++;
        end
      end
      beats_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    frame_cfg_t frames [$];
    int seed;
    int timeout;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    void'($urandom(seed));
    errors     = 0;
    beats_seen = 0;

    // Two strips with a partial one, a single narrow row, then a three-strip frame
    frames.push_back(random_cfg(30, 4));
    frames.push_back(random_cfg(13, 1));
    frames.push_back(random_cfg(50, 3));
    frames[1].shift1 = 0;
    frames[2].scale2 = 1;
    frames[2].shift2 = 0;

    // Identity filters, where a result is its own cost
    if ($test$plusargs("identity")) begin
      foreach (frames[f]) begin
        frames[f].weight1 = '{0, 0, 0, 0, 1, 0, 0, 0, 0};
        frames[f].weight2 = '{0, 0, 0, 0, 1, 0, 0, 0, 0};
        frames[f].shift1  = 0;
        frames[f].scale2  = 1;
        frames[f].shift2  = 0;
      end
    end

    // Both resets last longer than four cycles of their own clocks
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;

    foreach (frames[f]) begin
      configure(frames[f]);
      make_costs(frames[f]);
      reference(frames[f]);
      send_frame(frames[f]);
    end

    timeout = 0;
    while (expected.size() != 0 && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      $display("tb_cvf_core: %0d beats missing", expected.size());
      errors++;
    end
    $display("tb_cvf_core: LANES %0d, %0d beats, %0d errors", LANES, beats_seen, errors);
    $finish;
  end

endmodule
