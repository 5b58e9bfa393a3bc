// ----------------------------------------------------------------------------
// cal_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module cal_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1_n;

  // Stage 1 is cleared and stage 2 is set by arst_n, so both outputs of the
  // inverting flops read as asserted at once and no inverter is needed.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (rst_n)
  );

endmodule
