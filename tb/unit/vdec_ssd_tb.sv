// Substream decoders 0 and 1 on random fields and groups, with random fills and steps.

module vdec_ssd_tb;

  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic             clear;
  logic [1:0]       fill_valid;
  logic [63:0]      fill_data;
  logic [1:0][7:0]  level;
  logic [1:0][5:0]  field_length;
  logic [1:0]       mode;
  logic [1:0]       qp_offset;
  logic [3:0][11:0] values;
  logic [1:0]       step;

  // expected fields, and the bit strings as 64-bit words
  logic [63:0]      words [2][0:1023];
  int               word_count [2];
  int               word_head [2];
  int               lengths [2][0:1023];
  logic [47:0]      expected [2][0:1023];
  logic [63:0]      current [2];
  int               bit_count [2];
  int               errors;
  int               steps [2];

  vdec_ssd #(.SUBSTREAM(0)) u_ssd_0 (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0),
    .fill_valid (fill_valid[0]), .fill_data (fill_data), .clear (clear),
    .level (level[0]), .field_length (field_length[0]), .mode (mode),
    .qp_offset (qp_offset), .values (), .step (step[0])
  );

  vdec_ssd #(.SUBSTREAM(1)) u_ssd_1 (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0),
    .fill_valid (fill_valid[1]), .fill_data (fill_data), .clear (clear),
    .level (level[1]), .field_length (field_length[1]), .mode (),
    .qp_offset (), .values (values), .step (step[1])
  );

  always #5 clock = ~clock;

  // Values of a stepped group appear in the cycle after the step
  logic       checking;
  logic [47:0] expected_values;

  always @(posedge clock) begin
    checking <= step[1];
    expected_values <= expected[1][steps[1] - 1];
  end

  always @(negedge clock) begin
    if (checking && values != expected_values) begin
      errors++;
      if (errors < 10) $display("ERROR values %h expected %h", values, expected_values);
    end
  end

  task automatic put_bits(int stream, logic [63:0] value, int count);
    for (int index = count - 1; index >= 0; index--) begin
      current[stream] = {current[stream][62:0], value[index]};
      bit_count[stream]++;
      if (bit_count[stream] % 64 == 0) begin
        words[stream][word_count[stream]] = current[stream];
        word_count[stream]++;
      end
    end
  endtask

  // STREAMS
  task automatic build_streams(int fields);
    for (int stream = 0; stream < 2; stream++) begin
      word_count[stream] = 0;
      word_head[stream] = 0;
      bit_count[stream] = 0;
    end
    for (int field = 0; field < fields; field++) begin
      logic [1:0] field_mode, offset, padding;
      int         size;
      logic [47:0] packed_values;
      int         padding_bits;
      field_mode = $urandom();
      offset = $urandom();
      padding = $urandom();
      padding_bits = (padding == 3) ? 32 : 8 * padding;
      put_bits(0, {field_mode, offset, padding}, 6);
      put_bits(0, {$urandom(), $urandom()}, padding_bits);
      lengths[0][field] = 6 + padding_bits;
      expected[0][field] = {44'd0, field_mode, offset};

      size = (field % 7 == 0) ? 12 : $urandom() % 13;
      packed_values = '0;
      for (int count = 0; count < size; count++) put_bits(1, 64'd1, 1);
      if (size < 12) put_bits(1, 64'd0, 1);
      for (int index = 0; index < 4; index++) begin
        logic [11:0] raw;
        raw = $urandom();
        if (size > 0) put_bits(1, {52'd0, raw}, size);
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          packed_values[12 * index + bit_index] = (size == 0) ? 1'b0
              : raw[(bit_index < size) ? bit_index : size - 1];
        end
      end
      lengths[1][field] = (size == 12) ? 60 : 5 * size + 1;
      expected[1][field] = packed_values;
    end
    for (int stream = 0; stream < 2; stream++) begin
      put_bits(stream, {$urandom(), $urandom()}, 64 - bit_count[stream] % 64);
      put_bits(stream, 64'd0, 64);
      put_bits(stream, 64'd0, 64);
    end
  endtask

  // Both decoders share fill_data, so a cycle fills at most one of them.
  initial begin
    errors = 0;
    clear = 1'b0;
    fill_valid = '0;
    fill_data = '0;
    step = '0;
    repeat (2) @(posedge clock);
    reset_n <= 1'b1;
    for (int round = 0; round < 3; round++) begin
      int fields;
      fields = 400;
      build_streams(fields);
      steps = '{0, 0};
      @(negedge clock);
      clear = 1'b1;
      @(negedge clock);
      clear = 1'b0;
      while (steps[0] < fields || steps[1] < fields) begin
        int stream;
        stream = $urandom() % 2;
        fill_valid = '0;
        if (level[stream] < 128 && word_head[stream] < word_count[stream] && ($urandom() % 4 != 0)) begin
          fill_valid[stream] = 1'b1;
          fill_data = words[stream][word_head[stream]];
          word_head[stream]++;
        end
        for (int index = 0; index < 2; index++) begin
          step[index] = steps[index] < fields && level[index] >= ((index == 0) ? 38 : 60)
                        && ($urandom() % 3 != 0);
          if (step[index]) begin
            if (field_length[index] != lengths[index][steps[index]]) begin
              errors++;
              if (errors < 10) $display("ERROR substream %0d field %0d length %0d expected %0d",
                                        index, steps[index], field_length[index], lengths[index][steps[index]]);
            end
            if (index == 0 && {mode, qp_offset} != expected[0][steps[0]][3:0]) begin
              errors++;
              if (errors < 10) $display("ERROR field %0d mode %0d offset %0d", steps[0], mode, qp_offset);
            end
            steps[index]++;
          end
        end
        @(negedge clock);
      end
      fill_valid = '0;
      step = '0;
    end
    if (errors == 0) $display("PASS vdec_ssd");
    else $display("FAIL vdec_ssd errors %0d", errors);
    $finish;
  end

endmodule
