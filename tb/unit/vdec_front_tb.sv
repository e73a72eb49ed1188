// Front end from stream words to coefficient blocks, checked against the model's dumps.

module vdec_front_tb;
  import vdec_pkg::*;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_PICTURES = 16;
  localparam int BLOCK_CYCLES = 8;

  logic clock = 1'b0;
  logic reset_n = 1'b1;

  always #5 clock = ~clock;

  // DESIGN
  logic [31:0]                in_data;
  logic                       in_valid;
  logic                       in_ready;
  logic                       write_valid;
  logic [31:0]                write_data;
  logic [10:0]                write_address;
  logic                       bitbuf_full;
  logic                       pending_valid;
  logic [10:0]                pending_tag;
  decode_config_t             pending_decode;
  video_timing_t              pending_timing;
  logic                       pending_apply;
  logic                       stream_error;
  logic                       read_available;
  logic                       read_request;
  logic [63:0]                read_data;
  logic                       read_data_valid;
  logic [10:0]                read_address;
  logic [3:0]                 fill_valid;
  logic [3:0][63:0]           fill_data;
  logic                       decoder_clear;
  logic [3:0][7:0]            level;
  logic [3:0][5:0]            field_length;
  logic [1:0]                 field_mode;
  logic [1:0]                 field_qp_offset;
  logic [3:1][3:0][11:0]      group_values;
  logic [3:0]                 step;
  logic                       block_valid;
  logic [9:0]                 block_bits;
  logic [1:0]                 block_qp_offset;
  logic                       block_picture_first;
  logic [2:0]                 block_qp;
  logic                       buffer_underflow;
  logic                       buffer_overflow;
  decode_config_t             active_decode;
  logic                       coef_valid;
  logic                       coef_ready;
  logic [2:0][1:0][7:0][11:0] coef_data;
  block_info_t                coef_info;
  video_timing_t              timing;
  logic                       timing_taken;
  logic                       picture_done;
  logic [4:0]                 picture_flags;

  vdec_rx u_rx (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0),
    .in_data (in_data), .in_valid (in_valid), .in_ready (in_ready),
    .write_valid (write_valid), .write_data (write_data), .write_address (write_address),
    .full (bitbuf_full), .pending_valid (pending_valid), .pending_tag (pending_tag),
    .pending_decode (pending_decode), .pending_timing (pending_timing),
    .pending_apply (pending_apply), .stream_error (stream_error)
  );

  vdec_bitbuf u_bitbuf (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0),
    .write_valid (write_valid), .write_data (write_data), .write_address (write_address),
    .full (bitbuf_full), .read_available (read_available), .read_request (read_request),
    .read_data (read_data), .read_data_valid (read_data_valid), .read_address (read_address)
  );

  vdec_parser u_parser (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0),
    .read_available (read_available), .read_request (read_request), .read_data (read_data),
    .read_data_valid (read_data_valid), .read_address (read_address),
    .pending_valid (pending_valid), .pending_tag (pending_tag), .pending_decode (pending_decode),
    .pending_timing (pending_timing), .pending_apply (pending_apply),
    .fill_valid (fill_valid), .fill_data (fill_data), .clear (decoder_clear), .level (level),
    .field_length (field_length), .mode (field_mode), .qp_offset (field_qp_offset),
    .values (group_values), .step (step), .block_valid (block_valid), .block_bits (block_bits),
    .block_qp_offset (block_qp_offset), .picture_first (block_picture_first), .qp (block_qp),
    .underflow (buffer_underflow), .overflow (buffer_overflow), .decode (active_decode),
    .coef_valid (coef_valid), .coef_ready (coef_ready), .coef_data (coef_data),
    .coef_info (coef_info), .timing (timing), .timing_taken (timing_taken),
    .picture_done (picture_done), .picture_flags (picture_flags)
  );

  vdec_ssd #(.SUBSTREAM(0)) u_ssd_0 (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .fill_valid (fill_valid[0]),
    .fill_data (fill_data[0]), .clear (decoder_clear), .level (level[0]),
    .field_length (field_length[0]), .mode (field_mode), .qp_offset (field_qp_offset),
    .values (), .step (step[0])
  );

  for (genvar substream = 1; substream < 4; substream++) begin : g_ssd
    vdec_ssd #(.SUBSTREAM(substream)) u_ssd (
      .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .fill_valid (fill_valid[substream]),
      .fill_data (fill_data[substream]), .clear (decoder_clear), .level (level[substream]),
      .field_length (field_length[substream]), .mode (), .qp_offset (),
      .values (group_values[substream]), .step (step[substream])
    );
  end

  vdec_bufmodel u_bufmodel (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .decode (active_decode),
    .block_valid (block_valid), .block_bits (block_bits), .qp_offset (block_qp_offset),
    .picture_first (block_picture_first), .qp (block_qp), .underflow (buffer_underflow),
    .overflow (buffer_overflow)
  );

  // EXPECTED VALUES
  logic [31:0]  words [MAX_WORDS];
  logic [575:0] expected_coef [MAX_BLOCKS];
  logic [1:0]   expected_mode [MAX_BLOCKS];
  logic [2:0]   expected_qp [MAX_BLOCKS];
  logic [7:0]   expected_column [MAX_BLOCKS];
  logic         expected_first [MAX_BLOCKS];
  logic [4:0]   expected_flags [MAX_PICTURES];
  int           word_total;
  int           block_total;
  int           picture_total;
  int           errors;

  task automatic load_case(string repo, string name);
    int    file;
    int    count;
    string label;
    int    value;
    int    scratch [64];
    word_total = 0;
    for (int index = 0; index < MAX_WORDS; index++) words[index] = 'x;
    $readmemh({repo, "/tests/cases/", name, "/stream.hex"}, words);
    while (word_total < MAX_WORDS && words[word_total] !== 'x) word_total++;
    file = $fopen({repo, "/build/model/", name, ".dump"}, "r");
    if (file == 0) begin
      $display("ERROR no dump for %s, run make -f model/model.mk model-dumps", name);
      $finish;
    end
    block_total = -1;
    picture_total = 0;
    while ($fscanf(file, "%s", label) == 1) begin
      if (label == "picture") begin
        for (int index = 0; index < 8; index++) count = $fscanf(file, "%h", value);
      end else if (label == "block") begin
        block_total++;
        for (int index = 0; index < 3; index++) count = $fscanf(file, "%h", scratch[index]);
        expected_column[block_total] = scratch[1];
        expected_first[block_total] = (scratch[1] == 0) && (scratch[2] == 0);
      end else if (label == "requests") begin
        count = $fscanf(file, "%h", value);
        for (int index = 0; index < value; index++) count = $fscanf(file, "%h", scratch[0]);
      end else if (label == "field") begin
        for (int index = 0; index < 4; index++) count = $fscanf(file, "%h", scratch[index]);
        expected_mode[block_total] = scratch[1];
      end else if (label == "rate") begin
        for (int index = 0; index < 7; index++) count = $fscanf(file, "%h", scratch[index]);
        expected_qp[block_total] = scratch[2];
      end else if (label == "coef") begin
        for (int index = 0; index < 48; index++) begin
          count = $fscanf(file, "%h", value);
          expected_coef[block_total][12 * index +: 12] = value;
        end
      end else if (label == "done") begin
        count = $fscanf(file, "%h %h", value, scratch[0]);
        expected_flags[picture_total] = scratch[0];
        picture_total++;
      end else if (label == "groups") begin
        for (int index = 0; index < 12; index++) count = $fscanf(file, "%h", value);
      end else if (label == "left") begin
        for (int index = 0; index < 6; index++) count = $fscanf(file, "%h", value);
      end else if (label == "pixel" || label == "rgb") begin
        for (int index = 0; index < 16; index++) count = $fscanf(file, "%h", value);
      end else begin
        for (int index = 0; index < 48; index++) count = $fscanf(file, "%h", value);
      end
    end
    block_total++;
    $fclose(file);
  endtask

  // STREAM DRIVER
  int  word_index;
  int  valid_percent;

  always @(posedge clock) begin
    if (in_valid && in_ready) word_index <= word_index + 1;
  end

  always @(negedge clock) begin
    in_valid = reset_n && (word_index < word_total) && ($urandom() % 100 < valid_percent);
    in_data = words[word_index];
  end

  // BLOCK CONSUMER
  // Takes at most one block every BLOCK_CYCLES cycles, like the transform
  int   consumer_wait;
  int   taken;
  int   pictures_done;
  int   bubbles;
  int   timing_delay;
  logic consumer_hold;

  assign coef_ready = (consumer_wait == 0) && !consumer_hold;

  always @(posedge clock) begin
    if (!reset_n) begin
      consumer_wait <= 0;
      timing_delay <= 0;
      timing_taken <= 1'b0;
    end else begin
      timing_taken <= (timing_delay == 1);
      if (timing_delay > 0) timing_delay <= timing_delay - 1;
      if (coef_valid && coef_ready) begin
        consumer_wait <= BLOCK_CYCLES - 1;
        if (coef_info.new_timing) timing_delay <= 1 + $urandom() % 150;
        if (coef_data !== expected_coef[taken] || coef_info.mode !== expected_mode[taken]
            || coef_info.qp !== expected_qp[taken] || coef_info.block_column !== expected_column[taken]
            || coef_info.picture_first !== expected_first[taken]) begin
          errors++;
          if (errors < 8) $display("ERROR block %0d mode %0d/%0d qp %0d/%0d column %0d/%0d coef %0s",
                                   taken, coef_info.mode, expected_mode[taken], coef_info.qp,
                                   expected_qp[taken], coef_info.block_column, expected_column[taken],
                                   (coef_data === expected_coef[taken]) ? "match" : "differ");
        end
        taken <= taken + 1;
      end else if (consumer_wait > 0) begin
        consumer_wait <= consumer_wait - 1;
      end
      // a bubble is a ready consumer with a well-filled bit buffer and no block
      if (coef_ready && !coef_valid && taken > 0 && taken < block_total
          && (write_address - read_address) > 11'd128) begin
        bubbles <= bubbles + 1;
      end
      if (picture_done) begin
        if (picture_flags !== expected_flags[pictures_done]) begin
          errors++;
          $display("ERROR picture %0d flags %b expected %b", pictures_done, picture_flags,
                   expected_flags[pictures_done]);
        end
        pictures_done <= pictures_done + 1;
      end
    end
  end

  // A set is applied only after the previous set's timing has been taken
  int applied;
  int timings_taken;

  always @(posedge clock) begin
    if (!reset_n) begin
      applied <= 0;
      timings_taken <= 0;
    end else begin
      if (pending_apply) begin
        applied <= applied + 1;
        if (applied != timings_taken) begin
          errors++;
          $display("ERROR set applied before the timing of the previous one was taken");
        end
      end
      if (timing_taken) timings_taken <= timings_taken + 1;
    end
  end

  // CASES
  task automatic run_case(string repo, string name, int percent, bit hold);
    int cycles;
    load_case(repo, name);
    @(negedge clock);
    reset_n = 1'b0;
    word_index = 0;
    taken = 0;
    pictures_done = 0;
    bubbles = 0;
    valid_percent = percent;
    consumer_hold = 1'b0;
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    cycles = 0;
    while ((taken < block_total || pictures_done < picture_total) && cycles < 200000) begin
      @(negedge clock);
      consumer_hold = hold && ($urandom() % 4 == 0);
      cycles++;
    end
    if (taken != block_total || pictures_done != picture_total) begin
      errors++;
      $display("ERROR case %s: %0d of %0d blocks, %0d of %0d pictures", name, taken, block_total,
               pictures_done, picture_total);
    end
    $display("case %s: %0d blocks, %0d pictures, %0d cycles, %0d bubbles", name, taken,
             pictures_done, cycles, bubbles);
    if (!hold && percent == 100 && bubbles != 0) begin
      errors++;
      $display("ERROR case %s: the consumer waited %0d cycles", name, bubbles);
    end
  endtask

  initial begin
    string repo;
    errors = 0;
    in_valid = 1'b0;
    word_index = 0;
    word_total = 0;
    valid_percent = 100;
    consumer_hold = 1'b0;
    if (!$value$plusargs("repo=%s", repo)) repo = ".";
    run_case(repo, "small", 70, 1'b1);
    run_case(repo, "errors", 90, 1'b1);
    run_case(repo, "config_change", 95, 1'b0);
    run_case(repo, "reset", 100, 1'b1);
    run_case(repo, "workload", 100, 1'b0);
    if (errors == 0) $display("PASS vdec_front");
    else $display("FAIL vdec_front errors %0d", errors);
    $finish;
  end

endmodule
