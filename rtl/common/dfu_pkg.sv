// Shared parameters and record layouts of the defocus unit.
package dfu_pkg;

  // SIZING
  localparam int SLICES_PER_PART = 2;
  localparam int PARTS = 4;
  localparam int SLICES = PARTS * SLICES_PER_PART;
  localparam int SLICE_SCALE = 16 * (SLICES - 1);   // zq = (depth * SLICE_SCALE) >> 10

  // GRID
  localparam int CELL_BITS = 6;                      // 64 x 64 pixel cells
  localparam int MAX_COLS = 64;
  localparam int SLOTS = 8;
  localparam int SIZE_BITS = 12;

  // SETTINGS
  localparam int TAP_BITS = 4;
  localparam int SLICE_CFG_BITS = 18;                // {radius, t3, t2, t1, t0}
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [1:0] radius;
    logic [TAP_BITS-1:0] t3;
    logic [TAP_BITS-1:0] t2;
    logic [TAP_BITS-1:0] t1;
    logic [TAP_BITS-1:0] t0;
  } slice_cfg_t;

  typedef struct packed {
    logic [SIZE_BITS-1:0] width;
    logic [SIZE_BITS-1:0] height;
    slice_cfg_t [SLICES-1:0] slice;
  } settings_t;

  localparam logic [SIZE_BITS-1:0] RESET_WIDTH = 12'd3840;
  localparam logic [SIZE_BITS-1:0] RESET_HEIGHT = 12'd2160;
  localparam slice_cfg_t RESET_SLICE = '{radius: 2'd0, t3: 4'd0, t2: 4'd0, t1: 4'd0, t0: 4'd1};

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4446_5501;
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_FRAME = 6'h01;
  localparam logic [5:0] REG_COMMIT = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_QUEUE = 6'h04;
  localparam logic [5:0] REG_SLICE0 = 6'h08;

  // SCAN
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 5;

endpackage
