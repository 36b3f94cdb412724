// -----------------------------------------------------------------------------
// cvf_sat_count.sv    per-frame saturation counts of both passes (release 1.2)
// -----------------------------------------------------------------------------

// Counts the entries whose rounded value lay outside -128..127 before the
// clamp: in pass 1 every entry of a valid token, in pass 2 the entries that
// the result stream carries. The lanes' range terms are registered first and
// tested a cycle later, so the counts run one cycle behind the lanes. sat2
// holds the pass-2 count of the last frame whose res_last beat was
// transferred and changes at the same edge as the frame counter. sat1 holds
// the last closed pass-1 count, which is that frame's once the frame counter
// has moved.
module cvf_sat_count
  import cvf_pkg::*;
#(
  parameter int WIDTH = 27
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   check_en,

  // Pass 1: the lanes' range terms, valid where a valid token leaves rank A,
  // and the first drain period of the sequencer
  input  logic                   p1_entry_valid,
  input  cvf_range_t [LANES-1:0] p1_range,
  input  logic                   p1_draining_first,

  // Pass 2: the lanes' range terms, the lanes that the stream carries, and
  // the frame's last token
  input  cvf_range_t [LANES-1:0] p2_range,
  input  logic [LANES-1:0]       p2_carried,
  input  logic                   p2_last_token,

  input  logic                   frame_done,

  output logic [WIDTH-1:0]       sat1,
  output logic [WIDTH-1:0]       sat2
);

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  // An entry that does not count leaves its terms at zero, which never
  // saturates.
  cvf_range_t [LANES-1:0] p1_range_q;
  cvf_range_t [LANES-1:0] p2_range_q;
  logic [LANES-1:0]       p1_flags;
  logic [LANES-1:0]       p2_flags;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !p1_entry_valid) begin
        p1_range_q[lane] <= '0;
      end else begin
        p1_range_q[lane] <= p1_range[lane];
      end
      if (!rst_n || !p2_carried[lane]) begin
        p2_range_q[lane] <= '0;
      end else begin
        p2_range_q[lane] <= p2_range[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      p1_flags[lane] = saturates(p1_range_q[lane]);
      p2_flags[lane] = saturates(p2_range_q[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 1
  // ---------------------------------------------------------------------------

  // A frame's pass-1 count closes where its second drain period starts: its
  // last token left rank A a drain period before, and the next frame's first
  // token comes a drain period later.
  logic             draining_q;
  logic             p1_close;
  logic [WIDTH-1:0] p1_total;
  logic [WIDTH-1:0] p1_closed_q;
  logic             p1_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
    end else begin
      draining_q <= p1_draining_first;
    end
  end

  assign p1_close = draining_q & ~p1_draining_first;

  cvf_sat_acc #(
    .WIDTH (WIDTH),
    .FLAGS (LANES)
  ) u_p1_acc (
    .clk   (clk),
    .rst_n (rst_n),
    .flags (p1_flags),
    .close (p1_close),
    .total (p1_total)
  );

  // The closed count is published as it stands. The APB side takes it only
  // once the frame counter has moved, and it holds until the next frame's
  // close, at least two row periods after this frame's last result beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_closed_q <= '0;
      p1_held_q   <= 1'b0;
    end else if (p1_close) begin
      p1_closed_q <= p1_total;
      p1_held_q   <= 1'b1;
    end else if (frame_done) begin
      p1_held_q   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 2
  // ---------------------------------------------------------------------------

  // The count closes at the frame's last result beat. No token of the next
  // frame reaches the stream before that beat is transferred.
  logic [WIDTH-1:0] p2_total;

  cvf_sat_acc #(
    .WIDTH (WIDTH),
    .FLAGS (LANES)
  ) u_p2_acc (
    .clk   (clk),
    .rst_n (rst_n),
    .flags (p2_flags),
    .close (frame_done),
    .total (p2_total)
  );

  // ---------------------------------------------------------------------------
  // Published counts
  // ---------------------------------------------------------------------------

  assign sat1 = p1_closed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat2 <= '0;
    end else if (frame_done) begin
      sat2 <= p2_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The frame attribution above rests on the pipeline's order: no token of
  // the next frame reaches the stream between a frame's last token and its
  // frame_done, no pass-1 token passes rank A around the close of a pass-1
  // count, and each frame_done publishes one closed pass-1 count. The checks
  // look only from the second edge after a reset, and never before the
  // first one, since the start state is arbitrary.
  logic checks_armed_q;
  logic p2_open_q;
  logic p1_entry_q;

  always_ff @(posedge clk) begin
    checks_armed_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_open_q  <= 1'b1;
      p1_entry_q <= 1'b0;
    end else begin
      p2_open_q  <= frame_done | (p2_open_q & ~p2_last_token);
      p1_entry_q <= p1_entry_valid;
    end
  end

  a_sat_p2_order: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    !p2_open_q |-> p2_carried == '0)
    else $error("pass-2 entry of the next frame taken before frame_done");

  a_sat_p1_quiet: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    p1_close |-> !p1_entry_valid && !p1_entry_q)
    else $error("pass-1 token passed rank A at the close of a pass-1 count");

  a_sat_p1_held: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    p1_close |-> !p1_held_q)
    else $error("pass-1 count closed again before the frame's last beat");

  a_sat_done: assert property (@(posedge clk) disable iff (!check_en || !checks_armed_q)
    frame_done |-> p1_held_q && !p1_close)
    else $error("frame_done without a closed pass-1 count");

endmodule
