`timescale 1ns/1ps

module dfu_tb_reset_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic s_splat_tready,
  input  logic s_depth_tready,
  input  logic m_rgb_tvalid,
  output int errors
);

  // The ports must be low from the third clk edge with rst_n low, and for two
  // edges after rst_n rises again.
  localparam int RESET_EDGES = 3;
  localparam int RELEASE_EDGES = 2;

  int low_edges;                         // consecutive edges with rst_n low, up to the last one
  int high_edges;
  logic reset_taken;                     // the last low run reached RESET_EDGES
  logic in_reset;
  logic leaving_reset;

  initial begin
    errors = 0;
    low_edges = 0;
    high_edges = 0;
    reset_taken = 1'b0;
  end

  always_comb begin
    in_reset = low_edges >= RESET_EDGES;
    leaving_reset = reset_taken && high_edges >= 1 && high_edges <= RELEASE_EDGES;
  end

  function automatic string when();
    return in_reset ? "during" : "just after";
  endfunction

  always @(posedge clk) begin
    if ((in_reset || leaving_reset) && (s_splat_tready || s_depth_tready || m_rgb_tvalid)) begin
      errors <= errors + 1;
      if (errors < 5) begin
        $display("BENCH FAIL stream port active %s main reset at %.1f ns: s_splat_tready %b s_depth_tready %b m_rgb_tvalid %b",
                 when(), $realtime, s_splat_tready, s_depth_tready, m_rgb_tvalid);
      end
    end
    low_edges <= rst_n ? 0 : low_edges + 1;
    high_edges <= rst_n ? high_edges + 1 : 0;
    if (!rst_n) begin
      reset_taken <= low_edges + 1 >= RESET_EDGES;
    end
  end

endmodule
