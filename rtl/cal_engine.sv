// ----------------------------------------------------------------------------
// cal_engine.sv  Accumulate-and-solve engine on clk_q
// ----------------------------------------------------------------------------

module cal_engine
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic [PHASES-1:0][EST_W-1:0]       est_i,
  input  logic [PHASES-1:0][EST_W-1:0]       est_q,
  input  logic [15:0]                        vcnt,
  input  cfg_t                               cfg_bundle,
  input  logic                               cfg_req_aon,
  input  logic                               commit_ack,
  input  logic                               sts_ack,
  output logic                               cfg_ack,
  output sts_t                               sts_bundle,
  output logic                               sts_req,
  output logic [5:0]                         hop_idx,
  output logic [15:0]                        hop_inc,
  output logic                               commit_req,
  output logic [2:0]                         commit_phase,
  output logic [NTAPS-1:0][TAP_W-1:0]        commit_taps,
  output logic                               engine_busy,
  output logic [3:0]                         mu_q,
  output logic                               sub_en_q
);

  cfg_t                              cfg;
  logic                              manual_load;
  logic                              sts_ack_q;
  sts_t                              sts_live;
  logic                              sts_stale;

  logic [PHASES-1:0][15:0]           est_i16;
  logic [PHASES-1:0][15:0]           est_q16;
  logic [15:0]                       vcnt_q;
  logic [15:0]                       vcnt_last;
  logic [15:0]                       vdelta;

  logic                              seq_running;
  logic                              seq_busy;
  logic                              solve_start;
  logic                              solve_bank;
  logic [6:0]                        solve_hops;
  logic                              seq_acc_req;
  logic                              seq_acc_we;
  logic [6:0]                        seq_acc_addr;
  logic [PHASES-1:0][2*SUM_W-1:0]    seq_acc_wdata;

  logic                              solve_busy;
  logic                              manual_busy;
  logic [PHASES-1:0]                 sol_acc_req;
  logic                              sol_acc_we;
  logic [6:0]                        sol_acc_addr;
  logic [PHASES-1:0][INTEG_W-1:0]    dg;
  logic [PHASES-1:0][INTEG_W-1:0]    dt;
  logic [15:0]                       sweeps;
  logic                              taps_request;

  logic [PHASES-1:0]                 acc_req;
  logic                              acc_we;
  logic [6:0]                        acc_addr;
  logic [PHASES-1:0][2*SUM_W-1:0]    acc_wdata;
  logic [PHASES-1:0][2*SUM_W-1:0]    acc_rdata;

  logic [1:0]                        err_req;
  logic                              err_we;
  logic [7:0]                        err_addr;
  logic [31:0]                       err_wdata;
  logic [1:0][31:0]                  err_rdata;

  logic [1:0]                        tap_req;
  logic                              tap_we;
  logic [5:0]                        tap_addr;
  logic [27:0]                       tap_wdata;
  logic [1:0][27:0]                  tap_rdata;
  logic                              tap_busy;
  logic [15:0]                       tapsets;

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // The bundle is stable while the request is up, so it is captured here
  // without a synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg         <= CFG_RESET;
      cfg_ack     <= 1'b0;
      manual_load <= 1'b0;
    end else begin
      manual_load <= 1'b0;
      if (cfg_req_aon && !cfg_ack) begin
        cfg         <= cfg_bundle;
        cfg_ack     <= 1'b1;
        manual_load <= !cfg_bundle.cal_en;
      end else if (!cfg_req_aon) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  assign mu_q     = cfg.mu;
  assign sub_en_q = cfg.sub_en;

  // ==========================================================================
  // Estimates and valid count from the faster domains
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      est_i16   <= '0;
      est_q16   <= '0;
      vcnt_q    <= '0;
      vcnt_last <= '0;
    end else begin
      for (int p = 0; p < PHASES; p++) begin
        est_i16[p] <= est_i[p][23:8];
        est_q16[p] <= est_q[p][23:8];
      end
      vcnt_q    <= vcnt;
      vcnt_last <= vcnt_q;
    end
  end

  assign vdelta = vcnt_q - vcnt_last;

  // ==========================================================================
  // Hop sequencer
  // ==========================================================================

  cal_hop_seq u_hop_seq (
    .clk        (clk),
    .rst        (rst),
    .cal_en     (cfg.cal_en),
    .hop_count  (cfg.hop_count),
    .settle     (cfg.settle),
    .window     (cfg.window),
    .hop_base   (cfg.hop_base),
    .hop_step   (cfg.hop_step),
    .vdelta     (vdelta),
    .est_i      (est_i16),
    .est_q      (est_q16),
    .acc_rdata  (acc_rdata),
    .solve_busy (solve_busy),
    .hop_idx    (hop_idx),
    .hop_inc    (hop_inc),
    .running    (seq_running),
    .busy       (seq_busy),
    .solve_start(solve_start),
    .solve_bank (solve_bank),
    .solve_hops (solve_hops),
    .acc_req    (seq_acc_req),
    .acc_we     (seq_acc_we),
    .acc_addr   (seq_acc_addr),
    .acc_wdata  (seq_acc_wdata)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  cal_solver u_solver (
    .clk         (clk),
    .rst         (rst),
    .start       (solve_start),
    .bank        (solve_bank),
    .hops        (solve_hops),
    .cal_en      (cfg.cal_en),
    .loop_shift  (cfg.loop_shift),
    .hop_base    (cfg.hop_base),
    .hop_step    (cfg.hop_step),
    .manual_load (manual_load),
    .dg_set      (cfg.dg_set),
    .dt_set      (cfg.dt_set),
    .acc_grant   (!seq_acc_req),
    .acc_rdata   (acc_rdata),
    .acc_req     (sol_acc_req),
    .acc_we      (sol_acc_we),
    .acc_addr    (sol_acc_addr),
    .err_rdata   (err_rdata),
    .err_req     (err_req),
    .err_we      (err_we),
    .err_addr    (err_addr),
    .err_wdata   (err_wdata),
    .busy        (solve_busy),
    .manual_busy (manual_busy),
    .dg          (dg),
    .dt          (dt),
    .sweeps      (sweeps),
    .taps_request(taps_request)
  );

  // ==========================================================================
  // Tap banks and commit
  // ==========================================================================

  cal_tap_build u_tap_build (
    .clk         (clk),
    .rst         (rst),
    .request     (taps_request),
    .dg          (dg),
    .dt          (dt),
    .tap_req     (tap_req),
    .tap_we      (tap_we),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_rdata   (tap_rdata),
    .commit_ack  (commit_ack),
    .commit_req  (commit_req),
    .commit_phase(commit_phase),
    .commit_taps (commit_taps),
    .busy        (tap_busy),
    .tapsets     (tapsets)
  );

  // ==========================================================================
  // Accumulator port sharing
  // ==========================================================================

  // The sequencer always wins the port. The solver holds its state until
  // it is granted.
  assign acc_req  = {PHASES{seq_acc_req}} | sol_acc_req;
  assign acc_we   = seq_acc_req ? seq_acc_we : sol_acc_we;
  assign acc_addr = seq_acc_req ? seq_acc_addr : sol_acc_addr;

  for (genvar p = 0; p < PHASES; p++) begin : g_acc_data
    assign acc_wdata[p] = seq_acc_req ? seq_acc_wdata[p] : '0;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  cal_sram_acc u_acc0 (
    .clk  (clk),
    .req  (acc_req[0]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[0]),
    .rdata(acc_rdata[0])
  );

  cal_sram_acc u_acc1 (
    .clk  (clk),
    .req  (acc_req[1]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[1]),
    .rdata(acc_rdata[1])
  );

  cal_sram_acc u_acc2 (
    .clk  (clk),
    .req  (acc_req[2]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[2]),
    .rdata(acc_rdata[2])
  );

  cal_sram_acc u_acc3 (
    .clk  (clk),
    .req  (acc_req[3]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[3]),
    .rdata(acc_rdata[3])
  );

  cal_sram_acc u_acc4 (
    .clk  (clk),
    .req  (acc_req[4]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[4]),
    .rdata(acc_rdata[4])
  );

  cal_sram_acc u_acc5 (
    .clk  (clk),
    .req  (acc_req[5]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[5]),
    .rdata(acc_rdata[5])
  );

  cal_sram_acc u_acc6 (
    .clk  (clk),
    .req  (acc_req[6]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[6]),
    .rdata(acc_rdata[6])
  );

  cal_sram_acc u_acc7 (
    .clk  (clk),
    .req  (acc_req[7]),
    .we   (acc_we),
    .addr (acc_addr),
    .wdata(acc_wdata[7]),
    .rdata(acc_rdata[7])
  );

  cal_sram_err u_err0 (
    .clk  (clk),
    .req  (err_req[0]),
    .we   (err_we),
    .addr (err_addr),
    .wdata(err_wdata),
    .rdata(err_rdata[0])
  );

  cal_sram_err u_err1 (
    .clk  (clk),
    .req  (err_req[1]),
    .we   (err_we),
    .addr (err_addr),
    .wdata(err_wdata),
    .rdata(err_rdata[1])
  );

  cal_sram_tap u_tap0 (
    .clk  (clk),
    .req  (tap_req[0]),
    .we   (tap_we),
    .addr (tap_addr),
    .wdata(tap_wdata),
    .rdata(tap_rdata[0])
  );

  cal_sram_tap u_tap1 (
    .clk  (clk),
    .req  (tap_req[1]),
    .we   (tap_we),
    .addr (tap_addr),
    .wdata(tap_wdata),
    .rdata(tap_rdata[1])
  );

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  cal_sync #(
    .WIDTH(1)
  ) u_sts_sync (
    .clk(clk),
    .d  (sts_ack),
    .q  (sts_ack_q)
  );

  always_comb begin
    sts_live.cal_running = seq_running;
    sts_live.solve_busy  = solve_busy;
    sts_live.tap_busy    = tap_busy;
    sts_live.sweeps      = sweeps;
    sts_live.hop         = hop_idx;
    sts_live.tapsets     = tapsets;
    for (int p = 0; p < PHASES; p++) begin
      sts_live.dg[p]    = dg[p][23:8];
      sts_live.dt[p]    = dt[p][23:8];
      sts_live.est_i[p] = est_i16[p];
      sts_live.est_q[p] = est_q16[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_req    <= 1'b0;
      sts_bundle <= '0;
    end else if (!sts_req && !sts_ack_q) begin
      sts_req    <= 1'b1;
      sts_bundle <= sts_live;
    end else if (sts_req && sts_ack_q) begin
      sts_req <= 1'b0;
    end
  end

  // The ring answers reads from its copy of the last snapshot. The engine
  // keeps its clock while a snapshot is in flight or differs from the live
  // status, so that the copy is current when the gate closes in idle.
  assign sts_stale = (sts_bundle != sts_live);

  // ==========================================================================
  // Clock request
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= seq_busy || solve_busy || manual_busy || manual_load || tap_busy ||
                     commit_req || cfg_ack || sts_req || sts_ack_q || sts_stale;
    end
  end

endmodule
