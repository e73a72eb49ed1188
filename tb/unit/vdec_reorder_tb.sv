// Unit testbench of the reorder queue and video output with a block source and a display checker.
`timescale 1ns / 1ps

module vdec_reorder_tb;

  import vdec_pkg::*;

  // CLOCKS AND RESETS
  logic clock = 1'b0;
  logic pixel_clock = 1'b0;
  logic reset_n;
  logic pixel_reset_n;
  logic raw_reset_n = 1'b0;
  logic raw_pixel_reset_n = 1'b0;
  real  pixel_half = 11.338;

  always #6.6665 clock = ~clock;
  always #(pixel_half) pixel_clock = ~pixel_clock;

  vdec_reset_sync u_core_reset (
    .clock       (clock),
    .reset_in_n  (raw_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (reset_n)
  );

  vdec_reset_sync u_pixel_reset (
    .clock       (pixel_clock),
    .reset_in_n  (raw_pixel_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (pixel_reset_n)
  );

  // DEVICE
  logic                  rgb_valid = 1'b0;
  logic                  rgb_ready;
  logic [1:0][7:0][29:0] rgb_data = '0;
  block_info_t           rgb_info = '0;
  video_timing_t         timing = RESET_TIMING;
  logic                  timing_taken;
  logic                  display_underflow;
  logic                  pixel_clear;
  logic                  update_valid;
  video_timing_t         update_timing;
  logic                  update_accept;
  logic                  picture_ready;
  logic                  picture_pending;
  logic                  picture_new_timing;
  logic                  pixel_request;
  logic                  pixel_line_last;
  logic                  pixel_valid;
  logic [59:0]           pixel_data;
  logic [59:0]           pix_data;
  logic                  pix_de;
  logic                  pix_hsync;
  logic                  pix_vsync;

  vdec_reorder dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (1'b0),
    .rgb_valid          (rgb_valid),
    .rgb_ready          (rgb_ready),
    .rgb_data           (rgb_data),
    .rgb_info           (rgb_info),
    .timing             (timing),
    .timing_taken       (timing_taken),
    .display_underflow  (display_underflow),
    .pixel_clock        (pixel_clock),
    .pixel_reset_n      (pixel_reset_n),
    .pixel_clear        (pixel_clear),
    .update_valid       (update_valid),
    .update_timing      (update_timing),
    .update_accept      (update_accept),
    .picture_ready      (picture_ready),
    .picture_pending    (picture_pending),
    .picture_new_timing (picture_new_timing),
    .pixel_request      (pixel_request),
    .pixel_line_last    (pixel_line_last),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data)
  );

  vdec_vout u_vout (
    .clock              (pixel_clock),
    .reset_n            (pixel_reset_n),
    .scan_enable        (1'b0),
    .clear              (pixel_clear),
    .update_valid       (update_valid),
    .update_timing      (update_timing),
    .update_accept      (update_accept),
    .picture_ready      (picture_ready),
    .picture_pending    (picture_pending),
    .picture_new_timing (picture_new_timing),
    .pixel_request      (pixel_request),
    .pixel_line_last    (pixel_line_last),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pix_data           (pix_data),
    .pix_de             (pix_de),
    .pix_hsync          (pix_hsync),
    .pix_vsync          (pix_vsync)
  );

  // PICTURES
  // Every pixel is tagged with its picture, line and column, so the checker
  // needs no stored image.
  localparam int PICTURES = 112;

  int            picture_width [PICTURES];
  int            picture_height [PICTURES];
  video_timing_t picture_timing [PICTURES];
  int            errors = 0;

  function automatic logic [29:0] pixel_value(input int picture, input int line, input int column);
    return {picture[4:0], line[9:0], column[10:0], 4'b1010};
  endfunction

  function automatic video_timing_t make_timing(input int width, input int height, input int h_front,
                                                input int v_front, input logic [1:0] polarity);
    video_timing_t result;
    result = RESET_TIMING;
    result.width = 12'(width);
    result.height = 11'(height);
    result.h_front = 8'(h_front);
    result.v_front = 8'(v_front);
    result.sync_pol = polarity;
    return result;
  endfunction

  // BLOCK SOURCE
  // Stands for the decoder: one block every block_cycles core cycles at best,
  // a new timing travels with the first block of a changed picture, and a
  // second new timing waits until the first has been taken.
  int  block_cycles = 8;
  int  source_picture = 0;
  int  stall_picture = -1;          // picture whose source stalls mid-way
  int  stall_cycles = 0;
  bit  timing_pending = 1'b0;
  bit  source_abort = 1'b0;         // the decoder was reset

  always @(posedge clock) begin
    if (timing_taken) begin
      timing_pending <= 1'b0;
    end
  end

  task automatic send_block(input int picture, input int block_row, input int block_column,
                            input bit new_timing);
    int width;
    int columns;
    logic [479:0] block_pixels;
    width = picture_width[picture];
    columns = (width + 7) / 8;
    rgb_info = '0;
    rgb_info.picture_first = (block_row == 0) && (block_column == 0);
    rgb_info.picture_last = (block_row == picture_height[picture] / 2 - 1) && (block_column == columns - 1);
    rgb_info.new_timing = new_timing;
    rgb_info.row_first = block_row == 0;
    rgb_info.column_first = block_column == 0;
    rgb_info.column_last = block_column == columns - 1;
    rgb_info.valid_columns = 4'((width - 8 * block_column) > 8 ? 8 : (width - 8 * block_column));
    rgb_info.block_column = 8'(block_column);
    for (int index = 0; index < 16; index++) begin
      block_pixels[30 * index +: 30] = pixel_value(picture, 2 * block_row + index / 8, 8 * block_column + index % 8);
    end
    rgb_data = block_pixels;
    rgb_valid = 1'b1;
    @(posedge clock);
    while (!rgb_ready && !source_abort) begin
      @(posedge clock);
    end
    #1;
    rgb_valid = 1'b0;
  endtask

  task automatic send_picture(input int picture, input bit new_timing);
    int columns;
    columns = (picture_width[picture] + 7) / 8;
    if (new_timing) begin
      while (timing_pending) begin
        @(posedge clock);
        #1;
      end
      timing = picture_timing[picture];
      timing_pending = 1'b1;
    end
    for (int block_row = 0; block_row < picture_height[picture] / 2; block_row++) begin
      for (int block_column = 0; block_column < columns && !source_abort; block_column++) begin
        int started;
        started = $rtoi($realtime / 13.333);
        send_block(picture, block_row, block_column, new_timing && block_row == 0 && block_column == 0);
        if (picture == stall_picture && block_row == 1 && block_column == 0) begin
          repeat (stall_cycles) @(posedge clock);
          #1;
        end
        while ($rtoi($realtime / 13.333) - started < block_cycles - 1) begin
          @(posedge clock);
          #1;
        end
      end
    end
  endtask

  // DISPLAY CHECKER
  // A frame must show one whole picture from its line 0, or be blank. A frame
  // cut by an underflow or a reset turns blank and stays blank.
  int  shown [$];
  int  cut_frames = 0;
  int  frame_picture = -1;
  int  frame_line = -1;
  int  frame_pair = 0;
  bit  frame_cut = 1'b0;
  bit  previous_de = 1'b0;
  bit  previous_vsync = 1'b0;
  int  line_pairs = 0;
  int  underflow_events = 0;
  bit  check_enable = 1'b1;

  task automatic close_frame();
    if (frame_picture >= 0) begin
      if (!frame_cut && frame_line + 1 != picture_height[frame_picture]) begin
        $display("FAIL picture %0d shown with %0d lines", frame_picture, frame_line + 1);
        errors++;
      end
      shown.push_back(frame_picture);
      if (frame_cut) begin
        cut_frames++;
      end
    end
    frame_picture = -1;
    frame_line = -1;
    frame_cut = 1'b0;
  endtask

  always @(posedge pixel_clock) begin
    if (!pixel_reset_n && frame_picture >= 0) begin
      frame_cut = 1'b1;
    end
    if (!pixel_reset_n) begin
      if (pix_de !== 1'b0 || pix_hsync !== 1'b0 || pix_vsync !== 1'b0 || pix_data !== '0) begin
        $display("FAIL pixel outputs not low in reset at %0t", $time);
        errors++;
      end
    end
    if ((^{pix_data, pix_de, pix_hsync, pix_vsync}) === 1'bx && raw_pixel_reset_n) begin
      $display("FAIL unknown pixel output at %0t", $time);
      errors++;
    end
    if (pix_vsync && !previous_vsync) begin
      close_frame();
    end
    if (pix_de && !previous_de) begin
      frame_line++;
      frame_pair = 0;
    end
    if (pix_de && check_enable) begin
      logic [29:0] first;
      logic [29:0] second;
      first = pix_data[29:0];
      second = pix_data[59:30];
      if (frame_line == 0 && frame_pair == 0 && first != 0) begin
        // The tag holds the picture number modulo 32, and pictures only move on
        frame_picture = first[29:25];
        while (shown.size() > 0 && frame_picture <= shown[shown.size() - 1]) begin
          frame_picture += 32;
        end
      end
      if (frame_picture < 0) begin
        if (pix_data != 0) begin
          $display("FAIL data %h in a blank frame at line %0d pair %0d, %0t", pix_data, frame_line,
                   frame_pair, $time);
          errors++;
        end
      end else if (pix_data == 0 && !frame_cut) begin
        frame_cut = 1'b1;
      end else if (frame_cut && pix_data != 0) begin
        $display("FAIL data %h after a frame was cut, %0t", pix_data, $time);
        errors++;
      end else if (!frame_cut) begin
        // Sync outputs rest at their inactive level while data is enabled
        if (pix_hsync !== ~picture_timing[frame_picture].sync_pol[0]
            || pix_vsync !== ~picture_timing[frame_picture].sync_pol[1]) begin
          $display("FAIL sync levels %b %b in picture %0d", pix_hsync, pix_vsync, frame_picture);
          errors++;
        end
        if (first != pixel_value(frame_picture, frame_line, 2 * frame_pair)
            || second != pixel_value(frame_picture, frame_line, 2 * frame_pair + 1)) begin
          $display("FAIL picture %0d line %0d pair %0d: %h, expected %h %h at %0t", frame_picture, frame_line,
                   frame_pair, pix_data, pixel_value(frame_picture, frame_line, 2 * frame_pair + 1),
                   pixel_value(frame_picture, frame_line, 2 * frame_pair), $time);
          errors++;
        end
      end
      frame_pair++;
      if (errors > 20) begin
        $display("FAIL too many errors");
        $finish;
      end
    end
    if (!pix_de && previous_de && frame_picture >= 0 && !frame_cut
        && frame_pair != picture_width[frame_picture] / 2) begin
      $display("FAIL picture %0d line %0d has %0d pairs", frame_picture, frame_line, frame_pair);
      errors++;
    end
    previous_de = pix_de;
    previous_vsync = pix_vsync;
  end

  always @(posedge clock) begin
    if (display_underflow) begin
      underflow_events++;
    end
  end

  // LINE PERIOD CHECK
  int hsync_count = 0;
  bit previous_hsync = 1'b0;
  int expected_period = 0;
  int period_errors = 0;

  always @(posedge pixel_clock) begin
    hsync_count++;
    if (pix_hsync && !previous_hsync) begin
      if (expected_period != 0 && hsync_count != expected_period) begin
        period_errors++;
      end
      hsync_count = 0;
    end
    previous_hsync = pix_hsync;
  end

  initial begin
    #(200_000_000);
    $display("FAIL time-out at %0t", $time);
    $finish;
  end

  // SCENARIOS
  task automatic reset_all();
    raw_reset_n = 1'b0;
    raw_pixel_reset_n = 1'b0;
    #300;
    raw_reset_n = 1'b1;
    raw_pixel_reset_n = 1'b1;
    repeat (5) @(posedge clock);
    #1;
  endtask

  task automatic wait_shown(input int picture, input int limit_us);
    realtime start;
    start = $realtime;
    while ((shown.size() == 0 || shown[shown.size() - 1] < picture) && $realtime - start < limit_us * 1000.0) begin
      @(posedge clock);
    end
    #1;
    if (shown.size() == 0 || shown[shown.size() - 1] < picture) begin
      $display("FAIL picture %0d not shown within %0d us", picture, limit_us);
      errors++;
    end
  endtask

  task automatic expect_in_order(input int first, input int last, input string label);
    int position;
    position = -1;
    for (int index = 0; index < shown.size(); index++) begin
      if (shown[index] == first) begin
        position = index;
      end
    end
    if (position < 0) begin
      $display("FAIL %s: picture %0d never shown", label, first);
      errors++;
      return;
    end
    for (int picture = first; picture <= last; picture++) begin
      if (position >= shown.size() || shown[position] != picture) begin
        $display("FAIL %s: expected picture %0d in order", label, picture);
        errors++;
        return;
      end
      position++;
    end
  endtask

  // R1: full-width lines at the panel rate must never underflow.
  task automatic test_full_width(input int cycles, input int first);
    int last;
    last = first + 3;
    block_cycles = cycles;
    for (int picture = first; picture <= last; picture++) begin
      picture_width[picture] = 1920;
      picture_height[picture] = 16;
      picture_timing[picture] = make_timing(1920, 16, 8, 5, 2'b11);
    end
    fork
      for (int picture = first; picture <= last; picture++) begin
        send_picture(picture, picture == first);
      end
      begin
        // Lines of 960 active and 40 blank clocks once the first picture is up
        wait_shown(first, 4000);
        expected_period = 1000;
        period_errors = 0;
      end
    join
    wait_shown(last, 4000);
    expected_period = 0;
    if (period_errors != 0) begin
      $display("FAIL %0d lines of the wrong length at full width", period_errors);
      errors++;
    end
    expect_in_order(first, last, $sformatf("full width, %0d cycles a block", cycles));
    $display("full width at %0d cycles a block: %0d frames shown, %0d underflows", cycles, shown.size(),
             underflow_events);
  endtask

  // Small pictures, widths that leave partial segments, and a new timing on
  // every picture.
  task automatic test_small(input int first);
    int widths [8] = '{8, 18, 24, 34, 16, 40, 1920, 10};
    int heights [8] = '{2, 4, 6, 2, 8, 4, 2, 6};
    block_cycles = 8;
    for (int index = 0; index < 8; index++) begin
      picture_width[first + index] = widths[index];
      picture_height[first + index] = heights[index];
      picture_timing[first + index] = make_timing(widths[index], heights[index], 3 + index, 1 + index % 3,
                                                  2'(index));
    end
    for (int index = 0; index < 8; index++) begin
      send_picture(first + index, 1'b1);
    end
    wait_shown(first + 7, 6000);
    expect_in_order(first, first + 7, "small pictures");
  endtask

  // A picture whose source stops for a long time underflows once, and the
  // next picture is shown again.
  task automatic test_underflow(input int first);
    int events;
    int cut;
    events = underflow_events;
    cut = cut_frames;
    block_cycles = 8;
    for (int picture = first; picture < first + 3; picture++) begin
      picture_width[picture] = 256;
      picture_height[picture] = 8;
      picture_timing[picture] = make_timing(256, 8, 8, 5, 2'b11);
    end
    send_picture(first, 1'b1);
    stall_picture = first + 1;
    stall_cycles = 20000;
    send_picture(first + 1, 1'b0);
    stall_picture = -1;
    send_picture(first + 2, 1'b0);
    wait_shown(first + 2, 4000);
    repeat (100) @(posedge clock);
    #1;
    if (underflow_events != events + 1 || cut_frames != cut + 1) begin
      $display("FAIL underflow case: %0d underflow events, %0d cut frames", underflow_events - events,
               cut_frames - cut);
      errors++;
    end
    expect_in_order(first + 2, first + 2, "after the underflow");
  endtask

  // Resets of either domain or both at the minimum length, at a random
  // moment of the traffic. The source restarts with a new timing after a core
  // reset, as the decoder does.
  task automatic test_reset(input int first, input int kind, input int delay_ns, input bit mid_frame);
    int events;
    int picture;
    events = underflow_events;
    block_cycles = 8;
    for (picture = first; picture < first + 6; picture++) begin
      picture_width[picture] = 320;
      picture_height[picture] = 8;
      picture_timing[picture] = make_timing(320, 8, 8, 5, 2'b11);
    end
    picture = first;
    fork
      begin : sender
        while (picture < first + 3 && !source_abort) begin
          send_picture(picture, picture == first);
          picture++;
        end
      end
      begin
        // Odd rounds aim at a frame that is being shown
        if (mid_frame) begin
          wait (frame_picture >= first && pix_de);
        end
        #(delay_ns);
        if (kind != 1) begin
          raw_reset_n = 1'b0;
          source_abort = 1'b1;
        end
        if (kind != 0) raw_pixel_reset_n = 1'b0;
        #200;
        raw_reset_n = 1'b1;
        raw_pixel_reset_n = 1'b1;
      end
    join
    if (kind != 1) begin
      source_abort = 1'b0;
      rgb_valid = 1'b0;
      timing_pending = 1'b0;
      picture++;
    end
    @(posedge clock);
    #1;
    for (int next = picture; next < first + 5; next++) begin
      send_picture(next, kind != 1 && next == picture);
    end
    wait_shown(first + 4, 4000);
    if (kind == 1 && underflow_events != events) begin
      $display("FAIL a pixel reset was reported as a display underflow");
      errors++;
    end
  endtask

  initial begin
    reset_all();

    // RESET TIMING
    // Blank frames right after reset run on the reset values, 1,000 clocks a line
    @(posedge pix_hsync);
    @(posedge pix_hsync);
    period_errors = 0;
    expected_period = 1000;
    #100000;
    expected_period = 0;
    if (period_errors != 0) begin
      $display("FAIL %0d lines of the wrong length after reset", period_errors);
      errors++;
    end
    #1;

    // FULL WIDTH AT EACH LANE COUNT
    test_full_width(8, 0);
    test_full_width(12, 4);
    test_full_width(6, 8);
    if (underflow_events != 0 || cut_frames != 0) begin
      $display("FAIL %0d underflows and %0d cut frames at full width", underflow_events, cut_frames);
      errors++;
    end

    // SMALL PICTURES AND TIMING CHANGES
    test_small(12);

    // A gap between pictures gives blank frames, not an underflow
    repeat (150000) @(posedge clock);
    #1;
    test_small(20);
    if (underflow_events != 0) begin
      $display("FAIL underflow with small pictures");
      errors++;
    end
    $display("small pictures: %0d frames shown, %0d underflows", shown.size(), underflow_events);

    // UNDERFLOW
    test_underflow(28);
    $display("underflow case: %0d underflow events, %0d cut frames", underflow_events, cut_frames);

    // RESETS
    for (int round = 0; round < 12; round++) begin
      int delay_ns;
      delay_ns = (round % 2 == 1) ? $urandom_range(0, 30000) : 20000 + $urandom_range(0, 400000);
      test_reset(31 + 6 * round, round % 3, delay_ns, round % 2 == 1);
      $display("reset kind %0d after %0d ns: %0d frames shown, %0d cut, %0d underflows", round % 3, delay_ns,
               shown.size(), cut_frames, underflow_events);
    end

    $display("shown %0d frames, %0d cut, %0d underflows, %0d errors", shown.size(), cut_frames,
             underflow_events, errors);
    if (errors == 0) begin
      $display("PASS vdec_reorder");
    end else begin
      $display("FAIL vdec_reorder with %0d errors", errors);
    end
    $finish;
  end

endmodule
