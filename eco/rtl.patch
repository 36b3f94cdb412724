--- a/rtl/cvf_apb_regs.sv
+++ b/rtl/cvf_apb_regs.sv
@@ -75,6 +75,10 @@
   logic [6:0]  status_sync;
   logic [15:0] frames_gray_q;
   logic [15:0] frames_gray_sync;
+  logic        core_configured_q;
+  logic        core_reset_q;
+  logic        core_reset_meta_n;
+  logic        core_reset_sync;
 
   cvf_sync #(.WIDTH(1)) u_sync_request (
     .clk      (clk),
@@ -148,7 +152,7 @@
       end
       ADDR_STATUS: begin
         read_only  = 1'b1;
-        read_value = {24'd0, errors_sync, 1'b0, configured_sync, core_busy_sync, pending};
+        read_value = {24'd0, errors_sync, core_reset_sync, configured_sync, core_busy_sync, pending};
       end
       ADDR_FRAMES: begin
         read_only  = 1'b1;
@@ -404,6 +408,32 @@
 
   assign status_core = {need_q, errors_q, cfg_valid, busy_q};
 
+  // ---------------------------------------------------------------------------
+  // Core reset flag, STATUS[3] CORE_RESET (release 1.7)
+  // ---------------------------------------------------------------------------
+
+  // Set in every clk cycle of the synchronized core reset, and cleared by a
+  // commit with CLEAR_ERRORS that the core captures while it is configured,
+  // so that the capture that configures it after a reset never clears it.
+  // The reset wins over the clear. The flag is added on the metal layers
+  // from spare flops, which have no reset and an inverted output only, so
+  // its reset is part of its next state (its clock runs in reset), and the
+  // two synchronizer stages on pclk take the inverted output of the flop
+  // before them: the first stage holds the complement of the flag and the
+  // second the flag. presetn does not reach them. The configured state is
+  // taken from a copy of cfg_valid with the same next state, because
+  // cfg_valid itself drives a bank clock enable path with too little slack
+  // to take another load.
+  always_ff @(posedge clk) begin
+    core_configured_q <= rst_n & (cfg_valid | capture);
+    core_reset_q      <= ~rst_n | (core_reset_q & ~(capture & copy_clear_q & core_configured_q));
+  end
+
+  always_ff @(posedge pclk) begin
+    core_reset_meta_n <= ~core_reset_q;
+    core_reset_sync   <= ~core_reset_meta_n;
+  end
+
   // Frame counter, passed on in Gray code
   assign frames_next = frames_q + {15'd0, frame_done};
 
