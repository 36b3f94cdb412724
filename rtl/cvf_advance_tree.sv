// -----------------------------------------------------------------------------
// cvf_advance_tree.sv    duplicated pipeline advance enable flops
// -----------------------------------------------------------------------------

module cvf_advance_tree #(
  parameter int COPIES = 8,
  parameter int FANOUT = 24
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance_root,
  output logic [COPIES-1:0] advance
);

  localparam int BRANCHES = (COPIES + FANOUT - 1) / FANOUT;

  // Two levels below the root, so the enable acts on the third edge after the
  // root changes. Reset holds every copy at 1, which keeps the clock gates open.
  logic [BRANCHES-1:0] branch_q;
  logic [COPIES-1:0]   leaf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_q <= '1;
      leaf_q   <= '1;
    end else begin
      branch_q <= {BRANCHES{advance_root}};
      for (int copy = 0; copy < COPIES; copy++) begin
        leaf_q[copy] <= branch_q[copy / FANOUT];
      end
    end
  end

  assign advance = leaf_q;

endmodule
