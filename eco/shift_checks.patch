Shift mode: the design's functional assertions stop while scan_en is high
and start again only after the next main reset of the minimum length. scan_en opens
the test enables of the clock gates, so registers load on edges on which
their valid bits say they hold. Applies first, to the locked RTL, in every
release; eco/shift_checks_streams.patch does the same for the stream units.
diff -ruN a/rtl/part/dfu_part.sv b/rtl/part/dfu_part.sv
--- a/rtl/part/dfu_part.sv
+++ b/rtl/part/dfu_part.sv
@@ -99,6 +99,7 @@
   dfu_part_schedule u_schedule (
     .clk(clk),
     .rst_n(local_rst_n),
+    .scan_en(scan_en),
     .in_valid(in_valid),
     .in_row_end(in_row_end),
     .in_frame_end(in_frame_end),
@@ -180,6 +181,7 @@
     dfu_part_window u_window (
       .clk(clk),
       .rst_n(local_rst_n),
+      .scan_en(scan_en),
       .splat_read_request(splat_read_request),
       .splat_read_macro(splat_read_macro),
       .splat_read_address(splat_read_address),
@@ -355,6 +357,7 @@
   dfu_part_egress u_egress (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .cell_ready(cell_ready),
     .cell_valid(cell_valid),
     .cell_data(cell_data),
diff -ruN a/rtl/part/dfu_part_egress.sv b/rtl/part/dfu_part_egress.sv
--- a/rtl/part/dfu_part_egress.sv
+++ b/rtl/part/dfu_part_egress.sv
@@ -2,6 +2,7 @@
 module dfu_part_egress (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic cell_ready,
   output logic cell_valid,
@@ -40,19 +41,29 @@
   // ASSERTIONS
   // The checks start after a reset of at least the minimum 8 cycles. From a random start the
   // reset pipeline in front of the partition can show a few random cycles of either level first.
+  // A shift leaves every register arbitrary, so the checks stop while scan_en is high and wait
+  // for the next such reset after it.
   logic [7:0] reset_history;
+  logic reset_armed;
   logic reset_seen;
 
   initial reset_history = '0;
-  initial reset_seen = 1'b0;
+  initial reset_armed = 1'b0;
 
   always @(posedge clk) begin
-    reset_history <= {reset_history[6:0], !rst_n};
-    if (&reset_history) begin
-      reset_seen <= 1'b1;
+    if (scan_en) begin
+      reset_history <= '0;
+      reset_armed <= 1'b0;
+    end else begin
+      reset_history <= {reset_history[6:0], !rst_n};
+      if (&reset_history) begin
+        reset_armed <= 1'b1;
+      end
     end
   end
 
+  assign reset_seen = reset_armed && !scan_en;
+
   // One request outstanding at a time
   a_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     request |-> !waiting)
diff -ruN a/rtl/part/dfu_part_rmw.sv b/rtl/part/dfu_part_rmw.sv
--- a/rtl/part/dfu_part_rmw.sv
+++ b/rtl/part/dfu_part_rmw.sv
@@ -173,19 +173,29 @@
   // ASSERTIONS
   // The checks start after a reset of at least the minimum 8 cycles. From a random start the
   // reset pipeline in front of the partition can show a few random cycles of either level first.
+  // A shift leaves every register arbitrary, so the checks stop while scan_en is high and wait
+  // for the next such reset after it.
   logic [7:0] reset_history;
+  logic reset_armed;
   logic reset_seen;
 
   initial reset_history = '0;
-  initial reset_seen = 1'b0;
+  initial reset_armed = 1'b0;
 
   always @(posedge clk) begin
-    reset_history <= {reset_history[6:0], !rst_n};
-    if (&reset_history) begin
-      reset_seen <= 1'b1;
+    if (scan_en) begin
+      reset_history <= '0;
+      reset_armed <= 1'b0;
+    end else begin
+      reset_history <= {reset_history[6:0], !rst_n};
+      if (&reset_history) begin
+        reset_armed <= 1'b1;
+      end
     end
   end
 
+  assign reset_seen = reset_armed && !scan_en;
+
   // Pixel written three cycles after it enters the partition
   a_write_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     $past(touch, 2) |-> write_request && {write_macro, write_address} == $past({read_macro, read_address}, 2))
diff -ruN a/rtl/part/dfu_part_schedule.sv b/rtl/part/dfu_part_schedule.sv
--- a/rtl/part/dfu_part_schedule.sv
+++ b/rtl/part/dfu_part_schedule.sv
@@ -4,6 +4,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic in_valid,
   input  logic in_row_end,
@@ -138,19 +139,29 @@
   // ASSERTIONS
   // The checks start after a reset of at least the minimum 8 cycles. From a random start the
   // reset pipeline in front of the partition can show a few random cycles of either level first.
+  // A shift leaves every register arbitrary, so the checks stop while scan_en is high and wait
+  // for the next such reset after it.
   logic [7:0] reset_history;
+  logic reset_armed;
   logic reset_seen;
 
   initial reset_history = '0;
-  initial reset_seen = 1'b0;
+  initial reset_armed = 1'b0;
 
   always @(posedge clk) begin
-    reset_history <= {reset_history[6:0], !rst_n};
-    if (&reset_history) begin
-      reset_seen <= 1'b1;
+    if (scan_en) begin
+      reset_history <= '0;
+      reset_armed <= 1'b0;
+    end else begin
+      reset_history <= {reset_history[6:0], !rst_n};
+      if (&reset_history) begin
+        reset_armed <= 1'b1;
+      end
     end
   end
 
+  assign reset_seen = reset_armed && !scan_en;
+
   // Frame end only on a row end
   a_frame_end_on_row_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     in_valid && in_frame_end |-> in_row_end)
diff -ruN a/rtl/part/dfu_part_window.sv b/rtl/part/dfu_part_window.sv
--- a/rtl/part/dfu_part_window.sv
+++ b/rtl/part/dfu_part_window.sv
@@ -4,6 +4,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic splat_read_request,
   input  logic [1:0] splat_read_macro,
@@ -91,19 +92,29 @@
   // ASSERTIONS
   // The checks start after a reset of at least the minimum 8 cycles. From a random start the
   // reset pipeline in front of the partition can show a few random cycles of either level first.
+  // A shift leaves every register arbitrary, so the checks stop while scan_en is high and wait
+  // for the next such reset after it.
   logic [7:0] reset_history;
+  logic reset_armed;
   logic reset_seen;
 
   initial reset_history = '0;
-  initial reset_seen = 1'b0;
+  initial reset_armed = 1'b0;
 
   always @(posedge clk) begin
-    reset_history <= {reset_history[6:0], !rst_n};
-    if (&reset_history) begin
-      reset_seen <= 1'b1;
+    if (scan_en) begin
+      reset_history <= '0;
+      reset_armed <= 1'b0;
+    end else begin
+      reset_history <= {reset_history[6:0], !rst_n};
+      if (&reset_history) begin
+        reset_armed <= 1'b1;
+      end
     end
   end
 
+  assign reset_seen = reset_armed && !scan_en;
+
   // Splat never waits for a clear
   a_splat_write_wins: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     splat_write_request |-> ram_write_enable[splat_write_macro]
diff -ruN a/rtl/top/dfu_frame_queue.sv b/rtl/top/dfu_frame_queue.sv
--- a/rtl/top/dfu_frame_queue.sv
+++ b/rtl/top/dfu_frame_queue.sv
@@ -54,19 +54,29 @@
   // CHECKS
   // The checks start after a reset of at least the minimum 8 cycles. From a random start the
   // reset synchronizer can show a few random cycles of either level first.
+  // A shift leaves every register arbitrary, so the checks stop while scan_en is high and wait
+  // for the next such reset after it.
   logic [7:0] reset_history;
+  logic reset_armed;
   logic reset_seen;
 
   initial reset_history = '0;
-  initial reset_seen = 1'b0;
+  initial reset_armed = 1'b0;
 
   always @(posedge clk) begin
-    reset_history <= {reset_history[6:0], !rst_n};
-    if (&reset_history) begin
-      reset_seen <= 1'b1;
+    if (scan_en) begin
+      reset_history <= '0;
+      reset_armed <= 1'b0;
+    end else begin
+      reset_history <= {reset_history[6:0], !rst_n};
+      if (&reset_history) begin
+        reset_armed <= 1'b1;
+      end
     end
   end
 
+  assign reset_seen = reset_armed && !scan_en;
+
   overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     frame_push && !frame_release |-> queue_count != 3'(QUEUE_DEPTH));
   underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
