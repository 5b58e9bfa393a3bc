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
  input  logic [1:0] aon_ph,
  output logic clk_aon,
  output logic clk_dp,
  output logic clk_h,
  output logic clk_q,
  output logic clk_ring,
  output logic hop_clk
);

  logic clk_root;
  logic aon_en;
  logic q_mark;
  logic q_mark_d;
  logic hop_div;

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
  // Forwarded hop clock
  // ==========================================================================

  // q_mark is set on the edge before each edge that the clk_q gate can pass,
  // from the same phase decode as en_q, so hop_div rises only on that grid,
  // also across the phase clear at reset release. hop_div is high for two
  // root periods and runs while the engine is gated off.
  always_ff @(posedge clk_aon) begin
    q_mark   <= (aon_ph == 2'd3);
    q_mark_d <= q_mark;
    hop_div  <= q_mark | q_mark_d;
  end

  // Shift mode forwards the test clock, as every other branch does
  cal_clk_mux u_hop_mux (
    .clk0    (hop_div),
    .clk1    (clk_aon),
    .sel     (tst_mode),
    .clk_out (hop_clk)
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
