diff -ru a/rtl/cal_engine.sv b/rtl/cal_engine.sv
--- a/rtl/cal_engine.sv
+++ b/rtl/cal_engine.sv
@@ -34,6 +34,7 @@
   logic                              sts_ack_q;
   sts_t                              sts_live;
   logic                              sts_stale;
+  logic                              sts_loaded;
 
   logic [PHASES-1:0][15:0]           est_i16;
   logic [PHASES-1:0][15:0]           est_q16;
@@ -47,6 +48,8 @@
   logic                              solve_start;
   logic                              solve_bank;
   logic [6:0]                        solve_hops;
+  logic [15:0]                       solve_base;
+  logic [15:0]                       solve_step;
   logic                              seq_acc_req;
   logic                              seq_acc_we;
   logic [6:0]                        seq_acc_addr;
@@ -161,6 +164,8 @@
     .solve_start(solve_start),
     .solve_bank (solve_bank),
     .solve_hops (solve_hops),
+    .solve_base (solve_base),
+    .solve_step (solve_step),
     .acc_req    (seq_acc_req),
     .acc_we     (seq_acc_we),
     .acc_addr   (seq_acc_addr),
@@ -179,8 +184,8 @@
     .hops        (solve_hops),
     .cal_en      (cfg.cal_en),
     .loop_shift  (cfg.loop_shift),
-    .hop_base    (cfg.hop_base),
-    .hop_step    (cfg.hop_step),
+    .hop_base    (solve_base),
+    .hop_step    (solve_step),
     .manual_load (manual_load),
     .dg_set      (cfg.dg_set),
     .dt_set      (cfg.dt_set),
@@ -379,22 +384,32 @@
     end
   end
 
+  // The bundle has no reset: a reset drops the request and leaves the
+  // bundle as it was, so that a capture by the ring that the reset meets
+  // still takes one whole snapshot. The bundle is loaded only on the edge
+  // that raises the request, and holds until the acknowledge has fallen.
   always_ff @(posedge clk) begin
     if (rst) begin
       sts_req    <= 1'b0;
-      sts_bundle <= '0;
+      sts_loaded <= 1'b0;
     end else if (!sts_req && !sts_ack_q) begin
       sts_req    <= 1'b1;
-      sts_bundle <= sts_live;
+      sts_loaded <= 1'b1;
     end else if (sts_req && sts_ack_q) begin
       sts_req <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst && !sts_req && !sts_ack_q) begin
+      sts_bundle <= sts_live;
+    end
+  end
+
   // The ring answers reads from its copy of the last snapshot. The engine
   // keeps its clock while a snapshot is in flight or differs from the live
   // status, so that the copy is current when the gate closes in idle.
-  assign sts_stale = (sts_bundle != sts_live);
+  assign sts_stale = !sts_loaded || (sts_bundle != sts_live);
 
   // ==========================================================================
   // Clock request
diff -ru a/rtl/cal_hop_seq.sv b/rtl/cal_hop_seq.sv
--- a/rtl/cal_hop_seq.sv
+++ b/rtl/cal_hop_seq.sv
@@ -25,6 +25,8 @@
   output logic                               solve_start,
   output logic                               solve_bank,
   output logic [6:0]                         solve_hops,
+  output logic [15:0]                        solve_base,
+  output logic [15:0]                        solve_step,
   output logic                               acc_req,
   output logic                               acc_we,
   output logic [6:0]                         acc_addr,
@@ -93,6 +95,8 @@
       solve_start <= 1'b0;
       solve_bank  <= 1'b0;
       solve_hops  <= HOP_COUNT_RESET;
+      solve_base  <= HOP_BASE_RESET;
+      solve_step  <= HOP_STEP_RESET;
     end else begin
       solve_start <= 1'b0;
       if (!cal_en) begin
@@ -145,10 +149,15 @@
             state <= SEQ_WRITE;
           end
 
+          // The plan of a sweep is taken on the edge that ends it, and its
+          // solve fits with it, whatever is written while the solve waits.
           SEQ_WRITE: begin
             count <= '0;
             if (last_hop) begin
-              state <= SEQ_SWEEP_END;
+              state      <= SEQ_SWEEP_END;
+              solve_hops <= hop_count;
+              solve_base <= hop_base;
+              solve_step <= hop_step;
             end else begin
               state   <= SEQ_SETTLE;
               hop_idx <= hop_idx + 6'd1;
@@ -162,7 +171,6 @@
               hop_idx     <= '0;
               solve_start <= 1'b1;
               solve_bank  <= bank;
-              solve_hops  <= hop_count;
             end
           end
 
diff -ru a/rtl/cal_solver.sv b/rtl/cal_solver.sv
--- a/rtl/cal_solver.sv
+++ b/rtl/cal_solver.sv
@@ -87,6 +87,10 @@
 
   logic                        solve_bank;
   logic [6:0]                  hop_total;
