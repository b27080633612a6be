`timescale 1ns/1ps

module dfu_tb_sink #(
  parameter logic [31:0] SALT = 32'h3
) (
  input  logic clk,
  input  logic clear,
  input  logic armed,
  input  logic rst_n,
  input  logic [6:0] gap_percent,
  input  logic [31:0] seed,
  input  logic tvalid,
  input  logic [29:0] tdata,
  input  logic tuser,
  input  logic tlast,
  output logic tready,
  output int errors
);

  import dfu_tb_pkg::*;

  logic [31:0] random;
  logic [7:0] pause;
  logic waiting;                         // a beat was offered and not taken
  logic [31:0] offered;
  logic reset_seen;
  logic changed;

  initial begin
    errors = 0;
    waiting = 1'b0;
    offered = 32'h0;
    reset_seen = 1'b1;
  end

  // READY
  always_ff @(posedge clk) begin
    if (clear) begin
      random <= first_random(seed, SALT);
      pause <= 8'd0;
      tready <= 1'b1;
    end else begin
      random <= next_random(random);
      if (pause != 8'd0) begin
        pause <= pause - 8'd1;
      end else if (gap_percent != 7'd0 && random[31:22] == 10'd0) begin
        pause <= random[7:0];
      end
      tready <= (gap_percent == 7'd0) || ((random % 100) >= {25'b0, gap_percent} && pause == 8'd0);
    end
  end

  // STABLE WHILE NOT TAKEN
  // A reset may drop a beat that was on offer, so the check skips any cycle
  // with rst_n low in it.
  assign changed = !tvalid || {tuser, tlast, tdata} != offered;

  always @(posedge clk) begin
    if (armed && waiting && rst_n && !reset_seen && changed) begin
      errors <= errors + 1;
      if (errors < 5) begin
        $display("BENCH FAIL m_rgb changed while not taken at %.1f ns: had data %08h, now tvalid %b data %08h",
                 $realtime, offered, tvalid, {tuser, tlast, tdata});
      end
    end
    waiting <= tvalid && !tready;
    offered <= {tuser, tlast, tdata};
    reset_seen <= !rst_n;
  end

endmodule
