--- a/tb/sorong_bst_tb.sv
+++ b/tb/sorong_bst_eco_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns / 1ps
 
-module sorong_bst_tb;
+module sorong_bst_eco_tb;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h004;
@@ -20,6 +20,7 @@
   localparam logic [31:0] ID_VALUE = 32'h5342_5354;
   localparam int STATUS_RECORD_PENDING = 2;
   localparam int STATUS_LATENCY_VALID = 3;
+  localparam int STATUS_STOPPED = 4;
 
   localparam int LATENCY_LIMIT = 448;
   localparam real BLOCK_CYCLES_LIMIT = 128.0;
@@ -282,6 +283,67 @@
   longint lead_ready_cycles = 0;
   longint lead_valid_cycles = 0;
 
+  // STOPPED
+  // The delays are those of the interface document (Lead beyond the rule) without late
+  // resolution, which simulation never shows, counted to the pclk edge that ends a read's setup
+  // phase, one after the edge that updates the status registers. The slot start that empties
+  // the buffers lies three edges before the bench sees s_axis_tready high again.
+  localparam int STOP_LIMIT = 4;
+  localparam int STOP_SET_CYCLES = 266;
+  localparam int STOP_SET_PCLK = 9 + 1;
+  localparam int STOP_CLEAR_CYCLES = 9;
+  localparam int STOP_CLEAR_PCLK = 9 + 1;
+  localparam int RESET_STATUS_CYCLES = 71;
+  localparam int RESET_STATUS_PCLK = 3 + 1;
+  localparam int READY_AFTER_SLOT = 3;
+  localparam int STATUS_POLL_PCLK = 20;
+  localparam int STOP_DRAIN_PCLK = 20;
+  localparam real NEVER_NS = 1.0e15;
+  int stop_total = 0;
+  realtime stop_begin_ns [STOP_LIMIT];
+  realtime stop_set_ns [STOP_LIMIT];
+  realtime stop_end_ns [STOP_LIMIT];
+  realtime stop_clear_ns [STOP_LIMIT];
+  realtime stop_first_one_ns [STOP_LIMIT];
+  realtime stop_first_zero_ns [STOP_LIMIT];
+  int stop_set_reads [STOP_LIMIT];
+  int stop_clear_reads [STOP_LIMIT];
+  realtime stop_apb_reset_ns [STOP_LIMIT];
+  realtime stop_refill_ns [STOP_LIMIT];
+  realtime stop_refill_seen_ns [STOP_LIMIT];
+  int stop_zero_reads [STOP_LIMIT];
+  bit stop_refilled [STOP_LIMIT];
+  int stop_rise = -1;
+  int stop_rise_span = 0;
+  int stop_reset = -1;
+  bit stop_reset_open = 1'b0;
+  realtime status_edge_ns = 0.0;
+  logic [31:0] status_last = '0;
+  int status_reads = 0;
+  int status_ones = 0;
+  int status_poll_pclk = STATUS_POLL_PCLK;
+  longint pclk_cycle = 0;
+  longint next_poll = 0;
+  realtime last_beat_ns = 0.0;
+  longint first_ready_cycle = -1;
+
+  // lead_no_stop episodes
+  localparam int KIND_LEAD_PASS = 12;
+  localparam int KIND_LEAD_OFFSET = 13;
+  localparam int KIND_LEAD_APB_RESET = 14;
+  localparam int LEAD_IDLE_PCLK = 200;
+  localparam int PASS_WATCH_PCLK = 40;
+  localparam int PASS_HIT_PHASE = 3;
+  localparam int PASS_EARLY_PHASE = 5;
+  localparam int PASS_SPAN_STEP = SLOT_CYCLES - (PASS_EARLY_PHASE - PASS_HIT_PHASE);
+  longint timed_cycle = -1;
+  bit timed_band = 1'b0;
+  bit timed_watch = 1'b0;
+  longint timed_lead_cycle = -1;
+  longint timed_lag_cycle = -1;
+  longint pass_span [2][2] = '{'{0, 0}, '{0, 0}};
+  int pass_episodes = 0;
+
   function automatic logic [31:0] next_random(input logic [31:0] state);
     logic [31:0] value;
     value = state;
@@ -409,7 +471,8 @@
         sink_ready_percent = 75;
       end
       "offset_stream", "length_change", "offset_pair", "threshold_edge", "record_twice", "record_offset",
