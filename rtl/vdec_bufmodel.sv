// Rate buffer model: fullness, quantizer index, block QP and the picture's buffer flags.

module vdec_bufmodel
  import vdec_pkg::*;
(
  input  logic           clock,
  input  logic           reset_n,
  input  logic           scan_enable,
  input  decode_config_t decode,
  input  logic           block_valid,
  input  logic [9:0]     block_bits,
  input  logic [1:0]     qp_offset,
  input  logic           picture_first,
  output logic [2:0]     qp,
  output logic           underflow,
  output logic           overflow
);

  localparam int WIDTH = 18;

  logic [15:0]      fullness;
  logic [2:0]       index;
  logic [2:0]       init_index;
  logic [15:0]      start;
  logic [2:0]       start_index;
  logic [2:0]       table_qp;
  logic [7:0][2:0]  qp_table;
  logic [3:0]       offset_sum;
  logic             fullness_clock;

  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] bits;
  logic [WIDTH-1:0] budget_inverse;
  logic [WIDTH-1:0] size_inverse;
  logic [WIDTH-1:0] level_sum;
  logic [WIDTH-1:0] level_carry;
  logic [WIDTH-1:0] excess_partial_sum;
  logic [WIDTH-1:0] excess_partial_carry;
  logic [WIDTH-1:0] next_level;
  logic [WIDTH-1:0] excess;
  logic             next_underflow;
  logic             next_overflow;

  // QUANTIZER INDEX
  function automatic logic [2:0] threshold_count(logic [15:0] level, logic [6:0][15:0] thresholds);
    logic [2:0] count;
    count = '0;
    for (int k = 0; k < 7; k++) begin
      count = count + {2'd0, level >= thresholds[k]};
    end
    return count;
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      index <= '0;
      init_index <= '0;
    end else begin
      index <= threshold_count(fullness, decode.rc_thresh);
      init_index <= threshold_count(decode.rc_init, decode.rc_thresh);
    end
  end

  // BLOCK QP
  // The picture's first block starts from RC_INIT, whose index is kept ready
  // from the active set.
  assign start = picture_first ? decode.rc_init : fullness;
  assign start_index = picture_first ? init_index : index;
  assign qp_table = decode.rc_qp;
  assign table_qp = qp_table[start_index];
  assign offset_sum = {1'b0, table_qp} + {{2{qp_offset[1]}}, qp_offset};
  assign qp = offset_sum[3] ? ((qp_offset[1]) ? 3'd0 : 3'd7) : offset_sum[2:0];

  // FULLNESS UPDATE
  // F + bits - BLOCK_BITS, and the same less RC_SIZE for the overflow test,
  // are two carry-save sums that resolve side by side.
  assign base = {2'b00, start};
  assign bits = {8'd0, block_bits};
  assign budget_inverse = ~{8'd0, decode.block_bits};
  assign size_inverse = ~{2'b00, decode.rc_size};

  assign level_sum = base ^ bits ^ budget_inverse;
  assign level_carry = {(base[WIDTH-2:0] & bits[WIDTH-2:0])
                      | (base[WIDTH-2:0] & budget_inverse[WIDTH-2:0])
                      | (bits[WIDTH-2:0] & budget_inverse[WIDTH-2:0]), 1'b1};

  assign excess_partial_sum = level_sum ^ level_carry ^ size_inverse;
  assign excess_partial_carry = {(level_sum[WIDTH-2:0] & level_carry[WIDTH-2:0])
                               | (level_sum[WIDTH-2:0] & size_inverse[WIDTH-2:0])
                               | (level_carry[WIDTH-2:0] & size_inverse[WIDTH-2:0]), 1'b0};

  vdec_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_level_adder (
    .a         (level_sum),
    .b         (level_carry),
    .carry_in  (1'b0),
    .sum       (next_level),
    .carry_out ()
  );

  vdec_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_excess_adder (
    .a         (excess_partial_sum),
    .b         (excess_partial_carry),
    .carry_in  (1'b1),
    .sum       (excess),
    .carry_out ()
  );

  assign next_underflow = next_level[WIDTH-1];
  assign next_overflow = !excess[WIDTH-1] && (excess != '0);

  vdec_clock_gate u_fullness_gate (
    .clock       (clock),
    .enable      (block_valid),
    .test_enable (scan_enable),
    .gated_clock (fullness_clock)
  );

  always_ff @(posedge fullness_clock or negedge reset_n) begin
    if (!reset_n) begin
      fullness <= '0;
      underflow <= 1'b0;
      overflow <= 1'b0;
    end else begin
      fullness <= next_underflow ? 16'd0 : next_overflow ? decode.rc_size : next_level[15:0];
      underflow <= next_underflow || (underflow && !picture_first);
      overflow <= next_overflow || (overflow && !picture_first);
    end
  end

endmodule
