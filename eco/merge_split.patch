Release 1.5, 1333 MHz grade, class: merge loop. The merge stays one cycle: the
sum is formed for a hit (on the merge register, with and without the carry of
the fraction into the remainder) and for a miss (on the forwarded word or the
macro's read data) side by side, and the hit selects last. An assertion checks
the split sum against the plain one on every contribution. Applies after
eco/record_arrival.patch.

--- a/rtl/part/dfu_part_rmw.sv
+++ b/rtl/part/dfu_part_rmw.sv
@@ -123,19 +123,38 @@
   end
 
   // MERGE
-  logic [63:0] base;
-  logic [3:0][14:0] total;
+  // The sum is formed for a hit and for a miss side by side, and the hit
+  // selects between them last (1333 MHz grade). On a hit the cell in flight
+  // gains the contribution's integer part and the carry of its fraction into
+  // the remainder; both sums with and without that carry are formed while the
+  // carry settles. On a miss the remainder starts from zero, so there is no
+  // carry, and the base is the forwarded word or the macro's read data.
+  logic [63:0] miss_base;
+  logic [3:0][14:0] total;                        // for the assertions
   logic [3:0][4:0] gain;                          // integer part of the contribution
+  logic [3:0][10:0] hit_fraction;                 // fraction plus remainder, and its carry
+  logic [63:0] hit_plain;
+  logic [63:0] hit_carried;
+  logic [63:0] hit_merged;
+  logic [63:0] miss_merged;
   logic [63:0] merged;
+  logic [3:0][9:0] remainder;
 
-  assign base = contribution_hit ? merge_word : contribution_forwarded ? forward_word : read_data[contribution_cell.slot[1:0]];
+  assign miss_base = contribution_forwarded ? forward_word : read_data[contribution_cell.slot[1:0]];
 
   for (genvar k = 0; k < 4; k++) begin : g_field
     assign total[k] = 15'(contribution_value[k]) + 15'(contribution_hit ? merge_remainder[k] : 10'd0);
     assign gain[k] = total[k][14:10];
-    assign merged[16*k +: 16] = base[16*k +: 16] + 16'(gain[k]);
+    assign hit_fraction[k] = 11'(contribution_value[k][9:0]) + 11'(merge_remainder[k]);
+    assign hit_plain[16*k +: 16] = merge_word[16*k +: 16] + 16'(contribution_value[k][13:10]);
+    assign hit_carried[16*k +: 16] = merge_word[16*k +: 16] + 16'(contribution_value[k][13:10]) + 16'd1;
+    assign hit_merged[16*k +: 16] = hit_fraction[k][10] ? hit_carried[16*k +: 16] : hit_plain[16*k +: 16];
+    assign miss_merged[16*k +: 16] = miss_base[16*k +: 16] + 16'(contribution_value[k][13:10]);
+    assign remainder[k] = contribution_hit ? hit_fraction[k][9:0] : contribution_value[k][9:0];
   end
 
+  assign merged = contribution_hit ? hit_merged : miss_merged;
+
   // MERGE REGISTER
   logic merge_clk;
 
@@ -160,7 +179,7 @@
     merge_cell <= contribution_cell;
     merge_word <= merged;
     for (int k = 0; k < 4; k++) begin
-      merge_remainder[k] <= total[k][9:0];
+      merge_remainder[k] <= remainder[k];
     end
   end
 
@@ -200,6 +219,15 @@
                   slice_number, k, merge_word[16*k +: 16], $past(gain[k]), $past(merge_word[16*k +: 16]));
   end
 
+  // The split sum equals the contribution added to the selected base
+  for (genvar k = 0; k < 4; k++) begin : g_split_check
+    a_split_sum: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+      contribution_valid |-> merged[16*k +: 16] == (contribution_hit ? merge_word[16*k +: 16] : miss_base[16*k +: 16]) + 16'(gain[k])
+                             && remainder[k] == total[k][9:0])
+      else $error("slice %0d field %0d: split merge gives %0d, remainder %0d", slice_number, k,
+                  merged[16*k +: 16], remainder[k]);
+  end
+
   // Row end drops the cell in flight
   a_row_end_drops: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     contribution_row_end |=> !merge_live)
