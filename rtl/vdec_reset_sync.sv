// Reset synchronizer: asynchronous assertion, release on the clock, bypassed in test mode.

module vdec_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic synchronized_n;

  sky130_fd_sc_hd__dfrtp_1 stage1 (
    .CLK     (clock),
    .D       (1'b1),
    .RESET_B (reset_in_n),
    .Q       (first_stage)
  );

  sky130_fd_sc_hd__dfrtp_1 stage2 (
    .CLK     (clock),
    .D       (first_stage),
    .RESET_B (reset_in_n),
    .Q       (synchronized_n)
  );

  // Scan takes the reset straight from the pin so that it is controllable
  sky130_fd_sc_hd__mux2_2 bypass (
    .A0 (synchronized_n),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
