// ----------------------------------------------------------------------------
// alkalurops_cal_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module alkalurops_cal_tb;

  // ==========================================================================
  // Sizes, register map and reset values
  // ==========================================================================

  localparam int NTAPS   = cal_pkg::NTAPS;
  localparam int HALF    = (NTAPS - 1) / 2;
  localparam int DEPTH   = 1024;
  localparam int RDEPTH  = 256;
  localparam int RESULTS = 1024;
  localparam int PENDING = 12;

  localparam logic [7:0] R_ID         = 8'h00;
  localparam logic [7:0] R_RSTAT      = 8'h01;
  localparam logic [7:0] R_CTRL       = 8'h02;
  localparam logic [7:0] R_MU         = 8'h03;
  localparam logic [7:0] R_LOOP_SHIFT = 8'h04;
  localparam logic [7:0] R_HOP_COUNT  = 8'h05;
  localparam logic [7:0] R_SETTLE     = 8'h06;
  localparam logic [7:0] R_WINDOW     = 8'h07;
  localparam logic [7:0] R_HOP_BASE   = 8'h08;
  localparam logic [7:0] R_HOP_STEP   = 8'h09;
  localparam logic [7:0] R_DG_SET     = 8'h10;
  localparam logic [7:0] R_DT_SET     = 8'h18;
  localparam logic [7:0] R_CSTAT      = 8'h20;
  localparam logic [7:0] R_SWEEPS     = 8'h21;
  localparam logic [7:0] R_HOP        = 8'h22;
  localparam logic [7:0] R_TAPSETS    = 8'h23;
  localparam logic [7:0] R_DG         = 8'h30;
  localparam logic [7:0] R_DT         = 8'h38;
  localparam logic [7:0] R_EST_I      = 8'h40;
  localparam logic [7:0] R_EST_Q      = 8'h48;

  localparam logic [15:0] BLOCK_ID = 16'hA1CA;

  localparam logic [1:0] ST_OK        = 2'd0;
  localparam logic [1:0] ST_ERR_RESET = 2'd1;
  localparam logic [1:0] ST_ERR_ADDR  = 2'd2;

  localparam real PI = 3.14159265358979323846;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_smp    = 1'b0;
  logic        rst_n      = 1'b0;
  logic [47:0] adc_data   = '0;
  logic        adc_valid  = 1'b0;
  wire  [47:0] chz_data;
  wire         chz_valid;
  wire         hop_clk;
  wire  [5:0]  hop_idx;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in    = '0;
  wire  [15:0] ring_out;
  logic        tst_clk    = 1'b0;
  logic        tst_mode   = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;

  alkalurops_cal dut (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .chz_data   (chz_data),
    .chz_valid  (chz_valid),
    .hop_clk    (hop_clk),
    .hop_idx    (hop_idx),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .tst_clk    (tst_clk),
    .tst_mode   (tst_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real smp_half = 0.5;
  bit  smp_run  = 1'b1;
  bit  ring_run = 1'b1;
  bit  tst_run  = 1'b0;

  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    smp_half = period / 2.0;
    forever begin
      #(smp_half);
      clk_smp = smp_run ? ~clk_smp : 1'b0;
    end
  end

  // Ring and test clocks start at odd offsets, and the ring clock runs 0.08% slow, so the
  // three clocks slide against each other during a run.
  initial begin
    #3.337;
    forever begin
      #5.004;
      ring_clk = ring_run ? ~ring_clk : 1'b0;
    end
  end

  initial begin
    #1.713;
    forever begin
      #5.0;
      tst_clk = tst_run ? ~tst_clk : 1'b0;
    end
  end

  // Bench clocks follow the design's own mode selection
  wire cclk = tst_mode ? tst_clk : clk_smp;
  wire rclk = tst_mode ? tst_clk : ring_clk;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int unsigned errors = 0;
  string       test_name = "workload";
  real         watchdog_ns = 50000.0;

  function automatic void fail(input string message);
    errors++;
    if (errors > 25) return;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endfunction

  // Stimulus comes from an own generator, so every run is the same whatever seed the
  // simulator is given
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic int iabs(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic real rabs(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int sat12(input longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic int lane_of(input logic [47:0] word, input int lane);
    logic [11:0] field;
    field = word[12*lane +: 12];
    return int'($signed(field));
  endfunction

  function automatic int s16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // ==========================================================================
  // Correction filter model
  // ==========================================================================

  // Slot 0 holds the taps in use for each phase, slots 1.. hold tap sets that the design
  // may commit at a time the bench cannot see; the first output that only a later set
  // explains retires the sets before it.
  int tap_set [8][PENDING+1][NTAPS];
  int tap_pending [8];

  function automatic void taps_into(input int phase, input int slot, input int dg, input int dt);
    for (int i = 0; i < NTAPS; i++) begin
      int k;
      int coefficient;
      k = i - HALF;
      case ((k < 0) ? -k : k)
        0: coefficient = 65536 - dg;
        1: coefficient = dt;
        2: coefficient = -(dt >>> 1);
        default: coefficient = (dt * 21845 + 32768) >>> 16;
      endcase
      if (k < 0) coefficient = -coefficient;
      tap_set[phase][slot][i] = coefficient;
    end
  endfunction

  function automatic void model_identity();
    for (int p = 0; p < 8; p++) begin
      taps_into(p, 0, 0, 0);
      tap_pending[p] = 0;
    end
  endfunction

  function automatic void model_expect(input int phase, input int dg, input int dt);
    if (tap_pending[phase] == PENDING) begin
      for (int s = 1; s < PENDING; s++)
        for (int i = 0; i < NTAPS; i++)
          tap_set[phase][s][i] = tap_set[phase][s+1][i];
      tap_pending[phase]--;
    end
    tap_pending[phase]++;
    taps_into(phase, tap_pending[phase], dg, dt);
  endfunction

  // The newest pending set becomes the only one allowed
  function automatic void model_commit_now();
    for (int p = 0; p < 8; p++) begin
      if (tap_pending[p] > 0) begin
        for (int i = 0; i < NTAPS; i++)
          tap_set[p][0][i] = tap_set[p][tap_pending[p]][i];
        tap_pending[p] = 0;
      end
    end
  endfunction

  function automatic void model_retire(input int phase, input int slot);
    for (int i = 0; i < NTAPS; i++)
      tap_set[phase][0][i] = tap_set[phase][slot][i];
    for (int s = slot + 1; s <= tap_pending[phase]; s++)
      for (int i = 0; i < NTAPS; i++)
        tap_set[phase][s-slot][i] = tap_set[phase][s][i];
    tap_pending[phase] -= slot;
  endfunction

  // ==========================================================================
  // Converter side: stimulus and output history
  // ==========================================================================

  typedef enum int {T_ZERO, T_RANDOM, T_PILOT, T_IMPULSE, T_FILE} traffic_t;
  typedef enum int {C_UNKNOWN, C_ASSERT, C_RESET, C_RELEASE, C_RUN} conv_state_t;
  typedef enum int {K_LOOSE, K_BOUND, K_EXACT} check_t;

  logic [15:0] regs [256];
  logic        h_valid [DEPTH];
  logic [47:0] h_data  [DEPTH];
  logic [47:0] h_ref   [DEPTH];
  logic        h_clock [DEPTH];

  int          cyc = 0;
  traffic_t    traffic = T_ZERO;
  int          valid_pct = 100;
  int          gap_left = 0;
  bit          idle = 1'b0;
  int          rand_amp = 2048;

  // Pilot
  real         pil_amp = 1000.0;
  real         pil_gain [8];
  real         pil_tau [8];
  real         pil_theta = 0.0;
  longint      pil_acc = 0;
  int          pil_inc = 29491;
  bit          pil_follow = 1'b1;
  int          pil_noise = 0;

  // Impulse
  bit          imp_armed = 1'b0;
  int          imp_group = 0;
  int          imp_lane = 0;
  int          imp_value = 1000;
  int          imp_word = -1;
  int          imp_t0 = -1;
  int          imp_t1 = -1;
  int          imp_step = 0;
  localparam int IMP_WORDS = 32;
  int          imp_trace [IMP_WORDS];
  int          imp_traces [8][IMP_WORDS];
  int          imp_values [8];
  int          imp_delays [8];

  // Vector files
  logic [63:0] vec_in  [200000];
  logic [63:0] vec_out [200000];
  logic [31:0] vec_ring [4096];
  logic [31:0] vec_reg [256];
  int          vec_in_len = 0;
  int          vec_out_len = 0;
  int          vec_ring_len = 0;
  int          vec_reg_len = 0;
  int          vec_ptr = 0;
  int          vec_start = 0;
  bit          vec_feed = 1'b0;
  bit          vec_collect = 1'b0;
  int          vec_seen = 0;

  // Converter state as the bench sees it
  conv_state_t cst = C_UNKNOWN;
  int          cst_since = 0;
  int          first_word = 0;
  int          release_cycle = 0;
  bit          q_known = 1'b0;
  bit          q_moved = 1'b0;
  int          q_ref = 0;
  check_t      kind = K_EXACT;
  int          bound = 64;
  int          quiet_until = 0;
  logic [47:0] last_chz = '0;
  bit          hop_fixed = 1'b1;
  logic [5:0]  hop_last = '0;
  logic [5:0]  hop_before = '0;
  int          hop_words = 0;
  int          dwell_min = 0;
  bit          dwell_armed = 1'b0;
  int          hop_changes = 0;
  event        hop_event;
  int          out_words = 0;
  real         res_square = 0.0;
  int          res_count_samples = 0;
  int          res_peak = 0;
  int          hop_rises = 0;
  int          last_rise = 0;

  // Hop plan in force; for a while after a write to CTRL or HOP_COUNT the plan before it
  // still counts, because the engine takes the count at the end of each hop
  int          plan_hops = 64;
  int          plan_hops_before = 64;
  int          plan_relaxed_until = 0;

  always @(posedge cclk) cyc <= cyc + 1;

  // hop_clk as a clock: a 4-cycle period with half of it high, from some cycles after each
  // converter reset release on, and hop_idx moving only at its rising edge
  real judge_clock_from = 1.0e12;
  real hop_rise_at = -1.0;
  real hop_fall_at = -1.0;
  int  hop_period_bad = 0;
  int  hop_idx_bad = 0;
  bit  hop_idx_judged = 1'b0;
  int  hop_edges = 0;

  always @(posedge hop_clk) begin
    real now;
    now = $realtime;
    if (!tst_mode && smp_run && hop_rise_at >= judge_clock_from && hop_fall_at > hop_rise_at) begin
      if (rabs((now - hop_rise_at) - 8.0 * smp_half) > 0.002 || rabs((hop_fall_at - hop_rise_at) - 4.0 * smp_half) > 0.002) begin
        hop_period_bad++;
        if (hop_period_bad <= 3)
          fail($sformatf("hop_clk period %0.3f ns, high %0.3f ns; %0.3f and %0.3f expected",
                         now - hop_rise_at, hop_fall_at - hop_rise_at, 8.0 * smp_half, 4.0 * smp_half));
      end
    end
    hop_rise_at = now;
    hop_edges++;
  end

  always @(negedge hop_clk) hop_fall_at = $realtime;

  // Looked at 1 ps later, so a rising edge in the same time step has been seen
  always @(hop_idx) begin
    real changed;
    changed = $realtime;
    #0.001;
    if (hop_idx_judged && !$isunknown(hop_idx) && (changed - hop_rise_at > 0.005 || hop_rise_at > changed)) begin
      hop_idx_bad++;
      if (hop_idx_bad <= 3)
        fail($sformatf("hop_idx moved to %0d %0.3f ns after the last hop_clk rising edge", hop_idx, changed - hop_rise_at));
    end
  end

  // hop_clk is looked at a quarter period after each rising edge, where a pulse of any
  // duty cycle is high, and zero-width glitches of an event-driven simulator are gone
  logic hop_sample = 1'b0;
  logic hop_sample_last = 1'b0;

  always @(posedge cclk) begin
    #(smp_half / 2.0);
    hop_sample_last = hop_sample;
    hop_sample = hop_clk;
  end

  function automatic int widx(input int word);
    return word & (DEPTH - 1);
  endfunction

  function automatic int word_group(input int word);
    return (word - first_word) & 1;
  endfunction

  function automatic bit word_ok(input int word);
    return (word >= first_word) && h_valid[widx(word)];
  endfunction

  function automatic int fir_out(input int word, input int lane, input int phase, input int slot);
    longint acc;
    bit     full;
    full = 1'b1;
    acc = 0;
    for (int i = 0; i < NTAPS; i++) begin
      int s;
      int offset;
      s = lane - (i - HALF);
      offset = (s >= 0) ? (s / 4) : -((3 - s) / 4);
      if (!word_ok(word + offset)) full = 1'b0;
    end
    if (full) begin
      for (int i = 0; i < NTAPS; i++) begin
        int s;
        int offset;
        s = lane - (i - HALF);
        offset = (s >= 0) ? (s / 4) : -((3 - s) / 4);
        acc += longint'(tap_set[phase][slot][i]) * longint'(lane_of(h_data[widx(word + offset)], s - 4 * offset));
      end
    end else begin
      acc = longint'(tap_set[phase][slot][HALF]) * longint'(lane_of(h_data[widx(word)], lane));
    end
    return sat12((acc + 32768) >>> 16);
  endfunction

  function automatic bit lane_matches(input int word, input int lane, input int phase, input int value);
    if (value == fir_out(word, lane, phase, 0)) return 1'b1;
    for (int s = 1; s <= tap_pending[phase]; s++) begin
      if (value == fir_out(word, lane, phase, s)) begin
        model_retire(phase, s);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Converter side: output checks, one call per cycle
  // ==========================================================================

  function automatic void check_word(input int m, input logic valid_seen, input logic [47:0] data_seen);
    int word;
    word = m - 7;
    if (valid_seen !== h_valid[widx(word)]) begin
      fail($sformatf("chz_valid %0b for word %0d, expected %0b (adc to chz latency 7)",
                     valid_seen, word, h_valid[widx(word)]));
    end
    if (!h_valid[widx(word)]) begin
      if (data_seen !== last_chz)
        fail($sformatf("chz_data moved while chz_valid low: %012h after %012h", data_seen, last_chz));
      return;
    end
    out_words++;
    if (vec_collect) begin
      if (vec_seen >= vec_out_len) fail($sformatf("output word %0d beyond the expected %0d", vec_seen, vec_out_len));
      else if (data_seen !== vec_out[vec_seen][47:0])
        fail($sformatf("vector output %0d: chz_data %012h, reference %012h", vec_seen, data_seen, vec_out[vec_seen][47:0]));
      vec_seen++;
    end
    for (int j = 0; j < 4; j++) begin
      int value;
      int phase;
      value = lane_of(data_seen, j);
      phase = 4 * word_group(word) + j;
      if (kind == K_EXACT) begin
        if (!lane_matches(word, j, phase, value)) begin
          fail($sformatf("word %0d lane %0d phase %0d: chz %0d, expected %0d (%0d tap sets pending)",
                         word, j, phase, value, fir_out(word, j, phase, 0), tap_pending[phase]));
        end
      end else if (kind == K_BOUND && m >= quiet_until) begin
        int reference;
        int distance;
        reference = lane_of(h_ref[widx(word)], j);
        distance = iabs(value - reference);
        res_square += real'(distance) * real'(distance);
        res_count_samples++;
        if (distance > res_peak) res_peak = distance;
        if (distance > bound)
          fail($sformatf("word %0d lane %0d: chz %0d strays %0d from %0d (bound %0d)",
                         word, j, value, distance, reference, bound));
      end
    end
    // Impulse response of the loop
    if (imp_word >= 0 && word >= imp_word && ((word - imp_word) % 2 == 0) && (word - imp_word) / 2 < IMP_WORDS)
      imp_trace[(word - imp_word) / 2] = lane_of(data_seen, imp_lane);
    if (imp_word >= 0 && word == imp_word) begin
      if (lane_of(data_seen, imp_lane) != imp_value)
        fail($sformatf("impulse left as %0d, expected %0d", lane_of(data_seen, imp_lane), imp_value));
      imp_t0 = m;
    end else if (imp_word >= 0 && imp_t0 >= 0 && imp_t1 < 0 && word > imp_word &&
                 word_group(word) == imp_group && lane_of(data_seen, imp_lane) != 0) begin
      imp_t1 = m;
      imp_step = lane_of(data_seen, imp_lane);
    end
  endfunction

  function automatic bit recent_valid(input int m);
    for (int k = 0; k < 8; k++)
      if (!word_ok(m - k)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_clock(input int m, input logic rise, input bit must_run);
    int phase;
    if (rise) begin
      // The division phase is cleared once as the converter reset releases
      if (q_known && ((m - q_ref) & 3) != 0 && cst == C_RELEASE && !q_moved) begin
        q_moved = 1'b1;
        q_ref = m;
      end
      if (q_known && ((m - q_ref) & 3) != 0) begin
        fail($sformatf("hop_clk rose %0d cycles after its previous rise, off the 4-cycle grid of clk_q", m - last_rise));
        q_ref = m;
      end
      if (!q_known) begin
        q_known = 1'b1;
        q_ref = m;
      end
      hop_rises++;
      last_rise = m;
    end
    if (q_known) begin
      phase = (m - q_ref) & 3;
      if (phase == 0 && must_run && !rise) fail("hop_clk stopped while it must run");
    end
  endfunction

  function automatic int plan_next(input int hop, input int hops);
    return (hop + 1 >= hops) ? 0 : hop + 1;
  endfunction

  function automatic void check_hop(input int m, input logic [5:0] hop_seen, input logic rise);
    if (hop_seen !== hop_last) begin
      int planned;
      planned = plan_next(int'(hop_last), plan_hops);
      if (!tst_mode && !rise) fail($sformatf("hop_idx changed to %0d away from a hop_clk edge", hop_seen));
      if (hop_fixed) fail($sformatf("hop_idx moved to %0d while calibration is off", hop_seen));
      else if (int'(hop_seen) != planned &&
               !(m < plan_relaxed_until && (int'(hop_seen) == plan_next(int'(hop_last), plan_hops_before) || hop_seen == 6'd0)))
        fail($sformatf("hop_idx went from %0d to %0d, the plan of %0d hops gives %0d", hop_last, hop_seen, plan_hops, planned));
      if (dwell_min > 0 && dwell_armed && hop_words < dwell_min)
        fail($sformatf("hop %0d lasted %0d valid words, at least %0d expected", hop_last, hop_words, dwell_min));
      if (dwell_min > 0) dwell_armed = 1'b1;
      hop_words = 0;
      hop_changes++;
      hop_before = hop_last;
      hop_last = hop_seen;
      -> hop_event;
    end
    if (word_ok(m)) hop_words++;
  endfunction

  function automatic void conv_observe(input int m);
    logic        valid_seen;
    logic [47:0] data_seen;
    logic [5:0]  hop_seen;
    logic        clock_seen;
    bit          functional;
    valid_seen = chz_valid;
    data_seen = chz_data;
    hop_seen = hop_idx;
    functional = !tst_mode;
    clock_seen = (hop_sample === 1'b1) && (hop_sample_last !== 1'b1);
    if (cst == C_UNKNOWN || cst == C_ASSERT) begin
      h_clock[widx(m)] = clock_seen;
      q_known = 1'b0;
      if (cst == C_ASSERT && m - cst_since >= 8 && (valid_seen !== 1'b0 || data_seen !== '0))
        fail($sformatf("chz not cleared 8 cycles after rst_n fell: chz_valid %0b chz_data %012h", valid_seen, data_seen));
      if (cst == C_ASSERT && m - cst_since >= 16) begin
        cst = C_RESET;
        cst_since = m;
        hop_idx_judged = 1'b1;
      end
      return;
    end
    if (functional) check_clock(m, clock_seen, cst == C_RESET || (cst == C_RUN && recent_valid(m)));
    case (cst)
      C_RESET: begin
        if (valid_seen !== 1'b0 || data_seen !== '0 || hop_seen !== '0)
          fail($sformatf("in reset: chz_valid %0b chz_data %012h hop_idx %0d", valid_seen, data_seen, hop_seen));
        last_chz = '0;
        hop_last = '0;
      end
      C_RELEASE: begin
        if (valid_seen === 1'b1) begin
          first_word = m - 7;
          if (first_word - 1 != release_cycle + 27)
            fail($sformatf("converter left reset on edge %0d after rst_n rose, edge 27 expected", first_word - 1 - release_cycle));
          if (functional) begin
            if (h_clock[widx(first_word - 1)] !== 1'b1)
              fail("converter reset did not end on a hop_clk rising edge");
            if (q_known && ((first_word - 1 - q_ref) & 3) != 0)
              fail("hop_clk phase changed at the end of the converter reset");
          end
          cst = C_RUN;
          cst_since = m;
          hop_words = 0;
          dwell_armed = 1'b0;
          note($sformatf("converter running, first word %0d, %0d cycles after rst_n rose", first_word, first_word - release_cycle));
        end else begin
          if (data_seen !== '0 || hop_seen !== '0)
            fail($sformatf("leaving reset: chz_data %012h hop_idx %0d", data_seen, hop_seen));
          if (m - cst_since > 400) begin
            fail("converter did not leave reset");
            cst_since = m;
          end
        end
      end
      default: ;
    endcase
    if (cst == C_RUN) begin
      check_word(m, valid_seen, data_seen);
      check_hop(m, hop_seen, clock_seen);
      last_chz = data_seen;
    end
    h_clock[widx(m)] = clock_seen;
  endfunction

  // ==========================================================================
  // Converter side: stimulus, one word per cycle
  // ==========================================================================

  function automatic void conv_drive(input int m);
    int          word;
    logic        valid;
    logic [47:0] data;
    logic [47:0] reference;
    word = m + 1;
    data = '0;
    reference = '0;
    if (idle) valid = 1'b0;
    else if (gap_left > 0) begin
      valid = 1'b0;
      gap_left--;
    end else valid = (valid_pct >= 100) || (rand_range(0, 99) < valid_pct);
    case (traffic)
      T_RANDOM: begin
        for (int j = 0; j < 4; j++) data[12*j +: 12] = 12'(rand_range(-rand_amp, rand_amp - 1));
      end
      T_PILOT: begin
        if (pil_follow) pil_inc = (int'(regs[R_HOP_BASE]) + int'(hop_last) * int'(regs[R_HOP_STEP])) & 16'hFFFF;
        for (int j = 0; j < 4; j++) begin
          int  phase;
          real angle;
          int  sample;
          int  noise;
          phase = 4 * word_group(word) + j;
          angle = 2.0 * PI * (real'((pil_acc + longint'(j * pil_inc)) & 16'hFFFF) + real'(pil_inc) * pil_tau[phase]) / 65536.0 + pil_theta;
          noise = (pil_noise > 0) ? rand_range(-pil_noise, pil_noise) : 0;
          sample = sat12(longint'($rtoi($floor(pil_amp * (1.0 + pil_gain[phase]) * $sin(angle) + 0.5))) + noise);
          data[12*j +: 12] = 12'(sample);
          reference[12*j +: 12] = 12'(noise);
        end
      end
      T_IMPULSE: begin
        if (imp_armed && valid && cst == C_RUN && word_group(word) == imp_group) begin
          data[12*imp_lane +: 12] = 12'(imp_value);
          imp_armed = 1'b0;
          imp_word = word;
          imp_t0 = -1;
          imp_t1 = -1;
        end
      end
      T_FILE: begin
        if (vec_feed && word >= vec_start && vec_ptr < vec_in_len) begin
          valid = vec_in[vec_ptr][48];
          data = vec_in[vec_ptr][47:0];
          vec_ptr++;
        end else begin
          valid = 1'b0;
          data = 48'(rand32());
        end
      end
      default: ;
    endcase
    pil_acc = (pil_acc + 4 * longint'(pil_inc)) & 16'hFFFF;
    if (!valid && traffic != T_FILE) data = {16'(rand32()), rand32()};
    if (cst == C_ASSERT || cst == C_RESET || cst == C_RELEASE) valid = 1'b1;
    h_valid[widx(word)] = valid;
    h_data[widx(word)] = data;
    h_ref[widx(word)] = reference;
    adc_valid = valid;
    adc_data = data;
  endfunction

  int trace_until = 0;

  always @(negedge cclk) begin
    if (cyc < trace_until)
      $display("trace %0d: rst_n %0b hop_clk %0b hop_idx %0d chz_valid %0b chz %012h adc_valid %0b state %0d",
               cyc, rst_n, hop_sample, hop_idx, chz_valid, chz_data, adc_valid, cst);
    conv_observe(cyc);
    conv_drive(cyc);
  end

  // ==========================================================================
  // Ring side: node model and checks
  // ==========================================================================

  logic [15:0] r_word [RDEPTH];
  bit          r_reset [RDEPTH];
  int          rcyc = 0;
  int          rr_count = 0;
  bit          ring_known = 1'b0;
  logic [15:0] tx_q [$];
  bit          ring_lock = 1'b0;
  bit          seen_solve_busy = 1'b0;
  bit          seen_tap_busy = 1'b0;
  bit          seen_cfg_busy = 1'b0;

  bit          p_data_next = 1'b0;
  int          p_kind = 0;
  logic [15:0] p_header = '0;
  logic [1:0]  p_status = '0;
  int          p_header_edge = 0;

  logic [1:0]  res_st   [RESULTS];
  logic [15:0] res_data [RESULTS];
  int          res_count = 0;

  // Converter readiness as the ring node must report it
  int          conv_fall_edge = 0;
  int          conv_rise_edge = -1000;
  bit          conv_last_fall = 1'b1;
  bit          conv_seen_ready = 1'b0;

  // CFG_BUSY, once seen clear, stays clear until a write or a reset
  bit          busy_cleared = 1'b0;
  bit          busy_may_rise = 1'b1;

  localparam int V_READY = 0;
  localparam int V_DOWN  = 1;
  localparam int V_EITHER = 2;

  function automatic logic [15:0] reset_value(input logic [7:0] addr);
    case (addr)
      R_CTRL:       return 16'h0002;
      R_MU:         return 16'd6;
      R_LOOP_SHIFT: return 16'd2;
      R_HOP_COUNT:  return 16'd64;
      R_SETTLE:     return 16'd1024;
      R_WINDOW:     return 16'd4096;
      R_HOP_BASE:   return 16'd29491;
      R_HOP_STEP:   return 16'd47;
      default:      return 16'h0000;
    endcase
  endfunction

  function automatic bit is_config(input logic [7:0] addr);
    return (addr >= R_CTRL && addr <= R_HOP_STEP) || (addr >= R_DG_SET && addr <= 8'h1F);
  endfunction

  function automatic bit is_status(input logic [7:0] addr);
    return (addr >= R_CSTAT && addr <= R_TAPSETS) || (addr >= R_DG && addr <= 8'h4F);
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    return addr == R_ID || addr == R_RSTAT || is_config(addr) || is_status(addr);
  endfunction

  function automatic logic [15:0] clamp_write(input logic [7:0] addr, input logic [15:0] data);
    int value;
    case (addr)
      R_CTRL: return data & 16'h0003;
      R_MU: begin
        value = int'(data);
        return 16'((value < 3) ? 3 : (value > 12) ? 12 : value);
      end
      R_LOOP_SHIFT: begin
        value = int'(data);
        return 16'((value < 1) ? 1 : (value > 8) ? 8 : value);
      end
      R_HOP_COUNT: begin
        value = int'(data);
        return 16'((value < 1) ? 1 : (value > 64) ? 64 : value);
      end
      default: return data;
    endcase
  endfunction

  // A manual load follows every transfer while CAL_EN is 0, so each accepted DG_SET or DT_SET
  // write is a tap set that the design may commit from then on
  function automatic void manual_follow(input int phase);
    if (!regs[R_CTRL][0]) model_expect(phase, s16(regs[R_DG_SET + 8'(phase)]), s16(regs[R_DT_SET + 8'(phase)]));
  endfunction

  function automatic void regs_reset();
    bit changed [8];
    for (int p = 0; p < 8; p++) changed[p] = (regs[R_DG_SET + 8'(p)] != 16'h0000) || (regs[R_DT_SET + 8'(p)] != 16'h0000);
    for (int a = 0; a < 256; a++) regs[a] = reset_value(8'(a));
    for (int p = 0; p < 8; p++) if (changed[p]) manual_follow(p);
  endfunction

  function automatic int conv_view(input int edge_index);
    if (tst_mode) return V_READY;
    if (conv_last_fall) return (edge_index <= conv_fall_edge + 6) ? V_EITHER : V_DOWN;
    if (edge_index <= conv_rise_edge + 1) return V_DOWN;
    return conv_seen_ready ? V_READY : V_EITHER;
  endfunction

  function automatic void saw_ready(input int edge_index, input string what);
    int view;
    view = conv_view(edge_index);
    if (view == V_DOWN) fail($sformatf("%s while the converter must be in reset", what));
    else if (!conv_last_fall) conv_seen_ready = 1'b1;
  endfunction

  function automatic void push_result(input logic [1:0] status, input logic [15:0] data);
    res_st[res_count % RESULTS] = status;
    res_data[res_count % RESULTS] = data;
    res_count++;
  endfunction

  // Returns the expected output word for one processed input word
  function automatic logic [15:0] ring_parse(input logic [15:0] word, input logic [15:0] seen, input int edge_index);
    logic [7:0] addr;
    bit         wr;
    if (p_data_next) begin
      p_data_next = 1'b0;
      if (p_kind != 2) return word;
      addr = p_header[7:0];
      wr = p_header[14];
      if (p_status != ST_OK) begin
        push_result(p_status, seen);
        return 16'h0000;
      end
      if (wr) begin
        if (addr == R_HOP_COUNT || addr == R_CTRL) begin
          plan_hops_before = plan_hops;
          plan_relaxed_until = cyc + 4000;
        end
        regs[addr] = clamp_write(addr, word);
        if (addr == R_HOP_COUNT) plan_hops = int'(regs[addr]);
        busy_may_rise = 1'b1;
        push_result(p_status, seen);
        if (addr >= R_DG_SET && addr <= 8'h1F) manual_follow(int'(addr[2:0]));
        return regs[addr];
      end
      push_result(p_status, seen);
      if (is_config(addr)) return regs[addr];
      if (addr == R_ID) return BLOCK_ID;
      if (addr == R_RSTAT) begin
        int view;
        view = conv_view(p_header_edge);
        if (seen[0]) saw_ready(p_header_edge, "RSTAT shows CONV_READY");
        if (view == V_READY && !seen[0]) fail("RSTAT lost CONV_READY");
        if (seen[1] && busy_cleared && !busy_may_rise)
          fail("RSTAT shows CFG_BUSY again with no write or reset since it cleared");
        if (!seen[1] && view == V_READY) begin
          busy_cleared = 1'b1;
          busy_may_rise = 1'b0;
        end
        return {14'd0, seen[1:0]};
      end
      if (addr == R_CSTAT) return {13'd0, seen[2:0]};
      if (addr == R_HOP) return {10'd0, seen[5:0]};
      return seen;
    end
    if (!word[15]) return word;
    p_header = word;
    p_data_next = 1'b1;
    p_header_edge = edge_index;
    if (word[13]) begin
      p_kind = 0;
      return word;
    end
    if (word[12:8] != 5'd0) begin
      p_kind = 1;
      return {word[15:13], word[12:8] - 5'd1, word[7:0]};
    end
    p_kind = 2;
    addr = word[7:0];
    wr = word[14];
    begin
      logic [1:0] status;
      bit         allowed;
      int         view;
      status = seen[12:11];
      view = conv_view(edge_index);
      // ID and RSTAT first, then the converter reset, then the map
      if (addr == R_ID || addr == R_RSTAT) allowed = (status == (wr ? ST_ERR_ADDR : ST_OK));
      else if (view == V_DOWN) allowed = (status == ST_ERR_RESET);
      else if (!is_mapped(addr) || (wr && is_status(addr)))
        allowed = (status == ST_ERR_ADDR) || (view == V_EITHER && status == ST_ERR_RESET);
      else if (view == V_READY) allowed = (status == ST_OK);
      else allowed = (status == ST_OK || status == ST_ERR_RESET);
      if (!allowed) begin
        fail($sformatf("%s of %02h answered with status %0d (converter view %0d)", wr ? "write" : "read", addr, status, view));
      end
      if (is_config(addr) || is_status(addr)) begin
        if (status == ST_OK) saw_ready(edge_index, $sformatf("access to %02h answered", addr));
        if (status == ST_ERR_RESET && view != V_DOWN && conv_seen_ready && !conv_last_fall)
          fail("ERR_RESET after the converter was seen ready");
      end
      p_status = status;
      return {1'b1, wr, 1'b1, status, 3'b000, addr};
    end
  endfunction

  always @(posedge rclk) begin
    rcyc = rcyc + 1;
    if (!ring_rst_n && !tst_mode) rr_count = 0;
    else if (rr_count < 1000000) rr_count = rr_count + 1;
    r_reset[rcyc % RDEPTH] = (!ring_rst_n && !tst_mode) || (rr_count <= 2);
  end

  always @(negedge rclk) begin
    int          r;
    logic [15:0] seen;
    logic [15:0] expected;
    r = rcyc;
    seen = ring_out;
    if (r_reset[r % RDEPTH] && !ring_known) begin
      ring_known = 1'b1;
      regs_reset();
    end
    if (ring_known && r >= 2) begin
      if (r_reset[r % RDEPTH]) begin
        p_data_next = 1'b0;
        regs_reset();
        busy_may_rise = 1'b1;
        plan_hops_before = plan_hops;
        plan_relaxed_until = cyc + 4000;
        plan_hops = 64;
        expected = '0;
      end else if (r_reset[(r - 1) % RDEPTH]) begin
        p_data_next = 1'b0;
        expected = '0;
      end else begin
        expected = ring_parse(r_word[(r - 2) % RDEPTH], seen, r - 1);
      end
      if (seen !== expected)
        fail($sformatf("ring_out %04h, expected %04h (input %04h two cycles earlier)", seen, expected, r_word[(r - 2) % RDEPTH]));
    end
    ring_in = (tx_q.size() > 0) ? tx_q.pop_front() : 16'h0000;
    r_word[r % RDEPTH] = ring_in;
  end

  // ==========================================================================
  // Ring side: master tasks
  // ==========================================================================

  bit          burst_wr   [64];
  logic [7:0]  burst_addr [64];
  logic [15:0] burst_data [64];
  logic [1:0]  burst_st   [64];
  logic [15:0] burst_val  [64];

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge rclk);
  endtask

  task automatic smp_wait(input int cycles);
    repeat (cycles) @(negedge cclk);
  endtask

  task automatic lock_ring();
    while (ring_lock) @(negedge rclk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_burst(input int count);
    int base;
    int waited;
    lock_ring();
    base = res_count;
    for (int i = 0; i < count; i++) begin
      tx_q.push_back({1'b1, burst_wr[i], 1'b0, 5'd0, burst_addr[i]});
      tx_q.push_back(burst_data[i]);
    end
    waited = 0;
    while (res_count < base + count) begin
      @(negedge rclk);
      waited++;
      if (waited > 40 + 3 * count) begin
        fail($sformatf("ring: %0d of %0d responses seen", res_count - base, count));
        break;
      end
    end
    for (int i = 0; i < count; i++) begin
      burst_st[i] = res_st[(base + i) % RESULTS];
      burst_val[i] = res_data[(base + i) % RESULTS];
    end
    ring_lock = 1'b0;
  endtask

  task automatic ring_access(input bit wr, input logic [7:0] addr, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] value);
    burst_wr[0] = wr;
    burst_addr[0] = addr;
    burst_data[0] = data;
    ring_burst(1);
    status = burst_st[0];
    value = burst_val[0];
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] value);
    logic [1:0] status;
    ring_access(1'b0, addr, 16'hFFFF, status, value);
    if (status != ST_OK) fail($sformatf("read of %02h answered with status %0d", addr, status));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    logic [1:0]  status;
    logic [15:0] value;
    ring_access(1'b1, addr, data, status, value);
    if (status != ST_OK) fail($sformatf("write of %02h answered with status %0d", addr, status));
  endtask

  task automatic ring_expect(input bit wr, input logic [7:0] addr, input logic [15:0] data, input logic [1:0] status);
    logic [1:0]  seen;
    logic [15:0] value;
    ring_access(wr, addr, data, seen, value);
    if (seen != status)
      fail($sformatf("%s of %02h: status %0d, expected %0d", wr ? "write" : "read", addr, seen, status));
  endtask

  task automatic ring_raw(input logic [15:0] word);
    lock_ring();
    tx_q.push_back(word);
    ring_lock = 1'b0;
  endtask

  // A write followed by back-to-back status reads, with pad idle words between them, so
  // that the reads fall on either parity of the transfer's handshake
  task automatic busy_probe(input logic [7:0] addr, input logic [15:0] data, input int pad);
    int base;
    int waited;
    lock_ring();
    base = res_count;
    tx_q.push_back({1'b1, 1'b1, 1'b0, 5'd0, addr});
    tx_q.push_back(data);
    repeat (pad) tx_q.push_back(16'h0000);
    for (int i = 0; i < 12; i++) begin
      tx_q.push_back({1'b1, 1'b0, 1'b0, 5'd0, R_RSTAT});
      tx_q.push_back(16'h0000);
    end
    waited = 0;
    while (res_count < base + 13 && waited < 120) begin
      @(negedge rclk);
      waited++;
    end
    if (res_count < base + 13) fail("busy probe: answers missing");
    else if (res_st[(base + 1) % RESULTS] == ST_OK && !res_data[(base + 1) % RESULTS][1])
      fail("RSTAT right after a configuration write shows CFG_BUSY clear");
    ring_lock = 1'b0;
  endtask

  task automatic ring_drain();
    while (tx_q.size() > 0) @(negedge rclk);
    ring_wait(4);
  endtask

  task automatic cfg_wait();
    logic [15:0] value;
    int          polls;
    ring_wait(3);
    polls = 0;
    forever begin
      ring_read(R_RSTAT, value);
      if (value[1]) seen_cfg_busy = 1'b1;
      if (value[0] && !value[1]) break;
      polls++;
      if (polls > 300) begin
        fail("configuration transfer never finished (RSTAT)");
        break;
      end
      ring_wait(4);
    end
  endtask

  // Waits until a new tap set has been committed and the engine is quiet
  task automatic taps_wait(input logic [15:0] count_old, output logic [15:0] count_new);
    logic [15:0] rstat;
    logic [15:0] cstat;
    logic [15:0] count;
    logic [15:0] previous;
    int          polls;
    polls = 0;
    previous = count_old;
    count_new = count_old;
    forever begin
      ring_read(R_RSTAT, rstat);
      ring_read(R_CSTAT, cstat);
      ring_read(R_TAPSETS, count);
      if (cstat[2]) seen_tap_busy = 1'b1;
      if (rstat[1]) seen_cfg_busy = 1'b1;
      if (!rstat[1] && !cstat[2] && count != count_old && count == previous) begin
        count_new = count;
        break;
      end
      previous = count;
      polls++;
      if (polls > 400) begin
        fail($sformatf("tap set never committed (TAPSETS %0d, RSTAT %04h, CSTAT %04h)", count, rstat, cstat));
        break;
      end
      ring_wait(6);
    end
  endtask

  // Waits for the engine to finish whatever tap sets the last writes started
  task automatic taps_wait_any();
    logic [15:0] cstat;
    int          polls;
    polls = 0;
    forever begin
      ring_read(R_CSTAT, cstat);
      if (!cstat[2]) break;
      polls++;
      if (polls > 400) begin
        fail("TAP_BUSY never cleared");
        break;
      end
      ring_wait(6);
    end
  endtask

  task automatic read_tapsets(output logic [15:0] value);
    ring_read(R_TAPSETS, value);
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================

  task automatic conv_assert();
    rst_n = 1'b0;
    cst = C_ASSERT;
    cst_since = cyc;
    q_known = 1'b0;
    conv_fall_edge = rcyc;
    conv_last_fall = 1'b1;
    conv_seen_ready = 1'b0;
    busy_may_rise = 1'b1;
    imp_word = -1;
  endtask

  task automatic conv_release();
    rst_n = 1'b1;
    cst = C_RELEASE;
    cst_since = cyc;
    release_cycle = cyc;
    q_moved = 1'b0;
    conv_rise_edge = rcyc;
    conv_last_fall = 1'b0;
    busy_may_rise = 1'b1;
    judge_clock_from = $realtime + 20.0 * smp_half;
    model_identity();
    for (int p = 0; p < 8; p++)
      if (regs[R_DG_SET + 8'(p)] != 16'h0000 || regs[R_DT_SET + 8'(p)] != 16'h0000) manual_follow(p);
  endtask

  task automatic conv_wait_run();
    int waited;
    waited = 0;
    while (cst != C_RUN) begin
      @(negedge cclk);
      waited++;
      if (waited > 1000) begin
        fail("converter never produced output after reset");
        break;
      end
    end
  endtask

  task automatic start_up();
    traffic = T_ZERO;
    kind = K_EXACT;
    idle = 1'b0;
    valid_pct = 100;
    hop_fixed = 1'b1;
    dwell_min = 0;
    model_identity();
    ring_rst_n = 1'b0;
    if (cst == C_UNKNOWN) begin
      rst_n = 1'b0;
      conv_fall_edge = rcyc;
      conv_last_fall = 1'b1;
      conv_seen_ready = 1'b0;
    end else conv_assert();
    smp_wait(40);
    cst = C_RESET;
    cst_since = cyc;
    q_known = 1'b0;
    hop_idx_judged = 1'b1;
    ring_wait(3);
    ring_rst_n = 1'b1;
    ring_wait(3);
    @(negedge cclk);
    #0.23;
    conv_release();
    conv_wait_run();
    cfg_wait();
  endtask

  // Identity taps, no subtraction and random full-scale data
  // CFG_BUSY clears only after the capture, so SUB_EN is in force from then on
  task automatic plain_traffic();
    ring_write(R_CTRL, 16'h0000);
    cfg_wait();
    traffic = T_RANDOM;
    kind = K_EXACT;
  endtask

  // ==========================================================================
  // Shared helpers for the calibration runs
  // ==========================================================================

  real truth_dg [8];
  real truth_dt [8];
  int  dg_read [8];
  int  dt_read [8];
  int  est_i [8];
  int  est_q [8];

  task automatic set_mismatch();
    real g [8];
    real t [8];
    real mean_tau;
    real inverse_sum;
    real common;
    g = '{0.020, -0.012, 0.008, -0.018, 0.014, -0.004, 0.000, -0.010};
    t = '{0.015, -0.010, 0.020, -0.005, 0.000, 0.012, -0.018, 0.008};
    mean_tau = 0.0;
    inverse_sum = 0.0;
    for (int p = 0; p < 8; p++) begin
      pil_gain[p] = g[p];
      pil_tau[p] = t[p];
      mean_tau += t[p] / 8.0;
      inverse_sum += 1.0 / (1.0 + g[p]);
    end
    // Equal corrected gains with a zero mean correction
    common = 8.0 / inverse_sum;
    for (int p = 0; p < 8; p++) begin
      truth_dg[p] = (1.0 - common / (1.0 + g[p])) * 65536.0;
      truth_dt[p] = (t[p] - mean_tau) * 65536.0;
    end
  endtask

  // Fixed point of the calibration loop in real arithmetic: the corrected phasors of the
  // eight phases, built from the filter taps and the neighbouring samples they reach, give
  // no gain error on average over the hops and a fitted timing equal to the correction.
  function automatic real tap_value(input int k, input real dg, input real dt);
    real value;
    case ((k < 0) ? -k : k)
      0: value = 1.0 - dg;
      1: value = dt;
      2: value = -dt / 2.0;
      default: value = dt / 3.0;
    endcase
    return (k < 0) ? -value : value;
  endfunction

  function automatic real wrap_angle(input real angle);
    real value;
    value = angle;
    while (value > PI) value -= 2.0 * PI;
    while (value < -PI) value += 2.0 * PI;
    return value;
  endfunction

  function automatic void compute_truth(input int base, input int step, input int hops);
    real dg [8];
    real dt [8];
    real gbar [8];
    real fit [8];
    real y_re [8];
    real y_im [8];
    real squares;
    real mean_dg;
    real mean_dt;
    for (int p = 0; p < 8; p++) begin
      dg[p] = 0.0;
      dt[p] = 0.0;
    end
    for (int iteration = 0; iteration < 200; iteration++) begin
      squares = 0.0;
      for (int p = 0; p < 8; p++) begin
        gbar[p] = 0.0;
        fit[p] = 0.0;
      end
      for (int h = 0; h < hops; h++) begin
        real increment;
        real w;
        real response;
        real sum_re;
        real sum_im;
        real sum_mag;
        real sum_angle;
        increment = real'((base + h * step) & 16'hFFFF);
        w = 2.0 * PI * increment / 65536.0;
        response = 0.0;
        for (int k = 1; k <= HALF; k++) response += 2.0 * ((k % 2 == 1) ? 1.0 : -1.0) * $sin(real'(k) * w) / real'(k);
        sum_re = 0.0;
        sum_im = 0.0;
        for (int p = 0; p < 8; p++) begin
          y_re[p] = 0.0;
          y_im[p] = 0.0;
          for (int i = 0; i < NTAPS; i++) begin
            int  k;
            int  source;
            real angle;
            real size;
            k = i - HALF;
            source = ((p - k) % 8 + 8) % 8;
            size = tap_value(k, dg[p], dt[p]) * (1.0 + pil_gain[source]);
            angle = w * (real'(-k) + pil_tau[source]);
            y_re[p] += size * $cos(angle);
            y_im[p] += size * $sin(angle);
          end
          sum_re += y_re[p];
          sum_im += y_im[p];
        end
        sum_mag = $sqrt(sum_re * sum_re + sum_im * sum_im);
        sum_angle = $atan2(sum_im, sum_re);
        for (int p = 0; p < 8; p++) begin
          real error_angle;
          gbar[p] += (8.0 * $sqrt(y_re[p] * y_re[p] + y_im[p] * y_im[p]) - sum_mag) / sum_mag / real'(hops);
          error_angle = wrap_angle($atan2(y_im[p], y_re[p]) - sum_angle) + response * dt[p];
          fit[p] += increment * error_angle * 65536.0 / (2.0 * PI);
        end
        squares += increment * increment;
      end
      mean_dg = 0.0;
      mean_dt = 0.0;
      for (int p = 0; p < 8; p++) begin
        dg[p] += gbar[p] / 2.0;
        dt[p] += (fit[p] / squares - dt[p]) / 2.0;
        mean_dg += dg[p] / 8.0;
        mean_dt += dt[p] / 8.0;
      end
      for (int p = 0; p < 8; p++) begin
        dg[p] -= mean_dg;
        dt[p] -= mean_dt;
      end
    end
    for (int p = 0; p < 8; p++) begin
      truth_dg[p] = dg[p] * 65536.0;
      truth_dt[p] = dt[p] * 65536.0;
    end
  endfunction

  task automatic read_corrections();
    for (int p = 0; p < 8; p++) begin
      burst_wr[p] = 1'b0;
      burst_addr[p] = R_DG + 8'(p);
      burst_data[p] = 16'h0000;
      burst_wr[p + 8] = 1'b0;
      burst_addr[p + 8] = R_DT + 8'(p);
      burst_data[p + 8] = 16'h0000;
    end
    ring_burst(16);
    for (int p = 0; p < 8; p++) begin
      dg_read[p] = s16(burst_val[p]);
      dt_read[p] = s16(burst_val[p + 8]);
    end
  endtask

  task automatic read_estimates();
    for (int p = 0; p < 8; p++) begin
      burst_wr[p] = 1'b0;
      burst_addr[p] = R_EST_I + 8'(p);
      burst_data[p] = 16'h0000;
      burst_wr[p + 8] = 1'b0;
      burst_addr[p + 8] = R_EST_Q + 8'(p);
      burst_data[p + 8] = 16'h0000;
    end
    ring_burst(16);
    for (int p = 0; p < 8; p++) begin
      est_i[p] = s16(burst_val[p]);
      est_q[p] = s16(burst_val[p + 8]);
    end
  endtask

  // Phase of the pilot against the tone generator: I follows A sin and Q follows A cos
  task automatic common_phase(output real angle, output real magnitude);
    real sum_i;
    real sum_q;
    read_estimates();
    sum_i = 0.0;
    sum_q = 0.0;
    for (int p = 0; p < 8; p++) begin
      sum_i += real'(est_i[p]);
      sum_q += real'(est_q[p]);
    end
    angle = $atan2(sum_i, sum_q);
    magnitude = $sqrt(sum_i * sum_i + sum_q * sum_q) / 8.0 / 16.0;
  endtask

  task automatic check_corrections(input string label, input real dg_tolerance, input real dt_tolerance, output bit good);
    real dg_span;
    real dt_span;
    int  dg_sum;
    int  dt_sum;
    read_corrections();
    dg_span = 0.0;
    dt_span = 0.0;
    dg_sum = 0;
    dt_sum = 0;
    for (int p = 0; p < 8; p++) begin
      if (rabs(truth_dg[p]) > dg_span) dg_span = rabs(truth_dg[p]);
      if (rabs(truth_dt[p]) > dt_span) dt_span = rabs(truth_dt[p]);
      dg_sum += dg_read[p];
      dt_sum += dt_read[p];
    end
    good = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (rabs(real'(dg_read[p]) - truth_dg[p]) > dg_tolerance) good = 1'b0;
      if (rabs(real'(dt_read[p]) - truth_dt[p]) > dt_tolerance) good = 1'b0;
    end
    if (iabs(dg_sum) > 8 || iabs(dt_sum) > 8) good = 1'b0;
    $display("bench %s: DG %0d %0d %0d %0d %0d %0d %0d %0d (sum %0d, tolerance %0.0f)", label,
             dg_read[0], dg_read[1], dg_read[2], dg_read[3], dg_read[4], dg_read[5], dg_read[6], dg_read[7],
             dg_sum, dg_tolerance);
    $display("bench %s: DT %0d %0d %0d %0d %0d %0d %0d %0d (sum %0d, tolerance %0.0f)", label,
             dt_read[0], dt_read[1], dt_read[2], dt_read[3], dt_read[4], dt_read[5], dt_read[6], dt_read[7],
             dt_sum, dt_tolerance);
    $display("bench %s: DG expected %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f", label,
             truth_dg[0], truth_dg[1], truth_dg[2], truth_dg[3], truth_dg[4], truth_dg[5], truth_dg[6], truth_dg[7]);
    $display("bench %s: DT expected %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f", label,
             truth_dt[0], truth_dt[1], truth_dt[2], truth_dt[3], truth_dt[4], truth_dt[5], truth_dt[6], truth_dt[7]);
  endtask

  task automatic wait_sweeps(input int target, input int limit_cycles);
    logic [15:0] value;
    logic [15:0] status;
    int          start;
    start = cyc;
    forever begin
      ring_read(R_CSTAT, status);
      if (status[1]) seen_solve_busy = 1'b1;
      if (!status[0]) fail("CSTAT lost CAL_RUNNING while calibration is on");
      ring_read(R_HOP, status);
      if (status != 16'(hop_last) && status != 16'(hop_before) && status != 16'(hop_last + 6'd1))
        fail($sformatf("HOP reads %0d while hop_idx is %0d", status, hop_last));
      ring_read(R_SWEEPS, value);
      if (int'(value) >= target) break;
      if (cyc - start > limit_cycles) begin
        fail($sformatf("only %0d sweeps after %0d cycles, %0d expected", value, cyc - start, target));
        break;
      end
      smp_wait(500);
    end
  endtask

  // Rotates the pilot so that the sum of the eight phasors sits at the wanted angle
  bit  rotate_on = 1'b0;
  real rotate_target [64];
  bit  rotate_at [64];
  int  rotate_delay = 200;

  task automatic rotation_watch();
    forever begin
      int  hop;
      int  started;
      real angle;
      real magnitude;
      @(hop_event);
      hop = int'(hop_last);
      if (rotate_on && rotate_at[hop]) begin
        started = cyc;
        smp_wait(rotate_delay);
        common_phase(angle, magnitude);
        if (int'(hop_last) == hop) begin
          pil_theta += rotate_target[hop] - angle;
          quiet_until = cyc + 400;
          $display("bench hop %0d: common phase %0.1f deg, magnitude %0.1f, turned to %0.1f deg after %0d cycles",
                   hop, angle * 180.0 / PI, magnitude, rotate_target[hop] * 180.0 / PI, cyc - started);
        end else fail($sformatf("hop %0d ended before the pilot could be turned", hop));
      end
    end
  endtask

  int quiet_hop = 400;

  always @(hop_event) quiet_until = cyc + quiet_hop;

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int          start_cycle;
    real         start_ns;
    int          start_words;
    int          start_changes;
    real         rate;
    logic [15:0] value;
    watchdog_ns = 60000.0;
    start_up();
    set_mismatch();
    ring_write(R_SETTLE, 16'd256);
    ring_write(R_WINDOW, 16'd512);
    ring_write(R_HOP_COUNT, 16'd8);
    ring_write(R_HOP_BASE, 16'd28500);
    ring_write(R_HOP_STEP, 16'd500);
    cfg_wait();
    pil_amp = 800.0;
    pil_noise = 64;
    pil_follow = 1'b1;
    traffic = T_PILOT;
    kind = K_BOUND;
    bound = 96;
    quiet_hop = 1200;
    quiet_until = cyc + 1500;
    ring_write(R_CTRL, 16'h0003);
    hop_fixed = 1'b0;
    dwell_min = 256 + 512 - 16;
    dwell_armed = 1'b0;
    smp_wait(2000);
    start_cycle = cyc;
    start_ns = $realtime;
    start_words = out_words;
    start_changes = hop_changes;
    $display("FIGURE workload_from_ns %0d", $rtoi(start_ns));
    smp_wait(16000);
    rate = real'(out_words - start_words) * 4.0 * 1000.0 / ($realtime - start_ns);
    $display("FIGURE workload_to_ns %0d", $rtoi($realtime));
    $display("FIGURE msps %0d", $rtoi(rate + 0.5));
    if (rate < 3999.5) fail($sformatf("throughput %0.1f Msample/s below 4000", rate));
    ring_read(R_CSTAT, value);
    if (!value[0]) fail("CSTAT does not show the calibration running");
    if (hop_changes - start_changes < 8) fail($sformatf("only %0d hops during the workload", hop_changes - start_changes));
    if (res_count_samples > 0)
      note($sformatf("residual against the added noise: rms %0.2f, peak %0d codes",
                     $sqrt(res_square / real'(res_count_samples)), res_peak));
    note($sformatf("%0d cycles, %0d hops", cyc - start_cycle, hop_changes - start_changes));
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic run_idle();
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [15:0] value;
    int          rises;
    watchdog_ns = 40000.0;
    start_up();
    plain_traffic();
    smp_wait(600);

    // Gates close, and the forwarded hop clock keeps running
    idle = 1'b1;
    smp_wait(200);
    rises = hop_edges;
    smp_wait(100);
    if (hop_edges - rises < 24) fail($sformatf("hop_clk rose %0d times in 100 cycles of an idle gap, 25 expected", hop_edges - rises));
    $display("FIGURE idle_from_ns %0d", $rtoi($realtime) - 100);
    rises = hop_edges;
    smp_wait(1000);
    if (hop_edges - rises < 249) fail($sformatf("hop_clk rose %0d times in 1000 idle cycles, 250 expected", hop_edges - rises));
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));

    // Register traffic while every gate is closed
    ring_read(R_ID, value);
    ring_read(R_CTRL, value);
    ring_read(R_EST_I, value);
    read_tapsets(count_old);
    ring_write(R_DG_SET + 8'd2, 16'd1234);
    ring_write(R_DT_SET + 8'd2, 16'hFD44);
    ring_write(R_DT_SET + 8'd5, 16'd0333);
    cfg_wait();
    smp_wait(4000);
    rises = hop_edges;
    smp_wait(100);
    if (hop_edges - rises < 24) fail("hop_clk stopped after the register writes in idle");
    read_tapsets(count_new);
    if (count_new == count_old) fail($sformatf("TAPSETS read with every gate closed still shows %0d", count_new));
    ring_read(R_DG + 8'd2, value);
    if (value != 16'd1234) fail($sformatf("DG2 reads %0d with every gate closed, 1234 expected", s16(value)));

    // Traffic resumes, and the new taps hold from the first word
    model_commit_now();
    idle = 1'b0;
    smp_wait(400);
    taps_wait(count_old, count_new);
    ring_read(R_DG + 8'd2, value);
    if (value != 16'd1234) fail($sformatf("DG2 reads %0d after DG_SET2 = 1234", s16(value)));
    ring_read(R_DT + 8'd2, value);
    if (value != 16'hFD44) fail($sformatf("DT2 reads %0d after DT_SET2 = -700", s16(value)));
    smp_wait(300);
  endtask

  function automatic int quarter_table(input int index);
    return $rtoi($floor(2047.0 * $sin(2.0 * PI * (real'(index) + 0.5) / 1024.0) + 0.5));
  endfunction

  function automatic int sine_table(input int angle);
    int index;
    index = angle & 255;
    case ((angle >> 8) & 3)
      0: return quarter_table(index);
      1: return quarter_table(255 - index);
      2: return -quarter_table(index);
      default: return -quarter_table(255 - index);
    endcase
  endfunction

  function automatic longint sat24(input longint value);
    if (value > 64'sd8388607) return 64'sd8388607;
    if (value < -64'sd8388608) return -64'sd8388608;
    return value;
  endfunction

  // Replays estimate updates and tone subtraction for one phase whose generator phase is
  // constant, as it is with an increment of 8192, and returns how many of the 1024 table
  // angles reproduce the recorded residuals; the loop acts after delay words of the phase.
  function automatic bit impulse_fits(input int phase, input int angle, input int delay, input int mu);
    longint c;
    longint s;
    longint est_i [IMP_WORDS];
    longint est_q [IMP_WORDS];
    c = sine_table(angle + 256);
    s = sine_table(angle);
    for (int k = 0; k < IMP_WORDS; k++) begin
      longint tone;
      longint residual;
      longint used_i;
      longint used_q;
      used_i = (k >= delay) ? est_i[k - delay] : 0;
      used_q = (k >= delay) ? est_q[k - delay] : 0;
      tone = ((used_i >>> 8) * c + (used_q >>> 8) * s + 16384) >>> 15;
      residual = sat12(((k == 0) ? longint'(imp_values[phase]) : 0) - tone);
      if (residual != longint'(imp_traces[phase][k])) return 1'b0;
      est_i[k] = sat24(((k > 0) ? est_i[k - 1] : 0) + (((residual * c) <<< 1) >>> mu));
      est_q[k] = sat24(((k > 0) ? est_q[k - 1] : 0) + (((residual * s) <<< 1) >>> mu));
    end
    return 1'b1;
  endfunction

  function automatic int impulse_matches(input int delay, input int mu);
    int fits;
    fits = 0;
    for (int angle = 0; angle < 1024; angle++) begin
      longint c;
      longint s;
      longint est_i [IMP_WORDS];
      longint est_q [IMP_WORDS];
      bit     same;
      c = sine_table(angle + 256);
      s = sine_table(angle);
      same = 1'b1;
      for (int k = 0; k < IMP_WORDS && same; k++) begin
        longint tone;
        longint residual;
        longint used_i;
        longint used_q;
        used_i = (k >= delay) ? est_i[k - delay] : 0;
        used_q = (k >= delay) ? est_q[k - delay] : 0;
        tone = ((used_i >>> 8) * c + (used_q >>> 8) * s + 16384) >>> 15;
        residual = sat12(((k == 0) ? longint'(imp_value) : 0) - tone);
        if (residual != longint'(imp_trace[k])) same = 1'b0;
        est_i[k] = sat24(((k > 0) ? est_i[k - 1] : 0) + (((residual * c) <<< 1) >>> mu));
        est_q[k] = sat24(((k > 0) ? est_q[k - 1] : 0) + (((residual * s) <<< 1) >>> mu));
      end
      if (same) fits++;
    end
    return fits;
  endfunction

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    real expected_step;
    int  common;
    int worst;
    int delay;
    watchdog_ns = 20000.0;
    start_up();
    ring_write(R_MU, 16'd3);
    ring_write(R_HOP_BASE, 16'd8192);
    cfg_wait();
    smp_wait(40);
    traffic = T_IMPULSE;
    kind = K_LOOSE;
    worst = 0;
    for (int p = 0; p < 8; p++) begin
      int waited;
      imp_group = p / 4;
      imp_lane = p % 4;
      imp_value = (p % 2 == 0) ? 1000 : -900;
      imp_word = -1;
      imp_t0 = -1;
      imp_t1 = -1;
      imp_armed = 1'b1;
      waited = 0;
      while ((imp_t1 < 0) && waited < 200) begin
        @(negedge cclk);
        waited++;
      end
      if (imp_t0 < 0 || imp_t1 < 0) begin
        fail($sformatf("phase %0d: no loop response seen", p));
        continue;
      end
      delay = imp_t1 - imp_t0;
      // One update of 2 e cos / 2^MU on I and 2 e sin / 2^MU on Q gives a tone of
      // e * 2 * 2047^2 / 2^(MU + 23) on the next sample of that phase
      expected_step = -real'(imp_value) * 2.0 * 2047.0 * 2047.0 / 67108864.0;
      if (rabs(real'(imp_step) - expected_step) > 4.0)
        fail($sformatf("phase %0d: first subtraction step %0d, %0.1f expected at MU 3", p, imp_step, expected_step));
      if (imp_t0 - imp_word != 7)
        fail($sformatf("phase %0d: adc to chz latency %0d cycles, 7 expected", p, imp_t0 - imp_word));
      note($sformatf("phase %0d: impulse out at cycle %0d, subtraction changed %0d cycles later", p, imp_t0, delay));
      if (delay > worst) worst = delay;
      smp_wait(2 * IMP_WORDS);
      if (impulse_matches(delay / 2, 3) == 0)
        fail($sformatf("phase %0d: residuals %0d %0d %0d %0d ... fit no generator angle at MU 3", p,
                       imp_trace[delay / 2], imp_trace[delay / 2 + 1], imp_trace[delay], imp_trace[delay + 1]));
      for (int k = 0; k < IMP_WORDS; k++) imp_traces[p][k] = imp_trace[k];
      imp_values[p] = imp_value;
      imp_delays[p] = delay / 2;
      smp_wait(150 - 2 * IMP_WORDS);
    end
    // With an increment of 8192 phase p runs 128 table steps ahead of phase 0
    common = 0;
    for (int angle = 0; angle < 1024; angle++) begin
      bit all;
      all = 1'b1;
      for (int p = 0; p < 8 && all; p++)
        if (!impulse_fits(p, (angle + 128 * p) & 1023, imp_delays[p], 3)) all = 1'b0;
      if (all) common++;
    end
    if (common == 0) fail("no one generator angle explains the loop responses of all eight phases");
    else note($sformatf("%0d of 1024 generator angles explain the loop responses of all eight phases", common));
    $display("FIGURE loop_cycles %0d", worst);
    if (worst > 14) fail($sformatf("loop latency %0d cycles exceeds 14", worst));
  endtask

  // ==========================================================================
  // Run: converge
  // ==========================================================================

  task automatic run_converge();
    bit good;
    real angle;
    real magnitude;
    watchdog_ns = 500000.0;
    start_up();
    set_mismatch();
    compute_truth(28001, 803, 4);
    ring_write(R_MU, 16'd4);
    ring_write(R_LOOP_SHIFT, 16'd1);
    ring_write(R_HOP_COUNT, 16'd4);
    ring_write(R_SETTLE, 16'd1200);
    ring_write(R_WINDOW, 16'd256);
    ring_write(R_HOP_BASE, 16'd28001);
    ring_write(R_HOP_STEP, 16'd803);
    cfg_wait();
    pil_amp = 1000.0;
    pil_noise = 0;
    pil_follow = 1'b1;
    traffic = T_PILOT;
    kind = K_BOUND;
    bound = 40;
    quiet_until = cyc + 1000;

    // Common phase at 180 and 270 degrees covers both wrap points of the angle
    for (int h = 0; h < 64; h++) rotate_at[h] = 1'b0;
    rotate_at[1] = 1'b1;
    rotate_target[1] = PI;
    rotate_at[3] = 1'b1;
    rotate_target[3] = 1.5 * PI;
    rotate_on = 1'b1;
    fork
      rotation_watch();
    join_none

    ring_write(R_CTRL, 16'h0003);
    hop_fixed = 1'b0;
    dwell_min = 1200 + 256 - 16;
    dwell_armed = 1'b0;
    smp_wait(1000);
    common_phase(angle, magnitude);
    if (rabs(magnitude - pil_amp) > 0.05 * pil_amp)
      fail($sformatf("estimate magnitude %0.1f codes for a pilot of %0.1f", magnitude, pil_amp));

    // A converter reset in mid-sweep restarts calibration from cleared banks
    wait_sweeps(3, 100000);
    while (hop_last != 6'd2) @(negedge cclk);
    smp_wait(300);
    quiet_until = cyc + 1000000;
    conv_reset_alone(30);
    quiet_until = cyc + 1500;
    wait_sweeps(10, 250000);
    check_corrections("after 10 sweeps", 32.0, 24.0, good);
    if (!good) fail("corrections did not reach the injected mismatch");
    wait_sweeps(12, 40000);
    check_corrections("after 12 sweeps", 32.0, 24.0, good);
    if (!good) fail("corrections left the injected mismatch");
    rotate_on = 1'b0;
    if (!seen_solve_busy) fail("CSTAT never showed SOLVE_BUSY during calibration");
    if (res_count_samples > 0)
      note($sformatf("residual tone at chz: rms %0.2f, peak %0d codes", $sqrt(res_square / real'(res_count_samples)), res_peak));
  endtask

  // ==========================================================================
  // Run: vectors
  // ==========================================================================

  string case_suffix [4] = '{".in.hex", ".out.hex", ".ring.hex", ".reg.hex"};

  // Line 0 of a case's stream is this many words after the first word after reset, so
  // the tone generator phase is known
  localparam int CASE_START = 8192;

  task automatic load_case(input string name, output bit found);
    string path;
    int    handle;
    found = 1'b1;
    foreach (case_suffix[i]) begin
      path = {"tests/cases/", name, case_suffix[i]};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("test case file %s is missing", path));
        found = 1'b0;
      end else $fclose(handle);
    end
    if (!found) return;
    for (int i = 0; i < 200000; i++) begin
      vec_in[i] = {64{1'b1}};
      vec_out[i] = {64{1'b1}};
    end
    for (int i = 0; i < 4096; i++) vec_ring[i] = {32{1'b1}};
    for (int i = 0; i < 256; i++) vec_reg[i] = {32{1'b1}};
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, vec_in);
    path = {"tests/cases/", name, ".out.hex"};
    $readmemh(path, vec_out);
    path = {"tests/cases/", name, ".ring.hex"};
    $readmemh(path, vec_ring);
    path = {"tests/cases/", name, ".reg.hex"};
    $readmemh(path, vec_reg);
    vec_in_len = 0;
    while (vec_in_len < 200000 && vec_in[vec_in_len][63] == 1'b0) vec_in_len++;
    vec_out_len = 0;
    while (vec_out_len < 200000 && vec_out[vec_out_len][63] == 1'b0) vec_out_len++;
    vec_ring_len = 0;
    while (vec_ring_len < 4096 && vec_ring[vec_ring_len][31:24] == 8'h00) vec_ring_len++;
    vec_reg_len = 0;
    while (vec_reg_len < 256 && vec_reg[vec_reg_len][31:24] == 8'h00) vec_reg_len++;
    if (vec_in_len == 0 || vec_out_len == 0) begin
      fail($sformatf("test case %s is missing or empty", name));
      found = 1'b0;
    end
    note($sformatf("case %s: %0d ring writes, %0d input cycles, %0d output words", name, vec_ring_len, vec_in_len, vec_out_len));
  endtask

  // Reads after a case's stream, once every gate has closed, against the model
  task automatic case_reads(input string name, input logic [15:0] tapsets_before, output int sweeps);
    logic [15:0] value;
    int          base;
    sweeps = 0;
    for (int i = 0; i < vec_reg_len; i++)
      if (vec_reg[i][23:16] == R_SWEEPS) sweeps = int'(vec_reg[i][15:0]);
    for (int i = 0; i < vec_reg_len; i++) begin
      burst_wr[i % 32] = 1'b0;
      burst_addr[i % 32] = vec_reg[i][23:16];
      burst_data[i % 32] = 16'h0000;
      if (i % 32 == 31 || i == vec_reg_len - 1) begin
        base = i - i % 32;
        ring_burst(i % 32 + 1);
        for (int k = 0; k <= i % 32; k++) begin
          if (burst_st[k] != ST_OK)
            fail($sformatf("case %s: read of %02h answered with status %0d", name, burst_addr[k], burst_st[k]));
          else if (burst_val[k] !== vec_reg[base + k][15:0])
            fail($sformatf("case %s: register %02h reads %04h, the model gives %04h", name, burst_addr[k],
                           burst_val[k], vec_reg[base + k][15:0]));
        end
      end
    end
    ring_read(R_HOP, value);
    if (value !== {10'd0, hop_idx}) fail($sformatf("case %s: HOP reads %0d with hop_idx at %0d and every gate closed", name, value, hop_idx));
    ring_read(R_TAPSETS, value);
    if (value !== tapsets_before + 16'(sweeps))
      fail($sformatf("case %s: TAPSETS moved from %0d to %0d over %0d solves", name, tapsets_before, value, sweeps));
  endtask

  task automatic run_case(input string name);
    bit          found;
    bit          exact;
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [15:0] value;
    int          waited;
    int          sweeps;
    load_case(name, found);
    if (!found) return;
    start_up();
    read_tapsets(count_old);
    exact = 1'b1;
    count_new = count_old;
    for (int i = 0; i < vec_ring_len; i++) begin
      logic [7:0]  addr;
      logic [15:0] data;
      addr = vec_ring[i][23:16];
      data = vec_ring[i][15:0];

      // Zero words keep the estimates at 0, but a sweep counts only the case's own words
      if (addr == R_CTRL && data[0]) begin
        cfg_wait();
        taps_wait(count_old, count_new);
        model_commit_now();
        idle = 1'b1;
        smp_wait(40);
      end
      ring_write(addr, data);
      if (addr == R_CTRL && data[1]) exact = 1'b0;
    end
    cfg_wait();
    if (!regs[R_CTRL][0]) begin
      taps_wait(count_old, count_new);
      model_commit_now();
    end
    idle = 1'b1;
    smp_wait(16);

    // Line 0 of the stimulus goes in the word CASE_START words after the first one
    vec_start = first_word + CASE_START;
    if (cyc + 20 > vec_start) fail($sformatf("case %s: set-up ran past word %0d", name, vec_start));
    vec_ptr = 0;
    vec_seen = 0;
    hop_fixed = !regs[R_CTRL][0];
    dwell_min = 0;
    traffic = T_FILE;
    kind = exact ? K_EXACT : K_LOOSE;
    vec_collect = 1'b1;
    vec_feed = 1'b1;
    idle = 1'b0;
    waited = 0;
    while (vec_ptr < vec_in_len) begin
      @(negedge cclk);
      waited++;
    end
    smp_wait(12);
    vec_collect = 1'b0;
    vec_feed = 1'b0;
    if (vec_seen != vec_out_len) fail($sformatf("case %s: %0d output words, %0d expected", name, vec_seen, vec_out_len));
    else note($sformatf("case %s: %0d output words match", name, vec_seen));

    // Status with every gate closed: estimates, and the solve of any sweep that ended
    idle = 1'b1;
    if (regs[R_CTRL][0]) taps_wait(count_new, value);
    smp_wait(400);
    case_reads(name, count_new, sweeps);

    // Taps built from the solve, seen exactly on chz_data
    if (sweeps > 0) begin
      for (int p = 0; p < 8; p++) begin
        int dg;
        int dt;
        dg = 0;
        dt = 0;
        for (int i = 0; i < vec_reg_len; i++) begin
          if (vec_reg[i][23:16] == R_DG + 8'(p)) dg = s16(vec_reg[i][15:0]);
          if (vec_reg[i][23:16] == R_DT + 8'(p)) dt = s16(vec_reg[i][15:0]);
        end
        model_expect(p, dg, dt);
      end
      model_commit_now();
      traffic = T_RANDOM;
      kind = K_EXACT;
      idle = 1'b0;
      smp_wait(400);
      idle = 1'b1;
      smp_wait(20);
    end
    traffic = T_ZERO;
  endtask

  task automatic run_vectors();
    watchdog_ns = 150000.0;
    run_case("fir_identity");
    run_case("fir_taps");
    run_case("fir_sat");
    run_case("solve_sweep");
  endtask

  // ==========================================================================
  // Run: gaps
  // ==========================================================================

  task automatic gap_mix(input int cycles);
    int stop;
    stop = cyc + cycles;
    while (cyc < stop) begin
      int choice;
      choice = rand_range(0, 9);
      if (choice < 3) gap_left = 1;
      else if (choice < 6) gap_left = 2 * rand_range(1, 7) + 1;
      else if (choice < 8) gap_left = 2 * rand_range(1, 6);
      else gap_left = rand_range(32, 90);
      smp_wait(gap_left + rand_range(1, 12));
    end
  endtask

  task automatic run_gaps();
    logic [15:0] count_old;
    logic [15:0] count_new;
    watchdog_ns = 80000.0;
    start_up();
    plain_traffic();

    // Distinct taps on every phase, so a swapped label shows
    read_tapsets(count_old);
    for (int p = 0; p < 8; p++) begin
      ring_write(R_DG_SET + 8'(p), 16'(200 * p - 700));
      ring_write(R_DT_SET + 8'(p), 16'(((p % 2) ? -1 : 1) * (1500 + 300 * p)));
    end
    cfg_wait();
    taps_wait(count_old, count_new);
    model_commit_now();

    // Single, odd, even and long gaps with exact checks on both sides
    gap_mix(6000);

    // A tap commit that falls inside a long gap
    idle = 1'b1;
    smp_wait(100);
    read_tapsets(count_old);
    for (int p = 0; p < 8; p++) begin
      ring_write(R_DG_SET + 8'(p), 16'(-150 * p + 500));
    end
    ring_write(R_DT_SET + 8'd6, 16'(-2500));
    cfg_wait();
    smp_wait(5000);
    model_commit_now();
    idle = 1'b0;
    gap_mix(3000);
    taps_wait(count_old, count_new);

    // A commit while gaps come and go
    read_tapsets(count_old);
    ring_write(R_DT_SET + 8'd1, 16'd900);
    fork
      gap_mix(5000);
    join_none
    taps_wait(count_old, count_new);
    smp_wait(5200);
    if (!seen_tap_busy) fail("CSTAT never showed TAP_BUSY while tap sets were built");
    if (!seen_cfg_busy) fail("RSTAT never showed CFG_BUSY after a write");
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [7:0]  unmapped [8];
    logic [7:0]  readonly [11];
    int          start_cycle;
    watchdog_ns = 400000.0;
    start_up();
    plain_traffic();

    // Identity and reset values in one back-to-back burst
    burst_wr[0] = 1'b0;
    burst_addr[0] = R_ID;
    burst_data[0] = 16'h8123;
    for (int a = 2; a <= 9; a++) begin
      burst_wr[a - 1] = 1'b0;
      burst_addr[a - 1] = 8'(a);
      burst_data[a - 1] = 16'hFFFF;
    end
    for (int a = 0; a < 16; a++) begin
      burst_wr[a + 9] = 1'b0;
      burst_addr[a + 9] = R_DG_SET + 8'(a);
      burst_data[a + 9] = 16'(a * 4097);
    end
    ring_burst(25);
    if (burst_val[0] != BLOCK_ID) fail($sformatf("ID reads %04h", burst_val[0]));

    // Clamps, checked in the write response and read back
    ring_write(R_MU, 16'd0);
    ring_write(R_MU, 16'd2);
    ring_write(R_MU, 16'd13);
    ring_write(R_MU, 16'd15);
    ring_write(R_MU, 16'd12);
    ring_write(R_MU, 16'd3);
    ring_read(R_MU, value);
    ring_write(R_LOOP_SHIFT, 16'd0);
    ring_write(R_LOOP_SHIFT, 16'd9);
    ring_write(R_LOOP_SHIFT, 16'd15);
    ring_write(R_LOOP_SHIFT, 16'd1);
    ring_read(R_LOOP_SHIFT, value);
    ring_write(R_HOP_COUNT, 16'd0);
    ring_write(R_HOP_COUNT, 16'd65);
    ring_write(R_HOP_COUNT, 16'd127);
    ring_write(R_HOP_COUNT, 16'd1);
    ring_write(R_HOP_COUNT, 16'd64);
    ring_read(R_HOP_COUNT, value);
    ring_write(R_MU, 16'h0013);
    ring_write(R_MU, 16'hFFF0);
    ring_write(R_MU, 16'h7FF9);
    ring_write(R_HOP_COUNT, 16'h0080);
    ring_write(R_HOP_COUNT, 16'hFFA5);
    ring_write(R_LOOP_SHIFT, 16'h8005);
    kind = K_LOOSE;
    ring_write(R_CTRL, 16'hFFFF);
    ring_write(R_CTRL, 16'hFFFC);
    cfg_wait();
    kind = K_EXACT;

    // Unmapped addresses and read-only registers
    unmapped = '{8'h0A, 8'h0F, 8'h24, 8'h2F, 8'h50, 8'h7F, 8'h80, 8'hFF};
    readonly = '{R_ID, R_RSTAT, R_CSTAT, R_SWEEPS, R_HOP, R_TAPSETS, R_DG, 8'h3F, R_EST_I, 8'h4F, 8'h45};
    foreach (unmapped[i]) begin
      ring_expect(1'b0, unmapped[i], 16'h0000, ST_ERR_ADDR);
      ring_expect(1'b1, unmapped[i], 16'h5A5A, ST_ERR_ADDR);
    end
    foreach (readonly[i]) ring_expect(1'b1, readonly[i], 16'h7777, ST_ERR_ADDR);
    ring_read(R_ID, value);
    if (value != BLOCK_ID) fail("ID changed after a write");
    ring_read(R_DG, value);
    if (value != 16'h0000) fail($sformatf("DG0 reads %04h after a rejected write", value));

    // Frames for other nodes, responses and stray words pass through
    lock_ring();
    for (int i = 1; i < 32; i++) begin
      tx_q.push_back({1'b1, i[0], 1'b0, 5'(i), 8'(R_CTRL + i % 3)});
      tx_q.push_back(16'(rand32()) | 16'h8000);
    end
    tx_q.push_back({1'b1, 1'b0, 1'b1, 2'd0, 3'd0, R_MU});
    tx_q.push_back(16'hFFFF);
    tx_q.push_back({1'b1, 1'b1, 1'b1, 2'd2, 3'd5, 8'h33});
    tx_q.push_back(16'h8000);
    tx_q.push_back(16'h1234);
    tx_q.push_back(16'h7FFF);
    tx_q.push_back({1'b1, 1'b1, 1'b0, 5'd1, R_DG_SET});
    tx_q.push_back(16'hC3C3);
    ring_lock = 1'b0;
    ring_drain();
    ring_read(R_CTRL, value);
    ring_read(R_DG_SET, value);

    // Back-to-back frames on one address, data words with bit 15 set
    read_tapsets(count_old);
    burst_wr[0] = 1'b1; burst_addr[0] = R_DG_SET;     burst_data[0] = 16'h8400;
    burst_wr[1] = 1'b0; burst_addr[1] = R_DG_SET;     burst_data[1] = 16'hA000;
    burst_wr[2] = 1'b1; burst_addr[2] = R_DG_SET;     burst_data[2] = 16'd900;
    burst_wr[3] = 1'b1; burst_addr[3] = R_DT_SET + 3; burst_data[3] = 16'hF830;
    burst_wr[4] = 1'b0; burst_addr[4] = R_DG_SET;     burst_data[4] = 16'h0000;
    burst_wr[5] = 1'b1; burst_addr[5] = R_DT_SET + 3; burst_data[5] = 16'd1200;
    burst_wr[6] = 1'b0; burst_addr[6] = R_RSTAT;      burst_data[6] = 16'h8001;
    ring_burst(7);
    cfg_wait();
    taps_wait(count_old, count_new);
    smp_wait(200);
    model_commit_now();
    ring_read(R_DG, value);
    if (value != 16'd900) fail($sformatf("DG0 reads %0d, the last write was 900", s16(value)));
    ring_read(R_DT + 3, value);
    if (value != 16'd1200) fail($sformatf("DT3 reads %0d, the last write was 1200", s16(value)));

    // CFG_BUSY rises with a write and clears once, with traffic and in idle
    for (int i = 0; i < 8; i++) begin
      busy_probe(R_DG_SET + 8'(i), 16'(40 * i), i % 3);
      cfg_wait();
      taps_wait_any();
      smp_wait(3 * i + 1);
    end
    idle = 1'b1;
    smp_wait(100);
    for (int i = 0; i < 4; i++) begin
      busy_probe(R_SETTLE, 16'(500 + i), i % 2);
      cfg_wait();
      smp_wait(150 + 5 * i);
    end
    idle = 1'b0;
    model_commit_now();

    // Back-to-back manual loads, so that transfers keep landing inside tap builds
    start_cycle = cyc;
    for (int round = 0; round < 8; round++) begin
      read_tapsets(count_old);
      smp_wait(7 * round);
      for (int i = 0; i < 24; i++) begin
        burst_wr[i] = 1'b1;
        burst_addr[i] = ((i + round) % 3 == 0) ? R_DG_SET + 8'((5 * i + round) % 8) : R_DT_SET + 8'((3 * i + round) % 8);
        burst_data[i] = 16'(((i % 2 == 0) ? 1 : -1) * (97 * i + 131 * round + 300));
      end
      ring_burst(24);
      cfg_wait();
      taps_wait(count_old, count_new);
      model_commit_now();
    end
    note($sformatf("%0d cycles of manual loads into tap builds", cyc - start_cycle));

    // Register writes meeting a transfer in progress, all in a burst
    read_tapsets(count_old);
    for (int i = 0; i < 8; i++) begin
      burst_wr[i] = 1'b1;
      burst_addr[i] = R_DT_SET + 8'(i);
      burst_data[i] = 16'(100 * i - 350);
    end
    ring_burst(8);
    ring_write(R_HOP_BASE, 16'd30000);
    ring_write(R_HOP_STEP, 16'd13);
    ring_write(R_SETTLE, 16'd77);
    ring_write(R_WINDOW, 16'd0);
    cfg_wait();
    taps_wait(count_old, count_new);
    smp_wait(200);
    model_commit_now();
    ring_read(R_DT + 7, value);
    if (s16(value) != 350) fail($sformatf("DT7 reads %0d, 350 written", s16(value)));
    ring_read(R_SWEEPS, value);
    if (value != 16'd0) fail($sformatf("SWEEPS reads %0d with calibration off", value));
    ring_read(R_HOP, value);
    if (value != 16'd0) fail($sformatf("HOP reads %0d with calibration off", value));
    ring_read(R_CSTAT, value);
    if (value[0]) fail("CSTAT shows CAL_RUNNING with calibration off");
    smp_wait(300);
  endtask

  // ==========================================================================
  // Run: reset_conv
  // ==========================================================================

  task automatic conv_reset_pulse(input int cycles);
    logic [15:0] value;
    int          base;
    int          waited;
    @(negedge cclk);
    #0.41;
    conv_assert();
    smp_wait(40);

    // Converter registers refuse, identity and status answer
    ring_read(R_ID, value);
    if (value != BLOCK_ID) fail("ID not answered during the converter reset");
    ring_read(R_RSTAT, value);
    if (value[0]) fail("RSTAT shows CONV_READY during the converter reset");
    ring_expect(1'b0, R_CTRL, 16'h0000, ST_ERR_RESET);
    ring_expect(1'b1, R_ID, 16'h1234, ST_ERR_ADDR);
    ring_expect(1'b1, R_RSTAT, 16'h0003, ST_ERR_ADDR);
    ring_expect(1'b0, 8'h0A, 16'h0000, ST_ERR_RESET);
    ring_expect(1'b1, 8'h50, 16'h0000, ST_ERR_RESET);
    ring_expect(1'b1, R_SWEEPS, 16'h0001, ST_ERR_RESET);
    ring_expect(1'b1, R_MU, 16'd9, ST_ERR_RESET);
    ring_expect(1'b0, R_HOP, 16'h0000, ST_ERR_RESET);
    ring_expect(1'b1, R_DG_SET + 8'd1, 16'd4321, ST_ERR_RESET);
    smp_wait(cycles);

    // Release just before a ring edge, with a read header sampled on that edge
    lock_ring();
    base = res_count;
    @(posedge rclk);
    tx_q.push_back({1'b1, 1'b0, 1'b0, 5'd0, R_CTRL});
    tx_q.push_back(16'h0000);
    @(negedge rclk);
    #4.1;
    conv_release();
    waited = 0;
    while (res_count <= base && waited < 40) begin
      @(negedge rclk);
      waited++;
    end
    ring_lock = 1'b0;
    if (res_count <= base) fail("no answer to the read in the first ring cycle after rst_n rose");
    else if (res_st[base % RESULTS] != ST_ERR_RESET)
      fail($sformatf("read in the first ring cycle after rst_n rose: status %0d, ERR_RESET expected", res_st[base % RESULTS]));
    conv_wait_run();
    cfg_wait();
    ring_read(R_MU, value);
    ring_read(R_DG_SET + 8'd1, value);
  endtask

  task automatic conv_reset_alone(input int cycles);
    @(negedge cclk);
    #(smp_half * 0.6);
    conv_assert();
    smp_wait(cycles);
    @(negedge cclk);
    #(smp_half * 0.3);
    conv_release();
    conv_wait_run();
    cfg_wait();
  endtask

  task automatic run_reset_conv();
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [15:0] value;
    watchdog_ns = 80000.0;
    start_up();

    // Odd number of writes, calibration running
    ring_write(R_SETTLE, 16'd40);
    ring_write(R_WINDOW, 16'd40);
    ring_write(R_CTRL, 16'h0003);
    traffic = T_RANDOM;
    valid_pct = 90;
    kind = K_LOOSE;
    hop_fixed = 1'b0;
    while (hop_last < 6'd2) begin
      @(negedge cclk);
      if (cyc > 20000) begin
        fail("hop index never advanced");
        break;
      end
    end
    conv_reset_pulse(60);
    while (hop_last < 6'd1) begin
      @(negedge cclk);
      if (cyc > 40000) begin
        fail("hop index never advanced after the converter reset");
        break;
      end
    end

    // Even number of writes, manual taps and exact output
    read_tapsets(count_old);
    ring_write(R_CTRL, 16'h0000);
    ring_write(R_DG_SET + 8'd4, 16'd300);
    ring_write(R_DT_SET + 8'd4, 16'hFE0C);
    cfg_wait();
    taps_wait(count_old, count_new);
    smp_wait(100);
    kind = K_EXACT;
    smp_wait(500);
    model_commit_now();
    smp_wait(500);
    kind = K_LOOSE;
    conv_reset_pulse(25);
    smp_wait(50);
    kind = K_EXACT;
    taps_wait(16'h0000, count_new);
    if (count_new != 16'd1) fail($sformatf("TAPSETS reads %0d after the converter reset, 1 expected", count_new));
    ring_read(R_DG + 8'd4, value);
    if (value != 16'd300) fail($sformatf("DG4 reads %0d after the converter reset, 300 expected", s16(value)));
    ring_read(R_DT + 8'd4, value);
    if (value != 16'hFE0C) fail($sformatf("DT4 reads %0d after the converter reset, -500 expected", s16(value)));
    smp_wait(300);
    model_commit_now();
    smp_wait(500);
  endtask

  // ==========================================================================
  // Run: reset_ring
  // ==========================================================================

  task automatic ring_reset_pulse();
    logic [15:0] value;
    int          base;
    int          waited;
    @(negedge rclk);
    #1.9;
    ring_rst_n = 1'b0;
    ring_wait(2);

    // Frames sent into the reset are dropped
    ring_raw({1'b1, 1'b0, 1'b0, 5'd0, R_ID});
    ring_raw(16'h0000);
    ring_raw({1'b1, 1'b1, 1'b0, 5'd0, R_MU});
    ring_raw(16'd9);
    ring_drain();
    ring_wait(4);

    // A frame on the first ring edge after release is dropped, one from the third edge answered
    kind = K_LOOSE;
    lock_ring();
    base = res_count;
    @(posedge rclk);
    tx_q.push_back({1'b1, 1'b0, 1'b0, 5'd0, R_ID});
    tx_q.push_back(16'h0000);
    tx_q.push_back({1'b1, 1'b0, 1'b0, 5'd0, R_ID});
    tx_q.push_back(16'h0000);
    @(negedge rclk);
    #0.7;
    ring_rst_n = 1'b1;
    waited = 0;
    while (res_count <= base && waited < 40) begin
      @(negedge rclk);
      waited++;
    end
    ring_lock = 1'b0;
    if (res_count != base + 1) fail($sformatf("%0d answers to the two frames around the ring reset release, 1 expected", res_count - base));
    else if (res_data[base % RESULTS] != BLOCK_ID) fail("ID wrong after the ring reset");
    cfg_wait();
    for (int a = 2; a <= 9; a++) ring_read(8'(a), value);
    for (int a = 16; a < 32; a++) ring_read(8'(a), value);
  endtask

  task automatic run_reset_ring();
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [15:0] value;
    watchdog_ns = 80000.0;
    start_up();
    plain_traffic();
    valid_pct = 85;

    // Odd number of writes before the first ring reset
    read_tapsets(count_old);
    ring_write(R_DG_SET + 8'd1, 16'd640);
    ring_write(R_DT_SET + 8'd6, 16'd1100);
    cfg_wait();
    taps_wait(count_old, count_new);
    smp_wait(300);
    model_commit_now();
    smp_wait(300);
    read_tapsets(count_old);
    ring_reset_pulse();

    // Reset values reach the converter, with subtraction on and identity taps
    kind = K_LOOSE;
    taps_wait(count_old, count_new);
    ring_read(R_DG + 8'd1, value);
    if (value != 16'd0) fail($sformatf("DG1 reads %0d after the ring reset, 0 expected", s16(value)));
    ring_read(R_DT + 8'd6, value);
    if (value != 16'd0) fail($sformatf("DT6 reads %0d after the ring reset, 0 expected", s16(value)));
    ring_write(R_CTRL, 16'h0000);
    cfg_wait();
    model_identity();
    kind = K_EXACT;
    smp_wait(500);

    // Even number of writes before the second ring reset
    read_tapsets(count_old);
    ring_write(R_DG_SET + 8'd7, 16'hFC00);
    cfg_wait();
    taps_wait(count_old, count_new);
    smp_wait(300);
    model_commit_now();
    read_tapsets(count_old);
    ring_reset_pulse();
    kind = K_LOOSE;
    taps_wait(count_old, count_new);
    ring_read(R_DG + 8'd7, value);
    if (value != 16'd0) fail($sformatf("DG7 reads %0d after the ring reset, 0 expected", s16(value)));
    ring_write(R_CTRL, 16'h0000);
    cfg_wait();
    model_identity();
    kind = K_EXACT;
    smp_wait(500);
  endtask

  // ==========================================================================
  // Run: mu_min
  // ==========================================================================

  task automatic run_mu_min();
    logic [15:0] value;
    real         early;
    real         late;
    real         angle;
    real         magnitude;
    int          clipped;
    watchdog_ns = 30000.0;
    start_up();
    ring_write(R_MU, 16'd0);
    ring_read(R_MU, value);
    if (value != 16'd3) fail($sformatf("MU reads %0d after writing 0, 3 expected", value));
    cfg_wait();
    for (int p = 0; p < 8; p++) begin
      pil_gain[p] = 0.0;
      pil_tau[p] = 0.0;
    end
    pil_amp = 2040.0;
    pil_noise = 0;
    pil_follow = 1'b1;
    traffic = T_PILOT;
    kind = K_BOUND;
    bound = 4096;
    quiet_until = cyc + 9;
    res_square = 0.0;
    res_count_samples = 0;
    smp_wait(100);
    early = $sqrt(res_square / real'(res_count_samples));
    smp_wait(1900);
    res_square = 0.0;
    res_count_samples = 0;
    res_peak = 0;
    bound = 40;
    smp_wait(6000);
    late = $sqrt(res_square / real'(res_count_samples));
    note($sformatf("residual rms %0.1f codes in the first 100 cycles, %0.2f later (peak %0d)", early, late, res_peak));
    if (!(late < 0.01 * pil_amp)) fail($sformatf("residual tone %0.2f codes rms at MU 3", late));
    if (!(early > 20.0 * late)) fail("residual tone did not shrink at MU 3");
    common_phase(angle, magnitude);
    if (rabs(magnitude - pil_amp) > 0.03 * pil_amp)
      fail($sformatf("estimate magnitude %0.1f for a pilot of %0.1f", magnitude, pil_amp));
    clipped = 0;
    for (int p = 0; p < 8; p++)
      if (iabs(est_i[p]) >= 32767 || iabs(est_q[p]) >= 32767) clipped++;
    if (clipped > 0) fail("an estimate sits at its limit");

    // Without mismatch every phase sees the same tone against the same generator phase
    for (int p = 0; p < 8; p++) begin
      real mean_i;
      real mean_q;
      mean_i = 0.0;
      mean_q = 0.0;
      for (int q = 0; q < 8; q++) begin
        mean_i += real'(est_i[q]) / 8.0;
        mean_q += real'(est_q[q]) / 8.0;
      end
      if (rabs(real'(est_i[p]) - mean_i) > 48.0 || rabs(real'(est_q[p]) - mean_q) > 48.0)
        fail($sformatf("estimate of phase %0d (%0d, %0d) stands apart from the mean (%0.0f, %0.0f)",
                       p, est_i[p], est_q[p], mean_i, mean_q));
    end
  endtask

  // ==========================================================================
  // Run: hopcount
  // ==========================================================================

  task automatic run_hopcount();
    bit          good;
    logic [15:0] value;
    logic [15:0] count_old;
    logic [15:0] count_new;
    int          sweeps;
    watchdog_ns = 600000.0;
    start_up();
    set_mismatch();
    compute_truth(27001, 81, 64);

    // Integrators start at the injected mismatch through a manual load
    read_tapsets(count_old);
    for (int p = 0; p < 8; p++) begin
      ring_write(R_DG_SET + 8'(p), 16'($rtoi(truth_dg[p] + ((truth_dg[p] < 0.0) ? -0.5 : 0.5))));
      ring_write(R_DT_SET + 8'(p), 16'($rtoi(truth_dt[p] + ((truth_dt[p] < 0.0) ? -0.5 : 0.5))));
    end
    ring_write(R_MU, 16'd3);
    ring_write(R_LOOP_SHIFT, 16'd1);
    ring_write(R_HOP_COUNT, 16'd64);
    ring_write(R_SETTLE, 16'd128);
    ring_write(R_WINDOW, 16'd64);
    ring_write(R_HOP_BASE, 16'd27001);
    ring_write(R_HOP_STEP, 16'd81);
    cfg_wait();
    taps_wait(count_old, count_new);
    pil_amp = 1000.0;
    pil_noise = 0;
    traffic = T_PILOT;
    kind = K_BOUND;
    bound = 48;
    quiet_until = cyc + 1000;
    ring_write(R_CTRL, 16'h0003);
    hop_fixed = 1'b0;

    // 64 hops, then 8 from the middle of the first sweep
    dwell_min = 128 + 64 - 16;
    dwell_armed = 1'b0;
    while (hop_last != 6'd30) @(negedge cclk);
    ring_write(R_HOP_COUNT, 16'd8);
    @(hop_event);
    if (hop_last != 6'd0) fail($sformatf("hop %0d followed hop 30 after HOP_COUNT fell to 8, the sweep should end", hop_last));
    wait_sweeps(1, 150000);

    // Pilot turned half a circle, so sums left from before would cancel new ones
    @(hop_event);
    pil_theta += PI;
    wait_sweeps(3, 150000);
    compute_truth(27001, 81, 8);
    check_corrections("after 64 to 8", 48.0, 48.0, good);
    if (!good) fail("corrections moved after the hop count fell from 64 to 8");

    // Back to 64 for two full sweeps
    ring_write(R_HOP_COUNT, 16'd64);
    compute_truth(27001, 81, 64);
    ring_read(R_SWEEPS, value);
    sweeps = int'(value);
    for (int s = 1; s <= 2; s++) begin
      wait_sweeps(sweeps + s, 200000);
      check_corrections($sformatf("64 hops, sweep %0d", s), 48.0, 48.0, good);
      if (!good) fail("corrections corrupted after the hop count returned to 64");
    end
  endtask

  // ==========================================================================
  // Run: shift
  // ==========================================================================

  // A clock start or a mode change leaves the division phase to the next reset
  task automatic switch_mode(input bit shift);
    judge_clock_from = 1.0e12;
    smp_run = 1'b0;
    ring_run = 1'b0;
    tst_run = 1'b0;
    #12;
    tst_mode = shift;
    #3;
    if (shift) tst_run = 1'b1;
    else begin
      smp_run = 1'b1;
      ring_run = 1'b1;
    end
  endtask

  task automatic run_shift();
    logic [15:0] value;
    logic [47:0] held;
    logic [15:0] ring_held;
    int          bad;
    watchdog_ns = 60000.0;
    start_up();
    plain_traffic();
    smp_wait(300);

    // Every domain on tst_clk
    idle = 1'b1;
    smp_wait(20);
    switch_mode(1'b1);
    idle = 1'b0;
    smp_wait(50);
    bad = 0;
    for (int i = 0; i < 40; i++) begin
      @(posedge tst_clk);
      #2.5;
      if (hop_clk !== 1'b1) bad++;
      @(negedge tst_clk);
      #2.5;
      if (hop_clk !== 1'b0) bad++;
    end
    if (bad > 0) fail($sformatf("hop_clk does not follow tst_clk in shift mode (%0d samples)", bad));
    ring_read(R_ID, value);
    if (value != BLOCK_ID) fail("ring does not answer on tst_clk");
    ring_write(R_MU, 16'd7);
    ring_read(R_MU, value);
    smp_wait(100);

    // clk_smp and ring_clk alone move nothing
    idle = 1'b1;
    smp_wait(20);
    tst_run = 1'b0;
    #20;
    held = chz_data;
    ring_held = ring_out;
    smp_run = 1'b1;
    ring_run = 1'b1;
    bad = 0;
    for (int i = 0; i < 200; i++) begin
      #0.5;
      if (hop_clk !== 1'b0 || chz_data !== held || ring_out !== ring_held) bad++;
    end
    if (bad > 0) fail("outputs moved on clk_smp or ring_clk in shift mode");
    smp_run = 1'b0;
    ring_run = 1'b0;
    #12;
    tst_run = 1'b1;
    idle = 1'b0;
    smp_wait(200);

    // Back to functional mode through a reset of both domains
    idle = 1'b1;
    smp_wait(20);
    cst = C_UNKNOWN;
    ring_known = 1'b0;
    switch_mode(1'b0);
    start_up();
    plain_traffic();
    ring_read(R_MU, value);
    if (value != 16'd6) fail($sformatf("MU reads %0d after the reset, 6 expected", value));
    smp_wait(500);
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      h_valid[i] = 1'b0;
      h_data[i] = '0;
      h_ref[i] = '0;
      h_clock[i] = 1'b0;
    end
    for (int i = 0; i < RDEPTH; i++) begin
      r_word[i] = '0;
      r_reset[i] = 1'b1;
    end
    for (int p = 0; p < 8; p++) begin
      pil_gain[p] = 0.0;
      pil_tau[p] = 0.0;
    end
    for (int h = 0; h < 64; h++) begin
      rotate_at[h] = 1'b0;
      rotate_target[h] = 0.0;
    end
    regs_reset();
    model_identity();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace=%d", trace_until));
    tst_run = (test_name != "workload" && test_name != "idle");
    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "latency":    run_latency();
      "converge":   run_converge();
      "vectors":    run_vectors();
      "gaps":       run_gaps();
      "ring":       run_ring();
      "reset_conv": run_reset_conv();
      "reset_ring": run_reset_ring();
      "mu_min":     run_mu_min();
      "hopcount":   run_hopcount();
      "shift":      run_shift();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    ring_drain();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
