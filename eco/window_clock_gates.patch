diff --git a/rtl/common/dfu_window_ram.sv b/rtl/common/dfu_window_ram.sv
index a18c291..5a385dc 100644
--- a/rtl/common/dfu_window_ram.sv
+++ b/rtl/common/dfu_window_ram.sv
@@ -9,16 +9,94 @@ module dfu_window_ram (
   input  logic [63:0] write_data
 );
 
+  // CLOCK GATES
+  // The macro's Liberty charges every clock edge, so each port is clocked only when enabled.
+  // Nothing behind the gates shifts, so their test enable is held low.
+  logic read_clk;
+  logic write_clk;
+
+  dfu_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .test_enable(1'b0),
+    .gated_clk(read_clk)
+  );
+
+  dfu_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .test_enable(1'b0),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(write_enable),
     .waddr_in(write_address),
     .wdata_in(write_data),
     .wmask_in({64{1'b1}})
   );
 
+  // ASSERTIONS
+  // A gate held open would look like release 1.0 at every port, so each gated clock is checked
+  // to rise in exactly the cycles whose enable was high at the edge. The check starts once the
+  // gates' latches have seen a low clock phase.
+  logic [1:0] cycles_seen;
+  logic read_enable_at_edge;
+  logic write_enable_at_edge;
+  logic read_toggle;
+  logic write_toggle;
+  logic read_toggle_seen;
+  logic write_toggle_seen;
+
+  initial cycles_seen = '0;
+  initial read_toggle = 1'b0;
+  initial write_toggle = 1'b0;
+
+  always @(posedge clk) begin
+    read_enable_at_edge <= read_enable;
+    write_enable_at_edge <= write_enable;
+    if (cycles_seen != 2'd3) begin
+      cycles_seen <= cycles_seen + 1'b1;
+    end
+  end
+
+  // Each gated edge comes with the rising clock, never with the falling one.
+  always @(posedge read_clk) begin
+    read_toggle <= !read_toggle;
+    if (cycles_seen == 2'd3) begin
+      a_read_gate_phase: assert (clk !== 1'b0)
+        else $error("read clock gate rose while the clock was low");
+    end
+  end
+
+  always @(posedge write_clk) begin
+    write_toggle <= !write_toggle;
+    if (cycles_seen == 2'd3) begin
+      a_write_gate_phase: assert (clk !== 1'b0)
+        else $error("write clock gate rose while the clock was low");
+    end
+  end
+
+  always @(negedge clk) begin
+    read_toggle_seen <= read_toggle;
+    write_toggle_seen <= write_toggle;
+  end
+
+  a_read_gate: assert property (@(negedge clk)
+    disable iff (cycles_seen != 2'd3 || $isunknown({read_toggle, read_toggle_seen, read_enable_at_edge}))
+    (read_toggle ^ read_toggle_seen) == read_enable_at_edge)
+    else $error("read clock gate: edge %0b for a read enable of %0b",
+                $sampled(read_toggle ^ read_toggle_seen), $sampled(read_enable_at_edge));
+
+  a_write_gate: assert property (@(negedge clk)
+    disable iff (cycles_seen != 2'd3 || $isunknown({write_toggle, write_toggle_seen, write_enable_at_edge}))
+    (write_toggle ^ write_toggle_seen) == write_enable_at_edge)
+    else $error("write clock gate: edge %0b for a write enable of %0b",
+                $sampled(write_toggle ^ write_toggle_seen), $sampled(write_enable_at_edge));
+
 endmodule
