diff --git a/tb/dfu_tb_gate_monitor.sv b/tb/dfu_tb_gate_monitor.sv
new file mode 100644
index 0000000..9341579
--- /dev/null
+++ b/tb/dfu_tb_gate_monitor.sv
@@ -0,0 +1,26 @@
+// Checks each window macro's gated clocks against the bench's main clock.
+module dfu_tb_gate_monitor (
+  input logic rclk,
+  input logic wclk
+);
+
+  // A gate on the wrong clock edge writes half a cycle early, which no port of
+  // the design shows.
+  always @(posedge rclk) begin
+    if (dfu_tb.clk !== 1'b1) begin
+      $error("%m: read clock rose while the main clock was low");
+    end
+  end
+
+  always @(posedge wclk) begin
+    if (dfu_tb.clk !== 1'b1) begin
+      $error("%m: write clock rose while the main clock was low");
+    end
+  end
+
+endmodule
+
+bind fakeregfile_128x64 dfu_tb_gate_monitor u_gate_monitor (
+  .rclk(rclk),
+  .wclk(wclk)
+);
