// -----------------------------------------------------------------------------
// cvf_slice_window.sv    nine cost slices and lane operand select
// -----------------------------------------------------------------------------

module cvf_slice_window
  import cvf_pkg::*;
#(
  parameter int SINKS = 19
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SINKS-1:0]                    advance,

  input  logic [$clog2(STRIP_POS/LANES)-1:0]  p1_cycle,
  input  logic                                p1_read_valid,
  input  logic [8:0]                          p1_read_slot,
  input  logic                                p1_read_half,
  input  logic                                p1_read_bank,

  input  logic [127:0]                        bank_a_data,
  input  logic [127:0]                        bank_b_data,

  output logic [LANES-1:0][TAPS-1:0][7:0]     operand,

  input  logic [31:0]                         stamp,
  output logic [LANES-1:0][31:0]              operand_stamp
);

  localparam int T           = STRIP_POS / LANES;
  localparam int CYCLE_BITS  = $clog2(T);
  localparam int FANOUT      = 24;
  localparam int BANK_COPIES = (128 + FANOUT - 1) / FANOUT;

  // Select copies per lane: three for the slot groups, one for the read data
  localparam int SELECT_COPIES = 4;

  // Advance sinks
  localparam int SINK_CONTROL = 0;
  localparam int SINK_SLOT    = 1;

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
  // Read data select and lane selects, one cycle after the sequencer
  // ---------------------------------------------------------------------------

  logic                                    control_clk;
  logic [8:0]                              write_low_q;
  logic [8:0]                              write_high_q;
  logic [BANK_COPIES-1:0]                  bank_q;
  logic [LANES-1:0][SELECT_COPIES-1:0][T-1:0] select_q;
  logic [LANES-1:0][8:0]                   bypass_q;

  cvf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance[SINK_CONTROL] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_low_q  <= '0;
      write_high_q <= '0;
    end else begin
      write_low_q  <= {9{p1_read_valid & ~p1_read_half}} & p1_read_slot;
      write_high_q <= {9{p1_read_valid & p1_read_half}} & p1_read_slot;
    end
  end

  logic [T-1:0]          cycle_select;
  logic [LANES-1:0][8:0] bypass_next;

  always_comb begin
    for (int k = 0; k < T; k++) begin
      cycle_select[k] = p1_cycle == CYCLE_BITS'(k);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic upper;
      upper = 1'b0;
      for (int k = 0; k < T; k++) begin
        if (position(lane, k) >= 16) begin
          upper = upper | cycle_select[k];
        end
      end
      bypass_next[lane] = {9{p1_read_valid & (p1_read_half == upper)}} & p1_read_slot;
    end
  end

  always_ff @(posedge control_clk) begin
    bank_q   <= {BANK_COPIES{p1_read_bank}};
    for (int lane = 0; lane < LANES; lane++) begin
      select_q[lane] <= {SELECT_COPIES{cycle_select}};
    end
    bypass_q <= bypass_next;
  end

  logic [127:0]     read_data;
  logic [15:0][7:0] read_bytes;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      read_data[bit_index] = bank_q[bit_index / FANOUT] ? bank_b_data[bit_index] : bank_a_data[bit_index];
    end
  end

  assign read_bytes = read_data;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // A slot half is written one cycle after its read, from the read data.
  logic [TAPS-1:0][STRIP_POS-1:0][7:0] slot_data;

  for (genvar slot = 0; slot < TAPS; slot++) begin : g_slot
    logic            low_clk;
    logic            high_clk;
    logic [15:0][7:0] low_q;
    logic [7:0][7:0]  high_q;

    cvf_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (advance[SINK_SLOT + slot] & write_low_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    cvf_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (advance[SINK_SLOT + TAPS + slot] & write_high_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= read_data;
    end

    always_ff @(posedge high_clk) begin
      high_q <= read_data[63:0];
    end

    assign slot_data[slot] = {high_q, low_q};
  end

  // ---------------------------------------------------------------------------
  // Lane operands
  // ---------------------------------------------------------------------------

  // Lane i in cycle k takes position Lk + i of every slot, or the read data
  // where that slot half is being read in this cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] read_byte;
      read_byte = 8'h00;
      for (int k = 0; k < T; k++) begin
        read_byte = read_byte
                  | ({8{select_q[lane][3][k]}} & read_bytes[position(lane, k) % 16]);
      end
      for (int slot = 0; slot < TAPS; slot++) begin
        logic [7:0] slot_byte;
        slot_byte = 8'h00;
        for (int k = 0; k < T; k++) begin
          slot_byte = slot_byte
                    | ({8{select_q[lane][slot / 3][k]}} & slot_data[slot][position(lane, k)]);
        end
        operand[lane][slot] = bypass_q[lane][slot] ? read_byte : slot_byte;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read stamps
  // ---------------------------------------------------------------------------

  // Advancing cycle of the read that last filled each slot half
  logic [TAPS-1:0][1:0][31:0] slot_stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stamp_q <= '0;
    end else if (advance[SINK_CONTROL]) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        if (write_low_q[slot]) begin
          slot_stamp_q[slot][0] <= stamp;
        end
        if (write_high_q[slot]) begin
          slot_stamp_q[slot][1] <= stamp;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic upper;
      upper = 1'b0;
      for (int k = 0; k < T; k++) begin
        if (select_q[lane][0][k] && position(lane, k) >= 16) begin
          upper = 1'b1;
        end
      end
      operand_stamp[lane] = 32'd0;
      for (int slot = 0; slot < TAPS; slot++) begin
        if (slot_stamp_q[slot][upper] > operand_stamp[lane]) begin
          operand_stamp[lane] = slot_stamp_q[slot][upper];
        end
      end
      if (bypass_q[lane] != '0) begin
        operand_stamp[lane] = stamp;
      end
    end
  end

endmodule
