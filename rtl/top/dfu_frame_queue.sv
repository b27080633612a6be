// Frame queue of settings records, read by each consumer at its own frame index.
module dfu_frame_queue
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  settings_t committed,
  input  logic committed_changed,
  input  logic frame_push,
  input  logic frame_release,
  output logic [2:0] queue_count,

  input  logic [PARTS-1:0][1:0] win_frame,
  output logic [PARTS-1:0][SIZE_BITS-1:0] cfg_width,
  output logic [PARTS-1:0][SIZE_BITS-1:0] cfg_height,
  output logic [PARTS-1:0][SLICES_PER_PART*SLICE_CFG_BITS-1:0] cfg_slices,

  input  logic [1:0] comp_frame,
  output logic [SIZE_BITS-1:0] comp_width,
  output logic [SIZE_BITS-1:0] comp_height,

  input  logic [1:0] slice_frame,
  output logic [SIZE_BITS-1:0] slice_width,
  output logic [SIZE_BITS-1:0] slice_height
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  settings_t entry [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic refresh;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      queue_count <= '0;
      refresh <= 1'b0;
    end else begin
      if (frame_push) begin
        write_index <= write_index + 1'b1;
      end
      if (frame_push && !frame_release) begin
        queue_count <= queue_count + 1'b1;
      end else if (frame_release && !frame_push) begin
        queue_count <= queue_count - 1'b1;
      end
      refresh <= frame_push || frame_release;
    end
  end

  // CHECKS
  // The checks start after a reset of at least the minimum 8 cycles. From a random start the
  // reset synchronizer can show a few random cycles of either level first.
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

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    frame_push && !frame_release |-> queue_count != 3'(QUEUE_DEPTH));
  underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    frame_release |-> queue_count != '0);

  // ENTRIES
  // The free entry at write_index follows the committed set one cycle behind, so at a start of
  // frame it already holds the set as it was before that edge. It stops following once pushed.
  logic free_entry_load;

  assign free_entry_load = (refresh || committed_changed) && !frame_push
                        && queue_count != 3'(QUEUE_DEPTH);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic entry_clk;
    settings_t value;

    dfu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((free_entry_load && write_index == k) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // Loaded from the committed set throughout reset, which leaves the reset values.
    always_ff @(posedge entry_clk) begin
      value <= committed;
    end

    assign entry[k] = value;
  end

  // PARTITION SETTINGS
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [INDEX_BITS-1:0] frame_index;

    always_ff @(posedge clk) begin
      frame_index <= win_frame[p];
      cfg_width[p] <= entry[frame_index].width;
      cfg_height[p] <= entry[frame_index].height;
      cfg_slices[p] <= entry[frame_index].slice[SLICES_PER_PART*p +: SLICES_PER_PART];
    end
  end

  // BACK END SETTINGS
  logic [INDEX_BITS-1:0] comp_index;
  logic [INDEX_BITS-1:0] slice_index;

  always_ff @(posedge clk) begin
    comp_index <= comp_frame;
    slice_index <= slice_frame;
    comp_width <= entry[comp_index].width;
    comp_height <= entry[comp_index].height;
    slice_width <= entry[slice_index].width;
    slice_height <= entry[slice_index].height;
  end

endmodule
