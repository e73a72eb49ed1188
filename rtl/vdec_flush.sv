// Queue flush handshake between the core and pixel clock domains.

module vdec_flush (
  input  logic clock,
  input  logic reset_n,
  output logic core_clear,
  output logic display_underflow,   // one core cycle a display underflow
  input  logic pixel_clock,
  input  logic pixel_reset_n,
  input  logic underflow,           // pixel side, one cycle
  output logic pixel_clear
);

  // CORE SIDE
  // A core reset leaves the core requesting a flush, so the pixel side joins
  // it. The core holds its clear until the pixel side has acknowledged and
  // then dropped the acknowledge.
  logic flush_request;
  logic flush_active;
  logic want_sync;
  logic acknowledge_sync;
  logic underflow_sync;
  logic want_retimed;
  logic acknowledge_retimed;
  logic underflow_retimed;
  logic underflow_seen;

  // Declared here, driven on the pixel side below
  logic flush_want;
  logic flush_acknowledge;
  logic underflow_request;

  vdec_sync u_want_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (flush_want),
    .data_out (want_sync)
  );

  vdec_sync u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (flush_acknowledge),
    .data_out (acknowledge_sync)
  );

  vdec_sync u_underflow_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (underflow_request),
    .data_out (underflow_sync)
  );

  // Synchronizer outputs are registered once more before any logic sees them.
  // The kit's flop models update in the same simulation step as the clock,
  // and a clock gate enable decoded from them is missed in simulation.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      want_retimed <= 1'b0;
      acknowledge_retimed <= 1'b0;
      underflow_retimed <= 1'b0;
    end else begin
      want_retimed <= want_sync;
      acknowledge_retimed <= acknowledge_sync;
      underflow_retimed <= underflow_sync;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flush_request <= 1'b1;
      flush_active <= 1'b1;
    end else if (!flush_active) begin
      if (want_retimed) begin
        flush_request <= 1'b1;
        flush_active <= 1'b1;
      end
    end else if (flush_request) begin
      if (acknowledge_retimed) begin
        flush_request <= 1'b0;
      end
    end else if (!acknowledge_retimed) begin
      flush_active <= 1'b0;
    end
  end

  // The clear starts with the synchronized want itself, a cycle ahead of the
  // state register, so that no queue pointer cleared by the pixel side is
  // taken first.
  assign core_clear = flush_active | want_retimed;

  // Only a rising request counts, so the fall that a pixel reset causes is
  // never reported.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      underflow_seen <= 1'b0;
    end else begin
      underflow_seen <= underflow_retimed;
    end
  end

  assign display_underflow = underflow_retimed & ~underflow_seen;

  // PIXEL SIDE
  logic request_sync;
  logic request_retimed;

  vdec_sync u_request_sync (
    .clock    (pixel_clock),
    .reset_n  (pixel_reset_n),
    .data_in  (flush_request),
    .data_out (request_sync)
  );

  always_ff @(posedge pixel_clock or negedge pixel_reset_n) begin
    if (!pixel_reset_n) begin
      request_retimed <= 1'b0;
    end else begin
      request_retimed <= request_sync;
    end
  end

  always_ff @(posedge pixel_clock or negedge pixel_reset_n) begin
    if (!pixel_reset_n) begin
      flush_want <= 1'b1;
      flush_acknowledge <= 1'b0;
      underflow_request <= 1'b0;
    end else if (!flush_acknowledge) begin
      if (request_retimed) begin
        flush_want <= 1'b0;
        flush_acknowledge <= 1'b1;
        underflow_request <= 1'b0;
      end else if (underflow) begin
        flush_want <= 1'b1;
        underflow_request <= 1'b1;
      end
    end else if (!request_retimed) begin
      flush_acknowledge <= 1'b0;
    end
  end

  assign pixel_clear = flush_want | flush_acknowledge | request_retimed;

endmodule
