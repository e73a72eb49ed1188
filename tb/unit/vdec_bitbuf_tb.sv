// Bit buffer: fill to full, random reads and writes, order and flags checked.

module vdec_bitbuf_tb;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        write_valid;
  logic [31:0] write_data;
  logic [10:0] write_address;
  logic        full;
  logic        read_available;
  logic        read_request;
  logic [63:0] read_data;
  logic        read_data_valid;
  logic [10:0] read_address;

  int          written;
  int          requested;
  int          received;
  int          errors;
  int          full_seen;

  vdec_bitbuf dut (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_enable     (1'b0),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_address   (write_address),
    .full            (full),
    .read_available  (read_available),
    .read_request    (read_request),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .read_address    (read_address)
  );

  always #5 clock = ~clock;

  function automatic logic [31:0] word_value(int index);
    return 32'h9E37_79B9 * index + 32'h1234_5678;
  endfunction

  // DRIVER
  // Writes fill the buffer first, then reads and writes run at random.
  initial begin
    errors = 0;
    written = 0;
    requested = 0;
    full_seen = 0;
    write_valid = 1'b0;
    write_data = '0;
    read_request = 1'b0;
    repeat (3) @(posedge clock);
    reset_n <= 1'b1;
    for (int cycle = 0; cycle < 12000; cycle++) begin
      @(negedge clock);
      if (full) full_seen++;
      if ((written - requested * 2) > 1024 || (full != ((written - requested * 2) == 1024))) begin
        errors++;
        $display("ERROR full flag at %0d words", written - requested * 2);
      end
      if (write_address != written[10:0] || read_address != requested[9:0] * 2) begin
        errors++;
        $display("ERROR address write %0d read %0d", write_address, read_address);
      end
      write_valid = !full && (cycle < 1200 || ($urandom() % 4 != 0)) && written < 9000;
      write_data = word_value(written);
      read_request = cycle > 1200 && read_available && ($urandom() % 3 != 0);
      @(posedge clock);
      #1;
      if (write_valid) written++;
      if (read_request) requested++;
    end
    if (received != requested) begin
      errors++;
      $display("ERROR received %0d of %0d", received, requested);
    end
    if (full_seen == 0) begin
      errors++;
      $display("ERROR never full");
    end
    if (errors == 0 && requested > 4000) $display("PASS vdec_bitbuf words %0d mux words %0d", written, requested);
    else $display("FAIL vdec_bitbuf errors %0d", errors);
    $finish;
  end

  // CHECKER
  initial begin
    received = 0;
    forever begin
      @(posedge clock);
      if (reset_n && read_data_valid) begin
        if (read_data !== {word_value(2 * received), word_value(2 * received + 1)}) begin
          errors++;
          if (errors < 10) $display("ERROR mux word %0d: %h", received, read_data);
        end
        received++;
      end
    end
  end

endmodule
