// Division of the blur sums by the full-cell weight under the same taps.
module dfu_part_normalize (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic divide_start,
  input  logic [3:0][23:0] blur_sum,
  input  logic [13:0] weight_sum,

  output logic busy,
  output logic record_valid,
  output logic [39:0] record,                     // {a, p_B, p_G, p_R}
  input  logic record_taken
);

  localparam int QUOTIENT_BITS = 10;

  // Every quotient is below 1024 because no field exceeds a full cell, so ten steps suffice.
  logic dividing;
  logic [3:0] step;
  logic [22:0] divisor;                           // weight sum, shifted down one place a step
  logic [3:0][23:0] remainder;
  logic [3:0][QUOTIENT_BITS-1:0] quotient;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      step <= '0;
      record_valid <= 1'b0;
    end else begin
      if (divide_start) begin
        dividing <= weight_sum != '0;
        step <= '0;
        record_valid <= weight_sum == '0;
      end else if (dividing) begin
        step <= step + 1'b1;
        if (step == 4'(QUOTIENT_BITS - 1)) begin
          dividing <= 1'b0;
          record_valid <= 1'b1;
        end
      end else if (record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

  assign busy = dividing || record_valid;

  // RESTORING DIVISION
  logic divider_clk;
  logic [3:0][24:0] difference;                   // borrow in the top bit

  for (genvar k = 0; k < 4; k++) begin : g_difference
    assign difference[k] = {1'b0, remainder[k]} - {2'b0, divisor};
  end

  dfu_clock_gate u_divider_gate (
    .clk(clk),
    .enable(divide_start || dividing),
    .test_enable(scan_en),
    .gated_clk(divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (divide_start) begin
      divisor <= {weight_sum, 9'd0};
      remainder <= blur_sum;
      quotient <= '0;
    end else begin
      divisor <= divisor >> 1;
      for (int k = 0; k < 4; k++) begin
        if (!difference[k][24]) begin
          remainder[k] <= difference[k][23:0];
        end
        quotient[k] <= {quotient[k][QUOTIENT_BITS-2:0], !difference[k][24]};
      end
    end
  end

  assign record = quotient;

endmodule
