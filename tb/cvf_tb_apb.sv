// -----------------------------------------------------------------------------
// cvf_tb_apb.sv    APB master of the testbench
// -----------------------------------------------------------------------------

module cvf_tb_apb
  import cvf_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  real skew_ns = 1.0;
  bit  busy    = 0;
  int  accesses = 0;
  real last_end = -1.0;

  cvf_tb_random rnd = new(1, 4);

  initial begin
    paddr   = '0;
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    pwdata  = '0;
  end

  // Values at the last edge
  logic        done_at_edge  = 0;
  logic [31:0] rdata_at_edge = '0;
  logic        err_at_edge   = 0;
  logic        reset_at_edge = 0;

  always @(posedge pclk) begin
    done_at_edge  <= psel && penable && pready;
    rdata_at_edge <= prdata;
    err_at_edge   <= pslverr;
    reset_at_edge <= !presetn;
  end

  // One transfer, abandoned when presetn is seen asserted. With now set the
  // setup phase starts at once, which the caller uses away from pclk edges
  // (a reset release); otherwise it follows the next edge.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int waits,
                        output bit aborted, input bit now = 0);
    busy    = 1;
    // a transfer that follows the last one directly is already aligned
    if (!now && $realtime != last_end) begin
      @(posedge pclk);
      #(skew_ns);
    end
    waits   = 0;
    aborted = 0;
    rdata   = '0;
    error   = 0;
    paddr   = addr;
    pwrite  = write;
    pwdata  = wdata;
    psel    = 1;
    penable = 0;
    @(posedge pclk);
    #(skew_ns);
    if (reset_at_edge) begin
      aborted = 1;
    end else begin
      penable = 1;
      forever begin
        @(posedge pclk);
        #(skew_ns);
        if (reset_at_edge) begin
          aborted = 1;
          break;
        end
        if (done_at_edge) begin
          rdata = rdata_at_edge;
          error = err_at_edge;
          break;
        end
        waits++;
      end
    end
    psel    = 0;
    penable = 0;

    // Address, direction and data are left random while psel is 0, so that
    // the slave must ignore them there. Half of the addresses are those of
    // writable registers.
    paddr   = rnd.chance(50) ? CONFIG_REGS[rnd.range(0, 8)] : 12'(rnd.next());
    pwrite  = rnd.chance(50);
    pwdata  = rnd.next();
    accesses++;
    busy     = 0;
    last_end = $realtime;
  endtask

endmodule
