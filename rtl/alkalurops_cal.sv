// ----------------------------------------------------------------------------
// alkalurops_cal.sv  Pilot-tone mismatch calibrator top level
// ----------------------------------------------------------------------------

module alkalurops_cal
  import cal_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic [47:0] adc_data,
  input  logic        adc_valid,
  output logic [47:0] chz_data,
  output logic        chz_valid,
  output logic        hop_clk,
  output logic [5:0]  hop_idx,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  input  logic        tst_clk,
  input  logic        tst_mode,
  // Scan chains are stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Clocks and resets
  logic clk_aon;
  logic clk_dp;
  logic clk_h;
  logic clk_q;
  logic clk_ring;
  logic [1:0] aon_ph;
  logic en_dp;
  logic en_h;
  logic en_q;
  logic rst_aon;
  logic rst_dp;
  logic rst_h;
  logic rst_q;
  logic rst_ring;
  logic rst_any;

  // Input and tone generator
  logic [47:0]                            in_data;
  logic                                   in_valid;
  logic                                   in_grp;
  logic [15:0]                            vcnt;
  logic [15:0]                            hop_inc;
  logic [LANES-1:0][TRIG_W-1:0]           nco_cos;
  logic [LANES-1:0][TRIG_W-1:0]           nco_sin;

  // Filter and subtractor
  logic [LANES-1:0][SAMPLE_W-1:0]         fir_y;
  logic                                   fir_valid;
  logic                                   fir_grp;
  logic                                   m1_grp;
  logic [LANES-1:0][SAMPLE_W-1:0]         res_e;
  logic [LANES-1:0][TRIG_W-1:0]           res_cos;
  logic [LANES-1:0][TRIG_W-1:0]           res_sin;
  logic                                   res_valid;
  logic                                   res_grp;

  // Gather and demodulators
  logic [PHASES-1:0][SAMPLE_W-1:0]        slot_e;
  logic [PHASES-1:0][TRIG_W-1:0]          slot_cos;
  logic [PHASES-1:0][TRIG_W-1:0]          slot_sin;
  logic [PHASES-1:0]                      slot_valid;
  logic [PHASES-1:0][EST_W-1:0]           est_i;
  logic [PHASES-1:0][EST_W-1:0]           est_q;

  // Engine
  logic                                   commit_req;
  logic [2:0]                             commit_phase;
  logic [NTAPS-1:0][TAP_W-1:0]            commit_taps;
  logic                                   commit_ack;
  logic                                   engine_busy;
  logic [3:0]                             mu_q;
  logic                                   sub_en_q;

  // Ring transfers
  cfg_t                                   cfg_bundle;
  logic                                   cfg_req;
  logic                                   cfg_req_aon;
  logic                                   cfg_ack;
  sts_t                                   sts_bundle;
  logic                                   sts_req;
  logic                                   sts_ack;

  // ==========================================================================
  // Clocks, resets and idle gating
  // ==========================================================================

  cal_clocks u_clocks (
    .clk_smp  (clk_smp),
    .tst_clk  (tst_clk),
    .ring_clk (ring_clk),
    .tst_mode (tst_mode),
    .en_dp    (en_dp),
    .en_h     (en_h),
    .en_q     (en_q),
    .aon_ph   (aon_ph),
    .clk_aon  (clk_aon),
    .clk_dp   (clk_dp),
    .clk_h    (clk_h),
    .clk_q    (clk_q),
    .clk_ring (clk_ring),
    .hop_clk  (hop_clk)
  );

  cal_resets u_resets (
    .clk_aon    (clk_aon),
    .clk_dp     (clk_dp),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .tst_mode   (tst_mode),
    .aon_ph     (aon_ph),
    .rst_aon    (rst_aon),
    .rst_dp     (rst_dp),
    .rst_h      (rst_h),
    .rst_q      (rst_q),
    .rst_ring   (rst_ring),
    .rst_any    (rst_any)
  );

  cal_idle u_idle (
    .clk         (clk_aon),
    .rst         (rst_aon),
    .rst_any     (rst_any),
    .adc_valid   (adc_valid),
    .cfg_req     (cfg_req),
    .commit_req  (commit_req),
    .engine_busy (engine_busy),
    .aon_ph      (aon_ph),
    .en_dp       (en_dp),
    .en_h        (en_h),
    .en_q        (en_q),
    .cfg_req_aon (cfg_req_aon)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  cal_input u_input (
    .clk_aon   (clk_aon),
    .rst_aon   (rst_aon),
    .clk_dp    (clk_dp),
    .rst_dp    (rst_dp),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_grp    (in_grp),
    .vcnt      (vcnt)
  );

  cal_nco u_nco (
    .clk_aon (clk_aon),
    .rst_aon (rst_aon),
    .clk_dp  (clk_dp),
    .hop_inc (hop_inc),
    .nco_cos (nco_cos),
    .nco_sin (nco_sin)
  );

  cal_fir u_fir (
    .clk          (clk_dp),
    .rst          (rst_dp),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_grp       (in_grp),
    .commit_req   (commit_req),
    .commit_phase (commit_phase),
    .commit_taps  (commit_taps),
    .commit_ack   (commit_ack),
    .fir_y        (fir_y),
    .fir_valid    (fir_valid),
    .fir_grp      (fir_grp),
    .m1_grp       (m1_grp)
  );

  cal_sub u_sub (
    .clk       (clk_dp),
    .rst       (rst_dp),
    .fir_y     (fir_y),
    .fir_valid (fir_valid),
    .fir_grp   (fir_grp),
    .m1_grp    (m1_grp),
    .nco_cos   (nco_cos),
    .nco_sin   (nco_sin),
    .est_i     (est_i),
    .est_q     (est_q),
    .sub_en    (sub_en_q),
    .chz_data  (chz_data),
    .chz_valid (chz_valid),
    .res_e     (res_e),
    .res_cos   (res_cos),
    .res_sin   (res_sin),
    .res_valid (res_valid),
    .res_grp   (res_grp)
  );

  cal_gather u_gather (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .res_e      (res_e),
    .res_cos    (res_cos),
    .res_sin    (res_sin),
    .res_valid  (res_valid),
    .res_grp    (res_grp),
    .slot_e     (slot_e),
    .slot_cos   (slot_cos),
    .slot_sin   (slot_sin),
    .slot_valid (slot_valid)
  );

  // ==========================================================================
  // Demodulators
  // ==========================================================================

  cal_demod u_demod0 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[0]),
    .cos   (slot_cos[0]),
    .sin   (slot_sin[0]),
    .valid (slot_valid[0]),
    .mu    (mu_q),
    .est_i (est_i[0]),
    .est_q (est_q[0])
  );

  cal_demod u_demod1 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[1]),
    .cos   (slot_cos[1]),
    .sin   (slot_sin[1]),
    .valid (slot_valid[1]),
    .mu    (mu_q),
    .est_i (est_i[1]),
    .est_q (est_q[1])
  );

  cal_demod u_demod2 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[2]),
    .cos   (slot_cos[2]),
    .sin   (slot_sin[2]),
    .valid (slot_valid[2]),
    .mu    (mu_q),
    .est_i (est_i[2]),
    .est_q (est_q[2])
  );

  cal_demod u_demod3 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[3]),
    .cos   (slot_cos[3]),
    .sin   (slot_sin[3]),
    .valid (slot_valid[3]),
    .mu    (mu_q),
    .est_i (est_i[3]),
    .est_q (est_q[3])
  );

  cal_demod u_demod4 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[4]),
    .cos   (slot_cos[4]),
    .sin   (slot_sin[4]),
    .valid (slot_valid[4]),
    .mu    (mu_q),
    .est_i (est_i[4]),
    .est_q (est_q[4])
  );

  cal_demod u_demod5 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[5]),
    .cos   (slot_cos[5]),
    .sin   (slot_sin[5]),
    .valid (slot_valid[5]),
    .mu    (mu_q),
    .est_i (est_i[5]),
    .est_q (est_q[5])
  );

  cal_demod u_demod6 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[6]),
    .cos   (slot_cos[6]),
    .sin   (slot_sin[6]),
    .valid (slot_valid[6]),
    .mu    (mu_q),
    .est_i (est_i[6]),
    .est_q (est_q[6])
  );

  cal_demod u_demod7 (
    .clk   (clk_h),
    .rst   (rst_h),
    .e     (slot_e[7]),
    .cos   (slot_cos[7]),
    .sin   (slot_sin[7]),
    .valid (slot_valid[7]),
    .mu    (mu_q),
    .est_i (est_i[7]),
    .est_q (est_q[7])
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  cal_engine u_engine (
    .clk          (clk_q),
    .rst          (rst_q),
    .est_i        (est_i),
    .est_q        (est_q),
    .vcnt         (vcnt),
    .cfg_bundle   (cfg_bundle),
    .cfg_req_aon  (cfg_req_aon),
    .commit_ack   (commit_ack),
    .sts_ack      (sts_ack),
    .cfg_ack      (cfg_ack),
    .sts_bundle   (sts_bundle),
    .sts_req      (sts_req),
    .hop_idx      (hop_idx),
    .hop_inc      (hop_inc),
    .commit_req   (commit_req),
    .commit_phase (commit_phase),
    .commit_taps  (commit_taps),
    .engine_busy  (engine_busy),
    .mu_q         (mu_q),
    .sub_en_q     (sub_en_q)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // The converter reset seen by the ring is rst_any, which covers every
  // converter domain reset and is known from the first reset edges on.
  cal_ring u_ring (
    .clk        (clk_ring),
    .rst        (rst_ring),
    .ring_in    (ring_in),
    .cfg_ack    (cfg_ack),
    .sts_bundle (sts_bundle),
    .sts_req    (sts_req),
    .conv_rst   (rst_any),
    .ring_out   (ring_out),
    .cfg_bundle (cfg_bundle),
    .cfg_req    (cfg_req),
    .sts_ack    (sts_ack)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  assign scan_out = 8'd0;

endmodule
