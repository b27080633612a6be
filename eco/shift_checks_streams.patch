Shift mode for the stream units' assertions, as eco/shift_checks.patch
does for the rest. Applies right after eco/stream_registers.patch.
diff -ruN a/rtl/top/dfu_back.sv b/rtl/top/dfu_back.sv
--- a/rtl/top/dfu_back.sv
+++ b/rtl/top/dfu_back.sv
@@ -103,6 +103,7 @@
   dfu_depth u_depth (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .s_depth_tvalid(s_depth_tvalid),
     .s_depth_tready(s_depth_tready),
     .s_depth_tdata(s_depth_tdata),
diff -ruN a/rtl/top/dfu_depth.sv b/rtl/top/dfu_depth.sv
--- a/rtl/top/dfu_depth.sv
+++ b/rtl/top/dfu_depth.sv
@@ -8,6 +8,7 @@
 module dfu_depth (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
   input  logic s_depth_tvalid,
   output logic s_depth_tready,
   input  logic [9:0] s_depth_tdata,
@@ -374,19 +375,29 @@
   // never overflows, and a line starts only once the rows it reads are written.
   // The checks start after a reset of at least the minimum 8 cycles. From a
   // random start the reset synchronizer can show a few random cycles first.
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
   a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     beat_valid |-> write_index < 3'(QUEUE_DEPTH))
     else $error("depth input: pixel queue full (%0d) with a pixel to write", queue_count);
diff -ruN a/rtl/top/dfu_splat_in.sv b/rtl/top/dfu_splat_in.sv
--- a/rtl/top/dfu_splat_in.sv
+++ b/rtl/top/dfu_splat_in.sv
@@ -9,6 +9,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic s_splat_tvalid,
   output logic s_splat_tready,
@@ -235,19 +236,29 @@
   // room in the frame queue.
   // The checks start after a reset of at least the minimum 8 cycles. From a
   // random start the reset synchronizer can show a few random cycles first.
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
   logic credit_now;
 
   always_comb begin
diff -ruN a/rtl/top/dfu_top.sv b/rtl/top/dfu_top.sv
--- a/rtl/top/dfu_top.sv
+++ b/rtl/top/dfu_top.sv
@@ -178,6 +178,7 @@
   dfu_splat_in u_splat_in (
     .clk(clk),
     .rst_n(main_rst_n),
+    .scan_en(scan_en),
     .s_splat_tvalid(s_splat_tvalid),
     .s_splat_tready(s_splat_tready),
     .s_splat_tdata(s_splat_tdata),
