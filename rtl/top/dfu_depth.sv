// Depth stream input with the frame counters, the line window and the pixel queue.
module dfu_depth (
  input  logic clk,
  input  logic rst_n,
  input  logic s_depth_tvalid,
  output logic s_depth_tready,
  input  logic [9:0] s_depth_tdata,
  input  logic s_depth_tuser,
  input  logic s_depth_tlast,
  output logic [2:0] depth_status,
  output logic [1:0] slice_frame,
  input  logic [11:0] slice_width,
  input  logic [11:0] slice_height,
  output logic frame_release,
  input  logic [3:0] rows_written,
  output logic [3:0] rows_released,
  output logic pixel_valid,
  output logic [1:0] pixel_row_high,           // address bit 7 for slot parity 0 and 1
  output logic [1:0][4:0] pixel_column_high,   // address bits 6:2 for column parity 0 and 1
  output logic [1:0][1:0] pixel_slice_high,    // address bits 1:0 for slice parity 0 and 1
  output logic [6:0] pixel_weight_x,           // weight of the odd column, 0 to 64
  output logic [6:0] pixel_weight_y,           // weight of the odd slot, 0 to 64
  output logic [4:0] pixel_weight_z,           // weight of the odd slice, 0 to 16
  output logic pixel_first,
  output logic pixel_line_last,
  input  logic pixel_take
);

  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [1:0] row_high;
    logic [1:0][4:0] column_high;
    logic [1:0][1:0] slice_high;
    logic [6:0] weight_x;
    logic [6:0] weight_y;
    logic [4:0] weight_z;
    logic [3:0] row_start;         // composited row of r0, modulo 16
    logic first;
    logic line_last;
    logic frame_last;
  } pixel_t;

  // FRAME SIZE
  // Taken through a register, which the four cycles of settling allow for.
  logic [11:0] width_last;
  logic [11:0] height_last;
  logic [5:0] column_last;
  logic [5:0] row_last;
  logic [3:0] frame_rows;

  always_ff @(posedge clk) begin
    width_last <= slice_width - 12'd1;
    height_last <= slice_height - 12'd1;
  end

  assign column_last = width_last[11:6];
  assign row_last = height_last[11:6];
  assign frame_rows = row_last[3:0] + 4'd1;

  // The last grid row that line y reads.
  function automatic logic [5:0] upper_row(input logic [11:0] line, input logic [5:0] last);
    logic [5:0] lower;
    lower = 6'((line - 12'd32) >> 6);
    if (line < 12'd32) begin
      return 6'd0;
    end else if (lower >= last) begin
      return last;
    end else begin
      return lower + 6'd1;
    end
  endfunction

  // STATE
  logic [2:0] settle;              // cycles since the frame index changed
  logic waiting_start;
  logic frame_done;
  logic [11:0] x;
  logic [11:0] y;
  logic [3:0] frame_base;          // composited row of the frame's row 0, modulo 16
  logic [3:0] need_current;        // composited row that line y needs last
  logic [3:0] need_next;           // the same for line y + 1

  logic beat_valid;
  logic [9:0] beat_depth;
  logic [11:0] beat_x;
  logic [11:0] beat_y;
  logic beat_first;
  logic beat_line_last;
  logic beat_frame_last;

  pixel_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_count;
  pixel_t head;
  pixel_t incoming;

  // BEATS
  logic accept;
  logic pixel_beat;
  logic line_end;
  logic frame_end;
  logic release_frame;

  assign accept = s_depth_tvalid && s_depth_tready;
  assign pixel_beat = accept && (s_depth_tuser || !waiting_start);
  assign line_end = x == width_last;
  assign frame_end = line_end && y == height_last;
  assign head = queue[0];
  assign release_frame = pixel_take && head.frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_status <= '0;
    end else begin
      depth_status[0] <= accept && waiting_start && !s_depth_tuser;
      depth_status[1] <= accept && !waiting_start && s_depth_tuser;
      depth_status[2] <= pixel_beat && s_depth_tlast != line_end;
    end
  end

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_start <= 1'b1;
      frame_done <= 1'b0;
      x <= '0;
      y <= '0;
    end else begin
      if (pixel_beat) begin
        waiting_start <= 1'b0;
        x <= x + 12'd1;
        if (line_end) begin
          x <= '0;
          y <= y + 12'd1;
        end
        if (frame_end) begin
          y <= '0;
          waiting_start <= 1'b1;
          frame_done <= 1'b1;
        end
      end
      if (release_frame) begin
        frame_done <= 1'b0;
      end
    end
  end

  // Wait four cycles after an index change before using the size, which follows
  // the index within two.
  always_ff @(posedge clk) begin
    if (!rst_n || release_frame) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_frame <= '0;
      frame_release <= 1'b0;
      frame_base <= '0;
      rows_released <= '0;
    end else begin
      frame_release <= release_frame;
      if (pixel_take) begin
        rows_released <= head.row_start;
      end
      if (release_frame) begin
        slice_frame <= slice_frame + 2'd1;
        frame_base <= frame_base + frame_rows;
        rows_released <= frame_base + frame_rows;
      end
    end
  end

  // LINE WINDOW
  logic line_advance;

  assign line_advance = pixel_beat && line_end && !frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_current <= '0;
      need_next <= '0;
    end else begin
      need_next <= frame_base + 4'(upper_row(y + 12'd1, row_last));
      if (line_advance) begin
        need_current <= need_next;
      end
      if (release_frame) begin
        need_current <= frame_base + frame_rows;
      end
    end
  end

  // A line starts only once the composited rows it reads are in the banks.
  function automatic logic rows_ready(input logic [3:0] written, input logic [3:0] needed);
    logic [3:0] lead;
    lead = written - needed - 4'd1;
    return lead < 4'd4;
  endfunction

  // READY
  logic [1:0] occupancy_next;
  logic line_start_next;
  logic window_open;
  logic pop;

  assign pop = pixel_take;
  assign occupancy_next = 2'(queue_count + {1'b0, beat_valid} - {1'b0, pop} + {1'b0, pixel_beat});
  assign line_start_next = pixel_beat ? line_end : x == 12'd0;
  assign window_open = line_advance ? rows_ready(rows_written, need_next)
                                    : rows_ready(rows_written, need_current);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_depth_tready <= 1'b0;
    end else begin
      s_depth_tready <= settle[2] && !release_frame
                        && !(frame_done || (pixel_beat && frame_end))
                        && occupancy_next <= 2'd2
                        && (!line_start_next || window_open);
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pixel_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_depth <= s_depth_tdata;
    beat_x <= x;
    beat_y <= y;
    beat_first <= waiting_start;
    beat_line_last <= line_end;
    beat_frame_last <= frame_end;
  end

  // CORNERS AND WEIGHTS
  // Each axis gives the address high bits of its even and odd neighbour and the
  // weight of the odd one. A clamped axis reads the other parity anyway, with weight 0.
  logic [11:0] x_offset;
  logic clamp_x;
  logic [5:0] column_low;
  logic [5:0] fraction_x;
  logic [11:0] y_offset;
  logic clamp_y;
  logic [5:0] row_low;
  logic [5:0] fraction_y;
  logic [3:0] slot_low;
  logic [6:0] slice_position;
  logic [2:0] slice_low;
  logic [3:0] fraction_z;

  always_comb begin
    x_offset = beat_x - 12'd32;
    clamp_x = beat_x < 12'd32 || x_offset[11:6] >= column_last;
    column_low = beat_x < 12'd32 ? 6'd0 : clamp_x ? column_last : x_offset[11:6];
    fraction_x = clamp_x ? 6'd0 : x_offset[5:0];

    y_offset = beat_y - 12'd32;
    clamp_y = beat_y < 12'd32 || y_offset[11:6] >= row_last;
    row_low = beat_y < 12'd32 ? 6'd0 : clamp_y ? row_last : y_offset[11:6];
    fraction_y = clamp_y ? 6'd0 : y_offset[5:0];
    slot_low = 4'(frame_base + row_low);

    slice_position = 7'(({beat_depth, 7'd0} - {3'd0, beat_depth, 4'd0}) >> 10);
    slice_low = slice_position[6:4];
    fraction_z = slice_position[3:0];

    incoming.row_high = {slot_low[1], slot_low[1] ^ (slot_low[0] && !clamp_y)};
    incoming.column_high = {column_low[5:1], column_low[5:1] + 5'(column_low[0] && !clamp_x)};
    incoming.slice_high = {slice_low[2:1], slice_low[2:1] + 2'(slice_low[0])};
    incoming.weight_x = column_low[0] ? 7'd64 - {1'b0, fraction_x} : {1'b0, fraction_x};
    incoming.weight_y = slot_low[0] ? 7'd64 - {1'b0, fraction_y} : {1'b0, fraction_y};
    incoming.weight_z = slice_low[0] ? 5'd16 - {1'b0, fraction_z} : {1'b0, fraction_z};
    incoming.row_start = slot_low;
    incoming.first = beat_first;
    incoming.line_last = beat_line_last;
    incoming.frame_last = beat_frame_last;
  end

  // PIXEL QUEUE
  logic [1:0] write_index;
  pixel_t [QUEUE_DEPTH-1:0] shifted;

  assign write_index = queue_count - {1'b0, pop};
  assign shifted = pop ? queue >> $bits(pixel_t) : queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, beat_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue[i] <= beat_valid && write_index == 2'(i) ? incoming : shifted[i];
    end
  end

  assign pixel_valid = queue_count != 2'd0;
  assign pixel_row_high = head.row_high;
  assign pixel_column_high = head.column_high;
  assign pixel_slice_high = head.slice_high;
  assign pixel_weight_x = head.weight_x;
  assign pixel_weight_y = head.weight_y;
  assign pixel_weight_z = head.weight_z;
  assign pixel_first = head.first;
  assign pixel_line_last = head.line_last;

endmodule
