// Contributions of the broadcast pixel for both of its shares.
module dfu_part_share (
  input  logic [3:0] in_frac,
  input  logic [29:0] in_rgb,
  output logic [3:0][13:0] near_contribution,     // slice s, share 16 - f
  output logic [3:0][13:0] far_contribution       // slice s + 1, share f
);

  localparam logic [13:0] FULL_SCALE = 14'd1023;

  logic [4:0] near_share;

  assign near_share = 5'd16 - 5'(in_frac);

  // {weight, B, G, R} with 10 fraction bits
  assign near_contribution[3] = 14'(near_share) * FULL_SCALE;
  assign far_contribution[3] = 14'(in_frac) * FULL_SCALE;

  for (genvar k = 0; k < 3; k++) begin : g_color
    assign near_contribution[k] = 14'(in_rgb[10*k +: 10]) * 14'(near_share);
    assign far_contribution[k] = 14'(in_rgb[10*k +: 10]) * 14'(in_frac);
  end

endmodule
