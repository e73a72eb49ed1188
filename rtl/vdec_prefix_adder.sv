// Sklansky parallel-prefix adder with carry in and carry out.

module vdec_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             propagate;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]             carry;

  // BIT GENERATE AND PROPAGATE
  // The carry in is folded into bit 0, so the prefix tree needs no extra column.
  assign propagate = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // PREFIX TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int PIVOT = ((bit_index >> level) << level) + SPAN - 1;
      if ((bit_index & SPAN) != 0) begin : g_combine
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index]
            | (group_propagate[level-1][bit_index] & group_generate[level-1][PIVOT]);
        if (level < LEVELS) begin : g_span
          assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index]
              & group_propagate[level-1][PIVOT];
        end
      end else begin : g_pass
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index];
        if (level < LEVELS) begin : g_span
          assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index];
        end
      end
    end
  end

  // SUM
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
