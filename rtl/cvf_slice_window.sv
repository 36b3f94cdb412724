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
  input  logic [1:0]                          p1_read_bank,

  input  logic [127:0]                        bank_a_data,
  input  logic [127:0]                        bank_b_data,

  output logic [LANES-1:0][TAPS-1:0][7:0]     operand,

  input  logic [31:0]                         stamp,
  output logic [LANES-1:0][31:0]              operand_stamp
);

  localparam int T           = STRIP_POS / LANES;
  localparam int CYCLE_BITS  = $clog2(T);
  localparam int BANK_BITS   = 6;
  localparam int BANK_COPIES = (128 + BANK_BITS - 1) / BANK_BITS;

  // Slots that share one copy of a lane's cycle select
  localparam int GROUP_SLOTS = 2;
  localparam int GROUPS      = (TAPS + GROUP_SLOTS - 1) / GROUP_SLOTS;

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

  // The same as a table, for the logic that runs every cycle
  function automatic logic [LANES-1:0][T-1:0][4:0] positions();
    logic [LANES-1:0][T-1:0][4:0] table_value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < T; k++) begin
        table_value[lane][k] = 5'(position(lane, k));
      end
    end
    return table_value;
  endfunction

  localparam logic [LANES-1:0][T-1:0][4:0] POSITION = positions();

  // Cycles of a computing step in which the schedule reads the half that
  // holds the lane's position, so that the lane takes it from the bank, and
  // the bytes of the bank word that the lane can take in them
  function automatic logic [LANES-1:0][T-1:0] bypass_cycles();
    logic [LANES-1:0][T-1:0] cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < T; k++) begin
        if (position(lane, k) < 16) begin
          cycles[lane][k] = k == T - 2 || k == T - 1 || k == 0
                         || (k >= H0_AGAIN_FIRST && k < H0_AGAIN_FIRST + 3);
        end else begin
          cycles[lane][k] = k >= H1_READ_FIRST && k < H1_READ_FIRST + 3;
        end
      end
    end
    return cycles;
  endfunction

  localparam logic [LANES-1:0][T-1:0] BYPASS_CYCLES = bypass_cycles();

  function automatic logic [LANES-1:0][15:0] bypass_bytes();
    logic [LANES-1:0][15:0] bytes;
    bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < T; k++) begin
        if (BYPASS_CYCLES[lane][k]) begin
          bytes[lane][position(lane, k) % 16] = 1'b1;
        end
      end
    end
    return bytes;
  endfunction

  localparam logic [LANES-1:0][15:0] BYPASS_BYTES = bypass_bytes();

  // ---------------------------------------------------------------------------
  // Slot writes and lane selects, one cycle after the sequencer
  // ---------------------------------------------------------------------------

  logic                                control_clk;
  logic [8:0]                          write_low_q;
  logic [8:0]                          write_high_q;
  logic [BANK_COPIES-1:0]              bank_q;
  logic [LANES-1:0][GROUPS-1:0][T-1:0] select_q;
  logic [LANES-1:0][TAPS-1:0][1:0]     bypass_q;
  logic [LANES-1:0][TAPS-1:0]          keep_q;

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

  // A lane bypasses a slot where the read of this cycle fills the slot's half
  // that holds the lane's position. The preload step computes nothing, so its
  // reads outside the schedule's cycles are not bypassed.
  logic [T-1:0]               cycle_select;
  logic [LANES-1:0]           bypass_next;
  logic [LANES-1:0][15:0]     byte_next;

  always_comb begin
    for (int k = 0; k < T; k++) begin
      cycle_select[k] = p1_cycle == CYCLE_BITS'(k);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bypass_next[lane] = 1'b0;
      byte_next[lane]   = '0;
      for (int k = 0; k < T; k++) begin
        if (BYPASS_CYCLES[lane][k]) begin
          logic now;
          now = cycle_select[k] & p1_read_valid & (p1_read_half == POSITION[lane][k][4]);
          bypass_next[lane]                       = bypass_next[lane] | now;
          byte_next[lane][POSITION[lane][k][3:0]] = byte_next[lane][POSITION[lane][k][3:0]] | now;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    // The bank flag comes twice, each copy loading half of these.
    for (int copy = 0; copy < BANK_COPIES; copy++) begin
      bank_q[copy] <= p1_read_bank[copy % 2];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      select_q[lane] <= {GROUPS{cycle_select}};
      for (int slot = 0; slot < TAPS; slot++) begin
        bypass_q[lane][slot] <= {2{bypass_next[lane] & p1_read_slot[slot]}};
      end
      keep_q[lane]   <= ~({TAPS{bypass_next[lane]}} & p1_read_slot);
    end
  end

  // One-hot pick of the bank byte that each lane takes, with a flop only for
  // the banks and bytes that the schedule can give it, and a copy for each
  // group of slots
  logic [LANES-1:0][GROUPS-1:0][1:0][15:0] pick_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_pick_group
      for (genvar bank = 0; bank < 2; bank++) begin : g_pick_bank
        for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_pick_byte
          if (BYPASS_BYTES[lane][byte_index]) begin : g_flop
            always_ff @(posedge control_clk) begin
              pick_q[lane][group][bank][byte_index] <= byte_next[lane][byte_index]
                                                     & (p1_read_bank[1] == 1'(bank));
            end
          end
        end
      end
    end
  end

  // Bank data for the slots, and the byte of each lane straight from the banks
  logic [127:0]                      read_data;
  logic [1:0][15:0][7:0]             bank_bytes;
  logic [LANES-1:0][GROUPS-1:0][7:0] lane_byte;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      read_data[bit_index] = bank_q[bit_index / BANK_BITS] ? bank_b_data[bit_index] : bank_a_data[bit_index];
    end
  end

  assign bank_bytes = {bank_b_data, bank_a_data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_byte
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      always_comb begin
        lane_byte[lane][group] = 8'h00;
        for (int bank = 0; bank < 2; bank++) begin
          for (int byte_index = 0; byte_index < 16; byte_index++) begin
            if (BYPASS_BYTES[lane][byte_index]) begin
              lane_byte[lane][group] = lane_byte[lane][group]
                                     | ({8{pick_q[lane][group][bank][byte_index]}} & bank_bytes[bank][byte_index]);
            end
          end
        end
      end
    end
  end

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

  // Lane i in cycle k takes position Lk + i of every slot, or its bank byte
  // where that slot half is being read in this cycle. The bank data passes
  // the pick and this choice on its way to the Booth rows. The bypass flag is
  // held twice, once for each half of the byte, to keep its load small.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand_lane
    for (genvar slot = 0; slot < TAPS; slot++) begin : g_operand_slot
      logic [7:0] slot_byte;

      always_comb begin
        slot_byte = 8'h00;
        for (int k = 0; k < T; k++) begin
          slot_byte = slot_byte
                    | ({8{select_q[lane][slot / GROUP_SLOTS][k]}} & slot_data[slot][POSITION[lane][k]]);
        end
      end

      assign operand[lane][slot] = ({{4{bypass_q[lane][slot][1]}}, {4{bypass_q[lane][slot][0]}}}
                                    & lane_byte[lane][slot / GROUP_SLOTS])
                                 | ({8{keep_q[lane][slot]}} & slot_byte);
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
        if (select_q[lane][0][k] && POSITION[lane][k][4]) begin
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
