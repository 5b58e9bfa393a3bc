diff -ruN a/rtl/alkalurops_cal.sv b/rtl/alkalurops_cal.sv
--- a/rtl/alkalurops_cal.sv
+++ b/rtl/alkalurops_cal.sv
@@ -59,6 +59,7 @@
 
   // Filter and subtractor
   logic [LANES-1:0][SAMPLE_W-1:0]         fir_y;
+  logic [LANES-1:0]                       fir_clip;
   logic                                   fir_valid;
   logic                                   fir_grp;
   logic                                   m1_grp;
@@ -67,6 +68,7 @@
   logic [LANES-1:0][TRIG_W-1:0]           res_sin;
   logic                                   res_valid;
   logic                                   res_grp;
+  logic [PHASES-1:0]                      clip;
 
   // Gather and demodulators
   logic [PHASES-1:0][SAMPLE_W-1:0]        slot_e;
@@ -84,6 +86,7 @@
   logic                                   engine_busy;
   logic [3:0]                             mu_q;
   logic                                   sub_en_q;
+  logic                                   clip_clr_q;
 
   // Ring transfers
   cfg_t                                   cfg_bundle;
@@ -185,6 +188,7 @@
     .commit_taps  (commit_taps),
     .commit_ack   (commit_ack),
     .fir_y        (fir_y),
+    .fir_clip     (fir_clip),
     .fir_valid    (fir_valid),
     .fir_grp      (fir_grp),
     .m1_grp       (m1_grp)
@@ -194,6 +198,7 @@
     .clk       (clk_dp),
     .rst       (rst_dp),
     .fir_y     (fir_y),
+    .fir_clip  (fir_clip),
     .fir_valid (fir_valid),
     .fir_grp   (fir_grp),
     .m1_grp    (m1_grp),
@@ -202,13 +207,15 @@
     .est_i     (est_i),
     .est_q     (est_q),
     .sub_en    (sub_en_q),
+    .clip_clr  (clip_clr_q),
     .chz_data  (chz_data),
     .chz_valid (chz_valid),
     .res_e     (res_e),
     .res_cos   (res_cos),
     .res_sin   (res_sin),
     .res_valid (res_valid),
-    .res_grp   (res_grp)
+    .res_grp   (res_grp),
+    .clip      (clip)
   );
 
   cal_gather u_gather (
@@ -335,6 +342,7 @@
     .est_i        (est_i),
     .est_q        (est_q),
     .vcnt         (vcnt),
+    .clip         (clip),
     .cfg_bundle   (cfg_bundle),
     .cfg_req_aon  (cfg_req_aon),
     .commit_ack   (commit_ack),
@@ -349,7 +357,8 @@
     .commit_taps  (commit_taps),
     .engine_busy  (engine_busy),
     .mu_q         (mu_q),
-    .sub_en_q     (sub_en_q)
+    .sub_en_q     (sub_en_q),
+    .clip_clr_q   (clip_clr_q)
   );
 
   // ==========================================================================
diff -ruN a/rtl/cal_engine.sv b/rtl/cal_engine.sv
--- a/rtl/cal_engine.sv
+++ b/rtl/cal_engine.sv
@@ -10,6 +10,7 @@
   input  logic [PHASES-1:0][EST_W-1:0]       est_i,
   input  logic [PHASES-1:0][EST_W-1:0]       est_q,
   input  logic [15:0]                        vcnt,
+  input  logic [PHASES-1:0]                  clip,
   input  cfg_t                               cfg_bundle,
   input  logic                               cfg_req_aon,
   input  logic                               commit_ack,
@@ -24,7 +25,8 @@
   output logic [NTAPS-1:0][TAP_W-1:0]        commit_taps,
   output logic                               engine_busy,
   output logic [3:0]                         mu_q,
-  output logic                               sub_en_q
+  output logic                               sub_en_q,
+  output logic                               clip_clr_q
 );
 
   cfg_t                              cfg;
@@ -38,6 +40,7 @@
   logic [15:0]                       vcnt_q;
   logic [15:0]                       vcnt_last;
   logic [15:0]                       vdelta;
+  logic [PHASES-1:0]                 clip_q;
 
   logic                              seq_running;
   logic                              seq_busy;
@@ -85,13 +88,16 @@
 
   // The bundle is stable while the request is up, so it is captured here
   // without a synchronizer.
