// Test clock select: in test mode the pixel domain runs on the core clock.

module vdec_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  sky130_fd_sc_hd__mux2_2 select (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock)
  );

endmodule
