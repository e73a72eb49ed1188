// Transform lane: dequantized eight-point and two-point inverse Hadamard, one residual a cycle.

module vdec_lane (
  input  logic                  clock,
  input  logic                  scan_enable,
  input  logic                  sum_enable,     // stage 1 takes a new output
  input  logic                  total_enable,   // stage 2 takes stage 1
  input  logic [1:0][7:0][11:0] coefficients,   // band, k of one component
  input  logic                  row,
  input  logic [2:0]            column,
  input  logic [2:0]            qp,
  output logic [11:0]           residual
);

  localparam int WIDTH = 17;
  localparam int TERMS = 17;
  localparam int LEVELS = 4;    // 17, 12, 8, 6, 4 vectors
  localparam int PARTIALS = 4;

  // Vectors left after some 3:2 levels
  function automatic int remaining(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  logic [4:0]                            negated_ones;
  logic [4:0]                            rounding;
  logic [PARTIALS-1:0][WIDTH-1:0]        partial;
  logic [2:0]                            partial_qp;
  logic [WIDTH-1:0]                      final_majority;
  logic [2:0][WIDTH-1:0]                 final_layer;
  logic [WIDTH-1:0]                      pair_majority;
  logic [1:0][WIDTH-1:0]                 final_pair;
  logic [WIDTH-1:0]                      total_next;
  logic [WIDTH-1:0]                      total;
  logic [2:0]                            total_qp;
  logic [23:0]                           scaled;
  logic                                  fits;
  logic                                  sum_clock;
  logic                                  total_clock;

  // CARRY-SAVE LEVELS TO FOUR VECTORS
  // Each level is its own signal, so a simulator re-evaluates one level at a time.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = remaining(level);
    logic [COUNT-1:0][WIDTH-1:0] vectors;

    if (level == 0) begin : g_terms
      // SIGNED TERMS
      // The QP shift is applied to the total rather than to each coefficient,
      // which is exact and keeps the tree at 12-bit terms. Each term is biased
      // by 2048 (top bit inverted), so no sign extension enters the tree.
      for (genvar band = 0; band < 2; band++) begin : g_band
        for (genvar k = 0; k < 8; k++) begin : g_term
          logic        negate;
          logic [11:0] term;
          assign negate = ^(column & 3'(k)) ^ (row & 1'(band));
          assign term = coefficients[band][k] ^ {12{negate}};
          assign vectors[band * 8 + k] = {5'b0, ~term[11], term[10:0]};
        end
      end

      // CONSTANT TERM
      // Ones of the negated terms (none at row 0 column 0, else eight),
      // rounding 8 >> QP below QP 4 so the later right shift rounds, less the
      // bias of 16 x 2048.
      assign negated_ones = (row == 1'b0 && column == 3'd0) ? 5'd0 : 5'd8;
      assign rounding = (qp < 3'd4) ? (5'd8 >> qp) : 5'd0;
      assign vectors[16] = {2'b11, 10'b0, negated_ones + rounding};
    end else begin : g_compress
      localparam int INPUTS = remaining(level - 1);
      localparam int TRIPLES = INPUTS / 3;
      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;
        assign x = g_level[level - 1].vectors[3 * triple];
        assign y = g_level[level - 1].vectors[3 * triple + 1];
        assign z = g_level[level - 1].vectors[3 * triple + 2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign vectors[2 * triple] = x ^ y ^ z;
        assign vectors[2 * triple + 1] = {majority[WIDTH-2:0], 1'b0};
      end
      for (genvar rest = 3 * TRIPLES; rest < INPUTS; rest++) begin : g_rest
        assign vectors[rest - TRIPLES] = g_level[level - 1].vectors[rest];
      end
    end
  end

  // STAGE 1 REGISTERS
  vdec_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (sum_enable),
    .test_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    partial <= g_level[LEVELS].vectors;
    partial_qp <= qp;
  end

  // LAST LEVELS AND ADDER
  assign final_majority = (partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2]);
  assign final_layer[0] = partial[0] ^ partial[1] ^ partial[2];
  assign final_layer[1] = {final_majority[WIDTH-2:0], 1'b0};
  assign final_layer[2] = partial[3];
  assign pair_majority = (final_layer[0] & final_layer[1]) | (final_layer[0] & final_layer[2])
                       | (final_layer[1] & final_layer[2]);
  assign final_pair[0] = final_layer[0] ^ final_layer[1] ^ final_layer[2];
  assign final_pair[1] = {pair_majority[WIDTH-2:0], 1'b0};

  vdec_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a         (final_pair[0]),
    .b         (final_pair[1]),
    .carry_in  (1'b0),
    .sum       (total_next),
    .carry_out ()
  );

  // STAGE 2 REGISTERS
  vdec_clock_gate u_total_gate (
    .clock       (clock),
    .enable      (total_enable),
    .test_enable (scan_enable),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= total_next;
    total_qp <= partial_qp;
  end

  // SCALE, ROUND AND SATURATE
  // The rounding constant is already in the total, so bits 3:0 are dropped.
  assign scaled = {{7{total[WIDTH-1]}}, total} << total_qp;

  assign fits = scaled[23:15] == {9{scaled[15]}};
  assign residual = fits ? scaled[15:4] : {scaled[23], {11{~scaled[23]}}};

endmodule
