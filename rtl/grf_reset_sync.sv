// ----------------------------------------------------------------------------
// grf_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module grf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // The cells have only QN. Stage 1 is cleared in reset and stage 2 is set,
  // and stage 2 loads QN of stage 1, so no inverter sits between the stages.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (stage2_qn)
  );

  assign reset_n_out = stage2_qn;

endmodule
