// Kogge-Stone adder with a carry input, for the adders that sit on a critical path

module mac_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  // Bit 0 takes the carry input into its generate term
  assign propagate = in_a ^ in_b;
  assign generate_level[0][0] = (in_a[0] & in_b[0]) | (propagate[0] & carry_in);
  assign generate_level[0][WIDTH-1:1] = in_a[WIDTH-1:1] & in_b[WIDTH-1:1];
  assign propagate_level[0] = propagate;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_level[l+1][i] = generate_level[l][i] | (propagate_level[l][i] & generate_level[l][i-SPAN]);
        assign propagate_level[l+1][i] = propagate_level[l][i] & propagate_level[l][i-SPAN];
      end else begin : g_pass
        assign generate_level[l+1][i] = generate_level[l][i];
        assign propagate_level[l+1][i] = propagate_level[l][i];
      end
    end
  end

  assign sum = propagate ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};

endmodule
