// Reorder queue between the core and pixel clocks in four dual-port macros.

module vdec_reorder
  import vdec_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  rgb_valid,
  output logic                  rgb_ready,
  input  logic [1:0][7:0][29:0] rgb_data,
  input  block_info_t           rgb_info,
  input  video_timing_t         timing,
  output logic                  timing_taken,
  output logic                  display_underflow,
  input  logic                  pixel_clock,
  input  logic                  pixel_reset_n,
  output logic                  pixel_clear,
  output logic                  update_valid,
  output video_timing_t         update_timing,
  input  logic                  update_accept,
  output logic                  picture_ready,
  output logic                  picture_pending,
  output logic                  picture_new_timing,
  input  logic                  pixel_request,
  input  logic                  pixel_line_last,
  output logic                  pixel_valid,
  output logic [59:0]           pixel_data
);

  // FLUSH
  logic core_clear;
  logic underflow;

  vdec_flush u_flush (
    .clock             (clock),
    .reset_n           (reset_n),
    .core_clear        (core_clear),
    .display_underflow (display_underflow),
    .pixel_clock       (pixel_clock),
    .pixel_reset_n     (pixel_reset_n),
    .underflow         (underflow),
    .pixel_clear       (pixel_clear)
  );

  // CORE SIDE
  logic             write_enable;
  logic [8:0]       write_row;
  logic [3:0][31:0] write_data;
  logic [1:0][7:0]  completed_gray;
  logic             update_request;
  logic             update_acknowledge;
  logic [3:0]       return_write_gray;
  logic [7:0][6:0]  return_entries;

  vdec_reorder_write u_write (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .clear              (core_clear),
    .rgb_valid          (rgb_valid),
    .rgb_ready          (rgb_ready),
    .rgb_data           (rgb_data),
    .rgb_info           (rgb_info),
    .timing             (timing),
    .timing_taken       (timing_taken),
    .write_enable       (write_enable),
    .write_row          (write_row),
    .write_data         (write_data),
    .completed_gray     (completed_gray),
    .update_request     (update_request),
    .active_timing      (update_timing),
    .update_acknowledge (update_acknowledge),
    .return_write_gray  (return_write_gray),
    .return_entries     (return_entries)
  );

  // PIXEL SIDE
  logic [3:0]       read_enable;
  logic [8:0]       read_row;
  logic [3:0][31:0] read_data;

  vdec_reorder_read u_read (
    .clock              (pixel_clock),
    .reset_n            (pixel_reset_n),
    .scan_enable        (scan_enable),
    .clear              (pixel_clear),
    .completed_gray     (completed_gray),
    .update_request     (update_request),
    .update_acknowledge (update_acknowledge),
    .update_valid       (update_valid),
    .update_accept      (update_accept),
    .return_write_gray  (return_write_gray),
    .return_entries     (return_entries),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .read_data          (read_data),
    .picture_ready      (picture_ready),
    .picture_pending    (picture_pending),
    .picture_new_timing (picture_new_timing),
    .pixel_request      (pixel_request),
    .pixel_line_last    (pixel_line_last),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .underflow          (underflow)
  );

  // MACROS
  // Word a of the queue is in macro a mod 4 at row a / 4. Port 0 writes on
  // the core clock and port 1 reads on the pixel clock.
  vdec_sram u_ram_0 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[0]),
    .read_clock    (pixel_clock),
    .read_enable   (read_enable[0]),
    .read_address  (read_row),
    .read_data     (read_data[0])
  );

  vdec_sram u_ram_1 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[1]),
    .read_clock    (pixel_clock),
    .read_enable   (read_enable[1]),
    .read_address  (read_row),
    .read_data     (read_data[1])
  );

  vdec_sram u_ram_2 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[2]),
    .read_clock    (pixel_clock),
    .read_enable   (read_enable[2]),
    .read_address  (read_row),
    .read_data     (read_data[2])
  );

  vdec_sram u_ram_3 (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[3]),
    .read_clock    (pixel_clock),
    .read_enable   (read_enable[3]),
    .read_address  (read_row),
    .read_data     (read_data[3])
  );

endmodule