+  // The copy keeps the clip clear for one cycle only, so that each capture
+  // that carries one gives exactly one clear in the datapath.
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg         <= CFG_RESET;
       cfg_ack     <= 1'b0;
       manual_load <= 1'b0;
     end else begin
-      manual_load <= 1'b0;
+      manual_load  <= 1'b0;
+      cfg.clip_clr <= 1'b0;
       if (cfg_req_aon && !cfg_ack) begin
         cfg         <= cfg_bundle;
         cfg_ack     <= 1'b1;
@@ -102,8 +108,9 @@
     end
   end
 
-  assign mu_q     = cfg.mu;
-  assign sub_en_q = cfg.sub_en;
+  assign mu_q       = cfg.mu;
+  assign sub_en_q   = cfg.sub_en;
+  assign clip_clr_q = cfg.clip_clr;
 
   // ==========================================================================
   // Estimates and valid count from the faster domains
@@ -115,6 +122,7 @@
       est_q16   <= '0;
       vcnt_q    <= '0;
       vcnt_last <= '0;
+      clip_q    <= '0;
     end else begin
       for (int p = 0; p < PHASES; p++) begin
         est_i16[p] <= est_i[p][23:8];
@@ -122,6 +130,7 @@
       end
       vcnt_q    <= vcnt;
       vcnt_last <= vcnt_q;
+      clip_q    <= clip;
     end
   end
 
@@ -361,6 +370,7 @@
     sts_live.sweeps      = sweeps;
     sts_live.hop         = hop_idx;
     sts_live.tapsets     = tapsets;
+    sts_live.clip        = clip_q;
     for (int p = 0; p < PHASES; p++) begin
       sts_live.dg[p]    = dg[p][23:8];
       sts_live.dt[p]    = dt[p][23:8];
diff -ruN a/rtl/cal_fir.sv b/rtl/cal_fir.sv
--- a/rtl/cal_fir.sv
+++ b/rtl/cal_fir.sv
@@ -15,6 +15,7 @@
   input  logic [NTAPS-1:0][TAP_W-1:0]        commit_taps,
   output logic                               commit_ack,
   output logic [LANES-1:0][SAMPLE_W-1:0]     fir_y,
+  output logic [LANES-1:0]                   fir_clip,
   output logic                               fir_valid,
   output logic                               fir_grp,
   output logic                               m1_grp
@@ -263,6 +264,20 @@
     end
   endfunction
 
+  // A clamp is marked in every word, valid or not, and the subtractor
+  // applies the validity.
+  always_ff @(posedge clk) begin
+    for (int j = 0; j < LANES; j++) begin
+      fir_clip[j] <= round_clipped(acc[j][ACC_W-1:15]);
+    end
+  end
+
+  function automatic logic round_clipped(input logic [ACC_W-16:0] value);
+    logic signed [16:0] rounded;
+    rounded = 17'(signed'(value[ACC_W-16:1])) + 17'(value[0]);
+    return (rounded > 17'sd2047) || (rounded < -17'sd2048);
+  endfunction
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fir_valid <= 1'b0;
diff -ruN a/rtl/cal_pkg.sv b/rtl/cal_pkg.sv
--- a/rtl/cal_pkg.sv
+++ b/rtl/cal_pkg.sv
@@ -38,12 +38,14 @@
   localparam logic [7:0] ADDR_WINDOW     = 8'h07;
   localparam logic [7:0] ADDR_HOP_BASE   = 8'h08;
   localparam logic [7:0] ADDR_HOP_STEP   = 8'h09;
+  localparam logic [7:0] ADDR_CLIP_CLR   = 8'h0A;
   localparam logic [7:0] ADDR_DG_SET     = 8'h10;
   localparam logic [7:0] ADDR_DT_SET     = 8'h18;
   localparam logic [7:0] ADDR_CSTAT      = 8'h20;
   localparam logic [7:0] ADDR_SWEEPS     = 8'h21;
   localparam logic [7:0] ADDR_HOP        = 8'h22;
   localparam logic [7:0] ADDR_TAPSETS    = 8'h23;
+  localparam logic [7:0] ADDR_CLIP       = 8'h24;
   localparam logic [7:0] ADDR_DG         = 8'h30;
   localparam logic [7:0] ADDR_DT         = 8'h38;
   localparam logic [7:0] ADDR_EST_I      = 8'h40;
