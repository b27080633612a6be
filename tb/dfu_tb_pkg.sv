`timescale 1ns/1ps

package dfu_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_FRAME = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_QUEUE = 8'h10;
  localparam logic [7:0] ADDR_SLICE0 = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4446_5501;
  localparam logic [31:0] FRAME_RESET = 32'h0870_0F00;   // H 2160, W 3840
  localparam logic [31:0] SLICE_RESET = 32'h0000_0001;
  localparam logic [31:0] FRAME_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] SLICE_MASK = 32'h0003_FFFF;
  localparam logic [31:0] STATUS_MASK = 32'h0000_003F;

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] first_random(input logic [31:0] seed, input logic [31:0] salt);
    logic [31:0] value;
    value = (seed * 32'h9E37_79B9) ^ salt;
    return (value == 32'h0) ? 32'h1 : value;
  endfunction

endpackage
