// Splat decode of the slice and fraction from the depth.
module dfu_decode
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic pixel_valid,
  input  logic [5:0] pixel_col,
  input  logic [2:0] pixel_slot,
  input  logic pixel_row_end,
  input  logic pixel_frame_end,
  input  logic [39:0] pixel_data,

  output logic decode_valid,
  output logic [5:0] decode_col,
  output logic [2:0] decode_slot,
  output logic decode_row_end,
  output logic decode_frame_end,
  output logic [2:0] decode_slice,
  output logic [3:0] decode_frac,
  output logic [29:0] decode_rgb
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int FRACTION_BITS = 4;
  localparam int COORDINATE_BITS = SLICE_BITS + FRACTION_BITS;
  localparam int SCALED_BITS = 10 + COORDINATE_BITS;
  localparam logic [SCALED_BITS-1:0] SCALE = SCALED_BITS'(SLICE_SCALE);

  // SLICE COORDINATE
  logic [COORDINATE_BITS-1:0] coordinate;

  assign coordinate = COORDINATE_BITS'((SCALED_BITS'(pixel_data[39:30]) * SCALE) >> 10);

  // DECODE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_col <= pixel_col;
    decode_slot <= pixel_slot;
    decode_row_end <= pixel_row_end;
    decode_frame_end <= pixel_frame_end;
    decode_slice <= coordinate[COORDINATE_BITS-1 -: SLICE_BITS];
    decode_frac <= coordinate[FRACTION_BITS-1:0];
    decode_rgb <= pixel_data[29:0];
  end

endmodule
