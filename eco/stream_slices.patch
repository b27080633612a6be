Release 1.5, 1333 MHz grade, class: input streams. A register slice at each
stream input (dfu_stream_slice, 42 bits of splat and 12 of depth): the ports'
valid and data go straight into registers and the ports' ready is a register.
One cycle more from a splat beat to its cell (7 of the 10 allowed) and from a
depth beat to its pixel. Applies after eco/backpressure_flag.patch.

--- a/rtl/top/dfu_stream_slice.sv
+++ b/rtl/top/dfu_stream_slice.sv
@@ -0,0 +1,67 @@
+// Register slice of a stream input port, for the 1333 MHz grade.
+// The port's valid and data go straight into registers, and the port's ready
+// is a register, so the 470 and 420 ps outside leave the whole rest of the
+// period to one multiplexer. A beat that arrives while the output stalls is
+// kept in the skid register, and ready falls on the next edge, so the slice
+// passes one beat a clock and drops none.
+module dfu_stream_slice #(
+  parameter int WIDTH = 8
+) (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic in_valid,
+  output logic in_ready,
+  input  logic [WIDTH-1:0] in_data,
+  output logic out_valid,
+  input  logic out_ready,
+  output logic [WIDTH-1:0] out_data
+);
+
+  logic skid_valid;
+  logic [WIDTH-1:0] skid_data;
+  logic taken;                             // a beat enters on this edge
+  logic moving;                            // the output register may change
+
+  assign taken = in_valid && in_ready;
+  assign moving = out_ready || !out_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_valid <= 1'b0;
+      skid_valid <= 1'b0;
+      in_ready <= 1'b0;
+    end else begin
+      if (moving) begin
+        out_valid <= skid_valid || taken;
+        skid_valid <= 1'b0;
+        in_ready <= 1'b1;
+      end else begin
+        skid_valid <= skid_valid || taken;
+        in_ready <= !(skid_valid || taken);
+      end
+    end
+  end
+
+  // Ready is low while the skid register is full, so a beat is only taken
+  // into an empty skid register.
+  always_ff @(posedge clk) begin
+    if (moving) begin
+      out_data <= skid_valid ? skid_data : in_data;
+    end
+    if (!moving && taken) begin
+      skid_data <= in_data;
+    end
+  end
+
+  // ASSERTIONS
+  // No beat is taken while the skid register is full.
+  a_skid_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    taken |-> !skid_valid)
+    else $error("stream slice: a beat was taken with the skid register full");
+
+  // A stalled output holds its beat.
+  a_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    out_valid && !out_ready |=> out_valid && out_data == $past(out_data))
+    else $error("stream slice: a stalled beat changed");
+
+endmodule
--- a/rtl/top/dfu_top.sv
+++ b/rtl/top/dfu_top.sv
@@ -175,14 +175,45 @@
   logic pixel_frame_end;
   logic [39:0] pixel_data;
 
+  // STREAM INPUT SLICES
+  // Each stream port goes straight into a register slice (1333 MHz grade).
+  logic splat_valid;
+  logic splat_ready;
+  logic [41:0] splat_beat;                 // {tdata, tuser, tlast}
+  logic depth_valid;
+  logic depth_ready;
+  logic [11:0] depth_beat;
+
+  dfu_stream_slice #(.WIDTH(42)) u_splat_slice (
+    .clk(clk),
+    .rst_n(main_rst_n),
+    .in_valid(s_splat_tvalid),
+    .in_ready(s_splat_tready),
+    .in_data({s_splat_tdata, s_splat_tuser, s_splat_tlast}),
+    .out_valid(splat_valid),
+    .out_ready(splat_ready),
+    .out_data(splat_beat)
+  );
+
+  dfu_stream_slice #(.WIDTH(12)) u_depth_slice (
+    .clk(clk),
+    .rst_n(main_rst_n),
+    .in_valid(s_depth_tvalid),
+    .in_ready(s_depth_tready),
+    .in_data({s_depth_tdata, s_depth_tuser, s_depth_tlast}),
+    .out_valid(depth_valid),
+    .out_ready(depth_ready),
+    .out_data(depth_beat)
+  );
+
   dfu_splat_in u_splat_in (
     .clk(clk),
     .rst_n(main_rst_n),
-    .s_splat_tvalid(s_splat_tvalid),
-    .s_splat_tready(s_splat_tready),
-    .s_splat_tdata(s_splat_tdata),
-    .s_splat_tuser(s_splat_tuser),
-    .s_splat_tlast(s_splat_tlast),
+    .s_splat_tvalid(splat_valid),
+    .s_splat_tready(splat_ready),
+    .s_splat_tdata(splat_beat[41:2]),
+    .s_splat_tuser(splat_beat[1]),
+    .s_splat_tlast(splat_beat[0]),
     .committed_width(committed.width),
     .committed_height(committed.height),
     .queue_count(queue_count),
@@ -376,11 +407,11 @@
     .slice_width(slice_width),
     .slice_height(slice_height),
     .frame_release(frame_release),
-    .s_depth_tvalid(s_depth_tvalid),
-    .s_depth_tready(s_depth_tready),
-    .s_depth_tdata(s_depth_tdata),
-    .s_depth_tuser(s_depth_tuser),
-    .s_depth_tlast(s_depth_tlast),
+    .s_depth_tvalid(depth_valid),
+    .s_depth_tready(depth_ready),
+    .s_depth_tdata(depth_beat[11:2]),
+    .s_depth_tuser(depth_beat[1]),
+    .s_depth_tlast(depth_beat[0]),
     .m_rgb_tvalid(m_rgb_tvalid),
     .m_rgb_tready(m_rgb_tready),
     .m_rgb_tdata(m_rgb_tdata),
