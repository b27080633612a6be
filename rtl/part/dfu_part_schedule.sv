// Record order, frame tracking and slot clear requests of the partition.
module dfu_part_schedule
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_row_end,
  input  logic in_frame_end,
  input  logic [SIZE_BITS-1:0] in_width,
  input  logic [SIZE_BITS-1:0] in_height,

  input  logic record_free,
  input  logic record_done,
  output logic record_start,
  output logic [$clog2(MAX_COLS)-1:0] record_row,
  output logic [$clog2(MAX_COLS)-1:0] record_col,
  output logic [$clog2(SLICES_PER_PART)-1:0] record_slice,
  output logic [$clog2(SLOTS)-1:0] base_slot,
  output logic [$clog2(MAX_COLS):0] frame_rows,
  output logic [$clog2(MAX_COLS):0] frame_cols,

  output logic [SLOTS-1:0] clear_request,
  output logic [$clog2(QUEUE_DEPTH)-1:0] win_frame
);

  localparam int COUNT_BITS = $clog2(MAX_COLS) + 1;
  localparam int ROW_COUNT_BITS = 8;              // rows since reset, modulo 256
  localparam int SETTLE_CYCLES = 4;
  localparam int SIZE_WIDE = SIZE_BITS + 1;
  localparam int LOCAL_BITS = $clog2(SLICES_PER_PART);

  // FRAME SIZE
  logic [COUNT_BITS-1:0] width_cells;
  logic [COUNT_BITS-1:0] height_cells;

  assign width_cells = COUNT_BITS'((SIZE_WIDE'(in_width) + SIZE_WIDE'(MAX_COLS - 1)) >> $clog2(MAX_COLS));
  assign height_cells = COUNT_BITS'((SIZE_WIDE'(in_height) + SIZE_WIDE'(MAX_COLS - 1)) >> $clog2(MAX_COLS));

  // Reserved sizes below one cell still give one row and one column, so the order never stalls.
  assign frame_cols = width_cells == '0 ? COUNT_BITS'(1) : width_cells;
  assign frame_rows = height_cells == '0 ? COUNT_BITS'(1) : height_cells;

  // ROW COMPLETION
  // A row is complete on edge 6 of its row end pixel, once that write has landed.
  logic [1:0] row_end_delay;
  logic [1:0] frame_end_delay;
  logic [ROW_COUNT_BITS-1:0] rows_completed;
  logic [2:0] frame_ends;                         // completed frames not yet blurred
  logic [ROW_COUNT_BITS-1:0] frame_base;          // row count at row 0 of the blurred frame
  logic frame_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end_delay <= '0;
      frame_end_delay <= '0;
      rows_completed <= '0;
      frame_ends <= '0;
    end else begin
      row_end_delay <= {row_end_delay[0], in_valid && in_row_end};
      frame_end_delay <= {frame_end_delay[0], in_valid && in_frame_end};
      rows_completed <= rows_completed + ROW_COUNT_BITS'(row_end_delay[1]);
      frame_ends <= frame_ends + 3'(frame_end_delay[1]) - 3'(frame_finished);
    end
  end

  assign base_slot = frame_base[$clog2(SLOTS)-1:0];

  // RECORD ORDER
  logic [ROW_COUNT_BITS-1:0] rows_available;
  logic [2:0] settle;
  logic last_slice;
  logic last_col;
  logic last_row;
  logic row_finished;

  assign rows_available = rows_completed - frame_base;

  // Output row r needs input row r + 3, or the whole frame near its end.
  assign record_start = record_free && settle == '0
                     && (rows_available > ROW_COUNT_BITS'(record_row) + ROW_COUNT_BITS'(3) || frame_ends != '0);

  assign last_slice = record_slice == LOCAL_BITS'(SLICES_PER_PART - 1);
  assign last_col = COUNT_BITS'(record_col) == frame_cols - 1'b1;
  assign last_row = COUNT_BITS'(record_row) == frame_rows - 1'b1;
  assign row_finished = record_done && last_slice && last_col;
  assign frame_finished = row_finished && last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_row <= '0;
      record_col <= '0;
      record_slice <= '0;
      frame_base <= '0;
      win_frame <= '0;
      settle <= 3'(SETTLE_CYCLES);
    end else begin
      if (record_done) begin
        record_slice <= last_slice ? '0 : record_slice + 1'b1;
        if (last_slice) begin
          record_col <= last_col ? '0 : record_col + 1'b1;
        end
        if (row_finished) begin
          record_row <= last_row ? '0 : record_row + 1'b1;
        end
      end

      // Settings follow win_frame within two cycles, so they are read four cycles after it moves.
      if (frame_finished) begin
        frame_base <= frame_base + ROW_COUNT_BITS'(frame_rows);
        win_frame <= win_frame + 1'b1;
        settle <= 3'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  // SLOT CLEARS
  // Output row r frees input row r - 3, and the frame's last output row frees its last three rows too.
  logic [ROW_COUNT_BITS-1:0] free_row;
  logic [$clog2(SLOTS)-1:0] free_slot;

  always_comb begin
    clear_request = '0;
    free_row = '0;
    free_slot = '0;
    for (int k = 0; k < 4; k++) begin
      free_row = ROW_COUNT_BITS'(record_row) - ROW_COUNT_BITS'(3 - k);
      free_slot = base_slot + free_row[$clog2(SLOTS)-1:0];
      if (row_finished && !free_row[ROW_COUNT_BITS-1] && (k == 0 || last_row)) begin
        clear_request[free_slot] = 1'b1;
      end
    end
  end

  // ASSERTIONS
  // The checks start after a reset of at least the minimum 8 cycles. From a random start the
  // reset pipeline in front of the partition can show a few random cycles of either level first.
  logic [7:0] reset_history;
  logic reset_seen;

  initial reset_history = '0;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // Frame end only on a row end
  a_frame_end_on_row_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    in_valid && in_frame_end |-> in_row_end)
    else $error("frame end without a row end");

  // No more completed frames than the queue holds
  a_frame_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    frame_ends <= 3'(QUEUE_DEPTH))
    else $error("%0d completed frames waiting for the blur", frame_ends);

endmodule
