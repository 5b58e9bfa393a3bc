diff -ruN a/tb/alkalurops_cal_tb.sv b/tb/alkalurops_cal_tb.sv
--- a/tb/alkalurops_cal_tb.sv
+++ b/tb/alkalurops_cal_tb.sv
@@ -2504,6 +2504,8 @@
     run_case("fir_sat");
     run_case("solve_sweep");
     run_case("sub_clip");
+    // The fit of phase 1 sees u after its 16-bit wrap (specification, section 3.6)
+    run_case("solve_wrap");
   endtask
 
   // ==========================================================================
