// -----------------------------------------------------------------------------
// cvf_tb_sink.sv    result stream sink and handshake checks
// -----------------------------------------------------------------------------

module cvf_tb_sink
  import cvf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic [3:0]  res_keep,
  input  logic        res_start,
  input  logic        res_last,
  output logic        res_ready
);

  typedef enum int {ALWAYS, RANDOM, AFTER_VALID, BURSTS} mode_t;

  // Settings
  mode_t mode          = ALWAYS;
  int    ready_percent = 50;
  int    delay_max     = 3;
  bit    armed         = 0;

  cvf_tb_random rnd = new(1, 2);

  int unsigned cycle  = 0;
  int          errors = 0;

  initial res_ready = 1;

  function void report(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR %0t cycle %0d sink: %s", $realtime, cycle, text);
  endfunction

  function void configure(int unsigned seed, mode_t new_mode, int percent);
    rnd.reseed(seed, 22);
    mode          = new_mode;
    ready_percent = percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake checks
  // ---------------------------------------------------------------------------

  logic        waiting     = 0;
  logic [37:0] waiting_beat = '0;
  logic        rst_before  = 0;

  // The clear may reach the port flop up to 400 ps after rst_n falls.
  real reset_fall = 0.0;

  always @(negedge rst_n)
    reset_fall = $realtime;

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    rst_before <= rst_n;
    if (armed && !rst_n && res_valid && $realtime - reset_fall >= 0.4)
      report("res_valid is 1 at an edge while rst_n is asserted");
    if (armed && rst_n && rst_before && waiting) begin
      if (!res_valid)
        report("res_valid fell before the beat was taken");
      else if ({res_last, res_start, res_keep, res_data} != waiting_beat)
        report($sformatf("beat changed while waiting: %h, then %h",
                         waiting_beat, {res_last, res_start, res_keep, res_data}));
    end
    waiting      <= rst_n && res_valid && !res_ready;
    waiting_beat <= {res_last, res_start, res_keep, res_data};
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  int delay = 0;
  int burst = 0;

  always @(posedge clk) begin
    case (mode)
      ALWAYS:
        res_ready <= 1;
      RANDOM:
        res_ready <= rnd.chance(ready_percent);
      AFTER_VALID: begin
        // ready rises only after valid is seen, and falls after each beat
        if (res_valid && res_ready) begin
          res_ready <= 0;
          delay     <= rnd.range(0, delay_max);
        end else if (res_valid && !res_ready) begin
          if (delay == 0)
            res_ready <= 1;
          else
            delay <= delay - 1;
        end else begin
          res_ready <= 0;
        end
      end
      BURSTS: begin
        if (burst == 0) begin
          res_ready <= !res_ready;
          burst     <= res_ready ? rnd.range(1, 60) : rnd.range(1, 40);
        end else begin
          burst <= burst - 1;
        end
      end
    endcase
  end

endmodule
