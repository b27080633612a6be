`timescale 1ns/1ps

module scan_part_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 4;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Functional inputs rest at 0 and no output but scan_out is read.
  /* verilator lint_off PINCONNECTEMPTY */
  dfu_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .part_id(2'd0),
    .pix_valid(1'b0),
    .pix_col('0),
    .pix_slot('0),
    .pix_row_end(1'b0),
    .pix_frame_end(1'b0),
    .pix_slice('0),
    .pix_frac('0),
    .pix_rgb('0),
    .cfg_width('0),
    .cfg_height('0),
    .cfg_slices('0),
    .win_credits(),
    .win_frame(),
    .cell_valid(),
    .cell_data(),
    .cell_ready(1'b0),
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
