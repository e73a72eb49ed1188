// Latch-based clock gate with a scan test enable.

module vdec_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_2 latch_gate (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