+  logic [15:0]                 fit_base;
+  logic [15:0]                 fit_step;
+  logic [3:0]                  upd_shift;
+  logic                        solve_stop;
   logic [6:0]                  hop;
   logic [2:0]                  phase;
   logic [1:0]                  harmonic;
@@ -266,10 +270,10 @@
   assign tau_signed = fit_sum_iu[39] ? -signed'({1'b0, div_quotient}) : signed'({1'b0, div_quotient});
 
   always_comb begin
-    if (tau_signed > 57'sd8388607) begin
-      tau_sat = 24'sd8388607;
-    end else if (tau_signed < -57'sd8388608) begin
-      tau_sat = -24'sd8388608;
+    if (tau_signed > 57'sd32767) begin
+      tau_sat = 24'sd32767;
+    end else if (tau_signed < -57'sd32768) begin
+      tau_sat = -24'sd32768;
     end else begin
       tau_sat = 24'(tau_signed);
     end
@@ -279,10 +283,10 @@
   // Integrator update of the current phase
   // ==========================================================================
 
-  assign dg_step = 26'(signed'({gbar[phase], 8'h00}) >>> loop_shift);
+  assign dg_step = 26'(signed'({gbar[phase], 8'h00}) >>> upd_shift);
   assign dg_next = signed'(26'(signed'(dg[phase]))) + dg_step;
   assign dt_diff = signed'({{2{tau[phase][23]}}, tau[phase], 8'h00}) - signed'(34'(signed'(dt[phase])));
-  assign dt_step = dt_diff >>> loop_shift;
+  assign dt_step = dt_diff >>> upd_shift;
   assign dt_next = signed'(34'(signed'(dt[phase]))) + dt_step;
 
   assign dg_mean_free = signed'(29'(dg_next_q)) - (dg_total >>> 3);
@@ -314,6 +318,10 @@
       state       <= S_IDLE;
       solve_bank  <= 1'b0;
       hop_total   <= HOP_COUNT_RESET;
+      fit_base    <= HOP_BASE_RESET;
+      fit_step    <= HOP_STEP_RESET;
+      upd_shift   <= LOOP_SHIFT_RESET;
+      solve_stop  <= 1'b0;
       hop         <= '0;
       phase       <= '0;
       harmonic    <= '0;
@@ -342,12 +350,20 @@
       dt_total    <= '0;
       sweeps      <= '0;
     end else begin
+      // A stop before the update writes skips the update, even if CAL_EN is
+      // 1 again when the fit ends; writes once begun complete and count.
+      if (state != S_IDLE && !cal_en) begin
+        solve_stop <= 1'b1;
+      end
       case (state)
         S_IDLE: begin
           if (start) begin
             state      <= S_HOP;
             solve_bank <= bank;
             hop        <= '0;
+            fit_base   <= hop_base;
+            fit_step   <= hop_step;
+            solve_stop <= !cal_en;
             if (hops == 7'd0) begin
               hop_total <= 7'd1;
             end else if (hops > 7'd64) begin
@@ -479,7 +495,7 @@
         // Fit per phase over the used hops
         S_FIT_START: begin
           phase <= '0;
-          if (cal_en) begin
+          if (cal_en && !solve_stop) begin
             state <= S_FIT_PHASE;
           end else begin
             state <= S_IDLE;
@@ -489,7 +505,7 @@
         S_FIT_PHASE: begin
           state      <= S_FIT_HOP;
           hop        <= '0;
-          inc        <= hop_base;
+          inc        <= fit_base;
           fit_sum_e  <= '0;
           fit_sum_iu <= '0;
           fit_sum_ii <= '0;
@@ -564,7 +580,7 @@
 
         S_ACC_II: begin
           fit_sum_ii <= fit_sum_ii + 40'(unsigned'(mul_p));
-          inc        <= inc + hop_step;
+          inc        <= inc + fit_step;
           hop        <= hop + 7'd1;
           if (hop + 7'd1 >= hop_total) begin
             state <= S_GAIN_DIV;
@@ -607,9 +623,10 @@
         S_FIT_NEXT: begin
           phase <= phase + 3'd1;
           if (phase == 3'd7) begin
-            state    <= S_UPD_SUM;
-            dg_total <= '0;
-            dt_total <= '0;
+            state     <= S_UPD_SUM;
+            dg_total  <= '0;
+            dt_total  <= '0;
+            upd_shift <= loop_shift;
           end else begin
             state <= S_FIT_PHASE;
           end
@@ -619,7 +636,7 @@
         // phase takes two cycles, the first registering its new value.
         S_UPD_SUM: begin
           update_half <= ~update_half;
-          if (!cal_en) begin
+          if (!cal_en || solve_stop) begin
             state       <= S_IDLE;
             update_half <= 1'b0;
           end else if (!update_half) begin
