`timescale 1ns/1ps

module dfu_tb_source #(
  parameter int WIDTH = 10,
  parameter logic [31:0] SALT = 32'h1
) (
  input  logic clk,
  input  logic clear,
  input  logic [31:0] limit,             // beats below this index may be offered
  input  logic [6:0] gap_percent,
  input  logic [31:0] seed,
  input  logic [WIDTH+1:0] beat,         // {tuser, tlast, tdata} of beat index
  output logic [31:0] index,
  output logic tvalid,
  output logic [WIDTH-1:0] tdata,
  output logic tuser,
  output logic tlast,
  input  logic tready
);

  import dfu_tb_pkg::*;

  logic [31:0] random;
  logic [7:0] pause;                     // cycles left in a long gap
  logic [31:0] next_index;
  logic skip;

  assign tuser = beat[WIDTH+1];
  assign tlast = beat[WIDTH];
  assign tdata = beat[WIDTH-1:0];

  always_comb begin
    next_index = index + {31'b0, tvalid && tready};
    skip = (gap_percent != 7'd0) && ((random % 100) < {25'b0, gap_percent} || pause != 8'd0);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      index <= 32'd0;
      tvalid <= 1'b0;
      random <= first_random(seed, SALT);
      pause <= 8'd0;
    end else begin
      random <= next_random(random);
      index <= next_index;

      // bursts of back-pressure now and then
      if (pause != 8'd0) begin
        pause <= pause - 8'd1;
      end else if (gap_percent != 7'd0 && random[31:22] == 10'd0) begin
        pause <= random[7:0];
      end

      if (tvalid && !tready) begin
        tvalid <= 1'b1;
      end else begin
        tvalid <= (next_index < limit) && !skip;
      end
    end
  end

endmodule
