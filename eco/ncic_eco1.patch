diff -ruN a/rtl/ncic.sv b/rtl/ncic.sv
--- a/rtl/ncic.sv	2026-12-23 22:09:30.532355749 +0000
+++ b/rtl/ncic.sv	2026-12-23 22:09:30.703506985 +0000
@@ -167,6 +167,8 @@
   logic        subtract_write;
   logic [10:0] subtract_write_chip;
   logic [63:0] subtract_write_data;
+  logic        subtract_write_saturated;
+  logic        subtract_saturated;
 
   logic        out_valid;
   logic [31:0] out_data;
@@ -289,6 +291,7 @@
     .marker_misplaced(marker_misplaced),
     .right_span_missing(right_span_missing),
     .sample_overflow(sample_overflow),
+    .subtract_saturated(subtract_saturated),
     .commit_activated(commit_activated)
   );
 
@@ -447,9 +450,12 @@
     .result_q(result_q),
     .write_request(subtract_write),
     .write_chip(subtract_write_chip),
-    .write_data(subtract_write_data)
+    .write_data(subtract_write_data),
+    .write_saturated(subtract_write_saturated)
   );
 
+  assign subtract_saturated = subtract_write && subtract_write_saturated;
+
   // Scrambling codes
   ncic_scrambler u_scrambler (
     .clk(clk),
diff -ruN a/rtl/ncic_registers.sv b/rtl/ncic_registers.sv
--- a/rtl/ncic_registers.sv	2026-12-23 22:09:30.533421618 +0000
+++ b/rtl/ncic_registers.sv	2026-12-23 22:09:38.084072800 +0000
@@ -28,6 +28,7 @@
   input  logic        marker_misplaced,
   input  logic        right_span_missing,
   input  logic        sample_overflow,
+  input  logic        subtract_saturated,
   output logic        commit_activated
 );
 
@@ -38,6 +39,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_SLOT = 8'h03;
   localparam logic [7:0] ADDRESS_DROPPED = 8'h04;
+  localparam logic [7:0] ADDRESS_SATURATED = 8'h05;
   localparam logic [7:0] ADDRESS_SHADOW = 8'h10;
   localparam logic [7:0] ADDRESS_ACTIVE = 8'h20;
 
@@ -212,15 +214,17 @@
 
   // Status and counters
 
-  logic [10:1] status_q;
-  logic [10:1] status_events;
-  logic [10:1] status_clear;
+  logic [11:1] status_q;
+  logic [11:1] status_events;
+  logic [11:1] status_clear;
   logic [15:0] dropped_count_q;
   logic [15:0] aborted_count_q;
+  logic [15:0] saturated_count_q;
 
-  assign status_events = {sample_overflow, commit_write & pending_held, right_span_missing, marker_misplaced,
-                          marker_missing, window_aborted, window_dropped, tap_set_error, stale_taps, no_taps};
-  assign status_clear = (perform_write && access_address == ADDRESS_STATUS) ? access_write_data[10:1] : '0;
+  assign status_events = {subtract_saturated, sample_overflow, commit_write & pending_held, right_span_missing,
+                          marker_misplaced, marker_missing, window_aborted, window_dropped, tap_set_error, stale_taps,
+                          no_taps};
+  assign status_clear = (perform_write && access_address == ADDRESS_STATUS) ? access_write_data[11:1] : '0;
 
   // let an event win over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
@@ -228,6 +232,7 @@
       status_q <= '0;
       dropped_count_q <= '0;
       aborted_count_q <= '0;
+      saturated_count_q <= '0;
     end else begin
       status_q <= status_events | (status_q & ~status_clear);
       if (window_dropped && dropped_count_q != '1) begin
@@ -236,6 +241,9 @@
       if (window_aborted && aborted_count_q != '1) begin
         aborted_count_q <= aborted_count_q + 16'd1;
       end
+      if (subtract_saturated && saturated_count_q != '1) begin
+        saturated_count_q <= saturated_count_q + 16'd1;
+      end
     end
   end
 
@@ -266,9 +274,10 @@
     read_value = '0;
     case (access_address)
       ADDRESS_ID: read_value = IDENTIFICATION;
-      ADDRESS_STATUS: read_value = {21'd0, status_q, pending_valid_q};
+      ADDRESS_STATUS: read_value = {20'd0, status_q, pending_valid_q};
       ADDRESS_SLOT: read_value = {20'd0, commit_slot_q, 1'b0, processing_window, processing_slot};
       ADDRESS_DROPPED: read_value = {aborted_count_q, dropped_count_q};
+      ADDRESS_SATURATED: read_value = {16'd0, saturated_count_q};
       default: begin
         if (access_address[7:4] == ADDRESS_SHADOW[7:4]) begin
           read_value = set_field(shadow_neighbors_q, shadow_q, access_address[3:0]);
diff -ruN a/rtl/ncic_subtractor.sv b/rtl/ncic_subtractor.sv
--- a/rtl/ncic_subtractor.sv	2026-12-23 22:09:30.534228702 +0000
+++ b/rtl/ncic_subtractor.sv	2026-12-23 22:09:30.703275180 +0000
@@ -19,7 +19,8 @@
 
   output logic        write_request,
   output logic [10:0] write_chip,
-  output logic [63:0] write_data
+  output logic [63:0] write_data,
+  output logic        write_saturated
 );
 
   localparam int DEPTH = 6;
@@ -49,6 +50,13 @@
     return difference[15:0];
   endfunction
 
+  // Tell whether sat16 limits that difference
+  function automatic logic limited(input logic [15:0] sample, input logic [22:0] reconvolved);
+    logic signed [23:0] difference;
+    difference = 24'($signed(sample)) - 24'($signed(reconvolved));
+    return difference > 24'sd32767 || difference < -24'sd32768;
+  endfunction
+
   // Queue serving words
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
     logic        store_clk;
@@ -141,6 +149,8 @@
     write_chip <= next_chip;
     write_data <= {subtract(word_next[63:48], result_q), subtract(word_next[47:32], result_i),
                    subtract(word_next[31:16], first_q), subtract(word_next[15:0], first_i)};
+    write_saturated <= limited(word_next[63:48], result_q) || limited(word_next[47:32], result_i)
+                    || limited(word_next[31:16], first_q) || limited(word_next[15:0], first_i);
   end
 
 endmodule
