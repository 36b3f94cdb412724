// -----------------------------------------------------------------------------
// tb_scan.sv    scan shift of every chain through the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scan;

  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA     = 96;
  localparam int  CHAINS    = 8;
  localparam int  APB_CHAIN = 7;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         vol_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [3:0]   res_keep;
  logic         res_start;
  logic         res_last;
  logic [CHAINS-1:0] first_qn;
  logic [CHAINS-1:0] last_qn;

  cvf dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .paddr     (12'h000),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'h0),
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_chains.svh"

  // Both clocks at 100 MHz, pclk a quarter period behind clk
  always #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  // Pattern bit of a chain at a shift count, from a 16-bit LFSR per chain
  function automatic logic pattern_bit(input int chain, input int count);
    logic [15:0] state;
    state = 16'hACE1 ^ (16'(chain) * 16'h1357);
    for (int step = 0; step <= count; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  int errors = 0;
  int checked [CHAINS];

  // Shifts one chain on its clock. scan_in changes at the falling edge, and
  // scan_out and the first and last listed flops are sampled there, half a
  // period after the rising edge. Flop k of the chain then holds the bit
  // shifted in k shifts before.
  task automatic shift_chain(input int chain);
    int length;
    int total;
    length = CHAIN_LENGTH[chain];
    total  = length + EXTRA;
    for (int count = 0; count <= total; count++) begin
      if (chain == APB_CHAIN) @(negedge pclk); else @(negedge clk);
      if (count >= 1) begin
        compare(chain, count, "first flop", first_qn[chain], pattern_bit(chain, count - 1) ^ FIRST_PARITY[chain][0]);
      end
      if (count >= length) begin
        compare(chain, count, "last flop", last_qn[chain], pattern_bit(chain, count - length) ^ LAST_PARITY[chain][0]);
        compare(chain, count, "scan_out", scan_out[chain], pattern_bit(chain, count - length) ^ CHAIN_PARITY[chain][0]);
        checked[chain]++;
      end
      scan_in[chain] = pattern_bit(chain, count);
    end
  endtask

  task automatic compare(input int chain, input int count, input string what, input logic seen,
                         input logic expected);
    if (seen !== expected) begin
      if (errors < 20) $display("chain %0d shift %0d: %s %b, expected %b", chain, count, what, seen, expected);
      errors++;
    end
  endtask

  initial begin
    scan_en = 1'b1;
    scan_in = 8'h00;
    foreach (checked[chain]) checked[chain] = 0;
    repeat (2) @(posedge clk);

    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked at scan_out", chain, CHAIN_LENGTH[chain],
               checked[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: 8 chains shifted at %0.1f ns", PERIOD_NS);
    end else begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
