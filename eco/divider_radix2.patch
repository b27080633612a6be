Release 1.5, 1333 MHz grade, class: slicer divider. The divider takes one
quotient bit a stage in ten stages (one restoring subtraction each) in place
of two bits a stage in five (three trial subtractions each): five cycles more
from a depth pixel to its output beat. The output buffer, which the slicer
reserves by credits, has 32 entries in place of 16, so that the longer
round trip keeps a beat a clock. Applies after eco/slicer_mix.patch.

--- a/rtl/top/dfu_divider.sv
+++ b/rtl/top/dfu_divider.sv
@@ -13,14 +13,13 @@
   output logic out_last
 );
 
-  localparam int STAGES = 5;               // two quotient bits a stage
+  localparam int STAGES = 10;              // one quotient bit a stage (1333 MHz grade; two before)
 
   logic [STAGES-1:0] valid;
   logic [STAGES-1:0] first;
   logic [STAGES-1:0] last;
   logic [STAGES-1:0] zero;
   logic [STAGES-1:0][25:0] divisor;
-  logic [STAGES-1:0][27:0] divisor_triple;
   logic [STAGES-1:0][2:0][25:0] remainder;
   logic [STAGES-1:0][2:0][9:0] tail;       // numerator bits still to come, then quotient bits
 
@@ -46,7 +45,6 @@
     last[0] <= in_last;
     zero[0] <= in_alpha == 26'd0;
     divisor[0] <= in_alpha;
-    divisor_triple[0] <= {2'd0, in_alpha} + {1'd0, in_alpha, 1'd0};
     for (int k = 0; k < 3; k++) begin
       remainder[0][k] <= numerator[k][35:10];
       tail[0][k] <= numerator[k][9:0];
@@ -54,37 +52,26 @@
   end
 
   // LONG DIVISION
-  // Each stage tries one, two and three divisors side by side and keeps the
-  // largest that fits, which is shorter than two restoring steps in a row.
+  // Each stage is one restoring step: it subtracts the divisor from the
+  // remainder and the next numerator bit, and keeps the difference if it fits.
   for (genvar s = 0; s < STAGES; s++) begin : g_stage
     logic [2:0][25:0] remainder_next;
     logic [2:0][9:0] tail_next;
-
-    logic [2:0][5:0] trial_unused;         // above the remainder, zero in a trial that is kept
+    logic [2:0] trial_unused;              // above the remainder, zero in a trial that is kept
 
     always_comb begin
-      logic [27:0] shifted;
-      logic [28:0] trial_one;
-      logic [28:0] trial_two;
-      logic [28:0] trial_three;
+      logic [26:0] shifted;
+      logic [27:0] trial;
       for (int k = 0; k < 3; k++) begin
-        shifted = {remainder[s][k], tail[s][k][9:8]};
-        trial_one = {1'b0, shifted} - {3'd0, divisor[s]};
-        trial_two = {1'b0, shifted} - {2'd0, divisor[s], 1'b0};
-        trial_three = {1'b0, shifted} - {1'b0, divisor_triple[s]};
-        trial_unused[k] = {trial_one[27:26], trial_two[27:26], trial_three[27:26]};
-        if (!trial_three[28]) begin
-          remainder_next[k] = trial_three[25:0];
-          tail_next[k] = {tail[s][k][7:0], 2'd3};
-        end else if (!trial_two[28]) begin
-          remainder_next[k] = trial_two[25:0];
-          tail_next[k] = {tail[s][k][7:0], 2'd2};
-        end else if (!trial_one[28]) begin
-          remainder_next[k] = trial_one[25:0];
-          tail_next[k] = {tail[s][k][7:0], 2'd1};
+        shifted = {remainder[s][k], tail[s][k][9]};
+        trial = {1'b0, shifted} - {2'd0, divisor[s]};
+        trial_unused[k] = trial[26];
+        if (!trial[27]) begin
+          remainder_next[k] = trial[25:0];
+          tail_next[k] = {tail[s][k][8:0], 1'b1};
         end else begin
           remainder_next[k] = shifted[25:0];
-          tail_next[k] = {tail[s][k][7:0], 2'd0};
+          tail_next[k] = {tail[s][k][8:0], 1'b0};
         end
       end
     end
@@ -103,7 +90,6 @@
         last[s + 1] <= last[s];
         zero[s + 1] <= zero[s];
         divisor[s + 1] <= divisor[s];
-        divisor_triple[s + 1] <= divisor_triple[s];
         remainder[s + 1] <= remainder_next;
         tail[s + 1] <= tail_next;
       end
--- a/rtl/top/dfu_rgb.sv
+++ b/rtl/top/dfu_rgb.sv
@@ -17,32 +17,34 @@
   output logic stall                     // the last edge held a beat back
 );
 
-  localparam int DEPTH = 16;
+  // 32 entries from the 1333 MHz grade (16 before), for the divider's five
+  // more stages between the slicer's issue and the buffer.
+  localparam int DEPTH = 32;
 
   // BUFFER
   logic [DEPTH-1:0][31:0] entry;           // {first, last, B, G, R}
-  logic [4:0] write_pointer;
-  logic [4:0] read_pointer;
-  logic [4:0] credits;
+  logic [5:0] write_pointer;
+  logic [5:0] read_pointer;
+  logic [5:0] credits;
   logic moved;                             // the head went to the output register last cycle
-  logic [4:0] head_pointer;
+  logic [5:0] head_pointer;
   logic head_valid;
   logic [31:0] head;
 
-  assign head_pointer = read_pointer + {4'd0, moved};
+  assign head_pointer = read_pointer + {5'd0, moved};
   assign head_valid = write_pointer != head_pointer;
-  assign head = entry[head_pointer[3:0]];
-  assign credit_available = credits != 5'd0;
+  assign head = entry[head_pointer[4:0]];
+  assign credit_available = credits != 6'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer <= '0;
       read_pointer <= '0;
-      credits <= 5'(DEPTH);
+      credits <= 6'(DEPTH);
     end else begin
-      write_pointer <= write_pointer + {4'd0, result_valid};
+      write_pointer <= write_pointer + {5'd0, result_valid};
       read_pointer <= head_pointer;
-      credits <= credits - {4'd0, issue} + {4'd0, moved};
+      credits <= credits - {5'd0, issue} + {5'd0, moved};
     end
   end
 
@@ -52,7 +54,7 @@
 
     dfu_clock_gate u_gate (
       .clk(clk),
-      .enable(result_valid && write_pointer[3:0] == 4'(i)),
+      .enable(result_valid && write_pointer[4:0] == 5'(i)),
       .test_enable(scan_en),
       .gated_clk(entry_clk)
     );