@@ -78,7 +80,10 @@
   // Configuration and status bundles
   // ==========================================================================
 
+  // Fields added after release 1.0 go first, so the older fields keep the
+  // bit positions that name their registers in the routed database.
   typedef struct packed {
+    logic                            clip_clr;
     logic                            cal_en;
     logic                            sub_en;
     logic [3:0]                      mu;
@@ -93,6 +98,7 @@
   } cfg_t;
 
   typedef struct packed {
+    logic [PHASES-1:0]               clip;
     logic                            cal_running;
     logic                            solve_busy;
     logic                            tap_busy;
@@ -106,6 +112,7 @@
   } sts_t;
 
   localparam cfg_t CFG_RESET = '{
+    clip_clr:   1'b0,
     cal_en:     1'b0,
     sub_en:     1'b1,
     mu:         MU_RESET,
diff -ruN a/rtl/cal_ring.sv b/rtl/cal_ring.sv
--- a/rtl/cal_ring.sv
+++ b/rtl/cal_ring.sv
@@ -57,6 +57,7 @@
   logic        cfg_start;
   logic        cfg_busy;
   logic        sts_capture;
+  logic        sts_discard;
 
   // ==========================================================================
   // Crossings into the ring domain
@@ -112,10 +113,10 @@
 
   assign addr_local = (hdr_addr == ADDR_ID) | (hdr_addr == ADDR_RSTAT);
 
