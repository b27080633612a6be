`timescale 1ns/1ps

module dfu_reset_tb;

  // TIMING
  localparam real CLK_PERIOD = 0.943;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 30.0;
  localparam int RESET_EDGES = 3;        // edges with the reset low before the ports must be low
  localparam int RUN_CYCLES = 400;       // clk cycles after the release
  localparam int ACK_TIMEOUT = 40;       // reg_clk cycles
  localparam logic [31:0] ID_VALUE = 32'h44465501;  // +id=HEX for a later revision

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // DUT PORTS
  logic s_splat_tvalid = 1'b0;
  logic s_splat_tready;
  logic [39:0] s_splat_tdata = '0;
  logic s_splat_tuser = 1'b0;
  logic s_splat_tlast = 1'b0;
  logic s_depth_tvalid = 1'b0;
  logic s_depth_tready;
  logic [9:0] s_depth_tdata = '0;
  logic s_depth_tuser = 1'b0;
  logic s_depth_tlast = 1'b0;
  logic m_rgb_tvalid;
  logic m_rgb_tready = 1'b1;
  logic [29:0] m_rgb_tdata;
  logic m_rgb_tuser;
  logic m_rgb_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_out;                  // chain outputs, not judged here
  /* verilator lint_on UNUSEDSIGNAL */

  dfu_top dut (.*);

  // CHECK STATE
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"s_splat_tready", "s_depth_tready", "m_rgb_tvalid",
                                                 "m_rgb_tuser", "m_rgb_tlast", "reg_ack"};
  int errors = 0;
  logic [31:0] id_value;

  initial begin
    if (!$value$plusargs("id=%h", id_value)) begin
      id_value = ID_VALUE;
    end
  end
  int unknown_edges [CONTROLS];
  int main_edges = 0;
  int reg_edges = 0;
  logic released = 1'b0;
  logic splat_ready_seen = 1'b0;
  int release_edge;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $error("RESET FAIL %s at %.3f ns", text, $realtime);
    end
  endtask

  task automatic check_known(input logic [2:0] index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_edges[index] == 0) begin
        fail($sformatf("%s unknown after the release", CONTROL_NAMES[index]));
      end
      unknown_edges[index]++;
    end
  endtask

  // MAIN DOMAIN PORTS
  always @(posedge clk) begin
    main_edges++;
    if (main_edges > RESET_EDGES && !released
        && {s_splat_tready, s_depth_tready, m_rgb_tvalid} !== 3'b000) begin
      fail($sformatf("stream ports not low in reset: s_splat_tready %b s_depth_tready %b m_rgb_tvalid %b",
                     s_splat_tready, s_depth_tready, m_rgb_tvalid));
    end
    if (released) begin
      check_known(0, s_splat_tready);
      check_known(1, s_depth_tready);
      check_known(2, m_rgb_tvalid);
      check_known(3, m_rgb_tuser);
      check_known(4, m_rgb_tlast);
      if (s_splat_tready === 1'b1 && !splat_ready_seen) begin
        splat_ready_seen = 1'b1;
        $display("s_splat_tready rose %0d clk edges after the release", main_edges - release_edge);
      end
    end
  end

  // REGISTER DOMAIN PORTS
  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges > RESET_EDGES && !released && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b in the register reset", reg_ack));
    end
    if (released) begin
      check_known(5, reg_ack);
    end
  end

  // STIMULUS
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    release_edge = main_edges;

    // Read ID from the first reg_clk cycle after the release, while the
    // partitions are still clearing their windows.
    @(negedge reg_clk);
    reg_addr = 8'h00;
    reg_we = 1'b0;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        $display("ID read acknowledged %.1f ns after the release", $realtime - RESET_LENGTH);
        if (reg_rdata !== id_value) begin
          fail($sformatf("ID read back as %h, not %h", reg_rdata, id_value));
        end
      end
      begin
        repeat (ACK_TIMEOUT) @(posedge reg_clk);
        fail("no reg_ack for the ID read");
      end
    join_any
    disable fork;
    @(negedge reg_clk);
    reg_req = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    if (!splat_ready_seen) begin
      fail($sformatf("s_splat_tready still %b %0d cycles after the release", s_splat_tready, RUN_CYCLES));
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b after the access", reg_ack));
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] != 0) begin
        $display("%s unknown at %0d edges after the release", CONTROL_NAMES[index], unknown_edges[index]);
      end
    end

    // Data outputs may start unknown, so they are counted but not judged.
    $display("unknown data bits after the run: m_rgb_tdata %0d, reg_rdata %0d",
             count_unknown({2'b00, m_rgb_tdata}), count_unknown(reg_rdata));
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d errors", errors);
    end
    $finish;
  end

  function automatic int count_unknown(input logic [31:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
