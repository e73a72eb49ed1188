`timescale 1ns / 1ps

module vdec_linebuf_tb;

  logic             clock = 1'b0;
  logic             read_enable;
  logic [8:0]       read_row;
  logic [3:0][31:0] read_data;
  logic             write_enable;
  logic [8:0]       write_row;
  logic [3:0][31:0] write_data;
  int               errors = 0;

  vdec_linebuf dut (.*);

  always #5 clock = ~clock;

  function automatic logic [3:0][31:0] pattern(input int row);
    for (int macro = 0; macro < 4; macro++) begin
      pattern[macro] = 32'h9e37_79b9 * (row * 4 + macro + 1);
    end
  endfunction

  // Reads and writes are driven a little after the edge, like registers.
  task automatic step;
    @(posedge clock);
    #1;
  endtask

  initial begin
    read_enable = 1'b0;
    write_enable = 1'b0;
    read_row = '0;
    write_row = '0;
    write_data = '0;
    step();

    // FILL ALL ROWS
    for (int row = 0; row < 512; row++) begin
      write_enable = 1'b1;
      write_row = row[8:0];
      write_data = pattern(row);
      step();
    end
    write_enable = 1'b0;

    // BACK TO BACK READS, DATA TWO EDGES LATER
    for (int row = 0; row < 514; row++) begin
      read_enable = row < 512;
      read_row = row[8:0];
      if (row >= 2 && read_data !== pattern(row - 2)) begin
        $display("FAIL row %0d read %h", row - 2, read_data);
        errors++;
      end
      step();
    end

    // READ IN THE CYCLE AFTER A WRITE OF THE SAME ROW
    write_enable = 1'b1;
    write_row = 9'd77;
    write_data = pattern(1000);
    step();
    write_enable = 1'b0;
    read_enable = 1'b1;
    read_row = 9'd77;
    step();
    read_enable = 1'b0;
    step();
    if (read_data !== pattern(1000)) begin
      $display("FAIL read after write %h", read_data);
      errors++;
    end

    // DATA HOLDS WITHOUT A READ
    repeat (3) step();
    if (read_data !== pattern(1000)) begin
      $display("FAIL read data did not hold");
      errors++;
    end

    if (errors == 0) $display("PASS vdec_linebuf");
    $finish;
  end

endmodule
