deliberate test bug: the stop flag is set at the first slot start that issues a bubble beside a full buffer, without the second candidate in a row that stop_seen requires (review row ST-6)

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -86,7 +86,7 @@
 +            stream_stopped <= 1'b0;
 +        end else if (advance & slot_last) begin
 +            stop_seen <= stop_now;
-+            stream_stopped <= stop_seen & stop_now;
++            stream_stopped <= stop_now;
 +        end
 +    end
 +
