// Splat read-modify-write pipeline of one depth slice.
module dfu_part_rmw
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [$clog2(SLICES)-1:0] slice_number,

  input  logic in_valid,
  input  logic [$clog2(MAX_COLS)-1:0] in_col,
  input  logic [$clog2(SLOTS)-1:0] in_slot,
  input  logic in_row_end,
  input  logic [$clog2(SLICES)-1:0] in_slice,
  input  logic [3:0] in_frac,
  input  logic [3:0][13:0] near_contribution,
  input  logic [3:0][13:0] far_contribution,

  output logic read_request,
  output logic [1:0] read_macro,
  output logic [6:0] read_address,
  input  logic [3:0][63:0] read_data,

  output logic write_request,
  output logic [1:0] write_macro,
  output logic [6:0] write_address,
  output logic [63:0] write_data
);

  typedef struct packed {
    logic [$clog2(SLOTS)-1:0] slot;
    logic [$clog2(MAX_COLS)-1:0] col;
  } cell_t;

  // SHARE OF THIS SLICE
  // Slice s takes 16 - f and slice s + 1 takes f, which is no contribution when f is 0.
  logic near;
  logic far;
  logic touch;
  logic [3:0][13:0] contribution;

  assign near = in_slice == slice_number;
  assign far = {1'b0, in_slice} == {1'b0, slice_number} - 1'b1 && in_frac != '0;
  assign touch = in_valid && (near || far);
  assign contribution = near ? near_contribution : far_contribution;

  // READ DECISION
  cell_t in_cell;
  cell_t next_cell;
  logic next_live;
  logic hit;
  logic forward;

  logic contribution_valid;
  logic contribution_hit;
  logic contribution_forwarded;
  logic contribution_row_end;
  cell_t contribution_cell;
  logic [3:0][13:0] contribution_value;

  logic merge_write;
  logic merge_live;
  cell_t merge_cell;
  logic [63:0] merge_word;
  logic [3:0][9:0] merge_remainder;

  assign in_cell = '{slot: in_slot, col: in_col};

  // The cell in flight when this pixel merges is the one the merge register takes on the next edge.
  assign next_cell = contribution_valid ? contribution_cell : merge_cell;
  assign next_live = !contribution_row_end && (contribution_valid || merge_live);

  assign hit = touch && next_live && in_cell == next_cell;
  assign read_request = touch && !hit;
  assign read_macro = in_slot[1:0];
  assign read_address = {in_slot[2], in_col};

  // A read on the edge that writes the same word returns the old word, so the written word is kept.
  assign forward = read_request && merge_write && merge_cell == in_cell;

  // CONTRIBUTION REGISTER
  logic contribution_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contribution_valid <= 1'b0;
      contribution_hit <= 1'b0;
      contribution_forwarded <= 1'b0;
      contribution_row_end <= 1'b0;
    end else begin
      contribution_valid <= touch;
      contribution_hit <= hit;
      contribution_forwarded <= forward;
      contribution_row_end <= in_valid && in_row_end;
    end
  end

  dfu_clock_gate u_contribution_gate (
    .clk(clk),
    .enable(touch),
    .test_enable(scan_en),
    .gated_clk(contribution_clk)
  );

  always_ff @(posedge contribution_clk) begin
    contribution_cell <= in_cell;
    contribution_value <= contribution;
  end

  // FORWARDED WORD
  logic forward_clk;
  logic [63:0] forward_word;

  dfu_clock_gate u_forward_gate (
    .clk(clk),
    .enable(forward),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= merge_word;
  end

  // MERGE
  logic [63:0] base;
  logic [3:0][14:0] total;
  logic [3:0][4:0] gain;                          // integer part of the contribution
  logic [63:0] merged;

  assign base = contribution_hit ? merge_word : contribution_forwarded ? forward_word : read_data[contribution_cell.slot[1:0]];

  for (genvar k = 0; k < 4; k++) begin : g_field
    assign total[k] = 15'(contribution_value[k]) + 15'(contribution_hit ? merge_remainder[k] : 10'd0);
    assign gain[k] = total[k][14:10];
    assign merged[16*k +: 16] = base[16*k +: 16] + 16'(gain[k]);
  end

  // MERGE REGISTER
  logic merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_write <= 1'b0;
      merge_live <= 1'b0;
    end else begin
      merge_write <= contribution_valid;
      merge_live <= !contribution_row_end && (contribution_valid || merge_live);
    end
  end

  dfu_clock_gate u_merge_gate (
    .clk(clk),
    .enable(contribution_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_cell <= contribution_cell;
    merge_word <= merged;
    for (int k = 0; k < 4; k++) begin
      merge_remainder[k] <= total[k][9:0];
    end
  end

  // WRITE THROUGH
  assign write_request = merge_write;
  assign write_macro = merge_cell.slot[1:0];
  assign write_address = {merge_cell.slot[2], merge_cell.col};
  assign write_data = merge_word;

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

  // Pixel written three cycles after it enters the partition
  a_write_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(touch, 2) |-> write_request && {write_macro, write_address} == $past({read_macro, read_address}, 2))
    else $error("slice %0d: pixel for slot %0d column %0d not written at edge 6 (write %b, macro %0d, address %0d)",
                slice_number, $past(in_slot, 2), $past(in_col, 2), write_request, write_macro, write_address);

  // Merge into the cell in flight in one cycle
  for (genvar k = 0; k < 4; k++) begin : g_merge_check
    a_merge_one_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      contribution_valid && contribution_hit |=> merge_word[16*k +: 16] == $past(merge_word[16*k +: 16]) + 16'($past(gain[k])))
      else $error("slice %0d field %0d: merge register holds %0d after adding %0d to %0d",
                  slice_number, k, merge_word[16*k +: 16], $past(gain[k]), $past(merge_word[16*k +: 16]));
  end

  // Row end drops the cell in flight
  a_row_end_drops: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    contribution_row_end |=> !merge_live)
    else $error("slice %0d: cell %03h still in flight after a row end", slice_number, merge_cell);

  // Hit only on the live cell
  a_hit_live: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    contribution_valid && contribution_hit |-> merge_live && merge_cell == contribution_cell)
    else $error("slice %0d: contribution to cell %03h matched cell %03h (live %b)",
                slice_number, contribution_cell, merge_cell, merge_live);

  // A new cell in flight always comes from a read
  a_live_from_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $rose(merge_live) |-> $past(contribution_valid && !contribution_hit))
    else $error("slice %0d: cell %03h became live without a read", slice_number, merge_cell);

endmodule
