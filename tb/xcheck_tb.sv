`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real PIXEL_PERIOD = 22.676;
  localparam real RESET_NS = 200.0;
  localparam int STREAM_WORDS = 4096;

  // PORTS
  reg         clk_core = 1'b0;
  reg         rst_core_n = 1'b1;
  reg  [31:0] in_data = 32'h0;
  reg         in_valid = 1'b0;
  wire        in_ready;
  wire [31:0] st_data;
  wire        st_valid;
  reg         st_ready = 1'b1;
  wire [7:0]  scan_out;
  reg         clk_pix = 1'b0;
  reg         rst_pix_n = 1'b1;
  wire [59:0] pix_data;
  wire        pix_de;
  wire        pix_hsync;
  wire        pix_vsync;

  vdec dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .st_data    (st_data),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .pix_data   (pix_data),
    .pix_de     (pix_de),
    .pix_hsync  (pix_hsync),
    .pix_vsync  (pix_vsync)
  );

  // SETTINGS
  reg [31:0] stream [0:STREAM_WORDS-1];
  integer    stream_length = 0;
  integer    cursor = 0;
  integer    run_ns = 40000;
  reg        hold_pixel_reset = 1'b0;
  reg        checking = 1'b0;
  integer    unknowns = 0;
  integer    samples = 0;
  integer    status_words = 0;
  integer    active_clocks = 0;

  function known(input [63:0] value);
    known = (^value !== 1'bx);
  endfunction

  task report_unknown(input [127:0] name, input [63:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("XCHECK FAIL at %0d ns: %0s is %h", $time, name, value);
    end
  endtask

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(4.1);
    forever #(PIXEL_PERIOD / 2.0) clk_pix = ~clk_pix;
  end

  // LINK
  // The small case keeps the decoder, queue and display busy while outputs are checked.
  always @(negedge clk_core) begin
    if (rst_core_n && checking && cursor < stream_length) begin
      in_valid <= 1'b1;
      in_data <= stream[cursor];
    end else begin
      in_valid <= 1'b0;
      in_data <= 32'h0;
    end
  end

  always @(posedge clk_core) begin
    if (in_valid && in_ready === 1'b1) cursor = cursor + 1;
  end

  // CHECKS
  always @(negedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      if (!known(in_ready)) report_unknown("in_ready", in_ready);
      if (!known(st_valid)) report_unknown("st_valid", st_valid);
      if (!known(scan_out)) report_unknown("scan_out", scan_out);
      if (st_valid === 1'b1 && !known(st_data)) report_unknown("st_data", st_data);
      if (st_valid === 1'b1) status_words = status_words + 1;
    end
  end

  always @(negedge clk_pix) begin
    if (checking) begin
      samples = samples + 1;
      if (!known(pix_de)) report_unknown("pix_de", pix_de);
      if (!known(pix_hsync)) report_unknown("pix_hsync", pix_hsync);
      if (!known(pix_vsync)) report_unknown("pix_vsync", pix_vsync);
      if (pix_de !== 1'b0 && !known(pix_data)) report_unknown("pix_data", pix_data);
      if (pix_de === 1'b1) active_clocks = active_clocks + 1;
    end
  end

  // SEQUENCE
  initial begin
    for (cursor = 0; cursor < STREAM_WORDS; cursor = cursor + 1) stream[cursor] = 32'hxxxx_xxxx;
    $readmemh("tests/cases/small/stream.hex", stream);
    stream_length = 0;
    while (stream_length < STREAM_WORDS && known(stream[stream_length])) stream_length = stream_length + 1;
    cursor = 0;
    if ($test$plusargs("hold_pixel_reset")) hold_pixel_reset = 1'b1;
    if ($value$plusargs("run_ns=%d", run_ns)) begin
    end
    if (stream_length == 0) begin
      $display("XCHECK FAIL: tests/cases/small/stream.hex holds no words");
      $finish;
    end

    // Both resets are asserted after the clocks have started, so that every flop with an
    // asynchronous reset sees the edge.
    #(20.0);
    rst_core_n = 1'b0;
    if (!hold_pixel_reset) rst_pix_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    checking = 1'b1;

    #(run_ns);
    $display("checked %0d samples over %0d ns after reset: %0d link words taken, %0d status words, %0d active pixel clocks",
             samples, run_ns, cursor, status_words, active_clocks);
    if (unknowns == 0 && status_words > 0 && active_clocks > 0) $display("XCHECK PASS");
    else if (unknowns == 0) $display("XCHECK FAIL: no status word or no active pixel was seen, so the check saw too little");
    else $display("XCHECK FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
