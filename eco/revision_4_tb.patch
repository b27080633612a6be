Release 1.7 testbench: release 1.6's testbench with one change, the ID that it
expects, 0x44465504. Every test, case and check of release 1.6's testbench
stays, and the cases are release 1.6's (tests/cases_rev3). Applies to a copy
of tb/ after eco/backpressure_tb.patch and eco/opacity_floor_tb.patch.

--- a/tb/dfu_tb_pkg.sv
+++ b/tb/dfu_tb_pkg.sv
@@ -10,7 +10,7 @@
   localparam logic [7:0] ADDR_QUEUE = 8'h10;
   localparam logic [7:0] ADDR_SLICE0 = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h4446_5503;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5504;
   localparam logic [31:0] FRAME_RESET = 32'h0870_0F00;   // H 2160, W 3840
   localparam logic [31:0] SLICE_RESET = 32'h0000_0001;
   localparam logic [31:0] FRAME_MASK = 32'h0FFF_0FFF;
