Release 1.6, opacity floor in metal. A record whose opacity a = floor(B_weight
/ D) is below 8 leaves the partition as an empty record (a, p_R, p_G and p_B
all zero): a flip-flop on clk holds "every bit of a so far is zero", and at
the divider's steps 7, 8 and 9 the bit that each field's quotient takes in is
forced to zero when bits 9 to 3 of a are zero. The RTL computes the floor as
the partition's metal change builds it from spare cells (specification,
Release 1.6: opacity floor in metal), so that equivalence compares like with
like; its synthesized netlist is the reference for equivalence and is not laid
out. ID reads 0x44465503. Applies after eco/merge_split.patch.

--- a/rtl/common/dfu_pkg.sv
+++ b/rtl/common/dfu_pkg.sv
@@ -37,7 +37,7 @@
   localparam slice_cfg_t RESET_SLICE = '{radius: 2'd0, t3: 4'd0, t2: 4'd0, t1: 4'd0, t0: 4'd1};
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4446_5502;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5503;
   localparam logic [5:0] REG_ID = 6'h00;
   localparam logic [5:0] REG_FRAME = 6'h01;
   localparam logic [5:0] REG_COMMIT = 6'h02;
--- a/rtl/part/dfu_part_normalize.sv
+++ b/rtl/part/dfu_part_normalize.sv
@@ -48,6 +48,29 @@
 
   assign busy = dividing || record_valid;
 
+  // OPACITY FLOOR (release 1.6)
+  // A record whose opacity a = quotient[3] is below 8 leaves as an empty
+  // record. a's bits come in at quotient[3][0], bit 9 first, one a step;
+  // bits 9 to 3 are in after step 6. floor_zero holds while every bit that
+  // has come in so far is zero: the start sets it and a one clears it. At
+  // steps 7, 8 and 9, with bit 3 in quotient[3][0] at step 7, floor is high
+  // exactly when bits 9 to 3 are all zero, and the bits of all four fields
+  // that come in then are forced to zero. Since no p_k exceeds a, the
+  // fields' bits 9 to 3 are zero as well, so the whole record is zero. The
+  // remainders go on as before. This is the gate-level form of the metal
+  // change: floor_zero is a flip-flop on clk, not on the divider's gated
+  // clock.
+  logic floor_zero;
+  logic floor_steps;                              // steps 7, 8 and 9
+  logic floor;
+
+  always_ff @(posedge clk) begin
+    floor_zero <= divide_start || (floor_zero && !quotient[3][0]);
+  end
+
+  assign floor_steps = step[3] || (step[2] && step[1] && step[0] && dividing);
+  assign floor = floor_steps && floor_zero && !quotient[3][0];
+
   // RESTORING DIVISION
   logic divider_clk;
   logic [3:0][24:0] difference;                   // borrow in the top bit
@@ -74,7 +97,7 @@
         if (!difference[k][24]) begin
           remainder[k] <= difference[k][23:0];
         end
-        quotient[k] <= {quotient[k][QUOTIENT_BITS-2:0], !difference[k][24]};
+        quotient[k] <= {quotient[k][QUOTIENT_BITS-2:0], !difference[k][24] && !floor};
       end
     end
   end
