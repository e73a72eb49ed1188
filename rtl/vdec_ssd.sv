// Substream decoder: 192-bit bit buffer with a funnel shifter, one field a step.

module vdec_ssd #(
  parameter int SUBSTREAM = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             fill_valid,
  input  logic [63:0]      fill_data,
  input  logic             clear,
  output logic [7:0]       level,
  output logic [5:0]       field_length,
  output logic [1:0]       mode,
  output logic [1:0]       qp_offset,
  output logic [3:0][11:0] values,
  input  logic             step
);

  localparam int SIZES = 13;

  logic [2:0][63:0]      slot;          // stream order, bit 63 first
  logic [2:0]            slot_clock;
  logic [1:0]            write_slot;
  logic [7:0]            position;      // 0 to 191
  logic [7:0]            position_next;
  logic [1:0]            read_slot;
  logic [1:0]            read_slot_after;
  logic [5:0]            offset;
  logic [127:0]          pair;
  logic [11:0]           look_ahead;
  logic [59:0]           window;
  logic [7:0]            write_bit;

  // SLOTS
  for (genvar index = 0; index < 3; index++) begin : g_slot
    vdec_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (fill_valid && (write_slot == 2'(index))),
      .test_enable (scan_enable),
      .gated_clock (slot_clock[index])
    );

    always_ff @(posedge slot_clock[index]) begin
      slot[index] <= fill_data;
    end
  end

  // LEVEL
  // The write point is always at a slot boundary, so the bits held follow from
  // the two pointers. A full buffer cannot occur, because the parser keeps at
  // most 191 bits requested.
  assign write_bit = {write_slot, 6'd0};
  assign level = (write_bit >= position) ? (write_bit - position) : (write_bit + 8'd192 - position);

  // FUNNEL SHIFTER
  assign read_slot = position[7:6];
  assign read_slot_after = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
  assign offset = position[5:0];
  assign pair = {slot[read_slot], slot[read_slot_after]};

  // The look-ahead window is a narrow copy of the shift, so the length decode
  // does not wait for the loaded 60-bit shifter.
  assign look_ahead = pair[7'd127 - 7'(offset) -: 12];
  assign window = pair[7'd127 - 7'(offset) -: 60];

  // NEXT POSITION
  // The position after every possible length is formed from the register
  // alone, and the decoded length only selects one.
  function automatic logic [7:0] advance(logic [7:0] start, int length);
    logic [8:0] total;
    total = {1'b0, start} + 9'(length);
    return (total >= 9'd192) ? 8'(total - 9'd192) : total[7:0];
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
      write_slot <= '0;
    end else if (clear) begin
      position <= '0;
      write_slot <= '0;
    end else begin
      if (step) begin
        position <= position_next;
      end
      if (fill_valid) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  if (SUBSTREAM == 0) begin : g_field

    // FIELD DECODE
    logic [3:0][7:0] candidate;

    assign candidate[0] = advance(position, 6);
    assign candidate[1] = advance(position, 14);
    assign candidate[2] = advance(position, 22);
    assign candidate[3] = advance(position, 38);

    assign mode = look_ahead[11:10];
    assign qp_offset = look_ahead[9:8];
    assign position_next = candidate[look_ahead[7:6]];

    assign field_length = (look_ahead[7:6] == 2'd3) ? 6'd38 : {1'b0, look_ahead[7:6], 3'd6};

    assign values = '0;
  end else begin : g_group

    // GROUP SIZE
    logic [SIZES-1:0]        size_select;   // one-hot group size
    logic [SIZES-1:0][7:0]   candidate;
    logic [SIZES-1:0][5:0]   length_of;
    logic [12:0]             leading;

    // leading[k] is set when the first k bits are all ones
    assign leading[0] = 1'b1;
    for (genvar size = 1; size < SIZES; size++) begin : g_leading
      assign leading[size] = &look_ahead[11 -: size];
    end

    for (genvar size = 0; size < SIZES; size++) begin : g_size
      localparam int LENGTH = (size == 12) ? 60 : 5 * size + 1;
      if (size == 12) begin : g_full
        assign size_select[size] = leading[size];
      end else begin : g_short
        assign size_select[size] = leading[size] && !look_ahead[11 - size];
      end
      assign candidate[size] = advance(position, LENGTH);
      assign length_of[size] = 6'(LENGTH);
    end

    always_comb begin
      position_next = '0;
      field_length = '0;
      for (int size = 0; size < SIZES; size++) begin
        position_next |= size_select[size] ? candidate[size] : 8'd0;
        field_length |= size_select[size] ? length_of[size] : 6'd0;
      end
    end

    // VALUE EXTRACTION
    // The stepped group is held for one cycle and its values are taken apart
    // from the register, which keeps the wide shift out of the block store path.
    logic [59:0]      held;
    logic             held_clock;
    logic [SIZES-1:0] held_size;

    vdec_clock_gate u_held_gate (
      .clock       (clock),
      .enable      (step),
      .test_enable (scan_enable),
      .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held <= window;
    end

    for (genvar size = 0; size < SIZES; size++) begin : g_held_size
      if (size == 0) begin : g_zero
        assign held_size[size] = !held[59];
      end else if (size == 12) begin : g_full
        assign held_size[size] = &held[59 -: 12];
      end else begin : g_short
        assign held_size[size] = &held[59 -: size] && !held[59 - size];
      end
    end

    // Bit b of value i under size s comes from one held bit, and bits above
    // the size repeat the sign bit.
    for (genvar index = 0; index < 4; index++) begin : g_value
      for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
        logic [SIZES-1:0] source;
        assign source[0] = 1'b0;
        for (genvar size = 1; size < SIZES; size++) begin : g_size
          localparam int PREFIX = (size == 12) ? 12 : size + 1;
          localparam int BIT = (bit_index < size) ? bit_index : size - 1;
          assign source[size] = held_size[size] && held[59 - PREFIX - index * size - (size - 1 - BIT)];
        end
        assign values[index][bit_index] = |source;
      end
    end

    assign mode = '0;
    assign qp_offset = '0;
  end

endmodule
