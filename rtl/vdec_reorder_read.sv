// Reorder queue reader on the pixel clock: chain following, segment return and underflow detection.

module vdec_reorder_read (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             clear,
  input  logic [1:0][7:0]  completed_gray,      // from the core side
  input  logic             update_request,      // from the core side
  output logic             update_acknowledge,  // to the core side
  output logic             update_valid,
  input  logic             update_accept,
  output logic [3:0]       return_write_gray,   // to the core side
  output logic [7:0][6:0]  return_entries,      // to the core side
  output logic [3:0]       read_enable,
  output logic [8:0]       read_row,
  input  logic [3:0][31:0] read_data,
  output logic             picture_ready,
  output logic             picture_pending,
  output logic             picture_new_timing,
  input  logic             pixel_request,
  input  logic             pixel_line_last,
  output logic             pixel_valid,
  output logic [59:0]      pixel_data,
  output logic             underflow
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // COMPLETION COUNTS
  // Every synchronizer output is registered once before use. The counts take
  // one stage more, so that each stays a cycle behind the flush request and a
  // count cleared by a core reset is masked by the clear.
  logic [1:0][7:0] count_sync;
  logic [1:0][7:0] count_stage;
  logic [1:0][7:0] count_retimed;
  logic [1:0][7:0] completed;
  logic [1:0][7:0] consumed;
  logic [1:0]      complete;

  for (genvar chain_index = 0; chain_index < 2; chain_index++) begin : g_count
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      vdec_sync u_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (completed_gray[chain_index][bit_index]),
        .data_out (count_sync[chain_index][bit_index])
      );
    end

    assign completed[chain_index] = gray_to_binary(count_retimed[chain_index]);
    assign complete[chain_index] = completed[chain_index] != consumed[chain_index];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_stage <= '0;
      count_retimed <= '0;
    end else begin
      count_stage <= count_sync;
      count_retimed <= count_stage;
    end
  end

  // TIMING UPDATE
  logic request_sync;
  logic request_retimed;

  vdec_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (update_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_retimed <= 1'b0;
    end else begin
      request_retimed <= request_sync;
    end
  end

  assign update_valid = request_retimed & ~update_acknowledge & ~clear;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_acknowledge <= 1'b0;
    end else if (clear) begin
      update_acknowledge <= 1'b0;
    end else if (update_accept) begin
      update_acknowledge <= 1'b1;
    end else if (!request_retimed) begin
      update_acknowledge <= 1'b0;
    end
  end

  // READ POSITION
  logic            chain;
  logic [2:0]      position;
  logic [1:0][6:0] head;
  logic            accept;
  logic            at_start;
  logic            read;
  logic            segment_end;
  logic [1:0]      finish;

  assign accept = pixel_request & ~clear;
  assign at_start = position == 3'd0;
  assign underflow = accept & at_start & ~complete[chain];
  assign read = accept & ~underflow;
  assign segment_end = read & ((position == 3'd7) | pixel_line_last);
  assign finish[0] = segment_end & ~chain;
  assign finish[1] = segment_end & chain;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chain <= 1'b0;
      position <= '0;
    end else if (clear) begin
      chain <= 1'b0;
      position <= '0;
    end else if (read) begin
      position <= segment_end ? 3'd0 : position + 3'd1;
      if (pixel_line_last) begin
        chain <= ~chain;
      end
    end
  end

  // FLAG PEEK
  // Words 4 and 5 of the head of chain 0 are read once it is complete, in a
  // cycle with no pixel read, so that the frame start can decide on them.
  logic       flags_known;
  logic [1:0] flags;
  logic [1:0] advance_pending;
  logic       peek;
  logic       a_valid;
  logic       a_first;
  logic       a_odd;
  logic       a_chain;
  logic       a_peek;
  logic       b_valid;
  logic       b_first;
  logic       b_odd;
  logic       b_chain;
  logic       b_peek;
  logic       b_stale;

  assign peek = ~pixel_request & ~clear & ~a_valid & ~b_valid & ~a_peek & ~b_peek
              & complete[0] & ~flags_known & ~advance_pending[0];

  // MACRO READ
  // The first pair of a segment reads all four macros, so that words 0 to 3
  // give the next segment even when the line ends at that pair.
  always_comb begin
    read_enable = 4'b0000;
    if (read) begin
      if (at_start) begin
        read_enable = 4'b1111;
      end else if (position[0]) begin
        read_enable = 4'b1100;
      end else begin
        read_enable = 4'b0011;
      end
    end else if (peek) begin
      read_enable = 4'b0011;
    end
  end

  assign read_row = peek ? {head[0], 2'b01} : {head[chain], position[2:1]};

  // READ PIPELINE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_odd <= 1'b0;
      a_chain <= 1'b0;
      a_peek <= 1'b0;
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_odd <= 1'b0;
      b_chain <= 1'b0;
      b_peek <= 1'b0;
      b_stale <= 1'b0;
    end else if (clear) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_odd <= 1'b0;
      a_chain <= 1'b0;
      a_peek <= 1'b0;
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_odd <= 1'b0;
      b_chain <= 1'b0;
      b_peek <= 1'b0;
      b_stale <= 1'b0;
    end else begin
      a_valid <= read;
      a_first <= read & at_start;
      a_odd <= position[0];
      a_chain <= chain;
      a_peek <= peek;
      b_valid <= a_valid;
      b_first <= a_first;
      b_odd <= a_odd;
      b_chain <= a_chain;
      b_peek <= a_peek;
      b_stale <= a_peek & finish[0];
    end
  end

  assign pixel_valid = b_valid;
  assign pixel_data = b_odd ? {read_data[3][29:0], read_data[2][29:0]}
                            : {read_data[1][29:0], read_data[0][29:0]};

  // CHAINS
  // The next segment comes back two clocks after the first pair of a segment
  // is read. A line that ends before then leaves the head waiting for it.
  logic [7:0]      link_bits;
  logic [6:0]      data_next;
  logic [1:0][6:0] next_segment;
  logic [1:0]      next_known;
  logic [1:0]      capture;

  assign link_bits = {read_data[3][31:30], read_data[2][31:30], read_data[1][31:30], read_data[0][31:30]};
  assign data_next = link_bits[6:0];

  for (genvar chain_index = 0; chain_index < 2; chain_index++) begin : g_chain
    assign capture[chain_index] = b_first & (b_chain == chain_index);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        head[chain_index] <= 7'(chain_index);
        next_segment[chain_index] <= '0;
        next_known[chain_index] <= 1'b0;
        advance_pending[chain_index] <= 1'b0;
        consumed[chain_index] <= '0;
      end else if (clear) begin
        head[chain_index] <= 7'(chain_index);
        next_known[chain_index] <= 1'b0;
        advance_pending[chain_index] <= 1'b0;
        consumed[chain_index] <= '0;
      end else if (finish[chain_index]) begin
        consumed[chain_index] <= consumed[chain_index] + 8'd1;
        if (capture[chain_index]) begin
          head[chain_index] <= data_next;
        end else if (next_known[chain_index]) begin
          head[chain_index] <= next_segment[chain_index];
          next_known[chain_index] <= 1'b0;
        end else begin
          advance_pending[chain_index] <= 1'b1;
        end
      end else if (capture[chain_index]) begin
        if (advance_pending[chain_index]) begin
          head[chain_index] <= data_next;
          advance_pending[chain_index] <= 1'b0;
        end else begin
          next_segment[chain_index] <= data_next;
          next_known[chain_index] <= 1'b1;
        end
      end
    end
  end

  // PICTURE FLAGS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flags_known <= 1'b0;
      flags <= '0;
    end else if (clear || finish[0]) begin
      flags_known <= 1'b0;
      flags <= '0;
    end else if (b_peek && !b_stale) begin
      flags_known <= 1'b1;
      flags <= {read_data[1][30], read_data[0][30]};
    end
  end

  assign picture_ready = complete[0] & flags_known;
  assign picture_pending = complete[0] & ~flags_known;
  assign picture_new_timing = flags[1];

  // RETURN FIFO
  // Eight entries written here and read by the core, which qualifies them
  // with the synchronized write pointer. The gates also open during reset, so
  // that a simulator that starts with the reset already low still clocks the
  // reset value in.
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic       returning;

  assign returning = finish[0] | finish[1];
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      return_write_gray <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      return_write_gray <= '0;
    end else if (returning) begin
      write_pointer <= write_pointer_next;
      return_write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clock;

    vdec_clock_gate u_gate (
      .clock       (clock),
      .enable      ((returning & (write_pointer[2:0] == 3'(entry))) | ~reset_n),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        return_entries[entry] <= '0;
      end else begin
        return_entries[entry] <= head[chain];
      end
    end
  end

endmodule
