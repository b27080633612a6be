Release 1.4 testbench: ID reads 0x44465502, and STATUS bit 6 (output
back-pressure) is predicted by the bench from the output port: set by each clk
edge with m_rgb_tvalid high and m_rgb_tready low, cleared by a write of 1 and
by the main reset. Every STATUS read compares bit 6 with that prediction and
bits 5:0 as before. The sink gains a hold input that pulls m_rgb_tready low at
once, the test "backpressure" exercises the flag, and a run may name several
tests separated by commas, each after the first starting from a main reset.
Applies to a copy of tb/; no check of the locked bench is removed.

diff -ruN a/tb/dfu_tb.sv b/tb/dfu_tb.sv
--- a/tb/dfu_tb.sv
+++ b/tb/dfu_tb.sv
@@ -91,6 +91,7 @@
   logic [6:0] splat_gap = 7'd0;
   logic [6:0] depth_gap = 7'd0;
   logic [6:0] sink_gap = 7'd0;
+  logic sink_hold = 1'b0;                // holds m_rgb_tready low
   logic [31:0] seed = 32'd1;
   logic [31:0] splat_index;
   logic [31:0] depth_index;
@@ -217,6 +218,7 @@
     .armed(checks_armed),
     .rst_n(rst_n),
     .gap_percent(sink_gap),
+    .hold(sink_hold),
     .seed(seed),
     .tvalid(m_rgb_tvalid),
     .tdata(m_rgb_tdata),
@@ -316,6 +318,189 @@
     end
   end
 
