// -----------------------------------------------------------------------------
// cvf_xbar.sv    line-word assembly and line SRAM write
// -----------------------------------------------------------------------------

module cvf_xbar
  import cvf_pkg::*;
#(
  parameter int SINKS = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [SINKS-1:0]                   advance,
  input  logic                               gate_advance,

  input  logic                               p1_valid,
  input  logic [$clog2(STRIP_POS/LANES)-1:0] p1_cycle,
  input  logic                               p1_write_valid,
  input  logic [7:0]                         p1_write_addr,
  input  logic [3:0]                         p1_write_line,

  input  logic [LANES-1:0][7:0]              result,

  output logic [3:0]                         line_write_en,
  output logic [3:0]                         line_write_next,
  output logic [7:0]                         line_write_addr,
  output logic [63:0]                        line_write_data,

  // The lane results of a valid token leave rank A in this cycle
  output logic                               entry_valid,

  input  logic [31:0]                        stamp,
  input  logic [LANES-1:0][31:0]             result_stamp
);

  localparam int T          = STRIP_POS / LANES;
  localparam int CYCLE_BITS = $clog2(T);

  // Advance sinks
  localparam int SINK_TOKEN   = 0;
  localparam int SINK_COLLECT = 1;
  localparam int SINK_WRITE   = 2;

  // Position of lane i in cycle k
  function automatic int position(input int lane, input int cycle);
    int value;
    value = lane;
    for (int k = 0; k < cycle; k++) begin
      value += LANES;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Token beside the lane operands (a) and beside rank A (b)
  // ---------------------------------------------------------------------------

  logic                      token_clk;
  logic                      valid_a_q;
  logic [CYCLE_BITS-1:0]     cycle_a_q;
  logic                      write_a_q;
  logic [7:0]                addr_a_q;
  logic [3:0]                line_a_q;
  logic                      valid_b_q;
  logic                      write_b_q;
  logic [7:0]                addr_b_q;
  logic [3:0]                line_b_q;
  logic [7:0][LANES-1:0]     take_q;
  logic [7:0]                keep_q;
  logic [7:0][LANES-1:0]     write_take_q;
  logic [7:0]                write_keep_q;
  logic [7:0][LANES-1:0]     take_next;
  logic [7:0][LANES-1:0]     write_take_next;

  cvf_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (advance[SINK_TOKEN] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  // Byte j of a word comes from lane i where position Lk + i is 8g + j. The
  // word written in this cycle takes only its own bytes from the lanes; the
  // bytes of the next word that the same cycle produces go to the collect
  // register alone.
  always_comb begin
    take_next       = '0;
    write_take_next = '0;
    for (int k = 0; k < T; k++) begin
      int done_word;
      done_word = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (position(lane, k) % 8 == 7) begin
          done_word = position(lane, k) / 8;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (cycle_a_q == CYCLE_BITS'(k)) begin
          take_next[position(lane, k) % 8][lane] = 1'b1;
          if (position(lane, k) / 8 == done_word) begin
            write_take_next[position(lane, k) % 8][lane] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge token_clk) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      write_a_q <= 1'b0;
      valid_b_q <= 1'b0;
      write_b_q <= 1'b0;
    end else begin
      valid_a_q <= p1_valid;
      write_a_q <= p1_write_valid;
      valid_b_q <= valid_a_q;
      write_b_q <= write_a_q;
    end
  end

  always_ff @(posedge token_clk) begin
    cycle_a_q <= p1_cycle;
    addr_a_q  <= p1_write_addr;
    line_a_q  <= p1_write_line;
    addr_b_q  <= addr_a_q;
    line_b_q  <= line_a_q;
    take_q       <= take_next;
    write_take_q <= write_take_next;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      keep_q[byte_index]       <= take_next[byte_index] == '0;
      write_keep_q[byte_index] <= write_take_next[byte_index] == '0;
    end
  end

  assign entry_valid = valid_b_q & advance[SINK_TOKEN];

  // ---------------------------------------------------------------------------
  // Byte merge and collect registers
  // ---------------------------------------------------------------------------

  // The merged word goes to the SRAM pins without a register. Bytes of a word
  // that is not yet complete wait in the collect register.
  logic             collect_clk;
  logic [7:0][7:0]  collect_q;
  logic [7:0][7:0]  collect_next;
  logic [7:0][7:0]  merged;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      collect_next[byte_index] = {8{keep_q[byte_index]}} & collect_q[byte_index];
      merged[byte_index]       = {8{write_keep_q[byte_index]}} & collect_q[byte_index];
      for (int lane = 0; lane < LANES; lane++) begin
        collect_next[byte_index] = collect_next[byte_index]
                                 | ({8{take_q[byte_index][lane]}} & result[lane]);
        merged[byte_index]       = merged[byte_index]
                                 | ({8{write_take_q[byte_index][lane]}} & result[lane]);
      end
    end
  end

  cvf_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (advance[SINK_COLLECT] & valid_b_q),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_q <= collect_next;
  end

  // Lines written by the token in each stage
  logic [3:0] write_lines_a;
  logic [3:0] write_lines_b;

  assign write_lines_a = {4{write_a_q}} & line_a_q;
  assign write_lines_b = {4{write_b_q}} & line_b_q;

  assign line_write_en   = write_lines_b & {4{advance[SINK_WRITE]}};

  // Lines that can be written at the next edge, for the macro clock gates,
  // from the token stage that the token clock leaves in place
  assign line_write_next = gate_advance ? write_lines_a : write_lines_b;
  assign line_write_addr = addr_b_q;
  assign line_write_data = merged;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Read stamp of each byte: the newest bank read that fed it
  logic [7:0][31:0] collect_stamp_q;
  logic [7:0][31:0] collect_stamp_next;
  logic [31:0]      word_stamp;
  logic [31:0]      write_age;

  always_comb begin
    word_stamp = 32'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [31:0] byte_stamp;
      collect_stamp_next[byte_index] = collect_stamp_q[byte_index];
      byte_stamp                     = collect_stamp_q[byte_index];
      for (int lane = 0; lane < LANES; lane++) begin
        if (take_q[byte_index][lane]) begin
          collect_stamp_next[byte_index] = result_stamp[lane];
        end
        if (write_take_q[byte_index][lane]) begin
          byte_stamp = result_stamp[lane];
        end
      end
      if (byte_stamp > word_stamp) begin
        word_stamp = byte_stamp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_stamp_q <= '0;
    end else if (advance[SINK_COLLECT] && valid_b_q) begin
      collect_stamp_q <= collect_stamp_next;
    end
  end

  // The write edge is one advancing edge after this cycle.
  assign write_age = stamp + 32'd1 - word_stamp;

  a_nine_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    ##1 (~(write_b_q & advance[SINK_WRITE]) | (write_age <= 32'd9)))
    else $error("line word written %0d advancing cycles after its bank read", write_age);

endmodule
