`timescale 1ns/1ps

module scan_top_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 5;

  // Both clocks run at the shift rate, in phase, as the tester drives them.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  /* verilator lint_off PINCONNECTEMPTY */
  dfu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .s_splat_tvalid(1'b0),
    .s_splat_tready(),
    .s_splat_tdata('0),
    .s_splat_tuser(1'b0),
    .s_splat_tlast(1'b0),
    .s_depth_tvalid(1'b0),
    .s_depth_tready(),
    .s_depth_tdata('0),
    .s_depth_tuser(1'b0),
    .s_depth_tlast(1'b0),
    .m_rgb_tvalid(),
    .m_rgb_tready(1'b0),
    .m_rgb_tdata(),
    .m_rgb_tuser(),
    .m_rgb_tlast(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
