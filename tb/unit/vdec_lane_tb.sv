`timescale 1ns / 1ps

module vdec_lane_tb;

  logic                  clock = 1'b0;
  logic                  scan_enable = 1'b0;
  logic                  sum_enable;
  logic                  total_enable;
  logic [1:0][7:0][11:0] coefficients;
  logic                  row;
  logic [2:0]            column;
  logic [2:0]            qp;
  logic [11:0]           residual;

  logic [11:0]           first_expected;
  logic [11:0]           second_expected;
  logic                  first_valid = 1'b0;
  logic                  second_valid = 1'b0;
  int                    checked = 0;
  int                    errors = 0;

  vdec_lane dut (.*);

  always #5 clock = ~clock;

  // SPECIFICATION FORMULA
  function automatic logic [11:0] reference(input logic [1:0][7:0][11:0] q, input logic r,
                                            input logic [2:0] n, input logic [2:0] shift);
    longint total0;
    longint total1;
    longint value;
    total0 = 0;
    total1 = 0;
    for (int k = 0; k < 8; k++) begin
      if (^(n & 3'(k))) begin
        total0 -= longint'($signed(q[0][k])) <<< shift;
        total1 -= longint'($signed(q[1][k])) <<< shift;
      end else begin
        total0 += longint'($signed(q[0][k])) <<< shift;
        total1 += longint'($signed(q[1][k])) <<< shift;
      end
    end
    value = r ? total0 - total1 : total0 + total1;
    value = (value + 8) >>> 4;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  // Extremes, small values around zero, or anything.
  function automatic logic [11:0] random_value(input int kind);
    case (kind)
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'($urandom_range(0, 6)) - 12'd3;
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic randomize_inputs(input int kind);
    logic [15:0][11:0] values;
    for (int index = 0; index < 16; index++) begin
      values[index] = random_value(kind == 4 ? int'($urandom_range(0, 3)) : kind);
    end
    coefficients = values;
    row = 1'($urandom);
    column = 3'($urandom);
    qp = 3'($urandom);
  endtask

  // SCOREBOARD
  // The expected values move with the same enables as the lane registers.
  always @(posedge clock) begin
    if (sum_enable) begin
      first_expected <= reference(coefficients, row, column, qp);
      first_valid <= 1'b1;
    end
    if (total_enable) begin
      second_expected <= first_expected;
      second_valid <= first_valid;
    end
  end

  always @(negedge clock) begin
    if (second_valid) begin
      checked++;
      if (residual !== second_expected) begin
        errors++;
        if (errors < 10) $display("FAIL residual %h expected %h", residual, second_expected);
      end
    end
  end

  initial begin
    sum_enable = 1'b0;
    total_enable = 1'b0;
    coefficients = '0;
    row = 1'b0;
    column = '0;
    qp = '0;
    repeat (2) @(posedge clock);

    // DIRECTED
    // DC of 100 at QP 2: T0[0] = 400, R[0][0] = (400 + 8) >> 4 = 25.
    #1;
    coefficients = '0;
    coefficients[0][0] = 12'd100;
    qp = 3'd2;
    sum_enable = 1'b1;
    @(posedge clock);
    #1;
    sum_enable = 1'b0;
    total_enable = 1'b1;
    @(posedge clock);
    #1;
    total_enable = 1'b0;
    if (residual !== 12'd25) begin
      $display("FAIL DC residual %0d", residual);
      errors++;
    end

    // q[1][1] = -32 at QP 0, row 1, column 5: T1[5] = 32, R = (0 - 32 + 8) >> 4 = -2.
    coefficients = '0;
    coefficients[1][1] = 12'hfe0;
    qp = 3'd0;
    row = 1'b1;
    column = 3'd5;
    sum_enable = 1'b1;
    @(posedge clock);
    #1;
    sum_enable = 1'b0;
    total_enable = 1'b1;
    @(posedge clock);
    #1;
    total_enable = 1'b0;
    if (residual !== 12'hffe) begin
      $display("FAIL band 1 residual %0d", residual);
      errors++;
    end

    // All -2048 at QP 7 saturates high at row 0 column 0 and low elsewhere.
    coefficients = {16{12'h800}};
    qp = 3'd7;
    row = 1'b0;
    column = 3'd0;
    sum_enable = 1'b1;
    @(posedge clock);
    #1;
    sum_enable = 1'b0;
    total_enable = 1'b1;
    @(posedge clock);
    #1;
    total_enable = 1'b0;
    if (residual !== 12'h800) begin
      $display("FAIL saturation residual %h", residual);
      errors++;
    end

    // STREAM WITH RANDOM STALLS
    for (int count = 0; count < 20000; count++) begin
      logic advance;
      advance = (count < 5000) || ($urandom_range(0, 3) != 0);
      randomize_inputs(count % 5);
      sum_enable = advance;
      total_enable = advance;
      @(posedge clock);
      #1;
    end
    sum_enable = 1'b0;
    total_enable = 1'b0;
    repeat (2) @(posedge clock);

    $display("checked %0d residuals", checked);
    if (errors == 0 && checked > 15000) $display("PASS vdec_lane");
    else $display("FAIL vdec_lane errors %0d", errors);
    $finish;
  end

endmodule
