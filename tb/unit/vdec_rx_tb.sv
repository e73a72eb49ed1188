// Receiver: register writes and limits, tags, alignment word, stalls and stream errors.

module vdec_rx_tb;
  import vdec_pkg::*;

  logic           clock = 1'b0;
  logic           reset_n = 1'b1;
  logic [31:0]    in_data;
  logic           in_valid;
  logic           in_ready;
  logic           write_valid;
  logic [31:0]    write_data;
  logic [10:0]    write_address;
  logic           full;
  logic           pending_valid;
  logic [10:0]    pending_tag;
  decode_config_t pending_decode;
  video_timing_t  pending_timing;
  logic           pending_apply;
  logic           stream_error;

  int             errors;
  int             error_count;
  logic [31:0]    written [$];

  vdec_rx dut (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (1'b0),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_address  (write_address),
    .full           (full),
    .pending_valid  (pending_valid),
    .pending_tag    (pending_tag),
    .pending_decode (pending_decode),
    .pending_timing (pending_timing),
    .pending_apply  (pending_apply),
    .stream_error   (stream_error)
  );

  always #5 clock = ~clock;


  // BIT BUFFER STAND-IN
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
    end else if (write_valid) begin
      write_address <= write_address + 11'd1;
      written.push_back(write_data);
    end
  end

  always @(posedge clock) begin
    if (reset_n && stream_error) error_count <= error_count + 1;
  end

  // Words change at the falling edge, and ready is sampled there too
  task automatic send(logic [31:0] word);
    int waited;
    send_counting(word, waited);
  endtask

  task automatic check(string label, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s: %0d expected %0d", label, actual, expected);
    end
  endtask

  // Returns the cycles that in_ready stayed low for a word
  task automatic send_counting(logic [31:0] word, output int waited);
    waited = 0;
    @(negedge clock);
    in_data = word;
    in_valid = 1'b1;
    #1;
    while (!in_ready) begin
      waited++;
      @(negedge clock);
      #1;
    end
    @(posedge clock);
    #1;
    in_valid = 1'b0;
  endtask

  initial begin
    int waited;
    errors = 0;
    error_count = 0;
    in_valid = 1'b0;
    in_data = '0;
    full = 1'b0;
    pending_apply = 1'b0;
    #1 reset_n = 1'b0;
    repeat (3) @(posedge clock);
    check("ready in reset", in_ready, 0);
    reset_n <= 1'b1;

    // RESET VALUES AND READY DELAY
    send_counting(32'h0100_0000, waited);
    check("ready delay under five cycles", waited < 5, 1);
    @(posedge clock);
    check("reset decode", pending_decode == RESET_DECODE, 1);
    check("reset timing", pending_timing == RESET_TIMING, 1);
    check("empty config pending", pending_valid, 1);
    check("first tag", pending_tag, 0);

    // LIMITS
    send(32'h0100_000E);
    send(32'h0000_0005);          // width 5 -> 8
    send(32'h0100_03E9);          // height 1001 -> 1000
    send(32'h0200_0003);          // block bits 3 -> 16
    send(32'h0300_EA60);          // RC_INIT 60000
    send(32'h0400_0064);          // RC_SIZE 100 -> 256
    send(32'h0500_0002);
    send(32'h0900_1234);
    send(32'h1300_0009);          // cut to 1
    send(32'h2000_0000);          // 0 -> 1
    send(32'h2600_0001);
    send(32'h0600_0007);          // unknown address
    send(32'h2700_0007);          // unknown address
    send(32'h1F00_0007);          // unknown address
    send(32'h25AB_00FF);
    repeat (2) @(posedge clock);
    check("width low", pending_decode.width, 8);
    check("height odd", pending_decode.height, 1000);
    check("block bits", pending_decode.block_bits, 16);
    check("rc size", pending_decode.rc_size, 256);
    check("rc init limited", pending_decode.rc_init, 256);
    check("pred enable", pending_decode.pred_enable, 2);
    check("thresh 1", pending_decode.rc_thresh[1], 32'h1234);
    check("thresh 0", pending_decode.rc_thresh[0], 1024);
    check("qp 3", pending_decode.rc_qp[3], 1);
    check("qp 7", pending_decode.rc_qp[7], 7);
    check("h front", pending_timing.h_front, 1);
    check("v back", pending_timing.v_back, 255);
    check("sync pol", pending_timing.sync_pol, 1);
    check("timing width", pending_timing.width, 8);
    check("unknown address errors", error_count, 3);

    // MERGE AT THE SAME TAG
    send(32'h0100_0003);
    send(32'h0000_0FFF);          // 4095 -> 1920
    send(32'h0100_0000);          // 0 -> 2
    send(32'h0400_9000);          // RC_SIZE 36864, RC_INIT stays 256
    @(posedge clock);
    check("width high", pending_decode.width, 1920);
    check("height low", pending_decode.height, 2);
    check("rc init after merge", pending_decode.rc_init, 256);
    check("tag after merge", pending_tag, 0);
    check("errors after merge", error_count, 3);

    // COMPRESSED DATA AND A HELD HEADER
    send(32'h0200_0003);
    send(32'hAAAA_0001);
    send(32'hAAAA_0002);
    send(32'hAAAA_0003);
    fork
      send_counting(32'h0100_0001, waited);
      begin
        repeat (6) @(negedge clock);
        check("header held", in_ready, 0);
        pending_apply = 1'b1;
        @(negedge clock);
        pending_apply = 1'b0;
      end
    join
    check("held cycles", waited >= 6, 1);
    send(32'h0300_1000);          // RC_INIT 4096 within RC_SIZE 36864
    repeat (3) @(posedge clock);
    check("alignment word", written.size(), 4);
    check("alignment value", written[3], 0);
    check("tag after alignment", pending_tag, 4);
    check("alignment error", error_count, 4);
    check("rc init kept", pending_decode.rc_init, 16'h1000);
    check("data words", written[0] == 32'hAAAA_0001 && written[2] == 32'hAAAA_0003, 1);

    // UNKNOWN PACKET, DATA HEADER WHILE A SET IS PENDING
    send(32'h7700_0002);
    send(32'h0100_0001);
    send(32'h0200_0000);
    check("unknown type error", error_count, 5);
    send(32'h0200_0002);
    send(32'hBBBB_0001);
    full = 1'b1;
    fork
      send_counting(32'hBBBB_0002, waited);
      begin
        repeat (4) @(negedge clock);
        full = 1'b0;
      end
    join
    check("full stall", waited >= 3, 1);
    repeat (2) @(posedge clock);
    check("words after full", written.size(), 6);
    check("pending kept", pending_valid, 1);

    // RESET
    @(negedge clock);
    reset_n = 1'b0;
    #1;
    check("ready low in reset", in_ready, 0);
    check("decode after reset", pending_decode == RESET_DECODE, 1);
    check("pending after reset", pending_valid, 0);

    if (errors == 0) $display("PASS vdec_rx");
    else $display("FAIL vdec_rx errors %0d", errors);
    $finish;
  end

endmodule
