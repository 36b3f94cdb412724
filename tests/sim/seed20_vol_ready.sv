// -----------------------------------------------------------------------------
// seed20_vol_ready.sv    reset fall of paired seed 20, test resets, reduced
// -----------------------------------------------------------------------------

// The step of both_resets_in_traffic (order 0) at 52434.540 ns of seed 20:
// rst_n and presetn fall 0.3 clk periods after an edge, the fork joins, and a
// new fork starts a wait for the rise of rst_n in the same time step. The
// core synchronizer is rtl/cvf_reset_sync.sv, and vol_q is the loader's
// vol_ready flop, high before the fall. The monitor is the source's check.
// With +gap the wait starts 1 ps later.
`timescale 1ns/1ps
module seed20_vol_ready;
  real  period_ns = 0.84175;
  logic clk       = 1'b0;
  logic rst_n     = 1'b1;
  logic presetn   = 1'b1;
  logic core_rst_n;
  logic vol_q;
  real  reset_fall = 0.0;
  int   errors     = 0;
  real  fall_ns;

  initial forever #(period_ns / 2.0) clk = ~clk;

  cvf_reset_sync u_rst_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) vol_q <= 1'b0; else vol_q <= 1'b1;

  // source monitor
  always @(negedge rst_n)
    reset_fall = $realtime;

  always @(posedge clk)
    if ($realtime > 5.0 && !rst_n && vol_q && $realtime - reset_fall >= 0.4) begin
      errors++;
      $display("SEED20 %0.3f ns: vol_ready 1 at an edge while rst_n is asserted, reset_fall %0.3f",
               $realtime, reset_fall);
    end

  initial begin
    // power-on, so that the synchronizer and vol_q start at 1
    #1.0 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // the list is sent before the fall, so the join comes in the step of the fall
    fork
      #0.1;
      begin
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n   = 1'b0;
        presetn = 1'b0;
        fall_ns = $realtime;
      end
    join

    fork
      begin
        repeat (6) @(posedge clk);
        #(0.4 * period_ns);
        rst_n = 1'b1;
      end
      begin
        if ($test$plusargs("gap"))
          #0.001;
        @(posedge rst_n);
        repeat (5) @(posedge clk);
        presetn = 1'b1;
      end
      begin
        #0.01;
        $display("SEED20 %0.3f ns, 10 ps after the fall at %0.3f: stage2 %b core_rst_n %b vol_ready %b reset_fall %0.3f",
                 $realtime, fall_ns, u_rst_sync_core.stage2_q, core_rst_n, vol_q, reset_fall);
      end
    join

    #20;
    if (errors == 0)
      $display("SEED20 PASS: vol_ready cleared at the fall of rst_n");
    else
      $display("SEED20 FAIL: %0d edges with vol_ready 1 while rst_n is asserted", errors);
    $finish;
  end
endmodule
