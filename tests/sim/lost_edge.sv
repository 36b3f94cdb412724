// -----------------------------------------------------------------------------
// lost_edge.sv    reset fall lost by a simulator, reduced case
// -----------------------------------------------------------------------------

// The testbench's step that lowers both resets at once, reduced to one reset.
// A process that starts waiting for the rise of rst_n in the time step where
// rst_n falls must not hide that fall from the processes already waiting on
// it: sync_q and flag_q must clear at once and the fall must be counted.
`timescale 1ns/1ps
module lost_edge;
  logic clk    = 1'b0;
  logic rst_n  = 1'b1;
  logic sync_q = 1'b1;
  logic flag_q = 1'b1;
  int   falls  = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sync_q <= 1'b0; else sync_q <= 1'b1;

  always_ff @(posedge clk or negedge sync_q)
    if (!sync_q) flag_q <= 1'b0; else flag_q <= 1'b1;

  always @(negedge rst_n) falls++;

  initial begin
    fork
      #3;
      begin
        #12;
        rst_n = 1'b0;
      end
    join

    fork
      #20;
      @(posedge rst_n);
    join_none

    #1;
    if (sync_q === 1'b0 && flag_q === 1'b0 && falls == 1)
      $display("LOST EDGE PASS: the fall of rst_n cleared both flops at once");
    else
      $display("LOST EDGE FAIL: 1 ns after the fall sync_q %b flag_q %b falls %0d, expected 0 0 1",
               sync_q, flag_q, falls);
    #10 rst_n = 1'b1;
    #5 $finish;
  end
endmodule
