// Back end of the top: compositor, slice banks, depth input, slicer and RGB output.
module dfu_back (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] cell_valid,
  input  logic [3:0][39:0] cell_data,
  output logic [3:0] cell_ready,
  output logic [1:0] comp_frame,
  input  logic [11:0] comp_width,
  input  logic [11:0] comp_height,
  output logic [1:0] slice_frame,
  input  logic [11:0] slice_width,
  input  logic [11:0] slice_height,
  output logic frame_release,
  input  logic s_depth_tvalid,
  output logic s_depth_tready,
  input  logic [9:0] s_depth_tdata,
  input  logic s_depth_tuser,
  input  logic s_depth_tlast,
  output logic m_rgb_tvalid,
  input  logic m_rgb_tready,
  output logic [29:0] m_rgb_tdata,
  output logic m_rgb_tuser,
  output logic m_rgb_tlast,
  output logic [2:0] depth_status
);

  // COMPOSITOR TO BANKS
  logic word_valid;
  logic word_ready;
  logic [2:0] word_bank;
  logic [7:0] word_address;
  logic [39:0] word_data;
  logic word_row_last;

  // ROW COUNTS
  logic [3:0] rows_written;   // composited rows in the banks, modulo 16
  logic [3:0] rows_released;  // rows the slicer has finished reading, modulo 16

  // DEPTH TO SLICER
  logic pixel_valid;
  logic [1:0] pixel_row_high;
  logic [1:0][4:0] pixel_column_high;
  logic [1:0][1:0] pixel_slice_high;
  logic [6:0] pixel_weight_x;
  logic [6:0] pixel_weight_y;
  logic [4:0] pixel_weight_z;
  logic pixel_first;
  logic pixel_line_last;
  logic pixel_take;

  // SLICER TO BANKS
  logic read_request;
  logic read_grant;
  logic [7:0][7:0] read_address;
  logic [7:0][39:0] read_data;

  // SLICER TO OUTPUT
  logic credit_available;
  logic result_valid;
  logic [29:0] result_color;
  logic result_first;
  logic result_last;

  dfu_comp u_comp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_ready(cell_ready),
    .comp_frame(comp_frame),
    .comp_width(comp_width),
    .comp_height(comp_height),
    .rows_released(rows_released),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_bank(word_bank),
    .word_address(word_address),
    .word_data(word_data),
    .word_row_last(word_row_last)
  );

  dfu_bank_array u_bank_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_bank(word_bank),
    .word_address(word_address),
    .word_data(word_data),
    .word_row_last(word_row_last),
    .rows_written(rows_written),
    .read_request(read_request),
    .read_grant(read_grant),
    .read_address(read_address),
    .read_data(read_data)
  );

  dfu_depth u_depth (
    .clk(clk),
    .rst_n(rst_n),
    .s_depth_tvalid(s_depth_tvalid),
    .s_depth_tready(s_depth_tready),
    .s_depth_tdata(s_depth_tdata),
    .s_depth_tuser(s_depth_tuser),
    .s_depth_tlast(s_depth_tlast),
    .depth_status(depth_status),
    .slice_frame(slice_frame),
    .slice_width(slice_width),
    .slice_height(slice_height),
    .frame_release(frame_release),
    .rows_written(rows_written),
    .rows_released(rows_released),
    .pixel_valid(pixel_valid),
    .pixel_row_high(pixel_row_high),
    .pixel_column_high(pixel_column_high),
    .pixel_slice_high(pixel_slice_high),
    .pixel_weight_x(pixel_weight_x),
    .pixel_weight_y(pixel_weight_y),
    .pixel_weight_z(pixel_weight_z),
    .pixel_first(pixel_first),
    .pixel_line_last(pixel_line_last),
    .pixel_take(pixel_take)
  );

  dfu_slicer u_slicer (
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(pixel_valid),
    .pixel_row_high(pixel_row_high),
    .pixel_column_high(pixel_column_high),
    .pixel_slice_high(pixel_slice_high),
    .pixel_weight_x(pixel_weight_x),
    .pixel_weight_y(pixel_weight_y),
    .pixel_weight_z(pixel_weight_z),
    .pixel_first(pixel_first),
    .pixel_line_last(pixel_line_last),
    .pixel_take(pixel_take),
    .credit_available(credit_available),
    .read_request(read_request),
    .read_grant(read_grant),
    .read_address(read_address),
    .read_data(read_data),
    .result_valid(result_valid),
    .result_color(result_color),
    .result_first(result_first),
    .result_last(result_last)
  );

  dfu_rgb u_rgb (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(pixel_take),
    .credit_available(credit_available),
    .result_valid(result_valid),
    .result_color(result_color),
    .result_first(result_first),
    .result_last(result_last),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(m_rgb_tready),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tuser(m_rgb_tuser),
    .m_rgb_tlast(m_rgb_tlast)
  );

endmodule
