// ----------------------------------------------------------------------------
// cal_pkg.sv  Shared sizes, register map and bundles
// ----------------------------------------------------------------------------

package cal_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  parameter int NTAPS      = 3;
  localparam int HALF      = (NTAPS - 1) / 2;
  localparam int LANES     = 4;
  localparam int PHASES    = 8;
  localparam int SAMPLE_W  = 12;
  localparam int TAP_W     = 18;
  localparam int EST_W     = 24;
  localparam int TRIG_W    = 12;
  localparam int PHASE_W   = 16;
  localparam int CORR_W    = 16;
  localparam int INTEG_W   = 24;
  localparam int SUM_W     = 32;

  // Centre tap of an identity filter, Q2.16
  localparam logic signed [TAP_W-1:0] TAP_ONE = 18'sd65536;

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_RSTAT      = 8'h01;
  localparam logic [7:0] ADDR_CTRL       = 8'h02;
  localparam logic [7:0] ADDR_MU         = 8'h03;
  localparam logic [7:0] ADDR_LOOP_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_HOP_COUNT  = 8'h05;
  localparam logic [7:0] ADDR_SETTLE     = 8'h06;
  localparam logic [7:0] ADDR_WINDOW     = 8'h07;
  localparam logic [7:0] ADDR_HOP_BASE   = 8'h08;
  localparam logic [7:0] ADDR_HOP_STEP   = 8'h09;
  localparam logic [7:0] ADDR_DG_SET     = 8'h10;
  localparam logic [7:0] ADDR_DT_SET     = 8'h18;
  localparam logic [7:0] ADDR_CSTAT      = 8'h20;
  localparam logic [7:0] ADDR_SWEEPS     = 8'h21;
  localparam logic [7:0] ADDR_HOP        = 8'h22;
  localparam logic [7:0] ADDR_TAPSETS    = 8'h23;
  localparam logic [7:0] ADDR_DG         = 8'h30;
  localparam logic [7:0] ADDR_DT         = 8'h38;
  localparam logic [7:0] ADDR_EST_I      = 8'h40;
  localparam logic [7:0] ADDR_EST_Q      = 8'h48;

  // ==========================================================================
  // Reset values and limits
  // ==========================================================================

  localparam logic [15:0] BLOCK_ID        = 16'hA1CA;
  localparam logic [1:0]  CTRL_RESET      = 2'b10;
  localparam logic [3:0]  MU_RESET        = 4'd6;
  localparam logic [3:0]  MU_MIN          = 4'd3;
  localparam logic [3:0]  MU_MAX          = 4'd12;
  localparam logic [3:0]  LOOP_SHIFT_RESET = 4'd2;
  localparam logic [3:0]  LOOP_SHIFT_MIN  = 4'd1;
  localparam logic [3:0]  LOOP_SHIFT_MAX  = 4'd8;
  localparam logic [6:0]  HOP_COUNT_RESET = 7'd64;
  localparam logic [6:0]  HOP_COUNT_MIN   = 7'd1;
  localparam logic [6:0]  HOP_COUNT_MAX   = 7'd64;
  localparam logic [15:0] SETTLE_RESET    = 16'd1024;
  localparam logic [15:0] WINDOW_RESET    = 16'd4096;
  localparam logic [15:0] HOP_BASE_RESET  = 16'd29491;
  localparam logic [15:0] HOP_STEP_RESET  = 16'd47;

  // Ring response status
  localparam logic [1:0] RING_OK        = 2'd0;
  localparam logic [1:0] RING_ERR_RESET = 2'd1;
  localparam logic [1:0] RING_ERR_ADDR  = 2'd2;

  // ==========================================================================
  // Configuration and status bundles
  // ==========================================================================

  typedef struct packed {
    logic                            cal_en;
    logic                            sub_en;
    logic [3:0]                      mu;
    logic [3:0]                      loop_shift;
    logic [6:0]                      hop_count;
    logic [15:0]                     settle;
    logic [15:0]                     window;
    logic [15:0]                     hop_base;
    logic [15:0]                     hop_step;
    logic [PHASES-1:0][CORR_W-1:0]   dg_set;
    logic [PHASES-1:0][CORR_W-1:0]   dt_set;
  } cfg_t;

  typedef struct packed {
    logic                            cal_running;
    logic                            solve_busy;
    logic                            tap_busy;
    logic [15:0]                     sweeps;
    logic [5:0]                      hop;
    logic [15:0]                     tapsets;
    logic [PHASES-1:0][CORR_W-1:0]   dg;
    logic [PHASES-1:0][CORR_W-1:0]   dt;
    logic [PHASES-1:0][15:0]         est_i;
    logic [PHASES-1:0][15:0]         est_q;
  } sts_t;

  localparam cfg_t CFG_RESET = '{
    cal_en:     1'b0,
    sub_en:     1'b1,
    mu:         MU_RESET,
    loop_shift: LOOP_SHIFT_RESET,
    hop_count:  HOP_COUNT_RESET,
    settle:     SETTLE_RESET,
    window:     WINDOW_RESET,
    hop_base:   HOP_BASE_RESET,
    hop_step:   HOP_STEP_RESET,
    dg_set:     '0,
    dt_set:     '0
  };

endpackage
