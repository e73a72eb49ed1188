// Picture and block sequencer: mux word requests, decoder steps, configuration switch and block assembly.

module vdec_parser
  import vdec_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_enable,
  input  logic                       read_available,
  output logic                       read_request,
  input  logic [63:0]                read_data,
  input  logic                       read_data_valid,
  input  logic [10:0]                read_address,
  input  logic                       pending_valid,
  input  logic [10:0]                pending_tag,
  input  decode_config_t             pending_decode,
  input  video_timing_t              pending_timing,
  output logic                       pending_apply,
  output logic [3:0]                 fill_valid,
  output logic [3:0][63:0]           fill_data,
  output logic                       clear,
  input  logic [3:0][7:0]            level,
  input  logic [3:0][5:0]            field_length,
  input  logic [1:0]                 mode,
  input  logic [1:0]                 qp_offset,
  input  logic [3:1][3:0][11:0]      values,
  output logic [3:0]                 step,
  output logic                       block_valid,
  output logic [9:0]                 block_bits,
  output logic [1:0]                 block_qp_offset,
  output logic                       picture_first,
  input  logic [2:0]                 qp,
  input  logic                       underflow,
  input  logic                       overflow,
  output decode_config_t             decode,
  output logic                       coef_valid,
  input  logic                       coef_ready,
  output logic [2:0][1:0][7:0][11:0] coef_data,
  output block_info_t                coef_info,
  output video_timing_t              timing,
  input  logic                       timing_taken,
  output logic                       picture_done,
  output logic [4:0]                 picture_flags
);

  localparam int QUEUE_DEPTH = 16;
  localparam int BLOCKS = 3;                 // one in assembly, two ready

  typedef enum logic [1:0] {
    STATE_START,
    STATE_RUN,
    STATE_END
  } state_t;

  state_t state;

  // PICTURE START
  logic       active_valid;
  logic       timing_outstanding;
  logic       new_configuration;
  logic       mode_error;
  logic       drained;
  logic       apply_ready;
  logic       start;
  logic       decode_clock;
  logic       timing_clock;

  logic [3:0]  queue_count_low;
  logic [4:0]  queue_count;
  logic [1:0]  reads_in_flight;
  logic        stage_valid;
  logic        block_stage_valid;

  assign drained = (queue_count == '0) && (reads_in_flight == '0) && !stage_valid && !block_stage_valid;
  assign apply_ready = pending_valid && (pending_tag == read_address);
  assign pending_apply = (state == STATE_START) && drained && read_available && apply_ready
                      && !timing_outstanding;
  assign start = (state == STATE_START) && drained && read_available
              && (apply_ready ? !timing_outstanding : active_valid);
  assign clear = start;

  vdec_clock_gate u_decode_gate (
    .clock       (clock),
    .enable      (pending_apply),
    .test_enable (scan_enable),
    .gated_clock (decode_clock)
  );

  always_ff @(posedge decode_clock or negedge reset_n) begin
    if (!reset_n) begin
      decode <= RESET_DECODE;
    end else begin
      decode <= pending_decode;
    end
  end

  // The reorder writer latches the timing from the marked block
  vdec_clock_gate u_timing_gate (
    .clock       (clock),
    .enable      (pending_apply),
    .test_enable (scan_enable),
    .gated_clock (timing_clock)
  );

  always_ff @(posedge timing_clock or negedge reset_n) begin
    if (!reset_n) begin
      timing <= RESET_TIMING;
    end else begin
      timing <= pending_timing;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active_valid <= 1'b0;
      timing_outstanding <= 1'b0;
      new_configuration <= 1'b0;
    end else begin
      if (pending_apply) begin
        active_valid <= 1'b1;
      end
      if (pending_apply) begin
        timing_outstanding <= 1'b1;
      end else if (timing_taken) begin
        timing_outstanding <= 1'b0;
      end
      if (start) begin
        new_configuration <= pending_apply;
      end
    end
  end

  // BLOCK COUNTERS
  logic [7:0] block_column;
  logic [8:0] block_row;
  logic [7:0] last_column;
  logic [8:0] last_row;
  logic [3:0] edge_columns;
  logic       column_last;
  logic       row_last;
  logic       block_first;
  logic [1:0] group;
  logic       step_enable;
  logic       block_end;
  logic       picture_end;

  assign last_column = 8'((decode.width - 12'd1) >> 3);
  assign last_row = 9'((decode.height >> 1) - 11'd1);
  assign edge_columns = {1'b0, 3'(decode.width - 12'd1)} + 4'd1;
  assign column_last = (block_column == last_column);
  assign row_last = (block_row == last_row);
  assign block_end = step_enable && (group == 2'd3);
  assign picture_end = block_end && column_last && row_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_START;
      block_column <= '0;
      block_row <= '0;
      block_first <= 1'b0;
      group <= '0;
    end else begin
      case (state)
        STATE_START: begin
          if (start) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (picture_end) begin
            state <= STATE_END;
          end
        end
        default: begin
          if (drained) begin
            state <= STATE_START;
          end
        end
      endcase

      if (start) begin
        block_column <= '0;
        block_row <= '0;
        block_first <= 1'b1;
        group <= '0;
      end else if (step_enable) begin
        group <= group + 2'd1;
        if (group == 2'd0) begin
          block_first <= 1'b0;
        end
        if (block_end) begin
          if (column_last) begin
            block_column <= '0;
            block_row <= block_row + 9'd1;
          end else begin
            block_column <= block_column + 8'd1;
          end
        end
      end
    end
  end

  // STEP RULE
  // Each step may queue up to four requests a cycle later, so it needs room
  // for two batches.
  logic       levels_ready;
  logic       blocks_free;
  logic [1:0] allocated;

  assign levels_ready = (level[1] >= 8'd60) && (level[2] >= 8'd60) && (level[3] >= 8'd60)
                     && ((group != 2'd0) || (level[0] >= 8'd38));
  assign blocks_free = (allocated != 2'(BLOCKS));
  assign step_enable = (state == STATE_RUN) && levels_ready && blocks_free
                    && (queue_count <= 5'(QUEUE_DEPTH - 8));
  assign step = {{3{step_enable}}, step_enable && (group == 2'd0)};

  // STEP RESULTS
  // Lengths are registered at the step, and the request evaluation and the
  // bit count use them one cycle later, off the funnel shifter loop.
  logic [3:0][5:0] stage_length;
  logic [1:0]      stage_group;
  logic            stage_picture_end;
  logic [1:0]      stage_offset;
  logic            stage_first;
  logic [1:0]      stage_entry;
  logic [1:0]      block_offset;
  logic            block_picture_first;
  logic [9:0]      bit_count;
  logic [9:0]      group_bits;
  logic [1:0]      block_stage_offset;
  logic            block_stage_first;
  logic            block_stage_last;
  logic [1:0]      block_stage_entry;
  logic [1:0]      write_entry;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_length <= '0;
      stage_group <= '0;
      stage_picture_end <= 1'b0;
      stage_offset <= '0;
      stage_first <= 1'b0;
      stage_entry <= '0;
      block_offset <= '0;
      block_picture_first <= 1'b0;
    end else begin
      stage_valid <= step_enable;
      if (step_enable) begin
        stage_length <= {field_length[3], field_length[2], field_length[1],
                         (group == 2'd0) ? field_length[0] : 6'd0};
        stage_group <= group;
        stage_picture_end <= picture_end;
        stage_offset <= block_offset;
        stage_first <= block_picture_first;
        stage_entry <= write_entry;
        if (group == 2'd0) begin
          block_offset <= qp_offset;
          block_picture_first <= block_first;
        end
      end
    end
  end

  // Field length at step 0 plus the three group lengths, always under 1,024
  assign group_bits = 10'(stage_length[0]) + 10'(stage_length[1]) + 10'(stage_length[2])
                    + 10'(stage_length[3]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bit_count <= '0;
      block_stage_valid <= 1'b0;
      block_bits <= '0;
      block_stage_offset <= '0;
      block_stage_first <= 1'b0;
      block_stage_last <= 1'b0;
      block_stage_entry <= '0;
    end else begin
      block_stage_valid <= stage_valid && (stage_group == 2'd3);
      if (stage_valid) begin
        bit_count <= ((stage_group == 2'd0) ? 10'd0 : bit_count) + group_bits;
        if (stage_group == 2'd3) begin
          block_bits <= bit_count + group_bits;
          block_stage_offset <= stage_offset;
          block_stage_first <= stage_first;
          block_stage_last <= stage_picture_end;
          block_stage_entry <= stage_entry;
        end
      end
    end
  end

  assign block_valid = block_stage_valid;
  assign block_qp_offset = block_stage_offset;
  assign picture_first = block_stage_first;

  // REQUEST EVALUATION
  // A logical level lies in 128 to 191 before a step, so it falls below 128
  // exactly when the length exceeds its low six bits.
  logic [3:0][7:0] logical_level;
  logic [3:0]      push;
  logic [3:0][7:0] logical_next;
  logic [3:0][7:0] logical_refilled;

  for (genvar substream = 0; substream < 4; substream++) begin : g_logical
    assign logical_next[substream] = logical_level[substream] - {2'b00, stage_length[substream]};
    assign push[substream] = stage_valid && !stage_picture_end && !logical_next[substream][7];
    assign logical_refilled[substream] = logical_next[substream] + (push[substream] ? 8'd64 : 8'd0);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      logical_level <= '0;
    end else if (start) begin
      logical_level <= {4{8'd128}};
    end else if (stage_valid) begin
      logical_level <= logical_refilled;
    end
  end

  // REQUEST QUEUE
  logic [QUEUE_DEPTH-1:0][1:0] queue;
  logic [3:0]                  queue_head;
  logic [3:0]                  queue_tail;
  logic [7:0][1:0]             push_list;
  logic [3:0]                  push_count;
  logic [3:0][1:0]             push_order;       // requests of one step, packed
  logic [3:0][2:0]             push_position;
  logic [QUEUE_DEPTH-1:0][1:0] queue_next;
  logic                        pop;

  // Picture start: two mux words for each substream, in substream order
  assign push_position[0] = 3'd0;
  for (genvar substream = 1; substream < 4; substream++) begin : g_position
    assign push_position[substream] = push_position[substream - 1] + {2'd0, push[substream - 1]};
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_order
    logic [3:0] chosen;
    for (genvar substream = 0; substream < 4; substream++) begin : g_choice
      assign chosen[substream] = push[substream] && (push_position[substream] == 3'(slot));
    end
    assign push_order[slot] = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
  end

  assign push_list = start ? {2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0} : {8'd0, push_order};
  assign push_count = start ? 4'd8 : {1'b0, push_position[3] + {2'd0, push[3]}};

  assign pop = (queue_count != '0) && read_available;
  assign read_request = pop;
  assign queue_tail = queue_head + queue_count_low;
  assign queue_count_low = queue_count[3:0];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [3:0] distance;
    assign distance = 4'(entry) - queue_tail;
    assign queue_next[entry] = (distance < push_count) ? push_list[distance[2:0]] : queue[entry];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue <= queue_next;
      if (pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + {1'b0, push_count} - {4'd0, pop};
    end
  end

  // READS IN FLIGHT
  logic [1:0][1:0] flight_substream;
  logic [1:0]      flight_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flight_substream <= '0;
      flight_valid <= '0;
      reads_in_flight <= '0;
    end else begin
      flight_substream <= {flight_substream[0], queue[queue_head]};
      flight_valid <= {flight_valid[0], pop};
      reads_in_flight <= reads_in_flight + {1'b0, pop} - {1'b0, read_data_valid};
    end
  end

  for (genvar substream = 0; substream < 4; substream++) begin : g_fill
    assign fill_valid[substream] = read_data_valid && flight_valid[1]
                                && (flight_substream[1] == 2'(substream));
    assign fill_data[substream] = read_data;
  end

  // BLOCK ASSEMBLY
  // Groups are written straight into the block store, one entry a block. The
  // decoders give a group's values in the cycle after its step.
  logic [BLOCKS-1:0][2:0][1:0][7:0][11:0] store;
  logic [BLOCKS-1:0][19:0]                store_info;    // block info less the QP
  logic [BLOCKS-1:0][2:0]                 store_qp;
  logic [BLOCKS-1:0]                      complete;
  logic [BLOCKS-1:0]                      complete_next;
  logic [1:0]                             read_entry;
  logic [1:0]                             effective_mode;
  logic                                   mode_disabled;
  logic [19:0]                            info_next;
  logic [2:0]                             enabled_modes;
  logic                                   coef_take;

  assign enabled_modes = decode.pred_enable;
  assign mode_disabled = (mode != 2'd3) && !enabled_modes[mode];
  assign effective_mode = mode_disabled ? 2'd3 : mode;

  // picture_first, picture_last, new_timing, row_first, column_first,
  // column_last, valid_columns, mode, block_column
  assign info_next = {block_first, column_last && row_last, block_first && new_configuration,
                      block_row == '0, block_column == '0, column_last,
                      column_last ? edge_columns : 4'd8, effective_mode, block_column};

  for (genvar entry = 0; entry < BLOCKS; entry++) begin : g_entry
    logic info_clock;
    logic qp_clock;
    logic info_enable;
    logic qp_enable;

    for (genvar step_index = 0; step_index < 4; step_index++) begin : g_group
      logic group_clock;
      logic group_enable;

      assign group_enable = stage_valid && (stage_group == 2'(step_index)) && (stage_entry == 2'(entry));

      vdec_clock_gate u_group_gate (
        .clock       (clock),
        .enable      (group_enable),
        .test_enable (scan_enable),
        .gated_clock (group_clock)
      );

      logic [2:0][3:0][11:0] stored;

      always_ff @(posedge group_clock) begin
        stored <= values;
      end

      for (genvar component = 0; component < 3; component++) begin : g_component
        assign store[entry][component][step_index / 2][4 * (step_index % 2) +: 4] = stored[component];
      end
    end

    assign info_enable = step_enable && (group == 2'd0) && (write_entry == 2'(entry));
    assign qp_enable = block_stage_valid && (block_stage_entry == 2'(entry));

    vdec_clock_gate u_info_gate (
      .clock       (clock),
      .enable      (info_enable),
      .test_enable (scan_enable),
      .gated_clock (info_clock)
    );

    logic [19:0] stored_info;
    logic [2:0]  stored_qp;

    always_ff @(posedge info_clock) begin
      stored_info <= info_next;
    end

    assign store_info[entry] = stored_info;

    vdec_clock_gate u_qp_gate (
      .clock       (clock),
      .enable      (qp_enable),
      .test_enable (scan_enable),
      .gated_clock (qp_clock)
    );

    always_ff @(posedge qp_clock) begin
      stored_qp <= qp;
    end

    assign store_qp[entry] = stored_qp;
  end

  function automatic logic [1:0] next_entry(logic [1:0] entry);
    return (entry == 2'(BLOCKS - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  assign coef_take = coef_valid && coef_ready;

  for (genvar entry = 0; entry < BLOCKS; entry++) begin : g_complete
    assign complete_next[entry] = (coef_take && (read_entry == 2'(entry))) ? 1'b0
                                : (block_stage_valid && (block_stage_entry == 2'(entry))) ? 1'b1
                                : complete[entry];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_entry <= '0;
      read_entry <= '0;
      allocated <= '0;
      complete <= '0;
    end else begin
      if (block_end) begin
        write_entry <= next_entry(write_entry);
      end
      if (coef_take) begin
        read_entry <= next_entry(read_entry);
      end
      allocated <= allocated + {1'b0, block_end} - {1'b0, coef_take};
      complete <= complete_next;
    end
  end

  // OUTPUT
  logic [19:0] read_info;

  assign coef_valid = complete[read_entry];
  assign coef_data = store[read_entry];
  assign read_info = store_info[read_entry];
  assign coef_info = {read_info[19:8], store_qp[read_entry], read_info[7:0]};

  // PICTURE DONE
  // The buffer flags include the last block one cycle after it is taken.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      picture_done <= 1'b0;
      mode_error <= 1'b0;
    end else begin
      picture_done <= block_stage_valid && block_stage_last;
      if (start) begin
        mode_error <= 1'b0;
      end else if (step_enable && (group == 2'd0) && mode_disabled) begin
        mode_error <= 1'b1;
      end
    end
  end

  assign picture_flags = {new_configuration, 1'b0, mode_error, overflow, underflow};

endmodule
