// Video timing generator and pixel output registers on the pixel clock.

module vdec_vout
  import vdec_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          clear,               // queue flush on the pixel side
  input  logic          update_valid,
  input  video_timing_t update_timing,
  output logic          update_accept,
  input  logic          picture_ready,       // head of chain 0 complete, flags known
  input  logic          picture_pending,     // head of chain 0 complete, flags not yet read
  input  logic          picture_new_timing,
  output logic          pixel_request,
  output logic          pixel_line_last,
  input  logic          pixel_valid,
  input  logic [59:0]   pixel_data,
  output logic [59:0]   pix_data,
  output logic          pix_de,
  output logic          pix_hsync,
  output logic          pix_vsync
);

  localparam logic [1:0] PHASE_ACTIVE = 2'd0;
  localparam logic [1:0] PHASE_FRONT  = 2'd1;
  localparam logic [1:0] PHASE_SYNC   = 2'd2;
  localparam logic [1:0] PHASE_BACK   = 2'd3;

  // TIMING REGISTERS
  video_timing_t timing;
  logic          apply_now;
  logic          apply_at_end;
  logic          apply;
  logic          timing_clock;

  // The gate also opens during reset, so that a simulator that starts with the
  // reset already low still clocks the reset value in.
  vdec_clock_gate u_timing_gate (
    .clock       (clock),
    .enable      (apply | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (timing_clock)
  );

  // The update timing comes straight from the core side register. It has no
  // reset and holds still from the update request until the acknowledge has
  // returned to the core.
  always_ff @(posedge timing_clock or negedge reset_n) begin
    if (!reset_n) begin
      timing <= RESET_TIMING;
    end else begin
      timing <= update_timing;
    end
  end

  // HORIZONTAL AND VERTICAL COUNTERS
  logic [1:0]  h_phase;
  logic [10:0] h_count;
  logic [1:0]  v_phase;
  logic [10:0] v_count;
  logic [10:0] h_length;
  logic [10:0] v_length;
  logic [10:0] h_count_next;
  logic [10:0] v_count_next;
  logic        h_last;
  logic        v_last;
  logic        line_end;
  logic        frame_end;
  logic        frame_start;
  logic        active;

  always_comb begin
    case (h_phase)
      PHASE_ACTIVE: h_length = timing.width[11:1];
      PHASE_FRONT:  h_length = {3'd0, timing.h_front};
      PHASE_SYNC:   h_length = {3'd0, timing.h_sync};
      default:      h_length = {3'd0, timing.h_back};
    endcase
  end

  always_comb begin
    case (v_phase)
      PHASE_ACTIVE: v_length = timing.height;
      PHASE_FRONT:  v_length = {3'd0, timing.v_front};
      PHASE_SYNC:   v_length = {3'd0, timing.v_sync};
      default:      v_length = {3'd0, timing.v_back};
    endcase
  end

  assign h_count_next = h_count + 11'd1;
  assign v_count_next = v_count + 11'd1;
  assign h_last = h_count_next == h_length;
  assign v_last = v_count_next == v_length;
  assign line_end = (h_phase == PHASE_BACK) & h_last;
  assign frame_end = line_end & (v_phase == PHASE_BACK) & v_last;
  assign active = (h_phase == PHASE_ACTIVE) & (v_phase == PHASE_ACTIVE);
  assign frame_start = active & (h_count == '0) & (v_count == '0);

  // An update taken while no picture is shown restarts the timing at the first
  // line of the vertical front porch.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      h_phase <= PHASE_ACTIVE;
      h_count <= '0;
    end else if (apply_now) begin
      h_phase <= PHASE_ACTIVE;
      h_count <= '0;
    end else if (h_last) begin
      h_phase <= h_phase + 2'd1;
      h_count <= '0;
    end else begin
      h_count <= h_count_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      v_phase <= PHASE_FRONT;
      v_count <= '0;
    end else if (apply_now) begin
      v_phase <= PHASE_FRONT;
      v_count <= '0;
    end else if (line_end) begin
      if (v_last) begin
        v_phase <= v_phase + 2'd1;
        v_count <= '0;
      end else begin
        v_count <= v_count_next;
      end
    end
  end

  // PICTURE DECISION
  // A picture with a new timing waits until that timing has been taken.
  logic showing;
  logic timing_fresh;
  logic show;

  assign show = picture_ready & (~picture_new_timing | timing_fresh) & ~clear;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      showing <= 1'b0;
    end else if (clear) begin
      showing <= 1'b0;
    end else if (frame_start) begin
      showing <= show;
    end
  end

  // A flush blanks the rest of a shown frame but does not end it early.
  logic frame_shown;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_shown <= 1'b0;
    end else if (frame_start) begin
      frame_shown <= show;
    end
  end

  // TIMING UPDATE
  // A shown picture keeps its timing to the end of its frame, and an update is
  // never taken ahead of a complete picture that still uses the old timing.
  logic update_open;

  assign update_open = update_valid & ~timing_fresh & ~clear;
  logic update_free;

  assign update_free = ~showing & ~picture_pending & ~(picture_ready & ~picture_new_timing);
  assign apply_now = update_open & update_free & ~frame_shown;
  assign apply_at_end = update_open & frame_end & ((showing & picture_ready & picture_new_timing) | (update_free & frame_shown));
  assign apply = apply_now | apply_at_end;
  assign update_accept = apply;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timing_fresh <= 1'b0;
    end else if (clear) begin
      timing_fresh <= 1'b0;
    end else if (apply) begin
      timing_fresh <= 1'b1;
    end else if (frame_start & show & picture_new_timing) begin
      timing_fresh <= 1'b0;
    end
  end

  // REQUEST STAGE
  logic request_next;
  logic de_stage1;
  logic hsync_stage1;
  logic vsync_stage1;

  assign request_next = active & (frame_start ? show : showing) & ~clear;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_request <= 1'b0;
      pixel_line_last <= 1'b0;
      de_stage1 <= 1'b0;
      hsync_stage1 <= 1'b0;
      vsync_stage1 <= 1'b0;
    end else begin
      pixel_request <= request_next;
      pixel_line_last <= request_next & h_last;
      de_stage1 <= active;
      hsync_stage1 <= (h_phase == PHASE_SYNC) == timing.sync_pol[0];
      vsync_stage1 <= (v_phase == PHASE_SYNC) == timing.sync_pol[1];
    end
  end

  // ALIGNMENT WITH THE QUEUE READ
  // Pixel data arrives two clocks after the request, so the sync and enable
  // signals wait as long.
  logic [1:0] de_delay;
  logic [1:0] hsync_delay;
  logic [1:0] vsync_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
    end else begin
      de_delay <= {de_delay[0], de_stage1};
      hsync_delay <= {hsync_delay[0], hsync_stage1};
      vsync_delay <= {vsync_delay[0], vsync_stage1};
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pix_data <= '0;
      pix_de <= 1'b0;
      pix_hsync <= 1'b0;
      pix_vsync <= 1'b0;
    end else begin
      pix_data <= pixel_valid ? pixel_data : '0;
      pix_de <= de_delay[1];
      pix_hsync <= hsync_delay[1];
      pix_vsync <= vsync_delay[1];
    end
  end

endmodule
