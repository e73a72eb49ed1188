// Buffer model against the pseudo-code of the specification, random sets and blocks.

module vdec_bufmodel_tb;
  import vdec_pkg::*;

  logic           clock = 1'b0;
  logic           reset_n = 1'b1;
  decode_config_t decode;
  logic           block_valid;
  logic [9:0]     block_bits;
  logic [1:0]     qp_offset;
  logic           picture_first;
  logic [2:0]     qp;
  logic           underflow;
  logic           overflow;

  int             errors;
  int             fullness;
  int             flags_seen [2];
  bit             model_underflow;
  bit             model_overflow;

  vdec_bufmodel dut (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (1'b0),
    .decode        (decode),
    .block_valid   (block_valid),
    .block_bits    (block_bits),
    .qp_offset     (qp_offset),
    .picture_first (picture_first),
    .qp            (qp),
    .underflow     (underflow),
    .overflow      (overflow)
  );

  always #5 clock = ~clock;

  function automatic int model_qp(int level, int offset);
    int count;
    int value;
    logic [111:0] thresholds;
    logic [23:0]  table_qp;
    thresholds = decode.rc_thresh;
    table_qp = decode.rc_qp;
    count = 0;
    for (int k = 0; k < 7; k++) if (level >= thresholds[16 * k +: 16]) count++;
    value = table_qp[3 * count +: 3] + offset;
    return (value < 0) ? 0 : (value > 7) ? 7 : value;
  endfunction

  task automatic random_set();
    logic [111:0] thresholds;
    logic [23:0]  table_qp;
    decode = '0;
    decode.block_bits = 16 + $urandom() % 1008;
    decode.rc_size = 256 + $urandom() % 65280;
    if ($urandom() % 2) decode.rc_size = 256 + $urandom() % 3000;
    decode.rc_init = $urandom() % (decode.rc_size + 1);
    for (int k = 0; k < 7; k++) begin
      thresholds[16 * k +: 16] = ($urandom() % 4 == 0) ? $urandom() : (k + 1) * (decode.rc_size / 8);
    end
    table_qp = {$urandom()};
    decode.rc_thresh = thresholds;
    decode.rc_qp = table_qp;
  endtask

  initial begin
    errors = 0;
    flags_seen = '{0, 0};
    block_valid = 1'b0;
    block_bits = '0;
    qp_offset = '0;
    picture_first = 1'b0;
    random_set();
    #1 reset_n = 1'b0;
    #20 reset_n = 1'b1;
    for (int picture = 0; picture < 60; picture++) begin
      random_set();
      repeat (3) @(negedge clock);
      fullness = decode.rc_init;
      for (int block = 0; block < 200; block++) begin
        int offset;
        int bits;
        int expected_qp;
        offset = int'($urandom() % 4) - 2;
        bits = (picture % 3 == 0) ? decode.block_bits + int'($urandom() % 41) - 20
             : (picture % 3 == 1) ? 6 + $urandom() % 200 : 200 + $urandom() % 559;
        // land exactly on the limits now and then
        if (block % 10 == 5) bits = decode.rc_size - fullness + decode.block_bits;
        if (block % 10 == 7) bits = decode.block_bits - fullness;
        if (bits < 18) bits = 18;
        if (bits > 758) bits = 758;
        block_valid = 1'b1;
        block_bits = bits;
        qp_offset = offset;
        picture_first = (block == 0);
        #1;
        expected_qp = model_qp(fullness, offset);
        if (qp != expected_qp) begin
          errors++;
          if (errors < 10) $display("ERROR picture %0d block %0d qp %0d expected %0d", picture, block, qp, expected_qp);
        end
        fullness = fullness + bits - decode.block_bits;
        if (block == 0) begin
          model_underflow = 0;
          model_overflow = 0;
        end
        if (fullness < 0) begin
          model_underflow = 1;
          fullness = 0;
        end
        if (fullness > decode.rc_size) begin
          model_overflow = 1;
          fullness = decode.rc_size;
        end
        @(negedge clock);
        block_valid = 1'b0;
        if (dut.fullness != fullness || underflow != model_underflow || overflow != model_overflow) begin
          errors++;
          if (errors < 10) $display("ERROR picture %0d block %0d fullness %0d expected %0d flags %b%b expected %b%b",
                                    picture, block, dut.fullness, fullness, overflow, underflow,
                                    model_overflow, model_underflow);
        end
        flags_seen[0] += underflow;
        flags_seen[1] += overflow;
        repeat ($urandom() % 3 + 1) @(negedge clock);
      end
    end
    if (flags_seen[0] == 0 || flags_seen[1] == 0) begin
      errors++;
      $display("ERROR flags never raised");
    end
    if (errors == 0) $display("PASS vdec_bufmodel");
    else $display("FAIL vdec_bufmodel errors %0d", errors);
    $finish;
  end

endmodule
