// -----------------------------------------------------------------------------
// cvf_apb_regs.sv    APB register file, commit handshake and status
// -----------------------------------------------------------------------------

module cvf_apb_regs
  import cvf_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output cvf_cfg_t    cfg_live,
  output logic        cfg_valid,
  input  cvf_errors_t error_events,
  input  logic        core_busy,
  input  logic        frame_done,
  input  logic [26:0] sat1_core,
  input  logic [26:0] sat2_core
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_FRAMES    = 12'h00C;
  localparam logic [11:0] ADDR_VOL_SIZE  = 12'h010;
  localparam logic [11:0] ADDR_SHIFTS    = 12'h014;
  localparam logic [11:0] ADDR_SCALE2    = 12'h018;
  localparam logic [11:0] ADDR_WEIGHT1_0 = 12'h020;
  localparam logic [11:0] ADDR_WEIGHT1_1 = 12'h024;
  localparam logic [11:0] ADDR_WEIGHT1_2 = 12'h028;
  localparam logic [11:0] ADDR_WEIGHT2_0 = 12'h030;
  localparam logic [11:0] ADDR_WEIGHT2_1 = 12'h034;
  localparam logic [11:0] ADDR_WEIGHT2_2 = 12'h038;
  localparam logic [11:0] ADDR_SAT1      = 12'h040;
  localparam logic [11:0] ADDR_SAT2      = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4356_4631;

  // W = 960, H = 540, identity filters
  localparam cvf_cfg_t RESET_CFG = '{
    weight1: {8'd0, 8'd0, 8'd0, 8'd0, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0},
    weight2: {8'd0, 8'd0, 8'd0, 8'd0, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0},
    shift1:  '0,
    scale2:  16'd1,
    shift2:  '0,
    cols_m1: 10'd959,
    rows_m1: 10'd539
  };

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  logic        request_q;
  logic        copy_clear_q;
  cvf_cfg_t    copy_q;
  logic        ack_q;
  logic        ack_sync;
  logic        request_sync;
  logic        need_q;
  logic [6:0]  status_core;
  logic [6:0]  status_sync;
  logic [15:0] frames_gray_q;
  logic [15:0] frames_gray_sync;

  cvf_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  cvf_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (pclk),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  cvf_sync #(.WIDTH(7)) u_sync_status (
    .clk      (pclk),
    .async_in (status_core),
    .sync_out (status_sync)
  );

  cvf_sync #(.WIDTH(16)) u_sync_frames (
    .clk      (pclk),
    .async_in (frames_gray_q),
    .sync_out (frames_gray_sync)
  );

  // ---------------------------------------------------------------------------
  // APB decode
  // ---------------------------------------------------------------------------

  cvf_cfg_t    regs_q;
  logic        queued_q;
  logic        core_busy_sync;
  logic        configured_sync;
  cvf_errors_t errors_sync;
  logic        need_sync;
  logic        handshake;
  logic        pending;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic [15:0] frames_count;
  logic [26:0] sat1_q;
  logic [26:0] sat2_q;

  assign core_busy_sync  = status_sync[0];
  assign configured_sync = status_sync[1];
  assign errors_sync     = status_sync[5:2];
  assign need_sync       = status_sync[6];

  assign handshake = request_q | ack_sync;
  assign pending   = handshake | queued_q;

  // Gray to binary
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      frames_count[position] = ^(frames_gray_sync >> position);
    end
  end

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (paddr)
      ADDR_ID: begin
        read_only  = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = '0;
      end
      ADDR_STATUS: begin
        read_only  = 1'b1;
        read_value = {24'd0, errors_sync, 1'b0, configured_sync, core_busy_sync, pending};
      end
      ADDR_FRAMES: begin
        read_only  = 1'b1;
        read_value = {16'd0, frames_count};
      end
      ADDR_VOL_SIZE: begin
        read_value = {6'd0, regs_q.rows_m1, 6'd0, regs_q.cols_m1};
      end
      ADDR_SHIFTS: begin
        read_value = {18'd0, regs_q.shift2, 3'd0, regs_q.shift1};
      end
      ADDR_SCALE2: begin
        read_value = {16'd0, regs_q.scale2};
      end
      ADDR_WEIGHT1_0: begin
        read_value = {regs_q.weight1[3], regs_q.weight1[2], regs_q.weight1[1], regs_q.weight1[0]};
      end
      ADDR_WEIGHT1_1: begin
        read_value = {regs_q.weight1[7], regs_q.weight1[6], regs_q.weight1[5], regs_q.weight1[4]};
      end
      ADDR_WEIGHT1_2: begin
        read_value = {24'd0, regs_q.weight1[8]};
      end
      ADDR_WEIGHT2_0: begin
        read_value = {regs_q.weight2[3], regs_q.weight2[2], regs_q.weight2[1], regs_q.weight2[0]};
      end
      ADDR_WEIGHT2_1: begin
        read_value = {regs_q.weight2[7], regs_q.weight2[6], regs_q.weight2[5], regs_q.weight2[4]};
      end
      ADDR_WEIGHT2_2: begin
        read_value = {24'd0, regs_q.weight2[8]};
      end
      ADDR_SAT1: begin
        read_only  = 1'b1;
        read_value = {5'd0, sat1_q};
      end
      ADDR_SAT2: begin
        read_only  = 1'b1;
        read_value = {5'd0, sat2_q};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // APB transfer
  // ---------------------------------------------------------------------------

  logic access_done;
  logic write_done;
  logic commit_write;
  logic ready_next;

  assign access_done  = psel & penable & pready;
  assign write_done   = access_done & pwrite & mapped & ~read_only;
  assign commit_write = write_done & (paddr == ADDR_CTRL) & pwdata[0];

  assign ready_next = psel & ~access_done;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      pready <= 1'b0;
    end else begin
      pready <= ready_next;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pslverr <= 1'b0;
    end else begin
      pslverr <= ready_next & (~mapped | (pwrite & read_only));
    end
  end

  always_ff @(posedge pclk) begin
    prdata <= (psel && !pwrite && mapped) ? read_value : '0;
  end

  // ---------------------------------------------------------------------------
  // Saturation counts (release 1.2)
  // ---------------------------------------------------------------------------

  // The core publishes both counts at the edge where the frame counter moves,
  // and holds them for the whole next frame. Each step of the Gray count
  // flips its parity, so the synchronized count has moved where its parity
  // differs from that of the cycle before; the counts are then stable and
  // are taken. While the core holds no live set no frame runs, and they are
  // taken in every cycle. That brings the zero of a core reset across where
  // the parity does not change, which is why rst_n must last two pclk
  // cycles. The copies keep no reset, so an APB reset leaves them following
  // the frame count as FRAMES does.
  logic frames_parity_q;
  logic sat_take;

  assign sat_take = (^frames_gray_sync != frames_parity_q) | ~configured_sync;

  always_ff @(posedge pclk) begin
    frames_parity_q <= ^frames_gray_sync;
  end

  always_ff @(posedge pclk) begin
    if (sat_take) begin
      sat1_q <= sat1_core;
      sat2_q <= sat2_core;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      regs_q <= RESET_CFG;
    end else if (write_done) begin
      case (paddr)
        ADDR_VOL_SIZE: begin
          regs_q.cols_m1 <= pwdata[9:0];
          regs_q.rows_m1 <= pwdata[25:16];
        end
        ADDR_SHIFTS: begin
          regs_q.shift1 <= pwdata[4:0];
          regs_q.shift2 <= pwdata[13:8];
        end
        ADDR_SCALE2: begin
          regs_q.scale2 <= pwdata[15:0];
        end
        ADDR_WEIGHT1_0: begin
          regs_q.weight1[3:0] <= pwdata;
        end
        ADDR_WEIGHT1_1: begin
          regs_q.weight1[7:4] <= pwdata;
        end
        ADDR_WEIGHT1_2: begin
          regs_q.weight1[8] <= pwdata[7:0];
        end
        ADDR_WEIGHT2_0: begin
          regs_q.weight2[3:0] <= pwdata;
        end
        ADDR_WEIGHT2_1: begin
          regs_q.weight2[7:4] <= pwdata;
        end
        ADDR_WEIGHT2_2: begin
          regs_q.weight2[8] <= pwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Commit request
  // ---------------------------------------------------------------------------

  logic queued_clear_q;
  logic start;
  logic start_queued;
  logic remember;

  // A commit waits for the previous handshake to end. The core asks for one
  // by itself only while it holds no live set and is out of reset.
  assign start        = ~handshake & (queued_q | commit_write | need_sync);
  assign start_queued = ~handshake & queued_q;
  assign remember     = commit_write & pending;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      request_q <= ~ack_sync;
    end else begin
      request_q <= start;
    end
  end

  // One commit is remembered behind the running one
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      queued_q       <= 1'b0;
      queued_clear_q <= 1'b0;
    end else if (start_queued) begin
      queued_q       <= remember;
      queued_clear_q <= remember & pwdata[1];
    end else if (remember) begin
      queued_q       <= 1'b1;
      queued_clear_q <= queued_clear_q | pwdata[1];
    end
  end

  // The copy keeps no reset, so an APB reset never changes it under a
  // capture that the core may still make.
  always_ff @(posedge pclk) begin
    if (presetn_sync && start) begin
      copy_q       <= regs_q;
      copy_clear_q <= start_queued ? queued_clear_q : (commit_write & pwdata[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic        capture;
  cvf_errors_t errors_q;
  logic        busy_q;
  logic [15:0] frames_q;
  logic [15:0] frames_next;

  assign capture = request_sync & ~ack_q;

  // Acknowledge follows the synchronized request: four phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q     <= 1'b0;
      cfg_valid <= 1'b0;
      need_q    <= 1'b0;
    end else begin
      ack_q     <= request_sync;
      cfg_valid <= cfg_valid | capture;
      need_q    <= ~cfg_valid & ~capture;
    end
  end

  // The copy has been stable since before the request rose
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_live <= copy_q;
    end
  end

  // Sticky errors; an event in the capture cycle wins over CLEAR_ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else if (capture && copy_clear_q) begin
      errors_q <= error_events;
    end else begin
      errors_q <= errors_q | error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= core_busy;
    end
  end

  assign status_core = {need_q, errors_q, cfg_valid, busy_q};

  // Frame counter, passed on in Gray code
  assign frames_next = frames_q + {15'd0, frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_q      <= '0;
      frames_gray_q <= '0;
    end else begin
      frames_q      <= frames_next;
      frames_gray_q <= frames_next ^ (frames_next >> 1);
    end
  end

endmodule
