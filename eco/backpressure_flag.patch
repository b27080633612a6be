Release 1.4: STATUS bit 6, output back-pressure, and ID's revision byte 0x02.
Applies after eco/window_clock_gates.patch and eco/revision_field.patch. The
flag takes the stall from the output stage's registers (m_rgb_tvalid high and
moved low after an edge that held a beat back), as the metal change builds it.

diff -ruN a/rtl/common/dfu_pkg.sv b/rtl/common/dfu_pkg.sv
--- a/rtl/common/dfu_pkg.sv
+++ b/rtl/common/dfu_pkg.sv
@@ -37,7 +37,7 @@
   localparam slice_cfg_t RESET_SLICE = '{radius: 2'd0, t3: 4'd0, t2: 4'd0, t1: 4'd0, t0: 4'd1};
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4446_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5502;
   localparam logic [5:0] REG_ID = 6'h00;
   localparam logic [5:0] REG_FRAME = 6'h01;
   localparam logic [5:0] REG_COMMIT = 6'h02;
diff -ruN a/rtl/top/dfu_back.sv b/rtl/top/dfu_back.sv
--- a/rtl/top/dfu_back.sv
+++ b/rtl/top/dfu_back.sv
@@ -23,7 +23,8 @@
   output logic [29:0] m_rgb_tdata,
   output logic m_rgb_tuser,
   output logic m_rgb_tlast,
-  output logic [2:0] depth_status
+  output logic [2:0] depth_status,
+  output logic rgb_stall
 );
 
   // COMPOSITOR TO BANKS
@@ -164,7 +165,8 @@
     .m_rgb_tready(m_rgb_tready),
     .m_rgb_tdata(m_rgb_tdata),
     .m_rgb_tuser(m_rgb_tuser),
-    .m_rgb_tlast(m_rgb_tlast)
+    .m_rgb_tlast(m_rgb_tlast),
+    .stall(rgb_stall)
   );
 
 endmodule
diff -ruN a/rtl/top/dfu_reg_file.sv b/rtl/top/dfu_reg_file.sv
--- a/rtl/top/dfu_reg_file.sv
+++ b/rtl/top/dfu_reg_file.sv
@@ -14,6 +14,7 @@
 
   input  logic [2:0] splat_status,
   input  logic [2:0] depth_status,
+  input  logic rgb_stall,                         // the output's last edge held a beat back
   input  logic [2:0] queue_count,
 
   output settings_t committed,
@@ -26,6 +27,7 @@
   logic [SIZE_BITS-1:0] pending_height;
   slice_cfg_t [SLICES-1:0] pending_slice;
   logic [5:0] status;
+  logic backpressure;
 
   // WRITE DECODE
   logic writing;
@@ -131,6 +133,15 @@
     end
   end
 
+  // Output back-pressure, STATUS bit 6
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      backpressure <= 1'b0;
+    end else begin
+      backpressure <= (backpressure && !(status_write && access_wdata[6])) || rgb_stall;
+    end
+  end
+
   // READ
   logic [7:0] revision;
 
@@ -143,7 +154,7 @@
     case (access_addr)
       REG_ID: read_data = {ID_VALUE[31:8], revision};
       REG_FRAME: read_data = {4'b0, pending_height, 4'b0, pending_width};
-      REG_STATUS: read_data = {26'b0, status};
+      REG_STATUS: read_data = {25'b0, backpressure, status};
       REG_QUEUE: read_data = {29'b0, queue_count};
       default: begin
         if (slice_addressed) begin
diff -ruN a/rtl/top/dfu_rgb.sv b/rtl/top/dfu_rgb.sv
--- a/rtl/top/dfu_rgb.sv
+++ b/rtl/top/dfu_rgb.sv
@@ -13,7 +13,8 @@
   input  logic m_rgb_tready,
   output logic [29:0] m_rgb_tdata,
   output logic m_rgb_tuser,
-  output logic m_rgb_tlast
+  output logic m_rgb_tlast,
+  output logic stall                     // the last edge held a beat back
 );
 
   localparam int DEPTH = 16;
@@ -71,6 +72,9 @@
 
   assign output_load = !m_rgb_tvalid || m_rgb_tready;
 
+  // A stall leaves tvalid high and moved low after the edge.
+  assign stall = m_rgb_tvalid && !moved;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       m_rgb_tvalid <= 1'b0;
diff -ruN a/rtl/top/dfu_top.sv b/rtl/top/dfu_top.sv
--- a/rtl/top/dfu_top.sv
+++ b/rtl/top/dfu_top.sv
@@ -110,6 +110,7 @@
   logic [2:0] splat_status;
   logic [2:0] depth_status;
   logic [2:0] queue_count;
+  logic rgb_stall;
   settings_t committed;
   logic committed_changed;
 
@@ -124,6 +125,7 @@
     .read_data(read_data),
     .splat_status(splat_status),
     .depth_status(depth_status),
+    .rgb_stall(rgb_stall),
     .queue_count(queue_count),
     .committed(committed),
     .committed_changed(committed_changed)
@@ -384,7 +386,8 @@
     .m_rgb_tdata(m_rgb_tdata),
     .m_rgb_tuser(m_rgb_tuser),
     .m_rgb_tlast(m_rgb_tlast),
-    .depth_status(depth_status)
+    .depth_status(depth_status),
+    .rgb_stall(rgb_stall)
   );
 
   // SCAN
