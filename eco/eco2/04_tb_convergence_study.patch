diff -ruN a/tb/convergence.f b/tb/convergence.f
--- a/tb/convergence.f
+++ b/tb/convergence.f
@@ -0,0 +1,38 @@
+// ----------------------------------------------------------------------------
+// convergence.f  Files of the convergence testbench
+// ----------------------------------------------------------------------------
+
+build/eco1/src/rtl/cal_pkg.sv
+build/eco1/src/rtl/cal_clk_gate.sv
+build/eco1/src/rtl/cal_clk_mux.sv
+build/eco1/src/rtl/cal_sync.sv
+build/eco1/src/rtl/cal_reset_sync.sv
+build/eco1/src/rtl/cal_clocks.sv
+build/eco1/src/rtl/cal_resets.sv
+build/eco1/src/rtl/cal_idle.sv
+build/eco1/src/rtl/cal_input.sv
+build/eco1/src/rtl/cal_nco.sv
+build/eco1/src/rtl/cal_fir.sv
+build/eco1/src/rtl/cal_sub.sv
+build/eco1/src/rtl/cal_gather.sv
+build/eco1/src/rtl/cal_demod.sv
+build/eco1/src/rtl/cal_cordic.sv
+build/eco1/src/rtl/cal_divider.sv
+build/eco1/src/rtl/cal_hop_seq.sv
+build/eco1/src/rtl/cal_solver.sv
+build/eco1/src/rtl/cal_tap_build.sv
+build/eco1/src/rtl/cal_engine.sv
+build/eco1/src/rtl/cal_ring.sv
+build/eco1/src/rtl/cal_sram_acc.sv
+build/eco1/src/rtl/cal_sram_err.sv
+build/eco1/src/rtl/cal_sram_tap.sv
+build/eco1/src/rtl/alkalurops_cal.sv
+build/eco1/src/macros/fakeram7_128x64.sv
+build/eco1/src/macros/fakeram7_256x32.sv
+build/eco1/src/macros/fakeram7_64x28.sv
+build/eco1/src/tb/cells/AO22x2_ASAP7_75t_L.sv
+build/eco1/src/tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv
+build/eco1/src/tb/cells/DFFHQNx1_ASAP7_75t_L.sv
+build/eco1/src/tb/cells/ICGx2_ASAP7_75t_L.sv
+build/eco1/src/tb/cells/INVx1_ASAP7_75t_L.sv
+build/eco1/src/tb/convergence_tb.sv
diff -ruN a/tb/convergence_tb.sv b/tb/convergence_tb.sv
--- a/tb/convergence_tb.sv
+++ b/tb/convergence_tb.sv
@@ -0,0 +1,547 @@
+// ----------------------------------------------------------------------------
+// convergence_tb.sv  Loop convergence of one calibration case
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module convergence_tb;
+
+  localparam int  NTAPS = cal_pkg::NTAPS;
+  localparam int  HALF  = (NTAPS - 1) / 2;
+  localparam real PI    = 3.14159265358979323846;
+
+  localparam logic [7:0] R_RSTAT      = 8'h01;
+  localparam logic [7:0] R_CTRL       = 8'h02;
+  localparam logic [7:0] R_MU         = 8'h03;
+  localparam logic [7:0] R_LOOP_SHIFT = 8'h04;
+  localparam logic [7:0] R_HOP_COUNT  = 8'h05;
+  localparam logic [7:0] R_SETTLE     = 8'h06;
+  localparam logic [7:0] R_WINDOW     = 8'h07;
+  localparam logic [7:0] R_HOP_BASE   = 8'h08;
+  localparam logic [7:0] R_HOP_STEP   = 8'h09;
+  localparam logic [7:0] R_SWEEPS     = 8'h21;
+  localparam logic [7:0] R_DG         = 8'h30;
+  localparam logic [7:0] R_DT         = 8'h38;
+
+  // ==========================================================================
+  // Case
+  // ==========================================================================
+
+  int  mu         = 3;
+  int  loop_shift = 1;
+  int  settle     = 130;
+  int  window     = 130;
+  int  hop_count  = 5;
+  int  hop_base   = 27717;
+  int  hop_step   = 1055;
+  real amplitude  = 1200.0;
+  real span       = 0.02;
+  int  seed       = 0;
+  int  sweeps     = 32;
+  int  last       = 8;
+  int  tolerance  = 128;
+  int  expect_miss = 0;
+  int  pilot_delay = 0;
+  int  hop_jump    = 0;
+
+  // ==========================================================================
+  // Design
+  // ==========================================================================
+
+  logic        clk_smp    = 1'b0;
+  logic        rst_n      = 1'b0;
+  logic [47:0] adc_data   = '0;
+  logic        adc_valid  = 1'b1;
+  wire  [47:0] chz_data;
+  wire         chz_valid;
+  wire         hop_clk;
+  wire  [5:0]  hop_idx;
+  logic        ring_clk   = 1'b0;
+  logic        ring_rst_n = 1'b0;
+  logic [15:0] ring_in    = '0;
+  wire  [15:0] ring_out;
+  wire  [7:0]  scan_out;
+
+  alkalurops_cal dut (
+    .clk_smp    (clk_smp),
+    .rst_n      (rst_n),
+    .adc_data   (adc_data),
+    .adc_valid  (adc_valid),
+    .chz_data   (chz_data),
+    .chz_valid  (chz_valid),
+    .hop_clk    (hop_clk),
+    .hop_idx    (hop_idx),
+    .ring_clk   (ring_clk),
+    .ring_rst_n (ring_rst_n),
+    .ring_in    (ring_in),
+    .ring_out   (ring_out),
+    .tst_clk    (1'b0),
+    .tst_mode   (1'b0),
+    .scan_en    (1'b0),
+    .scan_in    (8'h00),
+    .scan_out   (scan_out)
+  );
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  always #0.5 clk_smp = ~clk_smp;
+
+  // The ring clock runs 0.08% slow, so the two clocks slide against each other
+  initial begin
+    #3.337;
+    forever #5.004 ring_clk = ~ring_clk;
+  end
+
+  int cyc = 0;
+
+  always @(posedge clk_smp) cyc <= cyc + 1;
+
+  // ==========================================================================
+  // Reporting and random numbers
+  // ==========================================================================
+
+  int errors = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("STUDY FAIL at %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  int unsigned rng_state = 32'h2545_F491;
+
+  function automatic int unsigned rand32();
+    rng_state = rng_state ^ (rng_state << 13);
+    rng_state = rng_state ^ (rng_state >> 17);
+    rng_state = rng_state ^ (rng_state << 5);
+    return rng_state;
+  endfunction
+
+  function automatic real rand_span(input real limit);
+    return limit * (2.0 * real'(rand32()) / 4294967295.0 - 1.0);
+  endfunction
+
+  function automatic real rabs(input real value);
+    return (value < 0.0) ? -value : value;
+  endfunction
+
+  function automatic int sat12(input longint value);
+    if (value > 2047) return 2047;
+    if (value < -2048) return -2048;
+    return int'(value);
+  endfunction
+
+  // ==========================================================================
+  // Pilot
+  // ==========================================================================
+
+  real    pil_gain [8];
+  real    pil_tau [8];
+  real    pil_theta = 0.0;
+  longint pil_acc = 0;
+  int     pil_inc = 0;
+  bit     pil_on = 1'b0;
+  int     first_word = -1;
+  bit     chz_seen = 1'b0;
+  int     hop_seen [64];
+
+  // The pilot takes a new hop pilot_delay words after hop_idx changes, and with hop_jump
+  // set its phase steps there by a random angle, as a retuned synthesizer may. The first
+  // word after reset shows at chz_valid 7 cycles after it was presented.
+  always @(negedge clk_smp) begin
+    int word;
+    if (!chz_seen && chz_valid === 1'b1) begin
+      chz_seen = 1'b1;
+      first_word = cyc - 7;
+    end
+    word = cyc + 1;
+    adc_data = '0;
+    for (int i = 63; i > 0; i--) hop_seen[i] = hop_seen[i - 1];
+    hop_seen[0] = int'(hop_idx);
+    if (pil_on) begin
+      int increment;
+      increment = (hop_base + hop_seen[pilot_delay] * hop_step) & 16'hFFFF;
+      if (hop_jump != 0 && increment != pil_inc) begin
+        pil_theta += 2.0 * PI * real'(rand32() % 65536) / 65536.0;
+      end
+      pil_inc = increment;
+      for (int j = 0; j < 4; j++) begin
+        int  phase;
+        real angle;
+        phase = 4 * ((word - first_word) & 1) + j;
+        angle = 2.0 * PI * (real'((pil_acc + longint'(j * pil_inc)) & 16'hFFFF) +
+                            real'(pil_inc) * pil_tau[phase]) / 65536.0 + pil_theta;
+        adc_data[12*j +: 12] = 12'(sat12(longint'($rtoi($floor(amplitude * (1.0 + pil_gain[phase]) *
+                                                                 $sin(angle) + 0.5)))));
+      end
+      pil_acc = (pil_acc + 4 * longint'(pil_inc)) & 16'hFFFF;
+    end
+  end
+
+  // ==========================================================================
+  // Ring master
+  // ==========================================================================
+
+  logic [15:0] tx_q [$];
+  logic [1:0]  res_st [$];
+  logic [15:0] res_data [$];
+  bit          data_next = 1'b0;
+  logic [1:0]  header_st = '0;
+
+  // A response header is followed by its data word, whatever bits that has
+  always @(negedge ring_clk) begin
+    logic [15:0] seen;
+    seen = ring_out;
+    if (ring_rst_n) begin
+      if (data_next) begin
+        res_st.push_back(header_st);
+        res_data.push_back(seen);
+        data_next = 1'b0;
+      end else if (seen[15] && seen[13]) begin
+        header_st = seen[12:11];
+        data_next = 1'b1;
+      end
+    end
+    ring_in = (tx_q.size() > 0) ? tx_q.pop_front() : 16'h0000;
+  end
+
+  bit          burst_wr   [32];
+  logic [7:0]  burst_addr [32];
+  logic [15:0] burst_data [32];
+  logic [15:0] burst_val  [32];
+
+  task automatic ring_burst(input int count);
+    int waited;
+    res_st.delete();
+    res_data.delete();
+    for (int i = 0; i < count; i++) begin
+      tx_q.push_back({1'b1, burst_wr[i], 1'b0, 5'd0, burst_addr[i]});
+      tx_q.push_back(burst_data[i]);
+    end
+    waited = 0;
+    while (res_data.size() < count && waited < 40 + 3 * count) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    if (res_data.size() < count) begin
+      fail($sformatf("ring: %0d of %0d responses", res_data.size(), count));
+      $finish;
+    end
+    for (int i = 0; i < count; i++) begin
+      if (res_st[i] != 2'd0) fail($sformatf("access to %02h answered with status %0d", burst_addr[i], res_st[i]));
+      burst_val[i] = res_data[i];
+    end
+  endtask
+
+  task automatic ring_access(input bit wr, input logic [7:0] addr, input logic [15:0] data, output logic [15:0] value);
+    burst_wr[0] = wr;
+    burst_addr[0] = addr;
+    burst_data[0] = data;
+    ring_burst(1);
+    value = burst_val[0];
+  endtask
+
+  task automatic ring_write(input logic [7:0] addr, input int data);
+    logic [15:0] value;
+    ring_access(1'b1, addr, 16'(data), value);
+    if (value != 16'(data)) fail($sformatf("register %02h reads back %0d after a write of %0d", addr, value, data));
+  endtask
+
+  task automatic cfg_wait();
+    logic [15:0] value;
+    for (int polls = 0; polls < 300; polls++) begin
+      ring_access(1'b0, R_RSTAT, 16'h0000, value);
+      if (value[0] && !value[1]) return;
+      repeat (4) @(negedge ring_clk);
+    end
+    fail("configuration transfer never finished");
+    $finish;
+  endtask
+
+  // ==========================================================================
+  // Settling value
+  // ==========================================================================
+
+  real truth_dg [8];
+  real truth_dt [8];
+
+  function automatic real tap_value(input int k, input real dg, input real dt);
+    real value;
+    case ((k < 0) ? -k : k)
+      0: value = 1.0 - dg;
+      1: value = dt;
+      2: value = -dt / 2.0;
+      default: value = dt / 3.0;
+    endcase
+    return (k < 0) ? -value : value;
+  endfunction
+
+  function automatic real wrap_angle(input real angle);
+    real value;
+    value = angle;
+    while (value > PI) value -= 2.0 * PI;
+    while (value < -PI) value += 2.0 * PI;
+    return value;
+  endfunction
+
+  // Fixed point of the loop in real arithmetic: no gain error on average over the hops and
+  // a fitted timing equal to the correction
+  function automatic void compute_truth(input int base, input int step, input int hops);
+    real dg [8];
+    real dt [8];
+    real gbar [8];
+    real fit [8];
+    real y_re [8];
+    real y_im [8];
+    real squares;
+    real mean_dg;
+    real mean_dt;
+    for (int p = 0; p < 8; p++) begin
+      dg[p] = 0.0;
+      dt[p] = 0.0;
+    end
+    for (int iteration = 0; iteration < 200; iteration++) begin
+      squares = 0.0;
+      for (int p = 0; p < 8; p++) begin
+        gbar[p] = 0.0;
+        fit[p] = 0.0;
+      end
+      for (int h = 0; h < hops; h++) begin
+        real increment;
+        real w;
+        real response;
+        real sum_re;
+        real sum_im;
+        real sum_mag;
+        real sum_angle;
+        increment = real'((base + h * step) & 16'hFFFF);
+        w = 2.0 * PI * increment / 65536.0;
+        response = 0.0;
+        for (int k = 1; k <= HALF; k++) response += 2.0 * ((k % 2 == 1) ? 1.0 : -1.0) * $sin(real'(k) * w) / real'(k);
+        sum_re = 0.0;
+        sum_im = 0.0;
+        for (int p = 0; p < 8; p++) begin
+          y_re[p] = 0.0;
+          y_im[p] = 0.0;
+          for (int i = 0; i < NTAPS; i++) begin
+            int  k;
+            int  source;
+            real angle;
+            real size;
+            k = i - HALF;
+            source = ((p - k) % 8 + 8) % 8;
+            size = tap_value(k, dg[p], dt[p]) * (1.0 + pil_gain[source]);
+            angle = w * (real'(-k) + pil_tau[source]);
+            y_re[p] += size * $cos(angle);
+            y_im[p] += size * $sin(angle);
+          end
+          sum_re += y_re[p];
+          sum_im += y_im[p];
+        end
+        sum_mag = $sqrt(sum_re * sum_re + sum_im * sum_im);
+        sum_angle = $atan2(sum_im, sum_re);
+        for (int p = 0; p < 8; p++) begin
+          real error_angle;
+          gbar[p] += (8.0 * $sqrt(y_re[p] * y_re[p] + y_im[p] * y_im[p]) - sum_mag) / sum_mag / real'(hops);
+          error_angle = wrap_angle($atan2(y_im[p], y_re[p]) - sum_angle) + response * dt[p];
+          fit[p] += increment * error_angle * 65536.0 / (2.0 * PI);
+        end
+        squares += increment * increment;
+      end
+      mean_dg = 0.0;
+      mean_dt = 0.0;
+      for (int p = 0; p < 8; p++) begin
+        dg[p] += gbar[p] / 2.0;
+        dt[p] += (fit[p] / squares - dt[p]) / 2.0;
+        mean_dg += dg[p] / 8.0;
+        mean_dt += dt[p] / 8.0;
+      end
+      for (int p = 0; p < 8; p++) begin
+        dg[p] -= mean_dg;
+        dt[p] -= mean_dt;
+      end
+    end
+    for (int p = 0; p < 8; p++) begin
+      truth_dg[p] = dg[p] * 65536.0;
+      truth_dt[p] = dt[p] * 65536.0;
+    end
+  endfunction
+
+  // ==========================================================================
+  // Mismatch
+  // ==========================================================================
+
+  // A draw of the bench's own generator, or the values given as plusargs
+  task automatic draw_mismatch();
+    rng_state = 32'h2545_F491 ^ (32'(seed + 1) * 32'h9E37_79B9);
+    repeat (8) void'(rand32());
+    pil_theta = 2.0 * PI * real'(rand32() % 65536) / 65536.0;
+    for (int p = 0; p < 8; p++) pil_gain[p] = rand_span(span);
+    for (int p = 0; p < 8; p++) pil_tau[p] = rand_span(span);
+    for (int p = 0; p < 8; p++) begin
+      void'($value$plusargs($sformatf("gain%0d=%%f", p), pil_gain[p]));
+      void'($value$plusargs($sformatf("skew%0d=%%f", p), pil_tau[p]));
+    end
+  endtask
+
+  // ==========================================================================
+  // Sweeps
+  // ==========================================================================
+
+  int dg_read [8];
+  int dt_read [8];
+  int sweep_read = 0;
+
+  // SWEEPS is read before and after the corrections, so all sixteen come from one update
+  task automatic read_corrections(output bit steady);
+    burst_wr[0] = 1'b0;
+    burst_addr[0] = R_SWEEPS;
+    burst_data[0] = 16'h0000;
+    for (int p = 0; p < 8; p++) begin
+      burst_wr[1 + p] = 1'b0;
+      burst_addr[1 + p] = R_DG + 8'(p);
+      burst_data[1 + p] = 16'h0000;
+      burst_wr[9 + p] = 1'b0;
+      burst_addr[9 + p] = R_DT + 8'(p);
+      burst_data[9 + p] = 16'h0000;
+    end
+    burst_wr[17] = 1'b0;
+    burst_addr[17] = R_SWEEPS;
+    burst_data[17] = 16'h0000;
+    ring_burst(18);
+    for (int p = 0; p < 8; p++) begin
+      dg_read[p] = int'($signed(burst_val[1 + p]));
+      dt_read[p] = int'($signed(burst_val[9 + p]));
+    end
+    sweep_read = int'(burst_val[17]);
+    steady = (burst_val[0] == burst_val[17]);
+  endtask
+
+  task automatic run_sweeps();
+    logic [15:0] value;
+    real worst_dg;
+    real worst_dt;
+    real sweep_dg;
+    real sweep_dt;
+    int  done;
+    int  start;
+    worst_dg = 0.0;
+    worst_dt = 0.0;
+    done = 0;
+    start = cyc;
+    while (done < sweeps) begin
+      bit steady;
+      ring_access(1'b0, R_SWEEPS, 16'h0000, value);
+      if (int'(value) > done) begin
+        read_corrections(steady);
+        if (!steady) continue;
+        if (sweep_read > done + 1) fail($sformatf("sweep %0d missed, %0d read", done + 1, sweep_read));
+        done = sweep_read;
+        sweep_dg = 0.0;
+        sweep_dt = 0.0;
+        for (int p = 0; p < 8; p++) begin
+          if (rabs(real'(dg_read[p]) - truth_dg[p]) > sweep_dg) sweep_dg = rabs(real'(dg_read[p]) - truth_dg[p]);
+          if (rabs(real'(dt_read[p]) - truth_dt[p]) > sweep_dt) sweep_dt = rabs(real'(dt_read[p]) - truth_dt[p]);
+        end
+        $display("SWEEP %0d cycle %0d DG %0d %0d %0d %0d %0d %0d %0d %0d DT %0d %0d %0d %0d %0d %0d %0d %0d distance %0.0f %0.0f",
+                 done, cyc - start, dg_read[0], dg_read[1], dg_read[2], dg_read[3], dg_read[4], dg_read[5], dg_read[6],
+                 dg_read[7], dt_read[0], dt_read[1], dt_read[2], dt_read[3], dt_read[4], dt_read[5], dt_read[6],
+                 dt_read[7], sweep_dg, sweep_dt);
+        if (done > sweeps - last) begin
+          if (sweep_dg > worst_dg) worst_dg = sweep_dg;
+          if (sweep_dt > worst_dt) worst_dt = sweep_dt;
+        end
+      end else begin
+        repeat (100) @(negedge clk_smp);
+      end
+      if (cyc - start > 200000 * sweeps) begin
+        fail($sformatf("only %0d sweeps after %0d cycles", done, cyc - start));
+        return;
+      end
+    end
+    $display("RESULT mu %0d shift %0d settle %0d window %0d hops %0d seed %0d: worst DG %0.0f DT %0.0f LSB over sweeps %0d to %0d, %s",
+             mu, loop_shift, settle, window, hop_count, seed, worst_dg, worst_dt, sweeps - last + 1, sweeps,
+             (worst_dg <= real'(tolerance) && worst_dt <= real'(tolerance)) ? "within" : "outside");
+    if (expect_miss == 0 && (worst_dg > real'(tolerance) || worst_dt > real'(tolerance)))
+      fail($sformatf("distance above %0d LSB", tolerance));
+    if (expect_miss != 0 && worst_dg <= real'(tolerance) && worst_dt <= real'(tolerance))
+      fail($sformatf("a miss was expected, the distance stayed within %0d LSB", tolerance));
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    void'($value$plusargs("mu=%d", mu));
+    void'($value$plusargs("loop_shift=%d", loop_shift));
+    void'($value$plusargs("settle=%d", settle));
+    void'($value$plusargs("window=%d", window));
+    void'($value$plusargs("hop_count=%d", hop_count));
+    void'($value$plusargs("hop_base=%d", hop_base));
+    void'($value$plusargs("hop_step=%d", hop_step));
+    void'($value$plusargs("amplitude=%f", amplitude));
+    void'($value$plusargs("span=%f", span));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("sweeps=%d", sweeps));
+    void'($value$plusargs("last=%d", last));
+    void'($value$plusargs("tolerance=%d", tolerance));
+    void'($value$plusargs("expect_miss=%d", expect_miss));
+    void'($value$plusargs("pilot_delay=%d", pilot_delay));
+    void'($value$plusargs("hop_jump=%d", hop_jump));
+    if (pilot_delay < 0 || pilot_delay > 63) begin
+      fail($sformatf("pilot_delay %0d outside 0 to 63 words", pilot_delay));
+      $finish;
+    end
+    for (int i = 0; i < 64; i++) hop_seen[i] = 0;
+
+    draw_mismatch();
+    compute_truth(hop_base, hop_step, hop_count);
+    $display("CASE mu %0d shift %0d settle %0d window %0d hops %0d base %0d step %0d amplitude %0.1f seed %0d pilot_delay %0d hop_jump %0d",
+             mu, loop_shift, settle, window, hop_count, hop_base, hop_step, amplitude, seed, pilot_delay, hop_jump);
+    $display("GAIN %f %f %f %f %f %f %f %f", pil_gain[0], pil_gain[1], pil_gain[2], pil_gain[3],
+             pil_gain[4], pil_gain[5], pil_gain[6], pil_gain[7]);
+    $display("SKEW %f %f %f %f %f %f %f %f", pil_tau[0], pil_tau[1], pil_tau[2], pil_tau[3],
+             pil_tau[4], pil_tau[5], pil_tau[6], pil_tau[7]);
+    $display("TRUTH DG %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f", truth_dg[0], truth_dg[1], truth_dg[2],
+             truth_dg[3], truth_dg[4], truth_dg[5], truth_dg[6], truth_dg[7]);
+    $display("TRUTH DT %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f", truth_dt[0], truth_dt[1], truth_dt[2],
+             truth_dt[3], truth_dt[4], truth_dt[5], truth_dt[6], truth_dt[7]);
+
+    // Resets, ring first
+    repeat (40) @(negedge clk_smp);
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    @(negedge clk_smp);
+    #0.23;
+    rst_n = 1'b1;
+    while (!chz_seen) begin
+      @(negedge clk_smp);
+      if (cyc > 2000) begin
+        fail("converter never produced output after reset");
+        $finish;
+      end
+    end
+    cfg_wait();
+
+    // Configuration, then calibration with the pilot on
+    ring_write(R_MU, mu);
+    ring_write(R_LOOP_SHIFT, loop_shift);
+    ring_write(R_HOP_COUNT, hop_count);
+    ring_write(R_SETTLE, settle);
+    ring_write(R_WINDOW, window);
+    ring_write(R_HOP_BASE, hop_base);
+    ring_write(R_HOP_STEP, hop_step);
+    cfg_wait();
+    pil_on = 1'b1;
+    ring_write(R_CTRL, 3);
+    run_sweeps();
+
+    if (errors == 0) $display("STUDY PASS");
+    else $error("STUDY FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
