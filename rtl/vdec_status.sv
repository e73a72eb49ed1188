// Status words for the back channel, queued in a four-entry FIFO.

module vdec_status (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        picture_done,
  input  logic [4:0]  picture_flags,
  input  logic        stream_error,
  input  logic        display_underflow,
  output logic [31:0] st_data,
  output logic        st_valid,
  input  logic        st_ready
);

  localparam logic [3:0] CODE_PICTURE   = 4'd1;
  localparam logic [3:0] CODE_UNDERFLOW = 4'd2;

  // EVENT COUNTS
  logic [11:0] picture_count;
  logic [11:0] underflow_count;
  logic        stream_error_seen;
  logic        words_lost;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      picture_count <= '0;
    end else if (picture_done) begin
      picture_count <= picture_count + 12'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      underflow_count <= '0;
    end else if (display_underflow) begin
      underflow_count <= underflow_count + 12'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_error_seen <= 1'b0;
    end else if (picture_done) begin
      stream_error_seen <= 1'b0;
    end else if (stream_error) begin
      stream_error_seen <= 1'b1;
    end
  end

  // FIFO SPACE
  // Occupancy is a thermometer code: entry i holds a word when bit i is set.
  logic [3:0] occupied;
  logic       pop;
  logic [3:0] after_pop;
  logic [3:0] after_picture;
  logic [3:0] after_underflow;
  logic       picture_enter;
  logic       underflow_enter;
  logic [3:0] picture_slot;
  logic [3:0] underflow_slot;

  assign pop = occupied[0] & st_ready;
  assign after_pop = pop ? {1'b0, occupied[3:1]} : occupied;

  assign picture_enter = picture_done & ~after_pop[3];
  assign after_picture = picture_enter ? {after_pop[2:0], 1'b1} : after_pop;
  assign picture_slot = after_picture & ~after_pop;

  assign underflow_enter = display_underflow & ~after_picture[3];
  assign after_underflow = underflow_enter ? {after_picture[2:0], 1'b1} : after_picture;
  assign underflow_slot = after_underflow & ~after_picture;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= '0;
    end else begin
      occupied <= after_underflow;
    end
  end

  // LOST WORDS
  logic picture_dropped;
  logic underflow_dropped;

  assign picture_dropped = picture_done & ~picture_enter;
  assign underflow_dropped = display_underflow & ~underflow_enter;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      words_lost <= 1'b0;
    end else if (picture_dropped | underflow_dropped) begin
      words_lost <= 1'b1;
    end else if (picture_enter | underflow_enter) begin
      words_lost <= 1'b0;
    end
  end

  // WORDS
  logic [31:0] picture_word;
  logic [31:0] underflow_word;

  assign picture_word = {
    CODE_PICTURE,
    picture_count,
    words_lost,
    10'd0,
    picture_flags[4],
    stream_error_seen | stream_error,
    picture_flags[2:0]
  };

  assign underflow_word = {
    CODE_UNDERFLOW,
    underflow_count + 12'd1,
    words_lost & ~picture_enter,
    15'd0
  };

  // ENTRIES
  // Entry 0 is the head and drives st_data directly, so the FIFO shifts down
  // on every pop.
  logic [3:0][31:0] entry;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic [31:0] next_word;

    // The gate also opens during reset, so that a simulator that starts with
    // the reset already low still clocks the reset value in.
    assign load = pop | picture_slot[index] | underflow_slot[index] | ~reset_n;

    if (index == 3) begin : g_last
      assign next_word = picture_slot[index] ? picture_word : underflow_word;
    end else begin : g_inner
      assign next_word = picture_slot[index]   ? picture_word :
                         underflow_slot[index] ? underflow_word :
                                                 entry[index + 1];
    end

    vdec_clock_gate u_gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= next_word;
      end
    end
  end

  assign st_data = entry[0];
  assign st_valid = occupied[0];

endmodule
