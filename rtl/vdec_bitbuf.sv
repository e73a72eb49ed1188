// Circular buffer of compressed words in two macros, read one mux word at a time.

module vdec_bitbuf (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic [10:0] write_address,
  output logic        full,
  output logic        read_available,
  input  logic        read_request,
  output logic [63:0] read_data,
  output logic        read_data_valid,
  output logic [10:0] read_address
);

  logic [10:0] write_pointer;             // words taken
  logic [10:0] commit_pointer;            // words in the macros
  logic [10:0] read_pointer;
  logic [10:0] write_pointer_next;
  logic [10:0] commit_pointer_next;
  logic [10:0] read_pointer_next;
  logic [10:0] stored_next;
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        stage_clock;
  logic        read_pending;

  // WRITE SIDE
  // A taken word waits one cycle in the stage register, so the macro inputs
  // come straight from flops and not from the stream input pins.
  assign write_pointer_next = write_pointer + {10'd0, write_valid};
  assign commit_pointer_next = commit_pointer + {10'd0, stage_valid};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      stage_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      stage_valid <= write_valid;
    end
  end

  vdec_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (write_valid),
    .test_enable (scan_enable),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= write_data;
  end

  assign write_address = write_pointer;
  assign full = (write_pointer[9:0] == read_pointer[9:0]) && (write_pointer[10] != read_pointer[10]);

  // READ SIDE
  assign read_pointer_next = read_pointer + {9'd0, read_request, 1'b0};
  assign stored_next = commit_pointer_next - read_pointer_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_available <= 1'b0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_available <= stored_next >= 11'd2;
      read_pending <= read_request;
      read_data_valid <= read_pending;
    end
  end

  assign read_address = read_pointer;

  // MACROS
  vdec_sram u_ram_0 (
    .write_clock   (clock),
    .write_enable  (stage_valid && !commit_pointer[0]),
    .write_address (commit_pointer[9:1]),
    .write_data    (stage_data),
    .read_clock    (clock),
    .read_enable   (read_request),
    .read_address  (read_pointer[9:1]),
    .read_data     (read_data[63:32])
  );

  vdec_sram u_ram_1 (
    .write_clock   (clock),
    .write_enable  (stage_valid && commit_pointer[0]),
    .write_address (commit_pointer[9:1]),
    .write_data    (stage_data),
    .read_clock    (clock),
    .read_enable   (read_request),
    .read_address  (read_pointer[9:1]),
    .read_data     (read_data[31:0])
  );

endmodule