-  assign addr_cfg = ((hdr_addr >= ADDR_CTRL) & (hdr_addr <= ADDR_HOP_STEP)) |
+  assign addr_cfg = ((hdr_addr >= ADDR_CTRL) & (hdr_addr <= ADDR_CLIP_CLR)) |
                     (hdr_addr[7:4] == 4'h1);
 
-  assign addr_sts = ((hdr_addr >= ADDR_CSTAT) & (hdr_addr <= ADDR_TAPSETS)) |
+  assign addr_sts = ((hdr_addr >= ADDR_CSTAT) & (hdr_addr <= ADDR_CLIP)) |
                     ((hdr_addr >= ADDR_DG) & (hdr_addr <= ADDR_EST_Q + 8'd7));
 
   // ID and RSTAT answer in every state. Every other address reports
@@ -178,6 +179,7 @@
       ADDR_MU:         write_value = clamp(in_word, 16'(MU_MIN), 16'(MU_MAX));
       ADDR_LOOP_SHIFT: write_value = clamp(in_word, 16'(LOOP_SHIFT_MIN), 16'(LOOP_SHIFT_MAX));
       ADDR_HOP_COUNT:  write_value = clamp(in_word, 16'(HOP_COUNT_MIN), 16'(HOP_COUNT_MAX));
+      ADDR_CLIP_CLR:   write_value = {15'd0, in_word[0]};
       default:         write_value = in_word;
     endcase
   end
@@ -186,7 +188,12 @@
   // Configuration registers
   // ==========================================================================
 
+  // The clip clear request goes out with the next transfer and is cleared as
+  // it starts. A request written on that edge waits for the transfer after.
   always_ff @(posedge clk) begin
+    if (cfg_start) begin
+      regs.clip_clr <= 1'b0;
+    end
     if (rst) begin
       regs <= CFG_RESET;
     end else if (reg_write) begin
@@ -202,6 +209,11 @@
         ADDR_WINDOW:     regs.window     <= write_value;
         ADDR_HOP_BASE:   regs.hop_base   <= write_value;
         ADDR_HOP_STEP:   regs.hop_step   <= write_value;
+        ADDR_CLIP_CLR: begin
+          if (write_value[0]) begin
+            regs.clip_clr <= 1'b1;
+          end
+        end
         default: begin
           if (claim_addr[3]) begin
             regs.dt_set[claim_addr[2:0]] <= write_value;
@@ -229,10 +241,12 @@
       ADDR_WINDOW:     read_value = regs.window;
       ADDR_HOP_BASE:   read_value = regs.hop_base;
       ADDR_HOP_STEP:   read_value = regs.hop_step;
+      ADDR_CLIP_CLR:   read_value = 16'd0;
       ADDR_CSTAT:      read_value = {13'd0, sts_copy.tap_busy, sts_copy.solve_busy, sts_copy.cal_running};
       ADDR_SWEEPS:     read_value = sts_copy.sweeps;
       ADDR_HOP:        read_value = {10'd0, sts_copy.hop};
       ADDR_TAPSETS:    read_value = sts_copy.tapsets;
+      ADDR_CLIP:       read_value = {8'd0, sts_copy.clip};
       default: begin
         case (claim_addr[7:3])
           ADDR_DG_SET[7:3]: read_value = regs.dg_set[claim_addr[2:0]];
@@ -338,12 +352,22 @@
     end
   end
 
+  // The engine can hold a bundle loaded before this node's reset, so the
+  // first request after the reset is acknowledged without being taken
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sts_discard <= 1'b1;
+    end else if (sts_capture) begin
+      sts_discard <= 1'b0;
+    end
+  end
+
   // Cleared while the converter is in reset, so reads never return a
   // snapshot older than the last converter reset
   always_ff @(posedge clk) begin
     if (rst | conv_rst_ring) begin
       sts_copy <= '0;
-    end else if (sts_capture) begin
+    end else if (sts_capture & ~sts_discard) begin
       sts_copy <= sts_bundle;
     end
   end
diff -ruN a/rtl/cal_sub.sv b/rtl/cal_sub.sv
--- a/rtl/cal_sub.sv
+++ b/rtl/cal_sub.sv
@@ -8,6 +8,7 @@
   input  logic                               clk,
   input  logic                               rst,
   input  logic [LANES-1:0][SAMPLE_W-1:0]     fir_y,
+  input  logic [LANES-1:0]                   fir_clip,
   input  logic                               fir_valid,
   input  logic                               fir_grp,
   input  logic                               m1_grp,
@@ -19,13 +20,15 @@
   input  logic [PHASES-1:0][EST_W-1:0]       est_q,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic                               sub_en,
+  input  logic                               clip_clr,
   output logic [LANES*SAMPLE_W-1:0]          chz_data,
   output logic                               chz_valid,
   output logic [LANES-1:0][SAMPLE_W-1:0]     res_e,
   output logic [LANES-1:0][TRIG_W-1:0]       res_cos,
   output logic [LANES-1:0][TRIG_W-1:0]       res_sin,
   output logic                               res_valid,
-  output logic                               res_grp
+  output logic                               res_grp,
+  output logic [PHASES-1:0]                  clip
 );
 
   localparam int COEF_W = 16;
@@ -181,4 +184,62 @@
     res_sin <= sin_e6;
   end
 
+  // ==========================================================================
+  // Clip flags
+  // ==========================================================================
+
+  logic [LANES-1:0]  residual_clip;
+  logic [LANES-1:0]  lane_clip;
+  logic [PHASES-1:0] clip_set;
+  logic              clip_clr_copy;
+  logic              clip_clr_last;
+  logic              clip_clear;
+
+  always_comb begin
+    for (int j = 0; j < LANES; j++) begin
+      residual_clip[j] = subtract_clipped(fir_y[j], tone[j]);
+    end
+  end
+
+  function automatic logic subtract_clipped(input logic signed [SAMPLE_W-1:0] sample,
+                                            input logic signed [TONE_W-1:0]   tone_value);
+    logic signed [DIFF_W-1:0] difference;
+    difference = DIFF_W'(sample) - DIFF_W'(tone_value);
+    return (difference > DIFF_W'(2047)) || (difference < -DIFF_W'(2048));
+  endfunction
+
+  // A residual clip counts only when the residual leaves on chz_data
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lane_clip <= '0;
+    end else begin
+      lane_clip <= {LANES{fir_valid}} & (fir_clip | ({LANES{sub_en_copy}} & residual_clip));
+    end
+  end
+
+  assign clip_set = res_grp ? {lane_clip, {LANES{1'b0}}} : {{LANES{1'b0}}, lane_clip};
+
+  // The engine holds a clear for one clk_q cycle, and its rising edge clears
+  // the flags three edges after the capture. That is the edge at which the
+  // first word with the new SUB_EN copy sets its flags, and those are kept.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_clr_copy <= 1'b0;
+      clip_clr_last <= 1'b0;
+      clip_clear    <= 1'b0;
+    end else begin
+      clip_clr_copy <= clip_clr;
+      clip_clr_last <= clip_clr_copy;
+      clip_clear    <= clip_clr_copy & ~clip_clr_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip <= '0;
+    end else begin
+      clip <= (clip & ~{PHASES{clip_clear}}) | clip_set;
+    end
+  end
+
 endmodule
