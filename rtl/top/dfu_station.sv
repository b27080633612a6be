// Centre station register between the decode and the four partitions.
module dfu_station (
  input  logic clk,
  input  logic rst_n,

  input  logic decode_valid,
  input  logic [5:0] decode_col,
  input  logic [2:0] decode_slot,
  input  logic decode_row_end,
  input  logic decode_frame_end,
  input  logic [2:0] decode_slice,
  input  logic [3:0] decode_frac,
  input  logic [29:0] decode_rgb,

  output logic pix_valid,
  output logic [5:0] pix_col,
  output logic [2:0] pix_slot,
  output logic pix_row_end,
  output logic pix_frame_end,
  output logic [2:0] pix_slice,
  output logic [3:0] pix_frac,
  output logic [29:0] pix_rgb
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    pix_col <= decode_col;
    pix_slot <= decode_slot;
    pix_row_end <= decode_row_end;
    pix_frame_end <= decode_frame_end;
    pix_slice <= decode_slice;
    pix_frac <= decode_frac;
    pix_rgb <= decode_rgb;
  end

endmodule
