// Reset synchronizer: an asynchronous active-low reset in, a synchronous one out.
module dfu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;

  // Plain flops: the kit has no scan flop with an asynchronous reset, so the
  // reset is sampled like any other asynchronous input.
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
