// Reorder queue writer on the core clock: segment allocation, chains and completion counts.

module vdec_reorder_write
  import vdec_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  clear,
  input  logic                  rgb_valid,
  output logic                  rgb_ready,
  input  logic [1:0][7:0][29:0] rgb_data,
  input  block_info_t           rgb_info,
  input  video_timing_t         timing,
  output logic                  timing_taken,
  output logic                  write_enable,
  output logic [8:0]            write_row,
  output logic [3:0][31:0]      write_data,
  output logic [1:0][7:0]       completed_gray,    // to the pixel side
  output logic                  update_request,    // to the pixel side
  output video_timing_t         active_timing,     // to the pixel side
  input  logic                  update_acknowledge,
  input  logic [3:0]            return_write_gray,
  input  logic [7:0][6:0]       return_entries
);

  // CROSSINGS IN
  logic       acknowledge_sync;
  logic       acknowledge_retimed;
  logic [3:0] return_gray_sync;
  logic [3:0] return_gray_stage;
  logic [3:0] return_gray_retimed;

  vdec_sync u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (update_acknowledge),
    .data_out (acknowledge_sync)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_return_sync
    vdec_sync u_sync (
      .clock    (clock),
      .reset_n  (reset_n),
      .data_in  (return_write_gray[bit_index]),
      .data_out (return_gray_sync[bit_index])
    );
  end

  // Every synchronizer output is registered once before use. The pointer
  // takes one stage more, so that it stays a cycle behind the flush want and
  // a pointer cleared by the pixel side is masked by the clear.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_retimed <= 1'b0;
      return_gray_stage <= '0;
      return_gray_retimed <= '0;
    end else begin
      acknowledge_retimed <= acknowledge_sync;
      return_gray_stage <= return_gray_sync;
      return_gray_retimed <= return_gray_stage;
    end
  end

  // RETURN FIFO READ
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_pointer_next;
  logic       pop;
  logic [6:0] returned;

  assign pop = (return_gray_retimed != read_gray) & ~clear;
  assign read_pointer_next = read_pointer + 4'd1;
  assign returned = return_entries[read_pointer[2:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // LOWEST FREE SEGMENT
  // Binary tree over the free map, seven levels of two-way selection.
  logic [127:0] free_map;
  logic [7:0][127:0] node_found;
  logic [7:0][127:0][6:0] node_index;
  logic       free_found;
  logic [6:0] free_index;

  for (genvar leaf = 0; leaf < 128; leaf++) begin : g_leaf
    assign node_found[0][leaf] = free_map[leaf];
    assign node_index[0][leaf] = '0;
  end

  for (genvar level = 1; level < 8; level++) begin : g_level
    for (genvar node = 0; node < (128 >> level); node++) begin : g_node
      logic       low_found;
      logic [6:0] low_index;
      logic [6:0] high_index;

      assign low_found = node_found[level - 1][2 * node];
      assign low_index = node_index[level - 1][2 * node];
      assign high_index = node_index[level - 1][2 * node + 1];
      assign node_found[level][node] = low_found | node_found[level - 1][2 * node + 1];
      assign node_index[level][node] = low_found ? low_index : (high_index | (7'd1 << (level - 1)));
    end
    for (genvar node = (128 >> level); node < 128; node++) begin : g_unused
      assign node_found[level][node] = 1'b0;
      assign node_index[level][node] = '0;
    end
  end

  assign free_found = node_found[7][0];
  assign free_index = node_index[7][0];

  // LOOK-AHEAD ALLOCATION
  // After a flush chain 0 starts in segment 0 and chain 1 in segment 1, and
  // segments 2 and 3 are already held as their next segments.
  logic [1:0][6:0] current;
  logic [1:0][6:0] ahead;
  logic [1:0]      ahead_valid;
  logic [1:0]      segment_done;
  logic [1:0]      allocate;

  assign allocate[0] = free_found & ~ahead_valid[0] & ~clear;
  assign allocate[1] = free_found & ~ahead_valid[1] & ahead_valid[0] & ~clear;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_map <= {{124{1'b1}}, 4'b0000};
    end else if (clear) begin
      free_map <= {{124{1'b1}}, 4'b0000};
    end else begin
      for (int index = 0; index < 128; index++) begin
        if (pop && returned == 7'(index)) begin
          free_map[index] <= 1'b1;
        end else if ((allocate[0] || allocate[1]) && free_index == 7'(index)) begin
          free_map[index] <= 1'b0;
        end
      end
    end
  end

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        current[chain] <= 7'(chain);
        ahead[chain] <= 7'(chain + 2);
        ahead_valid[chain] <= 1'b1;
      end else if (clear) begin
        current[chain] <= 7'(chain);
        ahead[chain] <= 7'(chain + 2);
        ahead_valid[chain] <= 1'b1;
      end else if (segment_done[chain]) begin
        current[chain] <= ahead[chain];
        ahead_valid[chain] <= 1'b0;
      end else if (allocate[chain]) begin
        ahead[chain] <= free_index;
        ahead_valid[chain] <= 1'b1;
      end
    end
  end

  // BLOCK SEQUENCE
  // A block is written in four cycles straight from the input, which holds
  // it until rgb_ready: two quarters of a segment for each chain.
  logic [1:0] phase;
  logic       half;
  logic       discard;
  logic       resend;
  logic       start_flag;
  logic       timing_flag;
  logic       discard_block;
  logic       needs_update;
  logic       update_busy;
  logic       start;
  logic       latch_timing;

  // A first block waits out a clear instead of being dropped, so that the
  // first picture after a core reset is shown.
  assign half = rgb_info.block_column[0];
  assign discard_block = (clear | discard) & ~rgb_info.picture_first;
  assign needs_update = rgb_info.picture_first & (rgb_info.new_timing | resend);
  assign update_busy = update_request | acknowledge_retimed;
  assign start = rgb_valid & (phase == 2'd0) & ~discard_block & ~clear
               & ~(needs_update & update_busy)
               & (half | (ahead_valid[0] & ahead_valid[1]));

  assign latch_timing = start & rgb_info.new_timing;
  assign timing_taken = latch_timing;

  assign rgb_ready = (phase == 2'd3) | ((phase != 2'd0) & clear) | ((phase == 2'd0) & discard_block);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 2'd0;
    end else if (clear) begin
      phase <= 2'd0;
    end else if (start || phase != 2'd0) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      discard <= 1'b1;
      resend <= 1'b1;
    end else if (clear) begin
      discard <= 1'b1;
      resend <= 1'b1;
    end else if (start && rgb_info.picture_first) begin
      discard <= 1'b0;
      resend <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_flag <= 1'b0;
      timing_flag <= 1'b0;
    end else if (start) begin
      start_flag <= rgb_info.picture_first;
      timing_flag <= needs_update;
    end
  end

  // TIMING UPDATE
  // The pixel side may still load active_timing for a few pixel clocks after a
  // core reset lowers the request, so the register has no reset. It is loaded
  // at the edge that raises the request, and the first picture after a core
  // reset always carries a new set.
  logic timing_clock;

  vdec_clock_gate u_timing_gate (
    .clock       (clock),
    .enable      (latch_timing),
    .test_enable (scan_enable),
    .gated_clock (timing_clock)
  );

  always_ff @(posedge timing_clock) begin
    active_timing <= timing;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_request <= 1'b0;
    end else if (clear) begin
      update_request <= 1'b0;
    end else if (start && needs_update) begin
      update_request <= 1'b1;
    end else if (acknowledge_retimed) begin
      update_request <= 1'b0;
    end
  end

  // MACRO WRITE
  // Phases 0 and 1 write chain 0, phases 2 and 3 chain 1, four words a cycle
  // into row 4 s + q of the four macros.
  logic       chain;
  logic       quarter_high;
  logic [6:0] next_segment;
  logic       first_quarter;
  logic       second_quarter;

  assign chain = phase[1];
  assign quarter_high = phase[0];
  assign next_segment = chain ? ahead[1] : ahead[0];
  assign first_quarter = ~half & ~quarter_high;
  assign second_quarter = ~half & quarter_high & ~chain;

  assign write_enable = (start | (phase != 2'd0)) & ~clear;
  assign write_row = {chain ? current[1] : current[0], half, quarter_high};

  logic [7:0]       next_bits;
  logic [7:0][29:0] row_pixels;
  logic [3:0][29:0] quarter_pixels;

  assign next_bits = {1'b0, next_segment};
  assign row_pixels = chain ? rgb_data[1] : rgb_data[0];
  assign quarter_pixels = quarter_high ? row_pixels[7:4] : row_pixels[3:0];

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [1:0] spare;

    always_comb begin
      spare = 2'b00;
      if (first_quarter) begin
        spare = next_bits[2 * word +: 2];
      end else if (second_quarter && word == 0) begin
        spare = {1'b0, start_flag};
      end else if (second_quarter && word == 1) begin
        spare = {1'b0, timing_flag};
      end
    end

    assign write_data[word] = {spare, quarter_pixels[word]};
  end

  // SEGMENT COMPLETION
  // A segment is complete after its second half, or after its first half when
  // the line ends there.
  logic half_written;

  assign half_written = quarter_high & ~clear;
  assign segment_done[0] = half_written & ~chain & (half | rgb_info.column_last);
  assign segment_done[1] = half_written & chain & (half | rgb_info.column_last);

  logic [1:0][7:0] completed_count;

  for (genvar chain_index = 0; chain_index < 2; chain_index++) begin : g_count
    logic [7:0] count_next;

    assign count_next = completed_count[chain_index] + 8'd1;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        completed_count[chain_index] <= '0;
        completed_gray[chain_index] <= '0;
      end else if (clear) begin
        completed_count[chain_index] <= '0;
        completed_gray[chain_index] <= '0;
      end else if (segment_done[chain_index]) begin
        completed_count[chain_index] <= count_next;
        completed_gray[chain_index] <= count_next ^ (count_next >> 1);
      end
    end
  end

endmodule
