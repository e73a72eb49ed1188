// One 512x32 dual-port SRAM macro with its read data captured in a register.

module vdec_sram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] port0_unused;
  logic        read_pending;

  // Port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_unused),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge, so the data is taken at
  // the next rising edge with no logic in between.
  always_ff @(posedge read_clock) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge read_clock) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
