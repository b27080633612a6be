// Weighted sum of two neighbouring values along one axis of the grid.
module dfu_slicer_blend #(
  parameter int WIDTH = 10,
  parameter int SHIFT = 6
) (
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH:0] step,          // high minus low, two's complement
  input  logic [SHIFT:0] weight,        // weight of high, 0 to 2^SHIFT
  output logic [WIDTH+SHIFT-1:0] sum
);

  // low * (2^SHIFT - weight) + high * weight is formed as
  // low * 2^SHIFT + (high - low) * weight, which needs one product. The sum is
  // known to fit, so the arithmetic is done modulo 2^(WIDTH + SHIFT).
  logic [WIDTH+SHIFT-1:0] step_wide;

  assign step_wide = {{(SHIFT - 1){step[WIDTH]}}, step};
  assign sum = {low, SHIFT'(0)} + step_wide * (WIDTH + SHIFT)'(weight);

endmodule
