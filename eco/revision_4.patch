Release 1.7, the next full-mask revision: ID reads 0x44465504. The revision
byte stays in the kit's tie cells of dfu_revision, which take their values
from ID_VALUE. Applies after eco/opacity_floor.patch and
eco/depth_release_assertion.patch.

--- a/rtl/common/dfu_pkg.sv
+++ b/rtl/common/dfu_pkg.sv
@@ -37,7 +37,7 @@
   localparam slice_cfg_t RESET_SLICE = '{radius: 2'd0, t3: 4'd0, t2: 4'd0, t1: 4'd0, t0: 4'd1};
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4446_5503;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5504;
   localparam logic [5:0] REG_ID = 6'h00;
   localparam logic [5:0] REG_FRAME = 6'h01;
   localparam logic [5:0] REG_COMMIT = 6'h02;
