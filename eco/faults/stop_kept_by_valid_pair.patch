deliberate test bug: a slot start that issues a valid pair leaves the stop flag set, so only a record start or a core reset clears it (review row ST-8)

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -86,7 +86,7 @@
 +            stream_stopped <= 1'b0;
 +        end else if (advance & slot_last) begin
 +            stop_seen <= stop_now;
-+            stream_stopped <= stop_seen & stop_now;
++            stream_stopped <= (stream_stopped & ~empty_now) | (stop_seen & stop_now);
 +        end
 +    end
 +
