// Two-flop synchronizer for one level signal.

module vdec_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  sky130_fd_sc_hd__dfrtp_1 stage1 (
    .CLK     (clock),
    .D       (data_in),
    .RESET_B (reset_n),
    .Q       (first_stage)
  );

  sky130_fd_sc_hd__dfrtp_1 stage2 (
    .CLK     (clock),
    .D       (first_stage),
    .RESET_B (reset_n),
    .Q       (data_out)
  );

endmodule
