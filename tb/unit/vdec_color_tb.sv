`timescale 1ns / 1ps

module vdec_color_tb;

  localparam int BLOCKS = 4000;

  logic                  clock = 1'b0;
  logic                  reset_n = 1'b0;
  logic                  pixel_valid;
  logic                  pixel_ready;
  logic [1:0][7:0][31:0] pixel_data;
  vdec_pkg::block_info_t pixel_info;
  logic                  rgb_valid;
  logic                  rgb_ready;
  logic [1:0][7:0][29:0] rgb_data;
  vdec_pkg::block_info_t rgb_info;

  logic [479:0]          expected_data [$];
  logic [22:0]           expected_info [$];
  int                    sent = 0;
  int                    received = 0;
  int                    errors = 0;

  vdec_color dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (1'b0),
    .*
  );

  always #5 clock = ~clock;

  // SPECIFICATION FORMULA
  function automatic logic [29:0] convert(input logic [31:0] pixel);
    int y;
    int co;
    int cg;
    int t;
    int red;
    int green;
    int blue;
    y = int'(pixel[31:22]);
    co = int'($signed(pixel[21:11]));
    cg = int'($signed(pixel[10:0]));
    t = y - (cg >>> 1);
    green = cg + t;
    blue = t - (co >>> 1);
    red = blue + co;
    red = red < 0 ? 0 : red > 1023 ? 1023 : red;
    green = green < 0 ? 0 : green > 1023 ? 1023 : green;
    blue = blue < 0 ? 0 : blue > 1023 ? 1023 : blue;
    return {10'(red), 10'(green), 10'(blue)};
  endfunction

  // Corners of every field, or anything.
  function automatic logic [31:0] random_pixel(input int kind);
    logic [9:0]  y;
    logic [10:0] co;
    logic [10:0] cg;
    y = 10'($urandom);
    co = 11'($urandom);
    cg = 11'($urandom);
    if (kind == 0) begin
      y = $urandom_range(0, 1) ? 10'd1023 : 10'd0;
      co = $urandom_range(0, 1) ? 11'h3ff : 11'h400;
      cg = $urandom_range(0, 1) ? 11'h3ff : 11'h400;
    end else if (kind == 1) begin
      co = 11'($urandom_range(0, 4)) - 11'd2;
      cg = 11'($urandom_range(0, 4)) - 11'd2;
    end
    return {y, co, cg};
  endfunction

  task automatic new_block();
    logic [15:0][31:0] values;
    int                kind;
    kind = $urandom_range(0, 3);
    for (int index = 0; index < 16; index++) begin
      values[index] = random_pixel(kind);
    end
    pixel_data = values;
    pixel_info = vdec_pkg::block_info_t'($urandom);
  endtask

  // SCOREBOARD
  always @(posedge clock) begin
    if (pixel_valid && pixel_ready) begin
      logic [15:0][31:0] pixels;
      logic [15:0][29:0] colors;
      pixels = pixel_data;
      for (int index = 0; index < 16; index++) begin
        colors[index] = convert(pixels[index]);
      end
      expected_data.push_back(colors);
      expected_info.push_back(pixel_info);
    end
    if (rgb_valid && rgb_ready) begin
      logic [479:0] wanted;
      wanted = expected_data.pop_front();
      if (rgb_data !== wanted || rgb_info !== expected_info.pop_front()) begin
        errors++;
        if (errors < 5) $display("FAIL block %0d rgb %h expected %h", received, rgb_data, wanted);
      end
      received <= received + 1;
    end
  end

  always @(posedge clock) begin
    #1;
    rgb_ready <= $urandom_range(0, 2) != 0;
  end

  // DRIVER
  initial begin
    pixel_valid = 1'b0;
    pixel_data = '0;
    pixel_info = '0;
    repeat (3) @(posedge clock);
    #1;
    reset_n = 1'b1;

    // DIRECTED
    // Y 512, Co 100, Cg -50: t = 537, G = 487, B = 487, R = 587.
    if (convert({10'd512, 11'd100, 11'h7ce}) !== {10'd587, 10'd487, 10'd487}) begin
      $display("FAIL reference formula");
      errors++;
    end

    while (sent < BLOCKS) begin
      if (!pixel_valid && $urandom_range(0, 3) != 0) begin
        new_block();
        pixel_valid = 1'b1;
      end
      @(posedge clock);
      if (pixel_valid && pixel_ready) begin
        sent++;
        #1;
        pixel_valid = 1'b0;
      end else begin
        #1;
      end
    end
    pixel_valid = 1'b0;
    repeat (20) @(posedge clock);
    if (received != BLOCKS) begin
      $display("FAIL %0d blocks out of %0d", received, BLOCKS);
      errors++;
    end
    if (errors == 0) $display("PASS vdec_color");
    else $display("FAIL vdec_color errors %0d", errors);
    $finish;
  end

endmodule
