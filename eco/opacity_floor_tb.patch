Release 1.6 testbench: every case is read from tests/cases_rev3, whose
expected pixels and STATUS come from the reference model with the opacity
floor (a record whose a is below 8 is emptied), and ID reads 0x44465503. The
tests "floor_levels" and "floor_edges" run the two floor cases, the second
with gaps on both input streams and the output. Records stay inside the
design, so the floor is checked through the pixels that the cases make
depend on every emptied record. Applies to a copy of tb/ after
eco/backpressure_tb.patch; no check of the locked bench is removed.

diff -ruN a/tb/dfu_tb.sv b/tb/dfu_tb.sv
--- a/tb/dfu_tb.sv
+++ b/tb/dfu_tb.sv
@@ -563,7 +563,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"tests/cases_rev3/", name, "/"};
     case_name = name;
 
     need_file({folder, "meta.hex"});
@@ -1552,6 +1552,23 @@
     unlock_registers();
   endtask
 
+  // OPACITY FLOOR TESTS
+  task automatic test_floor_levels();
+    watchdog_limit = cycle + 300000;
+    run_case("floor_levels");
+  endtask
+
+  task automatic test_floor_edges();
+    splat_gap = 7'd30;
+    depth_gap = 7'd30;
+    sink_gap = 7'd30;
+    watchdog_limit = cycle + 300000;
+    run_case("floor_edges");
+    splat_gap = 7'd0;
+    depth_gap = 7'd0;
+    sink_gap = 7'd0;
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "basic": test_basic();
@@ -1567,6 +1584,8 @@
       "regs": test_regs();
       "pressure": test_pressure();
       "backpressure": test_backpressure();
+      "floor_levels": test_floor_levels();
+      "floor_edges": test_floor_edges();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
diff -ruN a/tb/dfu_tb_pkg.sv b/tb/dfu_tb_pkg.sv
--- a/tb/dfu_tb_pkg.sv
+++ b/tb/dfu_tb_pkg.sv
@@ -10,7 +10,7 @@
   localparam logic [7:0] ADDR_QUEUE = 8'h10;
   localparam logic [7:0] ADDR_SLICE0 = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h4446_5502;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5503;
   localparam logic [31:0] FRAME_RESET = 32'h0870_0F00;   // H 2160, W 3840
   localparam logic [31:0] SLICE_RESET = 32'h0000_0001;
   localparam logic [31:0] FRAME_MASK = 32'h0FFF_0FFF;
