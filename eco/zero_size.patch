Releases 1.1 and 1.7: a zero frame width or height counts as 4096 pixels (64 cells)
in the partition's record order, as the top's splat counters, compositor
and depth unit count it. Applies after eco/window_clock_gates.patch (release
1.1) or eco/revision_4.patch (release 1.7).
diff -ruN a/rtl/part/dfu_part_schedule.sv b/rtl/part/dfu_part_schedule.sv
--- a/rtl/part/dfu_part_schedule.sv
+++ b/rtl/part/dfu_part_schedule.sv
@@ -39,9 +39,9 @@
   assign width_cells = COUNT_BITS'((SIZE_WIDE'(in_width) + SIZE_WIDE'(MAX_COLS - 1)) >> $clog2(MAX_COLS));
   assign height_cells = COUNT_BITS'((SIZE_WIDE'(in_height) + SIZE_WIDE'(MAX_COLS - 1)) >> $clog2(MAX_COLS));
 
-  // Reserved sizes below one cell still give one row and one column, so the order never stalls.
-  assign frame_cols = width_cells == '0 ? COUNT_BITS'(1) : width_cells;
-  assign frame_rows = height_cells == '0 ? COUNT_BITS'(1) : height_cells;
+  // A zero width or height counts as 4096 pixels, as in the top's counters.
+  assign frame_cols = width_cells == '0 ? COUNT_BITS'(MAX_COLS) : width_cells;
+  assign frame_rows = height_cells == '0 ? COUNT_BITS'(MAX_COLS) : height_cells;
 
   // ROW COMPLETION
   // A row is complete on edge 6 of its row end pixel, once that write has landed.
