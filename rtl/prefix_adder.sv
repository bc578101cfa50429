module prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // kogge-stone tree with the carry in at position 0
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    logic [WIDTH:0]    generate_in;
    logic [WIDTH:SPAN] propagate_in;
    logic [WIDTH:0]    generate_out;

    if (level == 0) begin : g_first
      assign generate_in = {a & b, carry_in};
      assign propagate_in = half_sum;
    end else begin : g_next
      assign generate_in = g_level[level - 1].generate_out;
      assign propagate_in = g_level[level - 1].g_propagate.propagate_out;
    end

    for (genvar position = 0; position <= WIDTH; position++) begin : g_generate
      if (position < SPAN) begin : g_pass
        assign generate_out[position] = generate_in[position];
      end else begin : g_combine
        assign generate_out[position] = generate_in[position] | (propagate_in[position] & generate_in[position - SPAN]);
      end
    end

    // a group that reaches position 0 needs no propagate term
    if (level < LEVELS - 1) begin : g_propagate
      logic [WIDTH:2*SPAN] propagate_out;

      for (genvar position = 2 * SPAN; position <= WIDTH; position++) begin : g_position
        assign propagate_out[position] = propagate_in[position] & propagate_in[position - SPAN];
      end
    end
  end

  assign sum = half_sum ^ g_level[LEVELS - 1].generate_out[WIDTH-1:0];
  assign carry_out = g_level[LEVELS - 1].generate_out[WIDTH];

endmodule
