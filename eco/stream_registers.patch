Release 1.5, 1333 MHz grade, class: input streams. Each stream port goes straight
into a port register (valid, data, tuser, tlast), and the splat and depth
logic works on that register a cycle later, so a port reaches its first
register through its input buffer alone. Ready stays a register that promises
the next beat a place, with no beat held in front of the logic: it is worked
out a beat ahead, on the counters as they will be once the port register's
beat is taken, and the port's handshake selects between the two cases. The
depth queue has one entry more, for the beat in the port register. One cycle
more from a splat beat to its cell (7 of the 10 allowed) and from a depth beat
to its pixel. Applies after eco/backpressure_flag.patch.

--- a/rtl/top/dfu_splat_in.sv
+++ b/rtl/top/dfu_splat_in.sv
@@ -1,4 +1,9 @@
 // Splat input register with the frame counters and flow control.
+// From the 1333 MHz grade the port's beat goes straight into a port register,
+// and the counters and checks work on that register a cycle later. Ready is
+// still a register that promises the next beat a place: it is worked out one
+// beat ahead, on the counters as they will be once the port register's beat
+// is taken, and the port's own handshake only selects between the two cases.
 module dfu_splat_in
   import dfu_pkg::*;
 (
@@ -31,6 +36,29 @@
   localparam int COL_BITS = $clog2(MAX_COLS);
   localparam int SLOT_BITS = $clog2(SLOTS);
 
+  // PORT REGISTER
+  logic beat_valid;
+  logic [39:0] beat_data;
+  logic beat_user;
+  logic beat_last;
+  logic port_accept;
+
+  assign port_accept = s_splat_tvalid && s_splat_tready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_valid <= 1'b0;
+    end else begin
+      beat_valid <= port_accept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    beat_data <= s_splat_tdata;
+    beat_user <= s_splat_tuser;
+    beat_last <= s_splat_tlast;
+  end
+
   logic waiting;                                  // at a frame start, dropping beats until tuser
   logic [SIZE_BITS-1:0] x_count;
   logic [SIZE_BITS-1:0] y_count;
@@ -42,37 +70,20 @@
   // POSITION OF THE NEXT PIXEL
   logic line_last;
   logic frame_line_last;
-  logic row_start;
   logic row_last;
   logic frame_last;
 
   // While waiting, the next pixel is (0, 0) of a frame of the committed size.
   assign line_last = waiting ? committed_width == 1 : x_count == width_last;
   assign frame_line_last = waiting ? committed_height == 1 : y_count == height_last;
-  assign row_start = x_count == '0 && y_count[CELL_BITS-1:0] == '0;
   assign row_last = line_last && (&y_count[CELL_BITS-1:0] || frame_line_last);
   assign frame_last = line_last && frame_line_last;
 
-  // CREDIT CHECK
+  // CREDITS
   logic [3:0] row_count_next;
-  logic credit_here;
-  logic credit_after;
 
   assign row_count_next = row_count + 1'b1;
 
-  always_comb begin
-    credit_here = 1'b1;
-    credit_after = 1'b1;
-    for (int p = 0; p < PARTS; p++) begin
-      if (credits[p] == row_count) begin
-        credit_here = 1'b0;
-      end
-      if (credits[p] == row_count_next) begin
-        credit_after = 1'b0;
-      end
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credits <= '0;
@@ -87,26 +98,79 @@
   logic dropped;
   logic start_taken;
 
-  assign accept = s_splat_tvalid && s_splat_tready;
-  assign taking = accept && (!waiting || s_splat_tuser);
-  assign dropped = accept && waiting && !s_splat_tuser;
-  assign start_taken = accept && waiting && s_splat_tuser;
+  // Every beat in the port register is taken on this edge: ready promised it.
+  assign accept = beat_valid;
+  assign taking = accept && (!waiting || beat_user);
+  assign dropped = accept && waiting && !beat_user;
+  assign start_taken = accept && waiting && beat_user;
 
   // READY FOR THE NEXT CYCLE
-  logic queue_full;
+  // Worked out on the state after this edge: the counters once the port
+  // register's beat is taken, the frame push of a start taken on this edge
+  // (the queue's count may fall meanwhile, which only holds ready low a cycle
+  // longer) and the credits as registered.
+  logic waiting_after;
+  logic [SIZE_BITS-1:0] x_after;
+  logic [SIZE_BITS-1:0] y_after;
+  logic [3:0] row_count_after;
+  logic [SIZE_BITS-1:0] width_after;
+  logic [SIZE_BITS-1:0] height_after;
+  logic line_last_after;
+  logic frame_line_last_after;
+  logic row_start_after;
+  logic row_last_after;
+  logic frame_last_after;
+  logic credit_here_after;
+  logic credit_next_after;
+  logic [3:0] queue_after;
+  logic queue_full_after;
   logic ready_holding;
   logic ready_after;
+  logic port_taking;
+  logic port_start;
   logic ready_next;
 
-  // A start of frame taken on the last edge is not in queue_count yet.
-  assign queue_full = queue_count == 3'(QUEUE_DEPTH)
-                   || (queue_count == 3'(QUEUE_DEPTH - 1) && frame_push);
+  assign waiting_after = taking ? frame_last : waiting;
+  assign x_after = !taking ? x_count : line_last ? '0 : x_count + 1'b1;
+  assign y_after = !(taking && line_last) ? y_count : frame_line_last ? '0 : y_count + 1'b1;
+  assign row_count_after = taking && row_last ? row_count_next : row_count;
+  assign width_after = waiting ? committed_width - 1'b1 : width_last;
+  assign height_after = waiting ? committed_height - 1'b1 : height_last;
+
+  assign line_last_after = waiting_after ? committed_width == 1 : x_after == width_after;
+  assign frame_line_last_after = waiting_after ? committed_height == 1 : y_after == height_after;
+  assign row_start_after = x_after == '0 && y_after[CELL_BITS-1:0] == '0;
+  assign row_last_after = line_last_after && (&y_after[CELL_BITS-1:0] || frame_line_last_after);
+  assign frame_last_after = line_last_after && frame_line_last_after;
 
-  assign ready_holding = !row_start || (credit_here && (!waiting || !queue_full));
-  assign ready_after = !row_last || (credit_after && (!frame_last || !queue_full));
+  always_comb begin
+    credit_here_after = 1'b1;
+    credit_next_after = 1'b1;
+    for (int p = 0; p < PARTS; p++) begin
+      if (credits[p] == row_count_after) begin
+        credit_here_after = 1'b0;
+      end
+      if (credits[p] == row_count_after + 1'b1) begin
+        credit_next_after = 1'b0;
+      end
+    end
+  end
+
+  // A start of frame taken on the last edge is not in queue_count yet, nor is
+  // one taken on this edge.
+  assign queue_after = 4'(queue_count) + 4'(frame_push);
+  assign queue_full_after = queue_after == 4'(QUEUE_DEPTH)
+                         || (queue_after == 4'(QUEUE_DEPTH - 1) && start_taken);
+
+  assign ready_holding = !row_start_after || (credit_here_after && (!waiting_after || !queue_full_after));
+  assign ready_after = !row_last_after || (credit_next_after && (!frame_last_after || !queue_full_after));
+
+  // The port's beat on this edge is taken on the next one.
+  assign port_taking = port_accept && (!waiting_after || s_splat_tuser);
+  assign port_start = port_accept && waiting_after && s_splat_tuser;
 
   // Hold for a cycle after a frame of one pixel, whose push is not counted yet.
-  assign ready_next = taking ? ready_after && !(start_taken && frame_last) : ready_holding;
+  assign ready_next = port_taking ? ready_after && !(port_start && frame_last_after) : ready_holding;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -152,17 +216,55 @@
       pixel_valid <= taking;
       frame_push <= start_taken;
       splat_status[0] <= dropped;
-      splat_status[1] <= accept && !waiting && s_splat_tuser;
-      splat_status[2] <= taking && (s_splat_tlast != line_last);
+      splat_status[1] <= accept && !waiting && beat_user;
+      splat_status[2] <= taking && (beat_last != line_last);
     end
   end
 
   always_ff @(posedge clk) begin
-    pixel_data <= s_splat_tdata;
+    pixel_data <= beat_data;
     pixel_col <= x_count[CELL_BITS +: COL_BITS];
     pixel_slot <= row_count[SLOT_BITS-1:0];
     pixel_row_end <= row_last;
     pixel_frame_end <= frame_last;
   end
 
+  // ASSERTIONS
+  // Ready promised each beat in the port register a place: a grid row that it
+  // starts has a credit in every partition, and a frame that it starts finds
+  // room in the frame queue.
+  // The checks start after a reset of at least the minimum 8 cycles. From a
+  // random start the reset synchronizer can show a few random cycles first.
+  logic [7:0] reset_history;
+  logic reset_seen;
+
+  initial reset_history = '0;
+  initial reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    reset_history <= {reset_history[6:0], !rst_n};
+    if (&reset_history) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  logic credit_now;
+
+  always_comb begin
+    credit_now = 1'b1;
+    for (int p = 0; p < PARTS; p++) begin
+      if (credits[p] == row_count) begin
+        credit_now = 1'b0;
+      end
+    end
+  end
+
+  a_row_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    taking && x_count == '0 && y_count[CELL_BITS-1:0] == '0 |-> credit_now)
+    else $error("splat input: grid row %0d started without a credit", row_count);
+
+  a_frame_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    start_taken |-> 4'(queue_count) + 4'(frame_push) < 4'(QUEUE_DEPTH))
+    else $error("splat input: frame started with the frame queue full (%0d queued)", queue_count);
+
 endmodule
--- a/rtl/top/dfu_depth.sv
+++ b/rtl/top/dfu_depth.sv
@@ -1,4 +1,10 @@
 // Depth stream input with the frame counters, the line window and the pixel queue.
+// From the 1333 MHz grade the port's beat goes straight into a port register,
+// and the counters work on that register a cycle later. Ready is still a
+// register that promises the next beat a place: it is worked out one beat
+// ahead, on the state once the port register's beat is taken, and the port's
+// own handshake only selects between the two cases. The queue has one entry
+// more for the beat in the port register.
 module dfu_depth (
   input  logic clk,
   input  logic rst_n,
@@ -26,7 +32,7 @@
   input  logic pixel_take
 );
 
-  localparam int QUEUE_DEPTH = 3;
+  localparam int QUEUE_DEPTH = 4;
 
   typedef struct packed {
     logic [1:0] row_high;
@@ -72,7 +78,7 @@
   endfunction
 
   // STATE
-  logic [2:0] settle;              // cycles since the frame index changed
+  logic [1:0] settle;              // cycles since the frame index changed
   logic waiting_start;
   logic frame_done;
   logic [11:0] x;
@@ -90,19 +96,43 @@
   logic beat_frame_last;
 
   pixel_t [QUEUE_DEPTH-1:0] queue;
-  logic [1:0] queue_count;
+  logic [2:0] queue_count;
   pixel_t head;
   pixel_t incoming;
 
+  // PORT REGISTER
+  logic port_accept;
+  logic port_valid;
+  logic [9:0] port_depth;
+  logic port_user;
+  logic port_last;
+
+  assign port_accept = s_depth_tvalid && s_depth_tready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_valid <= 1'b0;
+    end else begin
+      port_valid <= port_accept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    port_depth <= s_depth_tdata;
+    port_user <= s_depth_tuser;
+    port_last <= s_depth_tlast;
+  end
+
   // BEATS
+  // Every beat in the port register is taken on this edge: ready promised it.
   logic accept;
   logic pixel_beat;
   logic line_end;
   logic frame_end;
   logic release_frame;
 
-  assign accept = s_depth_tvalid && s_depth_tready;
-  assign pixel_beat = accept && (s_depth_tuser || !waiting_start);
+  assign accept = port_valid;
+  assign pixel_beat = accept && (port_user || !waiting_start);
   assign line_end = x == width_last;
   assign frame_end = line_end && y == height_last;
   assign head = queue[0];
@@ -112,9 +142,9 @@
     if (!rst_n) begin
       depth_status <= '0;
     end else begin
-      depth_status[0] <= accept && waiting_start && !s_depth_tuser;
-      depth_status[1] <= accept && !waiting_start && s_depth_tuser;
-      depth_status[2] <= pixel_beat && s_depth_tlast != line_end;
+      depth_status[0] <= accept && waiting_start && !port_user;
+      depth_status[1] <= accept && !waiting_start && port_user;
+      depth_status[2] <= pixel_beat && port_last != line_end;
     end
   end
 
@@ -145,13 +175,14 @@
     end
   end
 
-  // Wait four cycles after an index change before using the size, which follows
-  // the index within two.
+  // Ready waits two cycles after an index change, and the first beat that it
+  // lets in is counted two cycles later, four after the change: the size
+  // follows the index within two.
   always_ff @(posedge clk) begin
     if (!rst_n || release_frame) begin
       settle <= '0;
     end else begin
-      settle <= {settle[1:0], 1'b1};
+      settle <= {settle[0], 1'b1};
     end
   end
 
@@ -202,25 +233,46 @@
   endfunction
 
   // READY
-  logic [1:0] occupancy_next;
-  logic line_start_next;
-  logic window_open;
+  // Worked out on the state after this edge, once the port register's beat is
+  // taken. The queue's pops and the rows written after this edge are not
+  // known yet, which can only hold ready low a cycle longer.
   logic pop;
+  logic [2:0] occupancy_after;
+  logic waiting_after;
+  logic [11:0] x_after;
+  logic [11:0] y_after;
+  logic line_end_after;
+  logic frame_end_after;
+  logic frame_done_after;
+  logic [3:0] need_after;
+  logic port_pixel;
+  logic line_start_port;
+  logic window_open;
 
   assign pop = pixel_take;
-  assign occupancy_next = 2'(queue_count + {1'b0, beat_valid} - {1'b0, pop} + {1'b0, pixel_beat});
-  assign line_start_next = pixel_beat ? line_end : x == 12'd0;
-  assign window_open = line_advance ? rows_ready(rows_written, need_next)
-                                    : rows_ready(rows_written, need_current);
+  assign waiting_after = pixel_beat ? frame_end : waiting_start;
+  assign x_after = !pixel_beat ? x : line_end ? '0 : x + 12'd1;
+  assign y_after = !(pixel_beat && line_end) ? y : frame_end ? '0 : y + 12'd1;
+  assign line_end_after = x_after == slice_width - 12'd1;
+  assign frame_end_after = line_end_after && y_after == slice_height - 12'd1;
+  assign frame_done_after = !release_frame && (frame_done || (pixel_beat && frame_end));
+  assign need_after = release_frame ? frame_base + frame_rows : line_advance ? need_next : need_current;
+
+  // The port's beat on this edge, and the line that the beat after it starts.
+  assign port_pixel = port_accept && (s_depth_tuser || !waiting_after);
+  assign occupancy_after = queue_count + {2'd0, beat_valid} - {2'd0, pop} + {2'd0, pixel_beat} + {2'd0, port_pixel};
+  assign line_start_port = port_pixel ? line_end_after : x_after == 12'd0;
+  assign window_open = port_pixel && line_end_after && !frame_end_after ? rows_ready(rows_written, need_next)
+                                                                        : rows_ready(rows_written, need_after);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       s_depth_tready <= 1'b0;
     end else begin
-      s_depth_tready <= settle[2] && !release_frame
-                        && !(frame_done || (pixel_beat && frame_end))
-                        && occupancy_next <= 2'd2
-                        && (!line_start_next || window_open);
+      s_depth_tready <= settle[1] && !release_frame
+                        && !(frame_done_after || (port_pixel && frame_end_after))
+                        && occupancy_after <= 3'd3
+                        && (!line_start_port || window_open);
     end
   end
 
@@ -234,7 +286,7 @@
   end
 
   always_ff @(posedge clk) begin
-    beat_depth <= s_depth_tdata;
+    beat_depth <= port_depth;
     beat_x <= x;
     beat_y <= y;
     beat_first <= waiting_start;
@@ -287,27 +339,27 @@
   end
 
   // PIXEL QUEUE
-  logic [1:0] write_index;
+  logic [2:0] write_index;
   pixel_t [QUEUE_DEPTH-1:0] shifted;
 
-  assign write_index = queue_count - {1'b0, pop};
+  assign write_index = queue_count - {2'd0, pop};
   assign shifted = pop ? queue >> $bits(pixel_t) : queue;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       queue_count <= '0;
     end else begin
-      queue_count <= queue_count + {1'b0, beat_valid} - {1'b0, pop};
+      queue_count <= queue_count + {2'd0, beat_valid} - {2'd0, pop};
     end
   end
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < QUEUE_DEPTH; i++) begin
-      queue[i] <= beat_valid && write_index == 2'(i) ? incoming : shifted[i];
+      queue[i] <= beat_valid && write_index == 3'(i) ? incoming : shifted[i];
     end
   end
 
-  assign pixel_valid = queue_count != 2'd0;
+  assign pixel_valid = queue_count != 3'd0;
   assign pixel_row_high = head.row_high;
   assign pixel_column_high = head.column_high;
   assign pixel_slice_high = head.slice_high;
@@ -317,4 +369,31 @@
   assign pixel_first = head.first;
   assign pixel_line_last = head.line_last;
 
+  // ASSERTIONS
+  // Ready promised each beat in the port register a place: the pixel queue
+  // never overflows, and a line starts only once the rows it reads are written.
+  // The checks start after a reset of at least the minimum 8 cycles. From a
+  // random start the reset synchronizer can show a few random cycles first.
+  logic [7:0] reset_history;
+  logic reset_seen;
+
+  initial reset_history = '0;
+  initial reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    reset_history <= {reset_history[6:0], !rst_n};
+    if (&reset_history) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    beat_valid |-> write_index < 3'(QUEUE_DEPTH))
+    else $error("depth input: pixel queue full (%0d) with a pixel to write", queue_count);
+
+  a_line_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    pixel_beat && x == 12'd0 |-> rows_ready(rows_written, need_current))
+    else $error("depth input: line %0d started before its rows were written (need %0d, written %0d)",
+                y, need_current, rows_written);
+
 endmodule