-      "restart_fit", "record_apb_reset", "record_core_reset", "offset_range", "lead_beyond": begin
+      "restart_fit", "record_apb_reset", "record_core_reset", "offset_range", "lead_beyond", "lead_no_stop",
+      "lead_offset", "lead_apb_reset": begin
         interface_run = 1'b1;
       end
       "fit_pause": begin
@@ -436,6 +499,8 @@
     string names [6];
     names = '{"lower.hex", "upper.hex", "events.hex", "expected.hex", "status.hex", "meta.hex"};
     case_folder = {"tests/cases/", test_name, "/"};
+    if (!file_exists({case_folder, "meta.hex"}))
+      case_folder = {"eco/cases/", test_name, "/"};
     foreach (names[i]) begin
       if (!file_exists({case_folder, names[i]})) begin
         report_error({"missing case file ", case_folder, names[i]});
@@ -557,8 +622,16 @@
 
     if (core_rst_n && s_axis_tready !== 1'b1)
       tready_low_cycles++;
-    if (core_reset_taken && core_rst_n && s_axis_tready === 1'b1 && first_ready_ns < 0)
+    if (core_reset_taken && core_rst_n && s_axis_tready === 1'b1 && first_ready_ns < 0) begin
       first_ready_ns = $realtime;
+      first_ready_cycle = core_cycle;
+    end
+    if (stop_rise >= 0 && s_axis_tready === 1'b1) begin
+      stop_end_ns[stop_rise] = $realtime - stop_rise_span * core_period_ns;
+      stop_clear_ns[stop_rise] = $realtime + (STOP_CLEAR_CYCLES - READY_AFTER_SLOT) * core_period_ns +
+                                 STOP_CLEAR_PCLK * PCLK_PERIOD_NS;
+      stop_rise = -1;
+    end
     if (s_axis_tready === 1'b1)
       ready_high_cycle = core_cycle;
     if (lead_watch) begin
@@ -574,6 +647,11 @@
         report_error("source bookkeeping lost a beat");
       beat_pending = 1'b0;
       last_beat_cycle = core_cycle;
+      last_beat_ns = $realtime;
+      if (timed_watch && beat_band == timed_band)
+        timed_lead_cycle = core_cycle;
+      else if (timed_watch)
+        timed_lag_cycle = core_cycle;
       if (beat_band)
         sent_upper++;
       else
@@ -718,6 +796,10 @@
       if (core_reset_request && !core_reset_started) begin
         core_rst_n <= 1'b0;
         core_reset_started = 1'b1;
+        if (stop_reset >= 0) begin
+          stop_end_ns[stop_reset] = $realtime;
+          stop_reset_open = 1'b1;
+        end
         core_reset_count = 0;
         beat_pending = 1'b0;
         $display("%s: core_rst_n low at %s, sink at beat %0d, lower %0d, upper %0d sent", test_name, now(),
@@ -727,6 +809,12 @@
         if (core_reset_count == CORE_RESET_CYCLES) begin
           core_rst_n <= 1'b1;
           core_reset_released = 1'b1;
+          if (stop_reset_open) begin
+            stop_clear_ns[stop_reset] = $realtime + RESET_STATUS_CYCLES * core_period_ns +
+                                        RESET_STATUS_PCLK * PCLK_PERIOD_NS;
+            stop_reset_open = 1'b0;
+            stop_reset = -1;
+          end
           release_cycle = core_cycle;
           $display("%s: core_rst_n high at %s, lower beat %0d offered", test_name, now(), record_a_lower);
           sent_lower = record_a_lower;
@@ -768,6 +856,22 @@
         endcase
       end
 
+      if (timed_cycle >= 0 && core_cycle == timed_cycle - 1) begin
+        if (timed_band)
+          limit_upper++;
+        else
+          limit_lower++;
+        burst_band = timed_band;
+        burst_left = 1;
+        timed_watch = 1'b1;
+      end else if (timed_cycle >= 0 && core_cycle == timed_cycle) begin
+        if (timed_band)
+          limit_lower++;
+        else
+          limit_upper++;
+        timed_cycle = -1;
+      end
+
       // AXI4-Stream: no valid beat while the reset is low, the power-up reset included
       if ((core_reset_started && !core_reset_released) || !core_rst_n || source_hold) begin
         s_axis_tvalid <= 1'b0;
@@ -856,8 +960,125 @@
                              expected, mask));
   endtask
 
+  // a stop expects 1 from its set bound to its end, either value around both, 0 elsewhere
+  localparam int EITHER = 2;
+
+  task automatic judge_stopped(input logic [31:0] value, input realtime sampled);
+    int expected;
+    int current;
+    bit zeroed;
+    expected = 0;
+    current = -1;
+    zeroed = 1'b0;
+    for (int k = 0; k < stop_total; k++) begin
+      // presetn in the stop: all of STATUS reads 0 until the next status transfer refills it
+      if (sampled >= stop_apb_reset_ns[k] && sampled < stop_end_ns[k]) begin
+        if (value == 32'h0 && !stop_refilled[k]) begin
+          zeroed = 1'b1;
+          stop_zero_reads[k]++;
+          if (sampled >= stop_refill_ns[k])
+            report_error($sformatf("STATUS sampled at %0.1f ns reads 0, %0.1f ns after presetn, past the next status transfer",
+                                   sampled, sampled - stop_apb_reset_ns[k]));
+        end else begin
+          if (value[STATUS_STOPPED] !== 1'b1)
+            report_error($sformatf("STATUS sampled at %0.1f ns reads %08x after presetn: expected 0 before the next status transfer and STOPPED 1 from it",
+                                   sampled, value));
+          if (!stop_refilled[k])
+            stop_refill_seen_ns[k] = sampled;
+          stop_refilled[k] = 1'b1;
+        end
+      end
+      if (sampled >= stop_set_ns[k] && sampled < stop_end_ns[k]) begin
+        expected = 1;
+        stop_set_reads[k]++;
+      end else if ((sampled > stop_begin_ns[k] && sampled < stop_set_ns[k]) ||
+                   (sampled >= stop_end_ns[k] && sampled < stop_clear_ns[k])) begin
+        expected = EITHER;
+      end else if (sampled >= stop_clear_ns[k]) begin
+        stop_clear_reads[k]++;
+      end
+      if (sampled >= stop_end_ns[k] && value[STATUS_STOPPED] === 1'b0 && stop_first_zero_ns[k] < 0)
+        stop_first_zero_ns[k] = sampled;
+      if (sampled > stop_begin_ns[k] && sampled < stop_end_ns[k])
+        current = k;
+    end
+    status_reads++;
+    status_ones += value[STATUS_STOPPED];
+    if (value[31:STATUS_STOPPED + 1] != 0)
+      report_error($sformatf("STATUS reads %08x, with bits above STOPPED set", value));
+    if (!zeroed && expected != EITHER && value[STATUS_STOPPED] !== expected[0])
+      report_error($sformatf("STATUS sampled at %0.1f ns reads %08x: STOPPED %b, expected %0d", sampled, value,
+                             value[STATUS_STOPPED], expected));
+    if (current >= 0 && value[STATUS_STOPPED] === 1'b1 && stop_first_one_ns[current] < 0)
+      stop_first_one_ns[current] = sampled;
+    if (!zeroed && current >= 0 && value[STATUS_STOPPED] === 1'b0 && stop_first_one_ns[current] >= 0)
+      report_error($sformatf("STATUS sampled at %0.1f ns: STOPPED fell back to 0 during stop %0d", sampled, current));
+    status_last = value;
+  endtask
+
+  // apb_prdata comes from the edge before the one that completes the read
+  always @(posedge pclk) begin
+    pclk_cycle++;
+    if (checks_armed && apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_paddr == ADDR_STATUS)
+      judge_stopped(apb_prdata, status_edge_ns);
+    status_edge_ns = $realtime;
+  end
+
+  // one pclk cycle, or a STATUS read when one is due
+  task automatic pclk_step();
+    logic [31:0] value;
+    if (status_poll_pclk > 0 && presetn === 1'b1 && apb_pready === 1'b1 && pclk_cycle >= next_poll) begin
+      next_poll = pclk_cycle + status_poll_pclk;
+      apb_read(ADDR_STATUS, value);
+    end else begin
+      @(posedge pclk);
+    end
+  endtask
+
   task automatic wait_pclk(input int cycles);
-    repeat (cycles) @(posedge pclk);
+    longint last;
+    last = pclk_cycle + cycles;
+    while (pclk_cycle < last)
+      pclk_step();
+  endtask
+
+  task automatic stop_open();
+    stop_begin_ns[stop_total] = last_beat_ns;
+    stop_set_ns[stop_total] = last_beat_ns + STOP_SET_CYCLES * core_period_ns + STOP_SET_PCLK * PCLK_PERIOD_NS;
+    stop_end_ns[stop_total] = NEVER_NS;
+    stop_clear_ns[stop_total] = NEVER_NS;
+    stop_first_one_ns[stop_total] = -1.0;
+    stop_first_zero_ns[stop_total] = -1.0;
+    stop_set_reads[stop_total] = 0;
+    stop_clear_reads[stop_total] = 0;
+    stop_apb_reset_ns[stop_total] = NEVER_NS;
+    stop_refill_ns[stop_total] = NEVER_NS;
+    stop_refill_seen_ns[stop_total] = -1.0;
+    stop_zero_reads[stop_total] = 0;
+    stop_refilled[stop_total] = 1'b0;
+    stop_total++;
+  endtask
+
+  // reads go on past the clear bound, and a stop without a read on each side of a bound fails
+  task automatic stop_close(input int k, input string what);
+    int waited;
+    waited = 0;
+    while ((stop_clear_ns[k] >= NEVER_NS || $realtime < stop_clear_ns[k]) && waited < 4000) begin
+      pclk_step();
+      waited++;
+    end
+    wait_pclk(STOP_DRAIN_PCLK);
+    if (stop_set_reads[k] == 0 || stop_first_one_ns[k] < 0)
+      report_error($sformatf("stop %0d: no STATUS read from %0.1f ns after the last beat to the %s, so STOPPED went unchecked",
+                             k, stop_set_ns[k] - stop_begin_ns[k], what));
+    else if (stop_clear_reads[k] == 0)
+      report_error($sformatf("stop %0d: no STATUS read after the %s's bound, so the return of STOPPED went unchecked", k,
+                             what));
+    else
+      $display("%s: STOPPED first read 1 %0.1f ns after the last beat (1 required from %0.1f ns), first read 0 %0.1f ns after the %s (0 required from %0.1f ns), %0d and %0d reads past those bounds",
+               test_name, stop_first_one_ns[k] - stop_begin_ns[k], stop_set_ns[k] - stop_begin_ns[k],
+               stop_first_zero_ns[k] - stop_end_ns[k], what, stop_clear_ns[k] - stop_end_ns[k], stop_set_reads[k],
+               stop_clear_reads[k]);
   endtask
 
   // register model
@@ -1035,7 +1256,7 @@
                                limit_lower, limit_upper, sent_lower, sent_upper));
         finish_run();
       end
-      @(posedge pclk);
+      pclk_step();
     end
   endtask
 
@@ -1117,7 +1338,7 @@
     int waited;
     trigger = record_a_outputs / 2 + 21;
     while (sink_index < trigger)
-      @(posedge pclk);
+      pclk_step();
     poll_latency("before core reset", 4000);
     apb_read(ADDR_PAIR_COUNT, pairs_before);
     core_reset_request = 1'b1;
@@ -1149,7 +1370,7 @@
     logic [31:0] value;
     trigger = output_total / 3 + 17;
     while (sink_index < trigger)
-      @(posedge pclk);
+      pclk_step();
     poll_latency("before apb reset", 4000);
     apb_read(ADDR_PAIR_COUNT, pairs_before);
 
@@ -1354,6 +1575,9 @@
       if (int'(key[31:16]) != tag)
         continue;
       apb_read(key[11:0], value);
+      // the model has no STOPPED, which judge_stopped checks on its own timing
+      if (key[11:0] == ADDR_STATUS)
+        value[STATUS_STOPPED] = 1'b0;
       any_left = 1'b0;
       for (int a = 0; a < choice_total; a++)
         any_left |= choice_status[a];
@@ -1737,7 +1961,7 @@
   // The source runs one band ahead to a stop point at which that band holds 127 samples and the
   // other lacks one sample of the next window, then offers the other band's next beat. The
   // stream must stand still, with the blocks of the pairs started before it out, until the
-  // record start or the core reset of the event.
+  // record start, the core reset or the offset write of the event.
   task automatic lead_stall(input int index, input int kind);
     logic [95:0] item;
     int lead;
@@ -1749,20 +1973,24 @@
     longint slots;
     int waited;
     int errors_before;
+    int stop;
     item = event_list[index];
     errors_before = error_count;
     pairs = int'(item[95:80]);
-    beats = int'(item[31:0]);
+    beats = kind == KIND_LEAD_OFFSET ? pairs * BLOCK_LENGTH : int'(item[31:0]);
     set_stop(index);
     lead = (limit_lower - base_lower) - (limit_upper - base_upper);
     leading = lead > 0 ? "lower" : "upper";
     source_lead = lead > 0 ? lead : -lead;
     wait_source_idle(index);
+    stop = stop_total;
+    stop_open();
+    status_poll_pclk = 1;
     source_lead = SOURCE_LEAD_LIMIT;
     wait_pair_count(index, pairs);
     waited = 0;
     while (sink_index < beats && waited < 4000) begin
-      @(posedge pclk);
+      pclk_step();
       waited++;
     end
 
@@ -1803,23 +2031,258 @@
     if (error_count == errors_before)
       $display("%s: %s band %0d samples ahead stopped the stream at PAIR_COUNT %0d after %0d beats out, s_axis_tready low from the second edge after the last beat, BUBBLE_COUNT up %0d in %0d slot times, then a %0s",
                test_name, leading, lead > 0 ? lead : -lead, pairs, beats, bubbles[1] - bubbles[0], slots,
-               kind == KIND_LEAD_RECORD ? "record start" : "core reset");
+               kind == KIND_LEAD_RECORD ? "record start" : kind == KIND_LEAD_CORE_RESET ? "core reset" :
+               kind == KIND_LEAD_APB_RESET ? "record start after presetn" : "write of the offset");
+
+    if (kind == KIND_LEAD_APB_RESET)
+      stop_apb_reset(index, stop);
 
     // the waiting beat becomes sample 0 of its band in the new record
-    if (kind == KIND_LEAD_RECORD) begin
+    if (kind == KIND_LEAD_RECORD || kind == KIND_LEAD_APB_RESET) begin
       set_stop(index);
+      stop_rise_span = READY_AFTER_SLOT;
+      stop_rise = stop;
       apb_write(ADDR_CONTROL, record_control(), 1'b0);
       record_bookkeeping();
       wait_pending_clear(index, 4000);
+      // the transfer that shows the record start finished was loaded after the emptying slot start
+      if (status_last[STATUS_RECORD_PENDING] === 1'b0 && status_last[STATUS_STOPPED] !== 1'b0)
+        report_error($sformatf("event %0d: STATUS %08x shows the record start finished and STOPPED still 1", index,
+                               status_last));
+      stop_close(stop, "record start");
       wait_active_config($sformatf("event %0d", index), 4000);
-    end else begin
+    end else if (kind == KIND_LEAD_CORE_RESET) begin
       sink_limit = record_a_outputs;
       source_hold = 1'b1;
+      stop_reset = stop;
       core_reset_request = 1'b1;
       wait (core_reset_released);
       source_hold = 1'b0;
+      stop_close(stop, "core reset");
       wait_active_config($sformatf("event %0d", index), 4000);
+    end else begin
+      // the pair starts within a slot before the read that frees entries raises s_axis_tready
+      stop_rise_span = SLOT_CYCLES;
+      stop_rise = stop;
+      apb_write(item[43:32], item[31:0], 1'b0);
+      shadow_write(item[43:32], item[31:0]);
+      stop_close(stop, "offset write");
+      wait_active_config($sformatf("event %0d", index), 4000);
+    end
+    status_poll_pclk = STATUS_POLL_PCLK;
+  endtask
+
+  // lead_apb_reset: presetn inside the stop. Every status register reads 0 from the reset
+  // until the next status transfer, which shows STOPPED at 1 again, because the offsets of 0
+  // that the reset sends cannot complete the lagging window. The configuration is then
+  // written again, and the record start of the event ends the stop.
+  // The register file works again from the fourth pclk edge after presetn rises, and the
+  // next status transfer then takes at most the round that the end of a stop allows.
+  localparam int APB_RESET_DOMAIN_PCLK = 4;
+
+  task automatic stop_apb_reset(input int index, input int stop);
+    logic [11:0] addresses [6];
+    logic [31:0] kept [6];
+    logic [31:0] defaults [6];
+    logic [11:0] reads [5];
+    logic [31:0] kept_active;
+    logic [31:0] pairs;
+    logic [31:0] value;
+    realtime rise_ns;
+    bit live;
+    bit refilled;
+    int zeros;
+    string first_live;
+    addresses = '{ADDR_CONTROL, ADDR_OFFSET_LOWER, ADDR_OFFSET_UPPER, ADDR_ACCUM_LENGTH, ADDR_POWER_THRESHOLD,
+                  ADDR_CROSS_THRESHOLD};
+    kept = '{shadow_control, shadow_offset_lower, shadow_offset_upper, shadow_accum_length, shadow_power_threshold,
+             shadow_cross_threshold};
+    kept_active = shadow_active_config();
+    apb_read(ADDR_PAIR_COUNT, pairs);
+    lead_ready_cycles = 0;
+    lead_valid_cycles = 0;
+    lead_watch = 1'b1;
+
+    stop_apb_reset_ns[stop] = $realtime;
+    pulse_presetn();
+    rise_ns = $realtime;
+    stop_refill_ns[stop] = rise_ns + (APB_RESET_DOMAIN_PCLK + STOP_CLEAR_PCLK) * PCLK_PERIOD_NS +
+                           STOP_CLEAR_CYCLES * core_period_ns;
+    defaults = '{shadow_control, shadow_offset_lower, shadow_offset_upper, shadow_accum_length,
+                 shadow_power_threshold, shadow_cross_threshold};
+    $display("%s: presetn low at %0.1f ns and high at %0.1f ns, during the stop", test_name, stop_apb_reset_ns[stop],
+             rise_ns);
+
+    // an access in the first cycle after the reset, then the other status registers, which
+    // come from one transfer with STATUS
+    apb_read(ADDR_STATUS, value);
+    if (value !== 32'h0)
+      report_error($sformatf("event %0d: first read after presetn: STATUS %08x, expected 0 until the next status transfer",
+                             index, value));
+    refilled = 1'b0;
+    zeros = value == 32'h0;
+    first_live = "none of them";
+    reads = '{ADDR_PAIR_COUNT, ADDR_LATENCY, ADDR_ACTIVE_CONFIG, ADDR_BUBBLE_COUNT, ADDR_STATUS};
+    foreach (reads[i]) begin
+      apb_read(reads[i], value);
+      case (reads[i])
+        ADDR_PAIR_COUNT: live = value == pairs;
+        ADDR_LATENCY: live = int'(value) == latency_seen;
+        ADDR_ACTIVE_CONFIG: live = (value & 32'h11FF_1F1F) == kept_active ||
+                                   (value & 32'h11FF_1F1F) == shadow_active_config();
+        ADDR_BUBBLE_COUNT: live = value != 0;
+        default: live = value[STATUS_STOPPED] === 1'b1;
+      endcase
+      if (value == 32'h0 && refilled)
+        report_error($sformatf("event %0d: register %03x reads 0 after presetn, although an earlier read showed the next status transfer",
+                               index, reads[i]));
+      else if (value != 32'h0 && !live)
+        report_error($sformatf("event %0d: register %03x reads %08x after presetn, neither 0 nor the core's value", index,
+                               reads[i], value));
+      if (value != 32'h0 && !refilled)
+        first_live = $sformatf("register %03x at %0.1f ns", reads[i], $realtime - rise_ns);
+      zeros += value == 32'h0;
+      refilled |= value != 32'h0;
+    end
+    while ($realtime < stop_refill_ns[stop] + 3 * PCLK_PERIOD_NS)
+      pclk_step();
+
+    // the core applies the defaults at a slot start, and the stream stays stopped
+    wait_active_config($sformatf("event %0d, defaults after presetn", index), 4000);
+    wait_pclk(STOP_DRAIN_PCLK);
+    apb_read(ADDR_PAIR_COUNT, value);
+    if (value != pairs)
+      report_error($sformatf("event %0d: PAIR_COUNT %0d with the offsets of 0 applied, %0d before presetn", index, value,
+                             pairs));
+
+    // written again, as after any reset of the register file alone
+    foreach (addresses[i]) begin
+      if (kept[i] != defaults[i]) begin
+        apb_write(addresses[i], kept[i], 1'b0);
+        shadow_write(addresses[i], kept[i]);
+      end
     end
+    wait_active_config($sformatf("event %0d, configuration written again", index), 4000);
+    wait_pclk(STOP_DRAIN_PCLK);
+    apb_read(ADDR_PAIR_COUNT, value);
+    if (value != pairs)
+      report_error($sformatf("event %0d: PAIR_COUNT %0d with the configuration written again, %0d before presetn", index,
+                             value, pairs));
+    lead_watch = 1'b0;
+
+    if (lead_ready_cycles != 0 || !beat_pending)
+      report_error($sformatf("event %0d: s_axis_tready high in %0d cycles after presetn", index, lead_ready_cycles));
+    if (lead_valid_cycles != 0)
+      report_error($sformatf("event %0d: m_axis_tvalid high in %0d cycles after presetn", index, lead_valid_cycles));
+    if (stop_zero_reads[stop] == 0)
+      report_error($sformatf("event %0d: no STATUS read of 0 after presetn, so the reset of the status registers went unchecked",
+                             index));
+    else if (!stop_refilled[stop])
+      report_error($sformatf("event %0d: STATUS never showed the next status transfer after presetn", index));
+    else
+      $display("%s: after presetn %0d of 6 status reads 0, the first with the core's value %0s, STOPPED 1 again %0.1f ns after presetn rose (1 required from %0.1f ns), PAIR_COUNT %0d with the defaults applied and with the configuration written again",
+               test_name, zeros, first_live, stop_refill_seen_ns[stop] - rise_ns, stop_refill_ns[stop] - rise_ns,
+               pairs);
+  endtask
+
+  // lead_no_stop: the source waits with one band ahead by 32 samples plus the other band's
+  // offset, its buffer two entries short of full, then sends the leading band's next beat at
+  // a chosen cycle and the beat that completes the other band's window at the edge after. Three
+  // cycles ahead of a slot start, that slot start sees a full buffer and a bubble, and the pair
+  // follows at the next one. Five cycles ahead, the pair starts at once, and the two outputs
+  // 126 cycles apart against their first beats show where the slot starts fell.
+  task automatic lead_pass(input int index);
+    logic [95:0] item;
+    int lead;
+    int pairs;
+    int phase;
+    int waited;
+    bit leading;
+    longint slot_start;
+    longint planned;
+    longint refused_before;
+    longint span;
+    item = event_list[index];
+    pairs = int'(item[95:80]);
+    phase = int'(item[43:32]);
+    set_stop(index);
+    lead = (limit_lower - base_lower) - (limit_upper - base_upper);
+    leading = lead < 0;
+    source_lead = (lead > 0 ? lead : -lead) + 1;
+    if (phase != PASS_HIT_PHASE && phase != PASS_EARLY_PHASE)
+      report_error($sformatf("event %0d: phase %0d is neither %0d nor %0d", index, phase, PASS_HIT_PHASE,
+                             PASS_EARLY_PHASE));
+    wait_source_idle(index);
+    wait_pair_count(index, pairs);
+    status_poll_pclk = 1;
+
+    // the source holds the lead, so s_axis_tready must stay high
+    refused_before = tready_low_cycles;
+    wait_pclk(LEAD_IDLE_PCLK);
+    if (tready_low_cycles != refused_before)
+      report_error($sformatf("event %0d: s_axis_tready low in %0d cycles while the source waited %0d samples ahead",
+                             index, tready_low_cycles - refused_before, lead > 0 ? lead : -lead));
+
+    // slot starts lie READY_AFTER_SLOT edges before the first s_axis_tready, every SLOT_CYCLES
+    slot_start = first_ready_cycle - READY_AFTER_SLOT;
+    slot_start += SLOT_CYCLES * ((core_cycle + 32 - slot_start) / SLOT_CYCLES + 1);
+    planned = slot_start - phase;
+    timed_band = leading;
+    timed_lead_cycle = -1;
+    timed_lag_cycle = -1;
+    timed_cycle = planned;
+    waited = 0;
+    while (timed_lag_cycle < 0 && waited < 200) begin
+      pclk_step();
+      waited++;
+    end
+    timed_watch = 1'b0;
+    if (timed_lead_cycle != planned || timed_lag_cycle != planned + 1)
+      report_error($sformatf("case not exercised: event %0d beats taken at cycles %0d and %0d, planned %0d and %0d",
+                             index, timed_lead_cycle, timed_lag_cycle, planned, planned + 1));
+
+    // STATUS alone through two slot starts and a status transfer
+    wait_pclk(PASS_WATCH_PCLK);
+    wait_pair_count(index, pairs + 1);
+    waited = 0;
+    while (sink_index < (pairs + 1) * BLOCK_LENGTH && waited < 4000) begin
+      pclk_step();
+      waited++;
+    end
+    span = tlast_cycle[pairs] - planned;
+    pass_span[leading][phase == PASS_HIT_PHASE] = span;
+    $display("%s: %0s band %0d samples ahead, then %0d with the beats %0d cycles before a slot start, pair %0d out %0d cycles after the first beat",
+             test_name, leading ? "upper" : "lower", lead > 0 ? lead : -lead, (lead > 0 ? lead : -lead) + 1, phase,
+             pairs, span);
+    if (phase == PASS_EARLY_PHASE) begin
+      if (pass_span[leading][1] - pass_span[leading][0] != PASS_SPAN_STEP)
+        report_error($sformatf("case not exercised: outputs %0d and %0d cycles after beats planned %0d and %0d cycles before a slot start, so no slot start fell between a full buffer and the window's last sample",
+                               pass_span[leading][1], pass_span[leading][0], PASS_HIT_PHASE, PASS_EARLY_PHASE));
+      else
+        pass_episodes++;
+    end
+    source_lead = SOURCE_LEAD_LIMIT;
+    status_poll_pclk = STATUS_POLL_PCLK;
+  endtask
+
+  task automatic stopped_checks();
+    int stops;
+    int passes;
+    stops = 0;
+    passes = 0;
+    for (int k = 0; k < event_total; k++) begin
+      stops += int'(event_list[k][47:44]) inside {KIND_LEAD_RECORD, KIND_LEAD_CORE_RESET, KIND_LEAD_OFFSET,
+                                                              KIND_LEAD_APB_RESET};
+      passes += int'(event_list[k][47:44]) == KIND_LEAD_PASS && int'(event_list[k][43:32]) == PASS_EARLY_PHASE;
+    end
+    if (status_reads == 0)
+      report_error("STATUS was never read, so STOPPED went unchecked");
+    if (stop_total != stops)
+      report_error($sformatf("%0d stops judged, the case has %0d", stop_total, stops));
+    if (pass_episodes != passes)
+      report_error($sformatf("case not exercised: %0d of %0d pairs of lead episodes passed", pass_episodes, passes));
+    $display("%s: %0d STATUS reads judged, STOPPED 1 in %0d, over %0d stops and %0d pairs of lead episodes", test_name,
+             status_reads, status_ones, stop_total, pass_episodes);
   endtask
 
   task automatic play_interface_event(input int index);
@@ -1835,7 +2298,8 @@
       KIND_RECORD_APB_RESET_LATE: record_apb_reset_late(index);
       KIND_RECORD_CORE_RESET: record_core_reset(index);
       KIND_REJECTED_WRITE: rejected_write(index);
-      KIND_LEAD_RECORD, KIND_LEAD_CORE_RESET: lead_stall(index, kind);
+      KIND_LEAD_RECORD, KIND_LEAD_CORE_RESET, KIND_LEAD_OFFSET, KIND_LEAD_APB_RESET: lead_stall(index, kind);
+      KIND_LEAD_PASS: lead_pass(index);
       default: report_error($sformatf("event %0d: unknown kind %0d", index, kind));
     endcase
     if (kind != KIND_WRITE)
@@ -1871,7 +2335,7 @@
     for (int h = 0; h < hold_total; h++) begin
       block = hold_blocks[h];
       while (!hold_active || hold_next != h)
-        @(posedge pclk);
+        pclk_step();
       wait_pclk(HOLD_SETTLE_PCLK);
       ready_before = hold_ready_cycles;
       hold_frozen = 1'b1;
@@ -1938,7 +2402,7 @@
     wait_source_idle(event_total);
     wait_pair_count(event_total, swap_pair + 1);
     while (sink_index < sink_limit)
-      @(posedge pclk);
+      pclk_step();
     wait_pclk(500);
 
     read_latency("after the core reset", 1'b1);
@@ -2025,14 +2489,14 @@
       apb_reset_sequence();
 
     while (sink_index < 1)
-      @(posedge pclk);
+      pclk_step();
     if (latency_seen < 0)
       poll_latency("first output", 4000);
     if (hold_run)
       hold_checks();
     wait_source_idle(event_total);
     while (sink_index < sink_limit)
-      @(posedge pclk);
+      pclk_step();
 
     // drain, so extra beats show and the last fit settles
     wait_pclk(500);
@@ -2041,6 +2505,7 @@
       outcome_checks();
     if (cancel_run)
       cancel_check();
+    stopped_checks();
     finish_run();
   end
 
