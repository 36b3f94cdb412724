// -----------------------------------------------------------------------------
// tb_xprop.sv    control outputs known after reset, four-state run
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_xprop;

  localparam real CLK_NS   = 0.84175;
  localparam real PCLK_NS  = 10.0;
  localparam int  SETTLE   = 8;
  localparam int  RUN      = 200;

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
  logic         vol_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [3:0]   res_keep;
  logic         res_start;
  logic         res_last;
  logic [7:0]   scan_out;

  // res_ready stays low, so a flop that the reset misses keeps its X.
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
    .vol_valid (1'b0),
    .vol_data  (128'h0),
    .vol_start (1'b0),
    .vol_last  (1'b0),
    .vol_ready (vol_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_keep  (res_keep),
    .res_start (res_start),
    .res_last  (res_last),
    .res_ready (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #(CLK_NS / 2)  clk  = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  int unknown = 0;
  int samples = 0;
  bit watching = 1'b0;

  task automatic expect_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      if (unknown < 20) $display("%t: %s is %b", $realtime, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      expect_known("vol_ready", {3'b0, vol_ready});
      expect_known("res_valid", {3'b0, res_valid});
      expect_known("res_start", {3'b0, res_start});
      expect_known("res_last",  {3'b0, res_last});
      expect_known("res_keep",  res_keep);
      samples++;
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      expect_known("pready",  {3'b0, pready});
      expect_known("pslverr", {3'b0, pslverr});
    end
  end

  initial begin
    // Both resets for longer than four cycles of either clock
    repeat (5) @(posedge pclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;

    // Synchronizers, then the watched run with one APB read
    repeat (3) @(posedge pclk);
    repeat (SETTLE) @(posedge clk);
    watching = 1'b1;
    @(negedge pclk) begin
      psel  = 1'b1;
      paddr = 12'h000;
    end
    @(negedge pclk) penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1 && samples < RUN);
    @(negedge pclk) begin
      psel    = 1'b0;
      penable = 1'b0;
    end
    wait (samples >= RUN);

    if (unknown == 0) begin
      $display("XPROP PASS: control outputs known in %0d clk cycles after reset", samples);
    end else begin
      $error("XPROP FAIL: %0d unknown control output samples", unknown);
    end
    $finish;
  end

endmodule
