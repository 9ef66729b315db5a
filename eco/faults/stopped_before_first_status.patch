deliberate test bug: STATUS bit 4 reads 1 from presetn until the first status transfer after it, instead of 0 with the other status registers (review row ST-5)

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -22,7 +22,7 @@
      assign status_latency_valid = status_bundle[262];
      assign status_record_done = status_bundle[263];
      assign status_record_busy = status_bundle[264];
-+    assign status_stopped = status_bundle[265];
++    assign status_stopped = status_bundle[265] | ~status_seen;
  
      // error and read data are decided in the setup phase, so that both leave registers
      // in the access phase without a wait state
