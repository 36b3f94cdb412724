// -----------------------------------------------------------------------------
// cvf_prefix_adder.sv    Kogge-Stone adder of a carry-save pair
// -----------------------------------------------------------------------------

module cvf_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] save,
  input  logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;

  assign half_sum        = save ^ carry;
  assign carry_generate  = save & carry;
  assign carry_propagate = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << level;

    logic [WIDTH-1:0] generate_in;
    logic [WIDTH-1:0] propagate_in;
    logic [WIDTH-1:0] generate_out;
    logic [WIDTH-1:0] propagate_out;

    if (level == 0) begin : g_first
      assign generate_in  = carry_generate;
      assign propagate_in = carry_propagate;
    end else begin : g_next
      assign generate_in  = g_prefix[level-1].generate_out;
      assign propagate_in = g_prefix[level-1].propagate_out;
    end

    assign generate_out[SPAN-1:0]  = generate_in[SPAN-1:0];
    assign propagate_out[SPAN-1:0] = propagate_in[SPAN-1:0];

    for (genvar bit_index = SPAN; bit_index < WIDTH; bit_index++) begin : g_merge
      assign generate_out[bit_index]  = generate_in[bit_index] | (propagate_in[bit_index] & generate_in[bit_index-SPAN]);
      assign propagate_out[bit_index] = propagate_in[bit_index] & propagate_in[bit_index-SPAN];
    end
  end

  assign sum = half_sum ^ {g_prefix[LEVELS-1].generate_out[WIDTH-2:0], 1'b0};

endmodule
