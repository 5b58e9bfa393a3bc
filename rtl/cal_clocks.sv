// ----------------------------------------------------------------------------
// cal_clocks.sv  Root mux, root gates and ring clock mux
// ----------------------------------------------------------------------------

module cal_clocks (
  input  logic clk_smp,
  input  logic tst_clk,
  input  logic ring_clk,
  input  logic tst_mode,
  input  logic en_dp,
  input  logic en_h,
  input  logic en_q,
  output logic clk_aon,
  output logic clk_dp,
  output logic clk_h,
  output logic clk_q,
  output logic clk_ring
);

  logic clk_root;
  logic aon_en;

  // ==========================================================================
  // Root select
  // ==========================================================================

  cal_clk_mux u_root_mux (
    .clk0    (clk_smp),
    .clk1    (tst_clk),
    .sel     (tst_mode),
    .clk_out (clk_root)
  );

  // ==========================================================================
  // Root gates
  // ==========================================================================

  // The always-on gate takes its enable from a register held at 1 rather
  // than a tie, because a gate whose enable is a constant 1 passes no edge
  // in the timer and would leave the always-on registers untimed.
  always_ff @(posedge clk_root) begin
    aon_en <= 1'b1;
  end

  cal_clk_gate u_aon_gate (
    .clk     (clk_root),
    .en      (aon_en),
    .test_en (tst_mode),
    .gclk    (clk_aon)
  );

  cal_clk_gate u_dp_gate (
    .clk     (clk_root),
    .en      (en_dp),
    .test_en (tst_mode),
    .gclk    (clk_dp)
  );

  // The divided clocks are root pulses passed on every second and every
  // fourth edge. Their enables already carry the division phase, so every
  // clock edge of the converter domains comes from one root edge through
  // one gate.
  cal_clk_gate u_h_gate (
    .clk     (clk_root),
    .en      (en_h),
    .test_en (tst_mode),
    .gclk    (clk_h)
  );

  cal_clk_gate u_q_gate (
    .clk     (clk_root),
    .en      (en_q),
    .test_en (tst_mode),
    .gclk    (clk_q)
  );

  // ==========================================================================
  // Ring clock
  // ==========================================================================

  cal_clk_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (tst_clk),
    .sel     (tst_mode),
    .clk_out (clk_ring)
  );

endmodule
