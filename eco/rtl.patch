diff -ruN a/rtl/sbst_apb_registers.sv b/rtl/sbst_apb_registers.sv
--- a/rtl/sbst_apb_registers.sv
+++ b/rtl/sbst_apb_registers.sv
@@ -11,7 +11,7 @@
     output logic         apb_pready,
     output logic         apb_pslverr,
     output logic [84:0]  config_fields,
-    input  logic [264:0] status_bundle,
+    input  logic [265:0] status_bundle,
     input  logic         status_update
 );
 
@@ -70,6 +70,7 @@
     logic          status_latency_valid;
     logic          status_record_done;
     logic          status_record_busy;
+    logic          status_stopped;
 
     assign status_pair_count = status_bundle[31:0];
     assign status_bubble_count = status_bundle[63:32];
@@ -85,6 +86,7 @@
     assign status_latency_valid = status_bundle[262];
     assign status_record_done = status_bundle[263];
     assign status_record_busy = status_bundle[264];
+    assign status_stopped = status_bundle[265];
 
     // error and read data are decided in the setup phase, so that both leave registers
     // in the access phase without a wait state
@@ -109,7 +111,7 @@
             ADDRESS_ACCUM_LENGTH: read_value = {23'd0, accum_length};
             ADDRESS_POWER_THRESHOLD: read_value = power_threshold;
             ADDRESS_CROSS_THRESHOLD: read_value = cross_threshold;
-            ADDRESS_STATUS: read_value = {28'd0, status_latency_valid, record_state != RECORD_IDLE, status_fit_rejected, status_taps_valid};
+            ADDRESS_STATUS: read_value = {27'd0, status_stopped, status_latency_valid, record_state != RECORD_IDLE, status_fit_rejected, status_taps_valid};
             ADDRESS_FIT_COUNT: read_value = status_fit_count;
             ADDRESS_LATENCY: read_value = {16'd0, status_latency};
             ADDRESS_PAIR_COUNT: read_value = status_pair_count;
diff -ruN a/rtl/sbst_control.sv b/rtl/sbst_control.sv
--- a/rtl/sbst_control.sv
+++ b/rtl/sbst_control.sv
@@ -15,6 +15,10 @@
     output logic                         accept_enable,
     input  logic                         lower_window_ready,
     input  logic                         upper_window_ready,
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  logic [7:0]                   lower_free_count,
+    input  logic [7:0]                   upper_free_count,
+    /* verilator lint_on UNUSEDSIGNAL */
     output logic [4:0]                   lower_offset,
     output logic [4:0]                   upper_offset,
     output logic                         lower_read_start,
@@ -37,7 +41,8 @@
     output logic                         latency_valid,
     output logic [19:0]                  active_config,
     output logic                         record_pending,
-    output logic                         record_done
+    output logic                         record_done,
+    output logic                         stream_stopped
 );
 
     localparam logic [6:0] SLOT_LAST = 7'd127;
@@ -70,6 +75,10 @@
     logic [2:0]  record_age;
     logic        record_armed;
 
+    logic        buffer_full;
+    logic        stop_now;
+    logic        stop_seen;
+
     logic        latency_counting;
     logic [15:0] latency_count;
 
@@ -265,6 +274,22 @@
         end
     end
 
+    // stream stopped by a lead beyond the source rule
+    // a bubble next to a full buffer must be seen at two slot starts in a row, because a
+    // beat still in flight at the first can complete the lagging window.
+    assign buffer_full = (lower_free_count[7:1] == 7'd0) | (upper_free_count[7:1] == 7'd0);
+    assign stop_now = ~both_ready & ~empty_now & buffer_full;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            stop_seen <= 1'b0;
+            stream_stopped <= 1'b0;
+        end else if (advance & slot_last) begin
+            stop_seen <= stop_now;
+            stream_stopped <= stop_seen & stop_now;
+        end
+    end
+
     // zero until the first configuration is applied
     assign active_config = config_applied ? {config_fit_enable, config_accum_length, active_offset_upper, active_offset_lower} : 20'd0;
 
diff -ruN a/rtl/sbst_status_sync.sv b/rtl/sbst_status_sync.sv
--- a/rtl/sbst_status_sync.sv
+++ b/rtl/sbst_status_sync.sv
@@ -1,5 +1,5 @@
 module sbst_status_sync #(
-    parameter int WIDTH = 265,
+    parameter int WIDTH = 266,
     parameter int HOLD_CYCLES = 64
 ) (
     input  logic             clk,
diff -ruN a/rtl/sorong_bst.sv b/rtl/sorong_bst.sv
--- a/rtl/sorong_bst.sv
+++ b/rtl/sorong_bst.sv
@@ -118,13 +118,14 @@
     logic [19:0]  active_config;
     logic         record_pending;
     logic         record_done;
+    logic         stream_stopped;
 
     // bundles
     logic [84:0]  config_fields;
     logic [84:0]  config_bundle;
     logic         config_update;
-    logic [264:0] status_fields;
-    logic [264:0] status_bundle;
+    logic [265:0] status_fields;
+    logic [265:0] status_bundle;
     logic         status_update;
 
     // scan chains are stitched after synthesis
@@ -218,6 +219,8 @@
         .accept_enable(accept_enable),
         .lower_window_ready(lower_window_ready),
         .upper_window_ready(upper_window_ready),
+        .lower_free_count(lower_free_count),
+        .upper_free_count(upper_free_count),
         .lower_offset(lower_offset),
         .upper_offset(upper_offset),
         .lower_read_start(lower_read_start),
@@ -237,7 +240,8 @@
         .latency_valid(latency_valid),
         .active_config(active_config),
         .record_pending(record_pending),
-        .record_done(record_done)
+        .record_done(record_done),
+        .stream_stopped(stream_stopped)
     );
 
     // datapath
@@ -420,10 +424,10 @@
         .config_update(config_update)
     );
 
-    assign status_fields = {record_pending, record_done, latency_valid, fit_rejected, taps_valid, active_config, fit_gain_slope, fit_gain_intercept, fit_beta, fit_alpha, fit_rejected_count, fit_accepted_count, latency, bubble_count, pair_count};
+    assign status_fields = {stream_stopped, record_pending, record_done, latency_valid, fit_rejected, taps_valid, active_config, fit_gain_slope, fit_gain_intercept, fit_beta, fit_alpha, fit_rejected_count, fit_accepted_count, latency, bubble_count, pair_count};
 
     sbst_status_sync #(
-        .WIDTH(265),
+        .WIDTH(266),
         .HOLD_CYCLES(64)
     ) u_status_sync (
         .clk(clk_core),
