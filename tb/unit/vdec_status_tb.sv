// Unit testbench of the status FIFO against a queue model.
`timescale 1ns / 1ps

module vdec_status_tb;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        picture_done = 1'b0;
  logic [4:0]  picture_flags = '0;
  logic        stream_error = 1'b0;
  logic        display_underflow = 1'b0;
  logic [31:0] st_data;
  logic        st_valid;
  logic        st_ready = 1'b0;

  vdec_status dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable       (1'b0),
    .picture_done      (picture_done),
    .picture_flags     (picture_flags),
    .stream_error      (stream_error),
    .display_underflow (display_underflow),
    .st_data           (st_data),
    .st_valid          (st_valid),
    .st_ready          (st_ready)
  );

  always #6.666 clock = ~clock;

  // MODEL
  logic [31:0] queue [$];
  int          pictures = 0;
  int          underflows = 0;
  bit          lost = 0;
  bit          error_seen = 0;
  int          errors = 0;
  int          received = 0;

  task automatic model_cycle(input bit pop, input bit picture, input bit underflow,
                             input bit error, input logic [4:0] flags);
    logic [31:0] word;
    if (pop) begin
      void'(queue.pop_front());
    end
    if (picture) begin
      word = {4'd1, pictures[11:0], lost, 10'd0, flags[4], error_seen | error, flags[2:0]};
      pictures++;
      if (queue.size() < 4) begin
        queue.push_back(word);
        lost = 0;
      end else begin
        lost = 1;
      end
      error_seen = 0;
    end else if (error) begin
      error_seen = 1;
    end
    if (underflow) begin
      underflows++;
      word = {4'd2, underflows[11:0], lost, 15'd0};
      if (queue.size() < 4) begin
        queue.push_back(word);
        lost = 0;
      end else begin
        lost = 1;
      end
    end
  endtask

  // STIMULUS
  initial begin
    bit pop;
    bit picture;
    bit underflow;
    bit error;
    logic [4:0] flags;

    repeat (3) @(posedge clock);
    if (st_valid !== 1'b0 || st_data !== 32'd0) begin
      $display("FAIL status outputs in reset: valid %b data %h", st_valid, st_data);
      errors++;
    end
    #1 reset_n = 1'b1;

    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clock);
      // Phases with a slow reader fill the FIFO and drop words
      st_ready = ((cycle / 500) % 2 == 0) ? ($urandom_range(0, 9) == 0) : ($urandom_range(0, 1) == 0);
      picture = $urandom_range(0, 5) == 0;
      underflow = $urandom_range(0, 11) == 0;
      error = $urandom_range(0, 7) == 0;
      flags = 5'($urandom);
      flags[3] = 1'b0;
      picture_done = picture;
      display_underflow = underflow;
      stream_error = error;
      picture_flags = flags;

      // Port check before the edge
      if (st_valid !== (queue.size() != 0)) begin
        $display("FAIL cycle %0d: st_valid %b, model holds %0d", cycle, st_valid, queue.size());
        errors++;
      end else if (st_valid && st_data !== queue[0]) begin
        $display("FAIL cycle %0d: st_data %h, expected %h", cycle, st_data, queue[0]);
        errors++;
      end
      pop = st_valid & st_ready;
      if (pop) begin
        received++;
      end
      model_cycle(pop, picture, underflow, error, flags);
      if (errors > 10) begin
        break;
      end
    end

    $display("status words received %0d, pictures %0d, underflows %0d", received, pictures, underflows);
    if (errors == 0) begin
      $display("PASS vdec_status");
    end else begin
      $display("FAIL vdec_status with %0d errors", errors);
    end
    $finish;
  end

endmodule
