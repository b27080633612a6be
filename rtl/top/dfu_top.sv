// Top level of the defocus unit.
module dfu_top
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic s_splat_tvalid,
  output logic s_splat_tready,
  input  logic [39:0] s_splat_tdata,
  input  logic s_splat_tuser,
  input  logic s_splat_tlast,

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

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // RESETS
  logic main_rst_n;
  logic reg_domain_rst_n;
  logic part_rst_n;

  dfu_reset_sync u_main_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(main_rst_n)
  );

  dfu_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_async_n(reg_rst_n),
    .rst_sync_n(reg_domain_rst_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= main_rst_n;
  end

  // REGISTER PORT
  logic request;
  logic [5:0] request_addr;
  logic request_write;
  logic [27:0] request_wdata;
  logic acknowledge;
  logic [31:0] read_hold;

  dfu_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_domain_rst_n),
    .main_rst_async_n(rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_hold(read_hold)
  );

  logic access_valid;
  logic [5:0] access_addr;
  logic access_write;
  logic [27:0] access_wdata;
  logic [31:0] read_data;

  dfu_reg_bridge u_reg_bridge (
    .clk(clk),
    .rst_n(main_rst_n),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_hold(read_hold),
    .access_valid(access_valid),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .read_data(read_data)
  );

  // REGISTER FILE
  logic [2:0] splat_status;
  logic [2:0] depth_status;
  logic [2:0] queue_count;
  settings_t committed;
  logic committed_changed;

  dfu_reg_file u_reg_file (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .read_data(read_data),
    .splat_status(splat_status),
    .depth_status(depth_status),
    .queue_count(queue_count),
    .committed(committed),
    .committed_changed(committed_changed)
  );

  // FRAME QUEUE
  logic frame_push;
  logic frame_release;
  logic [PARTS-1:0][1:0] win_frame;
  logic [PARTS-1:0][SIZE_BITS-1:0] cfg_width;
  logic [PARTS-1:0][SIZE_BITS-1:0] cfg_height;
  logic [PARTS-1:0][SLICES_PER_PART*SLICE_CFG_BITS-1:0] cfg_slices;
  logic [1:0] comp_frame;
  logic [SIZE_BITS-1:0] comp_width;
  logic [SIZE_BITS-1:0] comp_height;
  logic [1:0] slice_frame;
  logic [SIZE_BITS-1:0] slice_width;
  logic [SIZE_BITS-1:0] slice_height;

  dfu_frame_queue u_frame_queue (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .committed(committed),
    .committed_changed(committed_changed),
    .frame_push(frame_push),
    .frame_release(frame_release),
    .queue_count(queue_count),
    .win_frame(win_frame),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_slices(cfg_slices),
    .comp_frame(comp_frame),
    .comp_width(comp_width),
    .comp_height(comp_height),
    .slice_frame(slice_frame),
    .slice_width(slice_width),
    .slice_height(slice_height)
  );

  // SPLAT FRONT END
  logic [PARTS-1:0][3:0] win_credits;
  logic pixel_valid;
  logic [5:0] pixel_col;
  logic [2:0] pixel_slot;
  logic pixel_row_end;
  logic pixel_frame_end;
  logic [39:0] pixel_data;

  dfu_splat_in u_splat_in (
    .clk(clk),
    .rst_n(main_rst_n),
    .s_splat_tvalid(s_splat_tvalid),
    .s_splat_tready(s_splat_tready),
    .s_splat_tdata(s_splat_tdata),
    .s_splat_tuser(s_splat_tuser),
    .s_splat_tlast(s_splat_tlast),
    .committed_width(committed.width),
    .committed_height(committed.height),
    .queue_count(queue_count),
    .frame_push(frame_push),
    .win_credits(win_credits),
    .pixel_valid(pixel_valid),
    .pixel_col(pixel_col),
    .pixel_slot(pixel_slot),
    .pixel_row_end(pixel_row_end),
    .pixel_frame_end(pixel_frame_end),
    .pixel_data(pixel_data),
    .splat_status(splat_status)
  );

  logic decode_valid;
  logic [5:0] decode_col;
  logic [2:0] decode_slot;
  logic decode_row_end;
  logic decode_frame_end;
  logic [2:0] decode_slice;
  logic [3:0] decode_frac;
  logic [29:0] decode_rgb;

  dfu_decode u_decode (
    .clk(clk),
    .rst_n(main_rst_n),
    .pixel_valid(pixel_valid),
    .pixel_col(pixel_col),
    .pixel_slot(pixel_slot),
    .pixel_row_end(pixel_row_end),
    .pixel_frame_end(pixel_frame_end),
    .pixel_data(pixel_data),
    .decode_valid(decode_valid),
    .decode_col(decode_col),
    .decode_slot(decode_slot),
    .decode_row_end(decode_row_end),
    .decode_frame_end(decode_frame_end),
    .decode_slice(decode_slice),
    .decode_frac(decode_frac),
    .decode_rgb(decode_rgb)
  );

  logic pix_valid;
  logic [5:0] pix_col;
  logic [2:0] pix_slot;
  logic pix_row_end;
  logic pix_frame_end;
  logic [2:0] pix_slice;
  logic [3:0] pix_frac;
  logic [29:0] pix_rgb;

  dfu_station u_station (
    .clk(clk),
    .rst_n(main_rst_n),
    .decode_valid(decode_valid),
    .decode_col(decode_col),
    .decode_slot(decode_slot),
    .decode_row_end(decode_row_end),
    .decode_frame_end(decode_frame_end),
    .decode_slice(decode_slice),
    .decode_frac(decode_frac),
    .decode_rgb(decode_rgb),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_slot(pix_slot),
    .pix_row_end(pix_row_end),
    .pix_frame_end(pix_frame_end),
    .pix_slice(pix_slice),
    .pix_frac(pix_frac),
    .pix_rgb(pix_rgb)
  );

  // PARTITIONS
  logic [PARTS-1:0] cell_valid;
  logic [PARTS-1:0][39:0] cell_data;
  logic [PARTS-1:0] cell_ready;
  logic [PARTS-1:0][PART_CHAINS-1:0] part_scan_out;

  dfu_part u_part_nw (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd0),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_slot(pix_slot),
    .pix_row_end(pix_row_end),
    .pix_frame_end(pix_frame_end),
    .pix_slice(pix_slice),
    .pix_frac(pix_frac),
    .pix_rgb(pix_rgb),
    .cfg_width(cfg_width[0]),
    .cfg_height(cfg_height[0]),
    .cfg_slices(cfg_slices[0]),
    .win_credits(win_credits[0]),
    .win_frame(win_frame[0]),
    .cell_valid(cell_valid[0]),
    .cell_data(cell_data[0]),
    .cell_ready(cell_ready[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(part_scan_out[0])
  );

  dfu_part u_part_ne (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd1),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_slot(pix_slot),
    .pix_row_end(pix_row_end),
    .pix_frame_end(pix_frame_end),
    .pix_slice(pix_slice),
    .pix_frac(pix_frac),
    .pix_rgb(pix_rgb),
    .cfg_width(cfg_width[1]),
    .cfg_height(cfg_height[1]),
    .cfg_slices(cfg_slices[1]),
    .win_credits(win_credits[1]),
    .win_frame(win_frame[1]),
    .cell_valid(cell_valid[1]),
    .cell_data(cell_data[1]),
    .cell_ready(cell_ready[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(part_scan_out[1])
  );

  dfu_part u_part_sw (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd2),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_slot(pix_slot),
    .pix_row_end(pix_row_end),
    .pix_frame_end(pix_frame_end),
    .pix_slice(pix_slice),
    .pix_frac(pix_frac),
    .pix_rgb(pix_rgb),
    .cfg_width(cfg_width[2]),
    .cfg_height(cfg_height[2]),
    .cfg_slices(cfg_slices[2]),
    .win_credits(win_credits[2]),
    .win_frame(win_frame[2]),
    .cell_valid(cell_valid[2]),
    .cell_data(cell_data[2]),
    .cell_ready(cell_ready[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(part_scan_out[2])
  );

  dfu_part u_part_se (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd3),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_slot(pix_slot),
    .pix_row_end(pix_row_end),
    .pix_frame_end(pix_frame_end),
    .pix_slice(pix_slice),
    .pix_frac(pix_frac),
    .pix_rgb(pix_rgb),
    .cfg_width(cfg_width[3]),
    .cfg_height(cfg_height[3]),
    .cfg_slices(cfg_slices[3]),
    .win_credits(win_credits[3]),
    .win_frame(win_frame[3]),
    .cell_valid(cell_valid[3]),
    .cell_data(cell_data[3]),
    .cell_ready(cell_ready[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(part_scan_out[3])
  );

  // BACK END
  dfu_back u_back (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_ready(cell_ready),
    .comp_frame(comp_frame),
    .comp_width(comp_width),
    .comp_height(comp_height),
    .slice_frame(slice_frame),
    .slice_width(slice_width),
    .slice_height(slice_height),
    .frame_release(frame_release),
    .s_depth_tvalid(s_depth_tvalid),
    .s_depth_tready(s_depth_tready),
    .s_depth_tdata(s_depth_tdata),
    .s_depth_tuser(s_depth_tuser),
    .s_depth_tlast(s_depth_tlast),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(m_rgb_tready),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tuser(m_rgb_tuser),
    .m_rgb_tlast(m_rgb_tlast),
    .depth_status(depth_status)
  );

  // SCAN
  // The chains are not stitched yet, so scan_out is tied low.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, part_scan_out};

endmodule
