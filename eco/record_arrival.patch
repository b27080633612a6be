Release 1.5, 1333 MHz grade, class: record hand-off (the partitions' record
outputs and their budget). The compositor takes the fetched copy's record into
an arrival register before any logic, so the top's side of the record ports
is the wire across the pocket and one multiplexer. One cycle more for each
record (the compositor's sequence, not a stream). Applies after
eco/stream_registers.patch.

--- a/rtl/top/dfu_comp.sv
+++ b/rtl/top/dfu_comp.sv
@@ -53,10 +53,40 @@
 
   assign part = slice[2:1];
 
+  // RECORD ARRIVAL REGISTER
+  // The four copies' records come across the pocket into one register before
+  // any logic (1333 MHz grade). A copy holds its record after the one-cycle
+  // valid, so the register takes the record of the copy being fetched on
+  // every edge and its valid one edge after the copy's.
+  logic arrived;
+  logic [39:0] arrived_data;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      arrived <= 1'b0;
+    end else begin
+      arrived <= cell_valid[part];
+    end
+  end
+
+  // Clocked only while a record is awaited.
+  logic arrival_clk;
+
+  dfu_clock_gate u_arrival_gate (
+    .clk(clk),
+    .enable(phase == ARRIVE),
+    .test_enable(scan_en),
+    .gated_clk(arrival_clk)
+  );
+
+  always_ff @(posedge arrival_clk) begin
+    arrived_data <= cell_data[part];
+  end
+
   // A row is fetched only once the slicer has no reads left in the row it overwrites.
   assign rows_ahead = comp_row - rows_released;
   assign row_open = rows_ahead < 4'd4;
-  assign arrival = phase == ARRIVE && cell_valid[part];
+  assign arrival = phase == ARRIVE && arrived;
   assign store = phase == STORE && (!word_valid || word_ready);
   assign column_end = slice == 3'd7;
   assign row_end = column_end && column == column_last;
@@ -155,7 +185,7 @@
 
   always_ff @(posedge datapath_clk) begin
     if (arrival) begin
-      record <= cell_data[part];
+      record <= arrived_data;
       scale <= slice == 3'd0 ? 10'd1023 : ~composite[3];
     end
     operand <= record[step[1:0]];
