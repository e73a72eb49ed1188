// Line buffer holding the last line of the previous block row for above prediction.

module vdec_linebuf (
  input  logic             clock,
  input  logic             read_enable,
  input  logic [8:0]       read_row,     // {block column, half}
  output logic [3:0][31:0] read_data,    // column c and c + 4 of the block in macro c
  input  logic             write_enable,
  input  logic [8:0]       write_row,
  input  logic [3:0][31:0] write_data
);

  // MACROS
  // Pixel x of the line is in macro x mod 4 at row x / 4, so one row of the
  // four macros holds half a block.
  vdec_sram u_ram_0 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[0]),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[0])
  );

  vdec_sram u_ram_1 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[1]),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[1])
  );

  vdec_sram u_ram_2 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[2]),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[2])
  );

  vdec_sram u_ram_3 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[3]),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[3])
  );

endmodule
