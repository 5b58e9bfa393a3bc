--- a/tb/clip_cases_tb.sv
+++ b/tb/clip_cases_tb.sv
@@ -1068,9 +1068,12 @@
   // conv_reset: converter reset during a transfer that carries a clear
   // ==========================================================================
 
-  // After the reset the engine takes the same bundle again, and its clear acts
-  // once more. The first clip that the port can make after the reset must
-  // still be in CLIP, and a later transfer must not remove it.
+  // The reset clears the flags. If the request is still high when the
+  // converter domains leave reset, the engine takes the same bundle again and
+  // its clear acts once more. If the ring has taken the acknowledge before the
+  // reset drops it, the ring ends the handshake during the reset. Either way
+  // the first clip that the port can make after the reset must still be in
+  // CLIP, and a later transfer must not remove it.
   task automatic conv_reset_trial(input real delay, input int phase);
     logic [15:0] value;
     logic [1:0]  status;
