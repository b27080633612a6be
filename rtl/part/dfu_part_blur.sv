// Blur sum of one cell of one slice, read tap by tap from the window.
module dfu_part_blur
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic record_start,
  input  logic [$clog2(MAX_COLS)-1:0] record_row,
  input  logic [$clog2(MAX_COLS)-1:0] record_col,
  input  logic [$clog2(SLICES_PER_PART)-1:0] record_slice,
  input  logic [$clog2(SLOTS)-1:0] base_slot,
  input  logic [$clog2(MAX_COLS):0] frame_rows,
  input  logic [$clog2(MAX_COLS):0] frame_cols,
  input  slice_cfg_t slice_cfg,

  output logic read_request,
  output logic [1:0] read_macro,
  output logic [6:0] read_address,
  input  logic read_granted,
  input  logic [SLICES_PER_PART-1:0][3:0][63:0] read_data,

  output logic busy,
  output logic record_done,
  output logic [3:0][23:0] blur_sum,              // each field's sum over 64
  output logic [13:0] weight_sum                  // V(r) * Hs(c)
);

  localparam int POSITION_BITS = 8;

  logic running;                                  // from the start to the last accumulation

  // SETTINGS OF THE RECORD
  logic [1:0] radius;
  logic [TAP_BITS*4-1:0] taps;                    // {t3, t2, t1, t0}

  always_ff @(posedge clk) begin
    if (record_start) begin
      radius <= slice_cfg.radius;
      taps <= {slice_cfg.t3, slice_cfg.t2, slice_cfg.t1, slice_cfg.t0};
    end
  end

  // TAP STEPS
  logic stepping;
  logic [2:0] row_step;                           // 0 to 2 * radius
  logic [2:0] col_step;
  logic [2:0] span;
  logic last_step;

  assign span = {radius, 1'b0};
  assign last_step = row_step == span && col_step == span;

  // SOURCE CELL OF THE STEP
  logic [POSITION_BITS-1:0] source_row;
  logic [POSITION_BITS-1:0] source_col;
  logic [1:0] row_distance;                       // tap index of the step
  logic [1:0] col_distance;
  logic in_frame;
  logic [$clog2(SLOTS)-1:0] source_slot;
  logic [7:0] step_weight;

  assign source_row = POSITION_BITS'(record_row) + POSITION_BITS'(row_step) - POSITION_BITS'(radius);
  assign source_col = POSITION_BITS'(record_col) + POSITION_BITS'(col_step) - POSITION_BITS'(radius);

  // Cells outside the frame count as zero and are skipped without a read.
  assign in_frame = !source_row[POSITION_BITS-1] && source_row < POSITION_BITS'(frame_rows)
               && !source_col[POSITION_BITS-1] && source_col < POSITION_BITS'(frame_cols);

  assign source_slot = base_slot + source_row[$clog2(SLOTS)-1:0];

  assign row_distance = 2'(row_step >= 3'(radius) ? row_step - 3'(radius) : 3'(radius) - row_step);
  assign col_distance = 2'(col_step >= 3'(radius) ? col_step - 3'(radius) : 3'(radius) - col_step);
  assign step_weight = 8'(taps[TAP_BITS*row_distance +: TAP_BITS]) * 8'(taps[TAP_BITS*col_distance +: TAP_BITS]);

  // READ REQUEST
  logic request_valid;
  logic [7:0] request_weight;
  logic advance;

  assign advance = stepping && (!request_valid || read_granted);
  assign read_request = request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      row_step <= '0;
      col_step <= '0;
      request_valid <= 1'b0;
    end else begin
      if (record_start) begin
        stepping <= 1'b1;
        row_step <= '0;
        col_step <= '0;
      end else if (advance) begin
        col_step <= col_step == span ? '0 : col_step + 1'b1;
        if (col_step == span) begin
          row_step <= row_step + 1'b1;
        end
        if (last_step) begin
          stepping <= 1'b0;
        end
      end

      if (advance) begin
        request_valid <= in_frame;
      end else if (read_granted) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_macro <= source_slot[1:0];
      read_address <= {source_slot[2], source_col[$clog2(MAX_COLS)-1:0]};
      request_weight <= step_weight;
    end
  end

  // FETCH AND MULTIPLY
  logic fetch_valid;
  logic [1:0] fetch_macro;
  logic [7:0] fetch_weight;
  logic capture_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      fetch_valid <= request_valid && read_granted;
      capture_valid <= fetch_valid;
      product_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_macro <= read_macro;
    fetch_weight <= request_weight;
  end

  logic datapath_clk;
  logic [63:0] capture_word;
  logic [7:0] capture_weight;
  logic [3:0][19:0] product_low;                  // by the low four bits of the weight
  logic [3:0][19:0] product_high;                 // by the high four bits
  logic [3:0][29:0] sum;

  dfu_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(record_start || running),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Read data is taken on the edge after the macro read, the only cycle it is valid.
  always_ff @(posedge datapath_clk) begin
    capture_word <= read_data[record_slice][fetch_macro];
    capture_weight <= fetch_weight;
    for (int k = 0; k < 4; k++) begin
      product_low[k] <= 20'(capture_word[16*k +: 16]) * 20'(capture_weight[3:0]);
      product_high[k] <= 20'(capture_word[16*k +: 16]) * 20'(capture_weight[7:4]);
      if (record_start) begin
        sum[k] <= '0;
      end else if (product_valid) begin
        sum[k] <= sum[k] + 30'(product_low[k]) + (30'(product_high[k]) << 4);
      end
    end
  end

  // WEIGHT SUM
  always_ff @(posedge clk) begin
    if (record_start) begin
      weight_sum <= '0;
    end else if (request_valid && read_granted) begin
      weight_sum <= weight_sum + 14'(request_weight);
    end
  end

  // COMPLETION
  logic drained;

  assign drained = running && !stepping && !request_valid && !fetch_valid && !capture_valid && !product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      record_done <= 1'b0;
    end else begin
      record_done <= drained;
      if (record_start) begin
        running <= 1'b1;
      end else if (drained) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running || record_done;

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign blur_sum[k] = sum[k][29:6];
  end

endmodule
