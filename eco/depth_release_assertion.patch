Release 1.6, stream assertions: a_frame_release in the depth input. A frame
is released when its last pixel leaves the pixel queue, and until then no beat
may leave the port register, counted or dropped, because a beat counted then
would take the old frame's base and size. The assertion sees the last pixel
in the beat register or the queue. It sits beside a_queue_room and
a_line_window under the same reset guard, with one extra signal that only it
reads, and changes no logic. Applies after eco/opacity_floor.patch.

--- a/rtl/top/dfu_depth.sv
+++ b/rtl/top/dfu_depth.sv
@@ -396,4 +396,24 @@
     else $error("depth input: line %0d started before its rows were written (need %0d, written %0d)",
                 y, need_current, rows_written);
 
+  // A frame is released when its last pixel leaves the queue, and until then
+  // that pixel is in the beat register or the queue. Ready keeps the port
+  // register empty meanwhile: a beat counted now would take the old frame's
+  // base and size. Beats dropped while waiting for a start are checked too.
+  logic frame_in_flight;
+
+  always_comb begin
+    frame_in_flight = beat_valid && beat_frame_last;
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      if (3'(i) < queue_count && queue[i].frame_last) begin
+        frame_in_flight = 1'b1;
+      end
+    end
+  end
+
+  a_frame_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    accept |-> !frame_in_flight)
+    else $error("depth input: beat counted before frame %0d was released, with %0d in the pixel queue",
+                slice_frame, queue_count);
+
 endmodule
