deliberate test bug: STATUS bit 4 is read from bit 264 of the status bundle (the record start in progress) instead of bit 265, the stop flag

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -22,7 +22,7 @@
      assign status_latency_valid = status_bundle[262];
      assign status_record_done = status_bundle[263];
      assign status_record_busy = status_bundle[264];
-+    assign status_stopped = status_bundle[265];
++    assign status_stopped = status_bundle[264];
  
      // error and read data are decided in the setup phase, so that both leave registers
      // in the access phase without a wait state
