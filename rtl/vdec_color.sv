// YCoCg-R to 10-bit RGB with the final clamps, for the 16 pixels of a block.

module vdec_color (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  pixel_valid,
  output logic                  pixel_ready,
  input  logic [1:0][7:0][31:0] pixel_data,    // row, column, {Y, Co, Cg}
  input  vdec_pkg::block_info_t pixel_info,
  output logic                  rgb_valid,
  input  logic                  rgb_ready,
  output logic [1:0][7:0][29:0] rgb_data,      // row, column, {R, G, B}
  output vdec_pkg::block_info_t rgb_info
);

  // 13-bit signed value to 0 to 1,023.
  function automatic logic [9:0] clamp(input logic [12:0] value);
    if (value[12]) begin
      return 10'd0;
    end else if (value[11:10] != 2'd0) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  logic                  take;
  logic                  rgb_clock;
  logic [1:0][7:0][29:0] rgb_next;

  // HANDSHAKE
  assign pixel_ready = !rgb_valid || rgb_ready;
  assign take = pixel_valid && pixel_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rgb_valid <= 1'b0;
    end else if (take) begin
      rgb_valid <= 1'b1;
    end else if (rgb_ready) begin
      rgb_valid <= 1'b0;
    end
  end

  // CONVERSION
  // With h(x) = x >>> 1 the three results are
  //   G = Y + h(Cg) + Cg[0]
  //   B = Y - h(Cg) - h(Co)          = Y + ~h(Cg) + ~h(Co) + 2
  //   R = Y - h(Cg) + h(Co) + Co[0]  = Y + ~h(Cg) + h(Co) + 1 + Co[0]
  // so each is one carry-save level and one adder instead of a chain of three.
  // The free low bit of the carry vector takes one of the constant ones.
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic [12:0] luma;
      logic [12:0] orange_half;
      logic [12:0] green_half;
      logic [12:0] blue_sum;
      logic [12:0] blue_majority;
      logic [12:0] red_sum;
      logic [12:0] red_majority;
      logic [12:0] red;
      logic [12:0] green;
      logic [12:0] blue;

      assign luma = {3'b0, pixel_data[row][column][31:22]};
      assign orange_half = {{3{pixel_data[row][column][21]}}, pixel_data[row][column][21:12]};
      assign green_half = {{3{pixel_data[row][column][10]}}, pixel_data[row][column][10:1]};

      vdec_prefix_adder #(
        .WIDTH (13)
      ) u_green (
        .a         (luma),
        .b         (green_half),
        .carry_in  (pixel_data[row][column][0]),
        .sum       (green),
        .carry_out ()
      );

      assign blue_sum = luma ^ ~green_half ^ ~orange_half;
      assign blue_majority = (luma & ~green_half) | (luma & ~orange_half) | (~green_half & ~orange_half);

      vdec_prefix_adder #(
        .WIDTH (13)
      ) u_blue (
        .a         (blue_sum),
        .b         ({blue_majority[11:0], 1'b1}),
        .carry_in  (1'b1),
        .sum       (blue),
        .carry_out ()
      );

      assign red_sum = luma ^ ~green_half ^ orange_half;
      assign red_majority = (luma & ~green_half) | (luma & orange_half) | (~green_half & orange_half);

      vdec_prefix_adder #(
        .WIDTH (13)
      ) u_red (
        .a         (red_sum),
        .b         ({red_majority[11:0], 1'b1}),
        .carry_in  (pixel_data[row][column][11]),
        .sum       (red),
        .carry_out ()
      );

      assign rgb_next[row][column] = {clamp(red), clamp(green), clamp(blue)};
    end
  end

  // OUTPUT REGISTER
  vdec_clock_gate u_rgb_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clock (rgb_clock)
  );

  always_ff @(posedge rgb_clock) begin
    rgb_data <= rgb_next;
    rgb_info <= pixel_info;
  end

endmodule
