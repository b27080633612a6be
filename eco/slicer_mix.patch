Release 1.5, 1333 MHz grade, class: slicer. The row and slice blends form
low * (2^S - w) + high * w as two products summed in one tree
(dfu_slicer_mix), with the complement weight taken from a register a stage
earlier, in place of the difference high - low ahead of one product. Same
cycles; the column blend keeps its registered step. Applies after
eco/merge_split.patch.

--- a/rtl/top/dfu_slicer_mix.sv
+++ b/rtl/top/dfu_slicer_mix.sv
@@ -0,0 +1,19 @@
+// Weighted sum of two neighbouring values along one axis of the grid, as two
+// products summed in one tree (1333 MHz grade).
+module dfu_slicer_mix #(
+  parameter int WIDTH = 16,
+  parameter int SHIFT = 6
+) (
+  input  logic [WIDTH-1:0] low,
+  input  logic [WIDTH-1:0] high,
+  input  logic [SHIFT:0] weight,        // weight of high, 0 to 2^SHIFT
+  input  logic [SHIFT:0] weight_low,    // 2^SHIFT minus weight, from a register
+  output logic [WIDTH+SHIFT-1:0] sum
+);
+
+  // low * (2^SHIFT - weight) + high * weight fits in WIDTH + SHIFT bits, so the
+  // arithmetic is done modulo 2^(WIDTH + SHIFT). No difference is formed ahead
+  // of the products, so the two products and their sum settle together.
+  assign sum = (WIDTH + SHIFT)'(low) * (WIDTH + SHIFT)'(weight_low) + (WIDTH + SHIFT)'(high) * (WIDTH + SHIFT)'(weight);
+
+endmodule
--- a/rtl/top/dfu_slicer.sv
+++ b/rtl/top/dfu_slicer.sv
@@ -99,6 +99,7 @@
   logic [1:0][1:0][3:0][15:0] blend_x;
   logic blend_x_valid;
   logic [6:0] blend_x_weight_y;
+  logic [6:0] blend_x_weight_y_low;           // 64 minus the weight
   logic [4:0] blend_x_weight_z;
   logic blend_x_first;
   logic blend_x_last;
@@ -130,6 +131,7 @@
   always_ff @(posedge clk) begin
     blend_x <= column_sum;
     blend_x_weight_y <= corner_weight_y;
+    blend_x_weight_y_low <= 7'd64 - corner_weight_y;
     blend_x_weight_z <= corner_weight_z;
     blend_x_first <= corner_first;
     blend_x_last <= corner_last;
@@ -140,18 +142,20 @@
   logic [1:0][3:0][21:0] blend_y;
   logic blend_y_valid;
   logic [4:0] blend_y_weight_z;
+  logic [4:0] blend_y_weight_z_low;           // 16 minus the weight
   logic blend_y_first;
   logic blend_y_last;
 
   for (genvar s = 0; s < 2; s++) begin : g_row_slice
     for (genvar f = 0; f < 4; f++) begin : g_row_field
-      dfu_slicer_blend #(
+      dfu_slicer_mix #(
         .WIDTH(16),
         .SHIFT(6)
       ) u_blend (
         .low(blend_x[0][s][f]),
-        .step({1'b0, blend_x[1][s][f]} - {1'b0, blend_x[0][s][f]}),
+        .high(blend_x[1][s][f]),
         .weight(blend_x_weight_y),
+        .weight_low(blend_x_weight_y_low),
         .sum(row_sum[s][f])
       );
     end
@@ -168,6 +172,7 @@
   always_ff @(posedge clk) begin
     blend_y <= row_sum;
     blend_y_weight_z <= blend_x_weight_z;
+    blend_y_weight_z_low <= 5'd16 - blend_x_weight_z;
     blend_y_first <= blend_x_first;
     blend_y_last <= blend_x_last;
   end
@@ -180,13 +185,14 @@
   logic blend_z_last;
 
   for (genvar f = 0; f < 4; f++) begin : g_slice_field
-    dfu_slicer_blend #(
+    dfu_slicer_mix #(
       .WIDTH(22),
       .SHIFT(4)
     ) u_blend (
       .low(blend_y[0][f]),
-      .step({1'b0, blend_y[1][f]} - {1'b0, blend_y[0][f]}),
+      .high(blend_y[1][f]),
       .weight(blend_y_weight_z),
+      .weight_low(blend_y_weight_z_low),
       .sum(slice_sum[f])
     );
   end
