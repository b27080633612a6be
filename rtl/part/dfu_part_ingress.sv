// Partition input registers and the local reset.
module dfu_part_ingress
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic local_rst_n,

  input  logic [$clog2(PARTS)-1:0] part_id,
  input  logic pix_valid,
  input  logic [$clog2(MAX_COLS)-1:0] pix_col,
  input  logic [$clog2(SLOTS)-1:0] pix_slot,
  input  logic pix_row_end,
  input  logic pix_frame_end,
  input  logic [$clog2(SLICES)-1:0] pix_slice,
  input  logic [3:0] pix_frac,
  input  logic [29:0] pix_rgb,
  input  logic [SIZE_BITS-1:0] cfg_width,
  input  logic [SIZE_BITS-1:0] cfg_height,
  input  logic [SLICES_PER_PART*SLICE_CFG_BITS-1:0] cfg_slices,

  output logic [$clog2(PARTS)-1:0] in_part_id,
  output logic in_valid,
  output logic [$clog2(MAX_COLS)-1:0] in_col,
  output logic [$clog2(SLOTS)-1:0] in_slot,
  output logic in_row_end,
  output logic in_frame_end,
  output logic [$clog2(SLICES)-1:0] in_slice,
  output logic [3:0] in_frac,
  output logic [29:0] in_rgb,
  output logic [SIZE_BITS-1:0] in_width,
  output logic [SIZE_BITS-1:0] in_height,
  output slice_cfg_t [SLICES_PER_PART-1:0] in_slices
);

  // LOCAL RESET
  logic [1:0] reset_stage;

  // These two flops have no reset of their own because they carry it.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign local_rst_n = reset_stage[1];

  // PIXEL REGISTER
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_col <= pix_col;
    in_slot <= pix_slot;
    in_row_end <= pix_row_end;
    in_frame_end <= pix_frame_end;
    in_slice <= pix_slice;
    in_frac <= pix_frac;
    in_rgb <= pix_rgb;
  end

  // SETTINGS AND IDENTITY
  always_ff @(posedge clk) begin
    in_part_id <= part_id;
    in_width <= cfg_width;
    in_height <= cfg_height;
    in_slices <= cfg_slices;
  end

endmodule
