// Splat input register with the frame counters and flow control.
module dfu_splat_in
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic s_splat_tvalid,
  output logic s_splat_tready,
  input  logic [39:0] s_splat_tdata,
  input  logic s_splat_tuser,
  input  logic s_splat_tlast,

  input  logic [SIZE_BITS-1:0] committed_width,
  input  logic [SIZE_BITS-1:0] committed_height,
  input  logic [2:0] queue_count,
  output logic frame_push,                        // a start of frame was taken on the last edge

  input  logic [PARTS-1:0][3:0] win_credits,

  output logic pixel_valid,
  output logic [5:0] pixel_col,
  output logic [2:0] pixel_slot,
  output logic pixel_row_end,
  output logic pixel_frame_end,
  output logic [39:0] pixel_data,

  output logic [2:0] splat_status                 // [0] start missing, [1] start early, [2] line end mismatch
);

  localparam int COL_BITS = $clog2(MAX_COLS);
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic waiting;                                  // at a frame start, dropping beats until tuser
  logic [SIZE_BITS-1:0] x_count;
  logic [SIZE_BITS-1:0] y_count;
  logic [SIZE_BITS-1:0] width_last;
  logic [SIZE_BITS-1:0] height_last;
  logic [3:0] row_count;                          // running grid row count, modulo 16
  logic [PARTS-1:0][3:0] credits;

  // POSITION OF THE NEXT PIXEL
  logic line_last;
  logic frame_line_last;
  logic row_start;
  logic row_last;
  logic frame_last;

  // While waiting, the next pixel is (0, 0) of a frame of the committed size.
  assign line_last = waiting ? committed_width == 1 : x_count == width_last;
  assign frame_line_last = waiting ? committed_height == 1 : y_count == height_last;
  assign row_start = x_count == '0 && y_count[CELL_BITS-1:0] == '0;
  assign row_last = line_last && (&y_count[CELL_BITS-1:0] || frame_line_last);
  assign frame_last = line_last && frame_line_last;

  // CREDIT CHECK
  logic [3:0] row_count_next;
  logic credit_here;
  logic credit_after;

  assign row_count_next = row_count + 1'b1;

  always_comb begin
    credit_here = 1'b1;
    credit_after = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      if (credits[p] == row_count) begin
        credit_here = 1'b0;
      end
      if (credits[p] == row_count_next) begin
        credit_after = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= win_credits;
    end
  end

  // ACCEPTANCE
  logic accept;
  logic taking;
  logic dropped;
  logic start_taken;

  assign accept = s_splat_tvalid && s_splat_tready;
  assign taking = accept && (!waiting || s_splat_tuser);
  assign dropped = accept && waiting && !s_splat_tuser;
  assign start_taken = accept && waiting && s_splat_tuser;

  // READY FOR THE NEXT CYCLE
  logic queue_full;
  logic ready_holding;
  logic ready_after;
  logic ready_next;

  // A start of frame taken on the last edge is not in queue_count yet.
  assign queue_full = queue_count == 3'(QUEUE_DEPTH)
                   || (queue_count == 3'(QUEUE_DEPTH - 1) && frame_push);

  assign ready_holding = !row_start || (credit_here && (!waiting || !queue_full));
  assign ready_after = !row_last || (credit_after && (!frame_last || !queue_full));

  // Hold for a cycle after a frame of one pixel, whose push is not counted yet.
  assign ready_next = taking ? ready_after && !(start_taken && frame_last) : ready_holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_splat_tready <= 1'b0;
    end else begin
      s_splat_tready <= ready_next;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      x_count <= '0;
      y_count <= '0;
      row_count <= '0;
    end else if (taking) begin
      waiting <= frame_last;
      x_count <= line_last ? '0 : x_count + 1'b1;
      if (line_last) begin
        y_count <= frame_line_last ? '0 : y_count + 1'b1;
      end
      if (row_last) begin
        row_count <= row_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting) begin
      width_last <= committed_width - 1'b1;
      height_last <= committed_height - 1'b1;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      frame_push <= 1'b0;
      splat_status <= '0;
    end else begin
      pixel_valid <= taking;
      frame_push <= start_taken;
      splat_status[0] <= dropped;
      splat_status[1] <= accept && !waiting && s_splat_tuser;
      splat_status[2] <= taking && (s_splat_tlast != line_last);
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= s_splat_tdata;
    pixel_col <= x_count[CELL_BITS +: COL_BITS];
    pixel_slot <= row_count[SLOT_BITS-1:0];
    pixel_row_end <= row_last;
    pixel_frame_end <= frame_last;
  end

endmodule
