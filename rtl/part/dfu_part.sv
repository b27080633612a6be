// Defocus partition with the splat, window, blur and normalization of two depth slices.
module dfu_part
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

  output logic [3:0] win_credits,
  output logic [$clog2(QUEUE_DEPTH)-1:0] win_frame,

  output logic cell_valid,
  output logic [39:0] cell_data,
  input  logic cell_ready,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,         // taken up when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int MACROS = SLOTS / 2;
  localparam int LOCAL_BITS = $clog2(SLICES_PER_PART);
  localparam int SLICE_BITS = $clog2(SLICES);

  assign scan_out = '0;

  // INGRESS
  logic local_rst_n;
  logic [$clog2(PARTS)-1:0] in_part_id;
  logic in_valid;
  logic [$clog2(MAX_COLS)-1:0] in_col;
  logic [$clog2(SLOTS)-1:0] in_slot;
  logic in_row_end;
  logic in_frame_end;
  logic [$clog2(SLICES)-1:0] in_slice;
  logic [3:0] in_frac;
  logic [29:0] in_rgb;
  logic [SIZE_BITS-1:0] in_width;
  logic [SIZE_BITS-1:0] in_height;
  slice_cfg_t [SLICES_PER_PART-1:0] in_slices;

  dfu_part_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(local_rst_n),
    .part_id(part_id),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_slot(pix_slot),
    .pix_row_end(pix_row_end),
    .pix_frame_end(pix_frame_end),
    .pix_slice(pix_slice),
    .pix_frac(pix_frac),
    .pix_rgb(pix_rgb),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_slices(cfg_slices),
    .in_part_id(in_part_id),
    .in_valid(in_valid),
    .in_col(in_col),
    .in_slot(in_slot),
    .in_row_end(in_row_end),
    .in_frame_end(in_frame_end),
    .in_slice(in_slice),
    .in_frac(in_frac),
    .in_rgb(in_rgb),
    .in_width(in_width),
    .in_height(in_height),
    .in_slices(in_slices)
  );

  // RECORD ORDER
  logic record_free;
  logic record_done;
  logic record_start;
  logic [$clog2(MAX_COLS)-1:0] record_row;
  logic [$clog2(MAX_COLS)-1:0] record_col;
  logic [LOCAL_BITS-1:0] record_slice;
  logic [$clog2(SLOTS)-1:0] base_slot;
  logic [$clog2(MAX_COLS):0] frame_rows;
  logic [$clog2(MAX_COLS):0] frame_cols;
  logic [SLOTS-1:0] clear_request;

  dfu_part_schedule u_schedule (
    .clk(clk),
    .rst_n(local_rst_n),
    .in_valid(in_valid),
    .in_row_end(in_row_end),
    .in_frame_end(in_frame_end),
    .in_width(in_width),
    .in_height(in_height),
    .record_free(record_free),
    .record_done(record_done),
    .record_start(record_start),
    .record_row(record_row),
    .record_col(record_col),
    .record_slice(record_slice),
    .base_slot(base_slot),
    .frame_rows(frame_rows),
    .frame_cols(frame_cols),
    .clear_request(clear_request),
    .win_frame(win_frame)
  );

  // CONTRIBUTIONS OF THE PIXEL
  logic [3:0][13:0] near_contribution;
  logic [3:0][13:0] far_contribution;

  dfu_part_share u_share (
    .in_frac(in_frac),
    .in_rgb(in_rgb),
    .near_contribution(near_contribution),
    .far_contribution(far_contribution)
  );

  // SPLAT AND WINDOW PORTS PER SLICE
  logic blur_read_request;
  logic [1:0] blur_read_macro;
  logic [6:0] blur_read_address;
  logic [SLICES_PER_PART-1:0] blur_read_granted;
  logic [SLICES_PER_PART-1:0][SLOTS-1:0] clear_pending;

  logic [SLICES_PER_PART-1:0][MACROS-1:0] ram_read_enable;
  logic [SLICES_PER_PART-1:0][MACROS-1:0][6:0] ram_read_address;
  logic [SLICES_PER_PART-1:0][MACROS-1:0][63:0] ram_read_data;
  logic [SLICES_PER_PART-1:0][MACROS-1:0] ram_write_enable;
  logic [SLICES_PER_PART-1:0][MACROS-1:0][6:0] ram_write_address;
  logic [SLICES_PER_PART-1:0][MACROS-1:0][63:0] ram_write_data;

  for (genvar l = 0; l < SLICES_PER_PART; l++) begin : g_slice
    logic splat_read_request;
    logic [1:0] splat_read_macro;
    logic [6:0] splat_read_address;
    logic splat_write_request;
    logic [1:0] splat_write_macro;
    logic [6:0] splat_write_address;
    logic [63:0] splat_write_data;
    logic [SLICE_BITS-1:0] slice_number;

    assign slice_number = SLICE_BITS'(in_part_id * SLICES_PER_PART + l);

    dfu_part_rmw u_rmw (
      .clk(clk),
      .rst_n(local_rst_n),
      .scan_en(scan_en),
      .slice_number(slice_number),
      .in_valid(in_valid),
      .in_col(in_col),
      .in_slot(in_slot),
      .in_row_end(in_row_end),
      .in_slice(in_slice),
      .in_frac(in_frac),
      .near_contribution(near_contribution),
      .far_contribution(far_contribution),
      .read_request(splat_read_request),
      .read_macro(splat_read_macro),
      .read_address(splat_read_address),
      .read_data(ram_read_data[l]),
      .write_request(splat_write_request),
      .write_macro(splat_write_macro),
      .write_address(splat_write_address),
      .write_data(splat_write_data)
    );

    dfu_part_window u_window (
      .clk(clk),
      .rst_n(local_rst_n),
      .splat_read_request(splat_read_request),
      .splat_read_macro(splat_read_macro),
      .splat_read_address(splat_read_address),
      .splat_write_request(splat_write_request),
      .splat_write_macro(splat_write_macro),
      .splat_write_address(splat_write_address),
      .splat_write_data(splat_write_data),
      .blur_read_request(blur_read_request && record_slice == LOCAL_BITS'(l)),
      .blur_read_macro(blur_read_macro),
      .blur_read_address(blur_read_address),
      .blur_read_granted(blur_read_granted[l]),
      .clear_request(clear_request),
      .clear_pending(clear_pending[l]),
      .ram_read_enable(ram_read_enable[l]),
      .ram_read_address(ram_read_address[l]),
      .ram_write_enable(ram_write_enable[l]),
      .ram_write_address(ram_write_address[l]),
      .ram_write_data(ram_write_data[l])
    );
  end

  // WINDOW MACROS
  // Macro m of a slice holds slots m and m + 4.
  dfu_window_ram u_slice0_ram0 (
    .clk(clk),
    .read_enable(ram_read_enable[0][0]),
    .read_address(ram_read_address[0][0]),
    .read_data(ram_read_data[0][0]),
    .write_enable(ram_write_enable[0][0]),
    .write_address(ram_write_address[0][0]),
    .write_data(ram_write_data[0][0])
  );

  dfu_window_ram u_slice0_ram1 (
    .clk(clk),
    .read_enable(ram_read_enable[0][1]),
    .read_address(ram_read_address[0][1]),
    .read_data(ram_read_data[0][1]),
    .write_enable(ram_write_enable[0][1]),
    .write_address(ram_write_address[0][1]),
    .write_data(ram_write_data[0][1])
  );

  dfu_window_ram u_slice0_ram2 (
    .clk(clk),
    .read_enable(ram_read_enable[0][2]),
    .read_address(ram_read_address[0][2]),
    .read_data(ram_read_data[0][2]),
    .write_enable(ram_write_enable[0][2]),
    .write_address(ram_write_address[0][2]),
    .write_data(ram_write_data[0][2])
  );

  dfu_window_ram u_slice0_ram3 (
    .clk(clk),
    .read_enable(ram_read_enable[0][3]),
    .read_address(ram_read_address[0][3]),
    .read_data(ram_read_data[0][3]),
    .write_enable(ram_write_enable[0][3]),
    .write_address(ram_write_address[0][3]),
    .write_data(ram_write_data[0][3])
  );

  dfu_window_ram u_slice1_ram0 (
    .clk(clk),
    .read_enable(ram_read_enable[1][0]),
    .read_address(ram_read_address[1][0]),
    .read_data(ram_read_data[1][0]),
    .write_enable(ram_write_enable[1][0]),
    .write_address(ram_write_address[1][0]),
    .write_data(ram_write_data[1][0])
  );

  dfu_window_ram u_slice1_ram1 (
    .clk(clk),
    .read_enable(ram_read_enable[1][1]),
    .read_address(ram_read_address[1][1]),
    .read_data(ram_read_data[1][1]),
    .write_enable(ram_write_enable[1][1]),
    .write_address(ram_write_address[1][1]),
    .write_data(ram_write_data[1][1])
  );

  dfu_window_ram u_slice1_ram2 (
    .clk(clk),
    .read_enable(ram_read_enable[1][2]),
    .read_address(ram_read_address[1][2]),
    .read_data(ram_read_data[1][2]),
    .write_enable(ram_write_enable[1][2]),
    .write_address(ram_write_address[1][2]),
    .write_data(ram_write_data[1][2])
  );

  dfu_window_ram u_slice1_ram3 (
    .clk(clk),
    .read_enable(ram_read_enable[1][3]),
    .read_address(ram_read_address[1][3]),
    .read_data(ram_read_data[1][3]),
    .write_enable(ram_write_enable[1][3]),
    .write_address(ram_write_address[1][3]),
    .write_data(ram_write_data[1][3])
  );

  // CREDITS
  logic [SLOTS-1:0] slot_clearing;

  always_comb begin
    slot_clearing = '0;
    for (int l = 0; l < SLICES_PER_PART; l++) begin
      slot_clearing = slot_clearing | clear_pending[l];
    end
  end

  dfu_part_credits u_credits (
    .clk(clk),
    .rst_n(local_rst_n),
    .slot_clearing(slot_clearing),
    .win_credits(win_credits)
  );

  // BLUR
  logic blur_busy;
  logic [3:0][23:0] blur_sum;
  logic [13:0] weight_sum;

  dfu_part_blur u_blur (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .record_start(record_start),
    .record_row(record_row),
    .record_col(record_col),
    .record_slice(record_slice),
    .base_slot(base_slot),
    .frame_rows(frame_rows),
    .frame_cols(frame_cols),
    .slice_cfg(in_slices[record_slice]),
    .read_request(blur_read_request),
    .read_macro(blur_read_macro),
    .read_address(blur_read_address),
    .read_granted(|blur_read_granted),
    .read_data(ram_read_data),
    .busy(blur_busy),
    .record_done(record_done),
    .blur_sum(blur_sum),
    .weight_sum(weight_sum)
  );

  // NORMALIZATION
  logic normalize_busy;
  logic record_valid;
  logic [39:0] record;
  logic record_taken;

  dfu_part_normalize u_normalize (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .divide_start(record_done),
    .blur_sum(blur_sum),
    .weight_sum(weight_sum),
    .busy(normalize_busy),
    .record_valid(record_valid),
    .record(record),
    .record_taken(record_taken)
  );

  assign record_free = !blur_busy && !normalize_busy;

  // EGRESS
  // The hand-off takes the incoming reset, not the retimed one, because the compositor may ask for a
  // record in its first cycle out of reset, before the retimed reset ends.
  dfu_part_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .cell_ready(cell_ready),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .record_valid(record_valid),
    .record(record),
    .record_taken(record_taken)
  );

endmodule
