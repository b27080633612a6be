// Register map with the pending and committed settings.
module dfu_reg_file
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic access_valid,
  input  logic [5:0] access_addr,
  input  logic access_write,
  input  logic [27:0] access_wdata,
  output logic [31:0] read_data,

  input  logic [2:0] splat_status,
  input  logic [2:0] depth_status,
  input  logic [2:0] queue_count,

  output settings_t committed,
  output logic committed_changed                  // committed was loaded on the last edge
);

  localparam int SLICE_SELECT_BITS = $clog2(SLICES);

  logic [SIZE_BITS-1:0] pending_width;
  logic [SIZE_BITS-1:0] pending_height;
  slice_cfg_t [SLICES-1:0] pending_slice;
  logic [5:0] status;

  // WRITE DECODE
  logic writing;
  logic frame_write;
  logic commit_write;
  logic status_write;
  logic slice_addressed;
  logic [5:0] slice_offset;
  logic [SLICE_SELECT_BITS-1:0] slice_select;

  assign writing = access_valid && access_write;
  assign frame_write = writing && access_addr == REG_FRAME;
  assign commit_write = writing && access_addr == REG_COMMIT;
  assign status_write = writing && access_addr == REG_STATUS;

  assign slice_offset = access_addr - REG_SLICE0;
  assign slice_addressed = slice_offset < 6'(SLICES);
  assign slice_select = slice_offset[SLICE_SELECT_BITS-1:0];

  // PENDING SET
  logic frame_clk;

  dfu_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      pending_width <= RESET_WIDTH;
      pending_height <= RESET_HEIGHT;
    end else begin
      pending_width <= access_wdata[11:0];
      pending_height <= access_wdata[27:16];
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_slice
    logic slice_clk;
    slice_cfg_t value;

    dfu_clock_gate u_slice_gate (
      .clk(clk),
      .enable((writing && slice_addressed && slice_select == n) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        value <= RESET_SLICE;
      end else begin
        value <= access_wdata[SLICE_CFG_BITS-1:0];
      end
    end

    assign pending_slice[n] = value;
  end

  // COMMITTED SET
  logic commit_clk;

  dfu_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      committed.width <= RESET_WIDTH;
      committed.height <= RESET_HEIGHT;
      committed.slice <= {SLICES{RESET_SLICE}};
    end else begin
      committed.width <= pending_width;
      committed.height <= pending_height;
      committed.slice <= pending_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_changed <= 1'b0;
    end else begin
      committed_changed <= commit_write;
    end
  end

  // STATUS
  // A flag raised in the cycle of its clear stays set.
  logic [5:0] status_clear;

  assign status_clear = status_write ? access_wdata[5:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {depth_status, splat_status};
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (access_addr)
      REG_ID: read_data = ID_VALUE;
      REG_FRAME: read_data = {4'b0, pending_height, 4'b0, pending_width};
      REG_STATUS: read_data = {26'b0, status};
      REG_QUEUE: read_data = {29'b0, queue_count};
      default: begin
        if (slice_addressed) begin
          read_data = 32'(pending_slice[slice_select]);
        end
      end
    endcase
  end

endmodule