+  // BACK-PRESSURE FLAG
+  // STATUS bit 6 is predicted from the output port. A clk edge with rst_n
+  // and m_rgb_tvalid high and m_rgb_tready low is a stall, and stalls are
+  // counted edge by edge. A clear or a main reset is kept as the count of stalls that
+  // it has taken away, so a read of STATUS must give 1 exactly when a stall
+  // lies between that count and the read's own sampling edge.
+  //
+  // The sampling edge of an access is the fourth clk edge after the reg_clk
+  // edge that raises the request (two synchronizer flops, access_valid, then
+  // read_hold and the clear), and reg_ack rises three reg_clk edges after
+  // that one (two synchronizer flops, then reg_ack). A read at that edge gives
+  // the flag as the edge before left it, which holds stalls up to two edges
+  // back. A clear at that edge removes the same stalls and keeps one at the
+  // edge just before, since a set and a clear together leave the flag set.
+  //
+  // Where the bench cannot tell the sampling edge, bit 6 may read either
+  // value if a stall, a clear or a reset changed the flag within the access.
+  // This is so when a clk edge falls on the request's reg_clk edge, where the
+  // simulator's order of the two decides, and when a reset falls inside the
+  // access, which may then be carried out before or after it; there the whole
+  // access from reg_req to reg_ack is the window. Elsewhere the check is exact.
+  localparam int FLAG_HISTORY = 4096;        // clk edges kept
+  localparam int SAMPLE_EDGES = 4;
+  localparam int ACK_PERIODS = 3;
+  localparam longint REG_PERIOD_PS = longint'(REG_PERIOD * 1000.0);
+
+  longint flag_edges = 0;                    // clk edges so far
+  longint flag_stalls = 0;                   // stalls so far
+  longint edge_time_ps [FLAG_HISTORY];
+  longint edge_stalls [FLAG_HISTORY];        // stalls up to and including the edge
+  longint reset_edge = 0;                    // last edge with rst_n low
+  bit flag_known = 1'b0;                     // from the first main reset on
+  longint cleared_low = 0;                   // stalls cleared for certain
+  longint cleared_high = 0;                  // stalls that may be cleared
+
+  logic flag_req_before = 1'b0;
+  logic flag_ack_before = 1'b0;
+  longint reg_edge_ps = 0;
+  longint access_edge = 0;                   // clk edges before reg_req was seen
+  longint access_seen_ps = 0;
+  longint access_cleared = 0;                // cleared_low when reg_req was seen
+  bit access_reset = 1'b0;                   // a reset fell within the access
+  bit access_acknowledged = 1'b0;
+
+  int flag_expected = -1;                    // last STATUS read: 0, 1, or -1 for either
+  longint sample_edge = -1;                  // last STATUS access, -1 where not known
+  int status_reads = 0;
+  int status_reads_either = 0;
+
+  // $realtime is read into a variable first, since one simulator rounds it
+  // to whole time units within an expression.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic bit edge_kept(input longint index);
+    return index >= 1 && index <= flag_edges && index > flag_edges - FLAG_HISTORY;
+  endfunction
+
+  function automatic longint time_of(input longint index);
+    return edge_time_ps[int'(index % FLAG_HISTORY)];
+  endfunction
+
+  function automatic longint stalls_by(input longint index);
+    return edge_stalls[int'(index % FLAG_HISTORY)];
+  endfunction
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      flag_known = 1'b1;
+    end else if (m_rgb_tvalid && !m_rgb_tready) begin
+      flag_stalls++;
+    end
+    flag_edges++;
+    edge_time_ps[int'(flag_edges % FLAG_HISTORY)] = now_ps();
+    edge_stalls[int'(flag_edges % FLAG_HISTORY)] = flag_stalls;
+    if (!rst_n) begin
+      reset_edge = flag_edges;
+      cleared_low = flag_stalls;
+      cleared_high = flag_stalls;
+    end
+  end
+
+  // First and last edge that may sample an access whose reg_ack rose at
+  // ack_ps; empty (first above last) when the request cannot have risen
+  // after reg_req was seen.
+  task automatic sampling_edges(input longint ack_ps, output longint first, output longint last);
+    longint request_ps;
+    longint index;
+
+    request_ps = ack_ps - ACK_PERIODS * REG_PERIOD_PS;
+    index = flag_edges;
+    while (edge_kept(index - 1) && time_of(index - 1) > request_ps) begin
+      index--;
+    end
+    last = index + SAMPLE_EDGES - 1;
+    first = (edge_kept(index - 1) && time_of(index - 1) == request_ps) ? last - 1 : last;
+    if (request_ps < access_seen_ps || !edge_kept(index - 1)) begin
+      first = last + 1;
+    end
+  endtask
+
+  task automatic check_flag_read(input longint first, input longint last);
+    int expected;
+
+    if (!flag_known || !edge_kept(first - 2) || !edge_kept(last - 2)) begin
+      expected = -1;
+    end else if (stalls_by(first - 2) > cleared_high) begin
+      expected = 1;
+    end else if (stalls_by(last - 2) <= access_cleared) begin
+      expected = 0;
+    end else begin
+      expected = -1;
+    end
+
+    flag_expected = expected;
+    status_reads++;
+    if (expected < 0) begin
+      status_reads_either++;
+    end else if (reg_rdata[6] !== expected[0]) begin
+      fail($sformatf("STATUS bit 6 (output back-pressure) reads %b, expected %0d; sampled at clk edge %0d, reg_ack at %.1f ns",
+                     reg_rdata[6], expected, last, real'(reg_edge_ps) / 1000.0));
+    end
+  endtask
+
+  task automatic clear_flag(input longint first, input longint last);
+    if (edge_kept(first - 2) && stalls_by(first - 2) > cleared_low) begin
+      cleared_low = stalls_by(first - 2);
+    end
+    if (!edge_kept(last - 2)) begin
+      cleared_high = flag_stalls;
+    end else if (stalls_by(last - 2) > cleared_high) begin
+      cleared_high = stalls_by(last - 2);
+    end
+  endtask
+
+  // The register port is seen just after each reg_clk edge, ahead of the
+  // master, so that a read is checked before the master takes its data.
+  always @(posedge reg_clk) begin
+    longint first;
+    longint last;
+    bit status_access;
+
+    reg_edge_ps = now_ps();
+    #0.05;
+    if (reg_req && !flag_req_before) begin
+      access_edge = flag_edges;
+      access_seen_ps = reg_edge_ps;
+      access_cleared = cleared_low;
+      access_reset = 1'b0;
+      access_acknowledged = 1'b0;
+    end
+    if (!rst_n || !reg_rst_n || reset_edge > access_edge) begin
+      access_reset = 1'b1;
+    end
+    status_access = reg_addr[7:2] == ADDR_STATUS[7:2];
+
+    if (reg_ack && !flag_ack_before) begin
+      access_acknowledged = 1'b1;
+      if (status_access) begin
+        sampling_edges(reg_edge_ps, first, last);
+        if (access_reset || first > last) begin
+          first = access_edge + 1;
+          last = flag_edges;
+        end
+        sample_edge = (first == last) ? last : -1;
+        if (!reg_we) begin
+          check_flag_read(first, last);
+        end else if (reg_wdata[6]) begin
+          clear_flag(first, last);
+        end
+      end
+    end else if (!reg_req && flag_req_before && !access_acknowledged && status_access && reg_we && reg_wdata[6]) begin
+      // dropped without an acknowledge, but perhaps carried out
+      cleared_high = flag_stalls;
+    end
+
+    flag_req_before = reg_req;
+    flag_ack_before = reg_ack;
+  end
+
   // REPORTING
   function automatic int total_errors();
     return bench_errors + sink_errors + scoreboard_errors + register_errors + reset_errors;
@@ -334,6 +519,7 @@
   endtask
 
   task automatic finish_run();
+    $display("STATUS bit 6: %0d reads, %0d checked exactly", status_reads, status_reads - status_reads_either);
     $display("FIGURE cycles %0d", cycle);
     if (total_errors() == 0) begin
       $display("BENCH PASS");
@@ -495,10 +681,13 @@
     end
   endtask
 
+  // Bit 6 of STATUS is compared by the back-pressure flag check.
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
     logic [31:0] data;
+    logic [31:0] compared;
+    compared = (address[7:2] == ADDR_STATUS[7:2]) ? ~STATUS_BACKPRESSURE : '1;
     read_register(address, data);
-    if (data !== expected) begin
+    if ((data & compared) !== (expected & compared)) begin
       fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
     end
   endtask
@@ -648,12 +837,17 @@
   // With early_offer, a junk splat beat and the first depth beat are already
   // on offer in the first cycle after the release.
   task automatic reset_traffic(input bit register_domain, input bit early_offer);
-    int edges;
-    real release_time;
-
     epoch = epoch + 1;
     @(posedge clk);
     #0.1;
+    drop_traffic(register_domain, early_offer);
+  endtask
+
+  // The reset itself, from now on: the next clk edge sees rst_n low.
+  task automatic drop_traffic(input bit register_domain, input bit early_offer);
+    int edges;
+    real release_time;
+
     release_time = $realtime + reset_length;
     rst_n = 1'b0;
     if (register_domain) begin
@@ -1110,7 +1304,7 @@
     lock_registers();
     expect_register(ADDR_QUEUE, 32'h0, "QUEUE after every frame");
     read_register(ADDR_STATUS, data);
-    if (data !== status_file[0]) begin
+    if ((data & ~STATUS_BACKPRESSURE) !== status_file[0]) begin
       fail($sformatf("STATUS after case basic reads %08h, expected %08h", data, status_file[0]));
     end
     unlock_registers();
@@ -1166,9 +1360,221 @@
     expect_status(status_file[0], "STATUS after case pressure");
   endtask
 
+  // BACK-PRESSURE FLAG TEST
+  task automatic next_clk();
+    @(posedge clk);
+    #0.1;
+  endtask
+
+  // The sink holds m_rgb_tready low for clk edge target alone, which must
+  // lie two edges ahead or more; stalled tells whether a beat was on offer.
+  task automatic stall_at(input longint target, output bit stalled);
+    while (flag_edges < target - 1) begin
+      next_clk();
+    end
+    stalled = m_rgb_tvalid;
+    sink_hold = m_rgb_tvalid;
+    next_clk();
+    sink_hold = 1'b0;
+  endtask
+
+  task automatic stall_once();
+    bit stalled;
+    stalled = 1'b0;
+    for (int tries = 0; tries < 100 && !stalled; tries++) begin
+      stall_at(flag_edges + 2, stalled);
+    end
+    if (!stalled) begin
+      fail("no output beat on offer for a one-cycle stall");
+    end
+  endtask
+
+  // A STATUS read whose bit 6 the bench must know, as value, so that the
+  // flag check compares it.
+  task automatic expect_flag(input bit value, input string what);
+    expect_register(ADDR_STATUS, {25'b0, value, 6'b0}, what);
+    if (flag_expected != int'(value)) begin
+      fail($sformatf("%s: STATUS bit 6 predicted as %0d where the test needs %0d", what, flag_expected, value));
+    end
+  endtask
+
+  // One access to STATUS with a stall offset clk edges before its sampling
+  // edge. The port is left idle first, so that the request rises on the next
+  // reg_clk edge; a moment at which a clk edge falls on that edge is passed by.
+  task automatic timed_access(input logic we, input int offset, output bit stalled);
+    longint period;
+    longint request_ps;
+    longint sample;
+    bit done;
+
+    repeat (4) begin
+      u_reg_master.step();
+    end
+    period = time_of(flag_edges) - time_of(flag_edges - 1);
+    request_ps = reg_edge_ps + REG_PERIOD_PS;
+    while ((request_ps - time_of(flag_edges)) % period == 0) begin
+      u_reg_master.step();
+      request_ps = reg_edge_ps + REG_PERIOD_PS;
+    end
+    sample = flag_edges + (request_ps - time_of(flag_edges)) / period + SAMPLE_EDGES;
+
+    u_reg_master.raise_now(we, ADDR_STATUS, we ? STATUS_BACKPRESSURE : 32'h0);
+    fork
+      begin
+        u_reg_master.await(done);
+        u_reg_master.lower();
+      end
+      stall_at(sample - longint'(offset), stalled);
+    join
+
+    if (!done) begin
+      fail("timed STATUS access was not acknowledged");
+    end else if (sample_edge != sample) begin
+      fail($sformatf("timed STATUS access sampled at clk edge %0d, where the bench reckoned on %0d", sample_edge, sample));
+    end
+  endtask
+
+  task automatic test_backpressure();
+    logic [31:0] data;
+    bit stalled;
+    int tries;
+
+    watchdog_limit = cycle + 400000;
+    load_case("tail");
+    start_case();
+    while (programming_active || rgb_index < 32'd256) begin
+      @(posedge clk);
+    end
+    lock_registers();
+    expect_flag(1'b0, "no stall yet");
+
+    // one-cycle stall, and writes of 1 elsewhere that leave the flag
+    stall_once();
+    expect_flag(1'b1, "one-cycle stall");
+    write_register(ADDR_STATUS, STATUS_MASK);
+    write_register(ADDR_ID, STATUS_BACKPRESSURE);
+    write_register(ADDR_QUEUE, STATUS_BACKPRESSURE);
+    write_register(8'h14, STATUS_BACKPRESSURE);
+    expect_flag(1'b1, "writes of 1 to other bits and registers");
+    write_register(ADDR_STATUS, STATUS_BACKPRESSURE);
+    expect_flag(1'b0, "cleared by writing 1");
+
+    // long stall, read and cleared while it lasts
+    do begin
+      next_clk();
+    end while (!m_rgb_tvalid);
+    sink_hold = 1'b1;
+    expect_flag(1'b1, "during a long stall");
+    write_register(ADDR_STATUS, STATUS_BACKPRESSURE);
+    expect_flag(1'b1, "cleared during a long stall");
+    next_clk();
+    sink_hold = 1'b0;
+    expect_flag(1'b1, "after a long stall");
+    write_register(ADDR_STATUS, STATUS_BACKPRESSURE);
+    expect_flag(1'b0, "cleared after a long stall");
+
+    // A read with one stall near its sampling edge. One edge before it, the
+    // flag sets at the read's own sampling edge and the read still gives 0.
+    for (int offset = 3; offset >= -1; offset--) begin
+      tries = 0;
+      do begin
+        timed_access(1'b0, offset, stalled);
+        tries++;
+      end while (!stalled && tries < 8);
+      if (!stalled) begin
+        fail($sformatf("no output beat on offer for a stall %0d edges before a read", offset));
+      end else if (flag_expected != int'(offset >= 2)) begin
+        fail($sformatf("read with a stall %0d edges before it: STATUS bit 6 predicted as %0d", offset, flag_expected));
+      end
+      expect_flag(1'b1, $sformatf("after a read with a stall %0d edges before it", offset));
+      write_register(ADDR_STATUS, STATUS_BACKPRESSURE);
+      expect_flag(1'b0, "cleared after a timed read");
+    end
+
+    // A clear with one stall near its sampling edge, the flag set or not
+    // before. One edge before it, the set and the clear come together and the
+    // flag stays set.
+    for (int preset = 1; preset >= 0; preset--) begin
+      for (int offset = 3; offset >= -1; offset--) begin
+        tries = 0;
+        do begin
+          if (preset == 1) begin
+            stall_once();
+          end
+          timed_access(1'b1, offset, stalled);
+          tries++;
+        end while (!stalled && tries < 8);
+        if (!stalled) begin
+          fail($sformatf("no output beat on offer for a stall %0d edges before a clear", offset));
+        end
+        expect_flag(offset <= 1, $sformatf("clear with the flag at %0d and a stall %0d edges before it", preset, offset));
+        if (offset <= 1) begin
+          write_register(ADDR_STATUS, STATUS_BACKPRESSURE);
+          expect_flag(1'b0, "cleared after a timed clear");
+        end
+      end
+    end
+
+    // sparse random back-pressure, read and cleared in turn
+    sink_gap = 7'd1;
+    for (int i = 0; i < 32; i++) begin
+      read_register(ADDR_STATUS, data);
+      write_register(ADDR_STATUS, STATUS_BACKPRESSURE);
+    end
+    sink_gap = 7'd0;
+
+    // main reset with the flag set and a stall at its first edge
+    stall_once();
+    expect_flag(1'b1, "before the main reset");
+    unlock_registers();
+    epoch = epoch + 1;
+    do begin
+      next_clk();
+    end while (!m_rgb_tvalid);
+    sink_hold = 1'b1;
+    fork
+      drop_traffic(1'b0, 1'b0);
+      begin
+        next_clk();
+        sink_hold = 1'b0;
+      end
+    join
+    lock_registers();
+    expect_flag(1'b0, "after a main reset that began with a stall");
+    unlock_registers();
+
+    // a whole run without back-pressure
+    start_case();
+    finish_case();
+    expect_status(status_file[0], "STATUS after case tail");
+    lock_registers();
+    expect_flag(1'b0, "after a run without back-pressure");
+    unlock_registers();
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "basic": test_basic();
+      "stalls": test_stalls();
+      "workload": test_workload();
+      "settings": test_settings();
+      "tail": test_tail();
+      "stale": test_stale();
+      "markers": test_markers();
+      "main_reset": test_main_reset();
+      "reg_reset": test_reg_reset();
+      "both_resets": test_both_resets();
+      "regs": test_regs();
+      "pressure": test_pressure();
+      "backpressure": test_backpressure();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     int period_ps;
+    int first;
 
     if ($value$plusargs("period_ns=%f", clk_period)) begin
       $display("clk period %0.3f ns", clk_period);
@@ -1199,21 +1605,18 @@
 
     power_up();
 
-    case (test_name)
-      "basic": test_basic();
-      "stalls": test_stalls();
-      "workload": test_workload();
-      "settings": test_settings();
-      "tail": test_tail();
-      "stale": test_stale();
-      "markers": test_markers();
-      "main_reset": test_main_reset();
-      "reg_reset": test_reg_reset();
-      "both_resets": test_both_resets();
-      "regs": test_regs();
-      "pressure": test_pressure();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    // Tests named together, with commas, run in turn. Each one after the
+    // first starts from a main reset that drops the streams.
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        if (first > 0) begin
+          reset_traffic(1'b0, 1'b0);
+        end
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
 
     finish_run();
   end
diff -ruN a/tb/dfu_tb_pkg.sv b/tb/dfu_tb_pkg.sv
--- a/tb/dfu_tb_pkg.sv
+++ b/tb/dfu_tb_pkg.sv
@@ -10,12 +10,13 @@
   localparam logic [7:0] ADDR_QUEUE = 8'h10;
   localparam logic [7:0] ADDR_SLICE0 = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h4446_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5502;
   localparam logic [31:0] FRAME_RESET = 32'h0870_0F00;   // H 2160, W 3840
   localparam logic [31:0] SLICE_RESET = 32'h0000_0001;
   localparam logic [31:0] FRAME_MASK = 32'h0FFF_0FFF;
   localparam logic [31:0] SLICE_MASK = 32'h0003_FFFF;
   localparam logic [31:0] STATUS_MASK = 32'h0000_003F;
+  localparam logic [31:0] STATUS_BACKPRESSURE = 32'h0000_0040;
 
   // RANDOM NUMBERS
   function automatic logic [31:0] next_random(input logic [31:0] state);
diff -ruN a/tb/dfu_tb_sink.sv b/tb/dfu_tb_sink.sv
--- a/tb/dfu_tb_sink.sv
+++ b/tb/dfu_tb_sink.sv
@@ -8,6 +8,7 @@
   input  logic armed,
   input  logic rst_n,
   input  logic [6:0] gap_percent,
+  input  logic hold,                     // tready low from now on, not from the next edge
   input  logic [31:0] seed,
   input  logic tvalid,
   input  logic [29:0] tdata,
@@ -21,6 +22,7 @@
 
   logic [31:0] random;
   logic [7:0] pause;
+  logic ready;
   logic waiting;                         // a beat was offered and not taken
   logic [31:0] offered;
   logic reset_seen;
@@ -38,7 +40,7 @@
     if (clear) begin
       random <= first_random(seed, SALT);
       pause <= 8'd0;
-      tready <= 1'b1;
+      ready <= 1'b1;
     end else begin
       random <= next_random(random);
       if (pause != 8'd0) begin
@@ -46,10 +48,12 @@
       end else if (gap_percent != 7'd0 && random[31:22] == 10'd0) begin
         pause <= random[7:0];
       end
-      tready <= (gap_percent == 7'd0) || ((random % 100) >= {25'b0, gap_percent} && pause == 8'd0);
+      ready <= (gap_percent == 7'd0) || ((random % 100) >= {25'b0, gap_percent} && pause == 8'd0);
     end
   end
 
+  assign tready = ready && !hold;
+
   // STABLE WHILE NOT TAKEN
   // A reset may drop a beat that was on offer, so the check skips any cycle
   // with rst_n low in it.
