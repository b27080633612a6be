`timescale 1ns/1ps

// The clock period and reset length are set from plusargs at run time.
/* verilator lint_off ZERODLY */

module dfu_modes_tb;

  // TIMING
  localparam real DEFAULT_PERIOD = 0.75;
  localparam real REG_PERIOD = 10.0;
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam real SKEW = 0.05;            // drive delay after a rising edge
  localparam real REG_SKEW = 0.1;

  // LIMITS
  localparam int STALL_LIMIT = 40000;     // clk cycles a port may hold off a beat it is offered
  localparam int READY_LIMIT = 2000;      // clk cycles from a release to s_splat_tready
  localparam int ACK_LIMIT = 200;         // reg_clk cycles per handshake phase
  localparam int DRAIN_CYCLES = 2000;     // clk cycles watched for extra output beats
  localparam int REPORT_LIMIT = 10;

  // SIZE TESTS
  localparam int WIDE_FRAMES = 8;         // splat frames of cycles in zero_width
  localparam int WIDE_NEEDED = 4;
  localparam int TALL_FRAMES = 4;         // splat frames of cycles in zero_height
  localparam int TALL_NEEDED = 3;

  // SHIFT TEST
  localparam int SHIFT_WIDTH = 65;
  localparam int SHIFT_HEIGHT = 239;
  localparam int SHIFT_BEATS = SHIFT_WIDTH * SHIFT_HEIGHT;
  localparam int SHIFT_LINE = 9;          // splat line at which the shift starts
  localparam int SHIFT_CYCLES = 300;
  localparam int SPECKLE_PERCENT = 15;
  localparam logic [31:0] SLICE_SETTING = {14'd0, 2'd1, 4'd0, 4'd0, 4'd2, 4'd4};  // radius 1, taps 4, 2

  // REGISTER MAP
  localparam logic [7:0] FRAME_ADDRESS = 8'h04;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h08;
  localparam logic [7:0] SLICE_ADDRESS = 8'h20;

  // PORT INDICES
  localparam int SPLAT = 0;
  localparam int DEPTH = 1;
  localparam int RGB = 2;
  localparam int PORTS = 3;
  localparam string STALL_NAMES [PORTS] = '{"s_splat_tready", "s_depth_tready", "m_rgb_tvalid"};

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real clk_period = DEFAULT_PERIOD;
  int clk_period_ps = 750;
  real reset_length = 30.0;

  // DUT PORTS
  logic s_splat_tvalid = 1'b0;
  logic s_splat_tready;
  logic [39:0] s_splat_tdata = '0;
  logic s_splat_tuser = 1'b0;
  logic s_splat_tlast = 1'b0;
  logic s_depth_tvalid = 1'b0;
  logic s_depth_tready;
  logic [9:0] s_depth_tdata = '0;
  logic s_depth_tuser = 1'b0;
  logic s_depth_tlast = 1'b0;
  logic m_rgb_tvalid;
  logic m_rgb_tready = 1'b1;
  logic [29:0] m_rgb_tdata;
  logic m_rgb_tuser;
  logic m_rgb_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_rdata;                 // only writes here
  logic [4:0] scan_out;                   // chains not judged here
  /* verilator lint_on UNUSEDSIGNAL */
  logic scan_en = 1'b0;
  logic [4:0] scan_in;

  dfu_top dut (.*);

  // RUN STATE
  string test_name = "";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  // Frame geometry of the streams, in beats
  int line_beats = 1;
  int frame_beats = 1;
  int splat_stop = 0;                     // beats to offer, 0 for no end
  int depth_stop = 0;
  logic splat_on = 1'b0;
  logic depth_on = 1'b0;
  logic from_table = 1'b0;                // shift test frames instead of random beats
  logic counting = 1'b0;
  logic capture_on = 1'b0;

  logic [39:0] splat_table [SHIFT_BEATS];
  logic [9:0] depth_table [SHIFT_BEATS];
  logic [31:0] capture [SHIFT_BEATS];     // {tuser, tlast, B, G, R}
  logic [31:0] reference [SHIFT_BEATS];

  // PORT COUNTERS
  int taken [PORTS];
  int stall [PORTS];
  int longest [PORTS];                    // longest stall after the first beat
  int first_wait [PORTS];                 // cycles to the first beat, -1 before it
  int output_starts = 0;

  // RANDOM NUMBERS
  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic logic [31:0] start_state(input int salt);
    logic [31:0] state;
    state = shuffle(32'(seed) * 32'h9E37_79B9 ^ 32'(salt));
    return state == '0 ? 32'h1 : state;
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(real'(clk_period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // reg_clk starts out of phase with clk
  initial begin
    #2.7;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
    end
  end

  // SPLAT SOURCE
  // A beat is loaded once and held until the port takes it.
  logic [31:0] splat_state;
  logic splat_seeded = 1'b0;
  int splat_loaded = -1;

  always @(negedge clk) begin
    int position;
    if (!splat_seeded) begin
      splat_state = start_state(32'h5A17_0001);
      splat_seeded = 1'b1;
    end
    if (splat_on && (splat_stop == 0 || taken[SPLAT] < splat_stop)) begin
      if (!s_splat_tvalid || splat_loaded != taken[SPLAT]) begin
        position = taken[SPLAT] % frame_beats;
        if (from_table) begin
          s_splat_tdata = splat_table[position];
        end else begin
          splat_state = shuffle(splat_state);
          s_splat_tdata[31:0] = splat_state;
          splat_state = shuffle(splat_state);
          s_splat_tdata[39:32] = splat_state[7:0];
        end
        s_splat_tuser = position == 0;
        s_splat_tlast = position % line_beats == line_beats - 1;
        splat_loaded = taken[SPLAT];
      end
      s_splat_tvalid = 1'b1;
    end else begin
      s_splat_tvalid = 1'b0;
    end
  end

  // DEPTH SOURCE
  logic [31:0] depth_state;
  logic depth_seeded = 1'b0;
  int depth_loaded = -1;

  always @(negedge clk) begin
    int position;
    if (!depth_seeded) begin
      depth_state = start_state(32'hDE97_0002);
      depth_seeded = 1'b1;
    end
    if (depth_on && (depth_stop == 0 || taken[DEPTH] < depth_stop)) begin
      if (!s_depth_tvalid || depth_loaded != taken[DEPTH]) begin
        position = taken[DEPTH] % frame_beats;
        if (from_table) begin
          s_depth_tdata = depth_table[position];
        end else begin
          depth_state = shuffle(depth_state);
          s_depth_tdata = depth_state[9:0];
        end
        s_depth_tuser = position == 0;
        s_depth_tlast = position % line_beats == line_beats - 1;
        depth_loaded = taken[DEPTH];
      end
      s_depth_tvalid = 1'b1;
    end else begin
      s_depth_tvalid = 1'b0;
    end
  end

  // SCAN INPUTS
  // Random on every falling edge while scan_en is high, low otherwise.
  logic [3:0] scan_main = '0;
  logic scan_register = 1'b0;
  logic [31:0] scan_main_state;
  logic [31:0] scan_register_state;
  logic scan_seeded = 1'b0;
  logic scan_register_seeded = 1'b0;

  assign scan_in = {scan_register, scan_main};

  always @(negedge clk) begin
    if (!scan_seeded) begin
      scan_main_state = start_state(32'h5CA4_0003);
      scan_seeded = 1'b1;
    end
    scan_main_state = shuffle(scan_main_state);
    scan_main = scan_en ? scan_main_state[3:0] : 4'd0;
  end

  always @(negedge reg_clk) begin
    if (!scan_register_seeded) begin
      scan_register_state = start_state(32'h5CA4_0004);
      scan_register_seeded = 1'b1;
    end
    scan_register_state = shuffle(scan_register_state);
    scan_register = scan_en ? scan_register_state[0] : 1'b0;
  end

  // PORT MONITOR
  // Samples the handshakes at the rising edge. Counters stay at zero while
  // counting is low. A stall is a cycle with the beat offered and not taken,
  // and for the output a cycle without an output beat.
  always @(posedge clk) begin
    logic [PORTS-1:0] offered;
    logic [PORTS-1:0] moved;
    cycle++;
    offered = {1'b1, s_depth_tvalid, s_splat_tvalid};
    moved = {m_rgb_tvalid === 1'b1 && m_rgb_tready,
             s_depth_tvalid && s_depth_tready === 1'b1,
             s_splat_tvalid && s_splat_tready === 1'b1};
    if (!counting) begin
      for (int port = 0; port < PORTS; port++) begin
        taken[port] = 0;
        stall[port] = 0;
        longest[port] = 0;
        first_wait[port] = -1;
      end
      output_starts = 0;
    end else begin
      if (moved[RGB]) begin
        if (capture_on && taken[RGB] < SHIFT_BEATS) begin
          capture[taken[RGB]] = {m_rgb_tuser, m_rgb_tlast, m_rgb_tdata};
        end
        if (m_rgb_tuser === 1'b1) begin
          output_starts++;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (moved[port]) begin
          if (first_wait[port] < 0) begin
            first_wait[port] = stall[port];
          end
          taken[port]++;
          stall[port] = 0;
        end else if (offered[port]) begin
          stall[port]++;
          if (first_wait[port] >= 0 && stall[port] > longest[port]) begin
            longest[port] = stall[port];
          end
        end else begin
          stall[port] = 0;
        end
      end
    end
  end

  // CHECKS AND END
  task automatic fail(input string text);
    errors++;
    $error("MODES FAIL %s: %s at %.3f ns", test_name, text, $realtime);
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      $display("MODES PASS");
      $finish;
    end else begin
      $fatal(1, "MODES FAIL %s: %0d failures", test_name, errors);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #(SKEW);
  endtask

  // Waits until a port has moved target beats. A wait of more than the limit
  // without a beat ends it.
  task automatic await_beats(input int port, input int target, output bit done);
    int idle;
    int last;
    done = 1'b0;
    idle = 0;
    last = taken[port];
    forever begin
      step();
      if (taken[port] >= target) begin
        done = 1'b1;
        return;
      end
      idle = taken[port] == last ? idle + 1 : 0;
      last = taken[port];
      if (idle > STALL_LIMIT) begin
        fail($sformatf("%s stalled for %0d cycles (%0d with the beat offered), %0d of %0d beats moved",
                       STALL_NAMES[port], idle, stall[port], taken[port], target));
        return;
      end
    end
  endtask

  // RESETS
  // The minimum length covers 8 clk cycles and 3 reg_clk periods.
  task automatic pulse_resets();
    counting = 1'b0;
    splat_on = 1'b0;
    depth_on = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic await_splat_ready();
    int edges;
    edges = 0;
    while (s_splat_tready !== 1'b1) begin
      step();
      edges++;
      if (edges > READY_LIMIT) begin
        fail($sformatf("s_splat_tready still %b %0d cycles after the release", s_splat_tready, edges));
        finish_test();
      end
    end
  endtask

  // REGISTER PORT
  task automatic reg_step();
    @(posedge reg_clk);
    #(REG_SKEW);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int edges;
    reg_step();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    while (reg_ack !== 1'b1) begin
      reg_step();
      edges++;
      if (edges > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the write of %h to %h after %0d reg_clk cycles", data, address, edges));
        finish_test();
      end
    end
    reg_req = 1'b0;
    edges = 0;
    while (reg_ack !== 1'b0) begin
      reg_step();
      edges++;
      if (edges > ACK_LIMIT) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after the write to %h", edges, address));
        finish_test();
      end
    end
  endtask

  task automatic program_shift_frame();
    write_register(FRAME_ADDRESS, {4'd0, 12'(SHIFT_HEIGHT), 4'd0, 12'(SHIFT_WIDTH)});
    for (int slice = 0; slice < 8; slice++) begin
      write_register(SLICE_ADDRESS + 8'(4 * slice), SLICE_SETTING);
    end
    write_register(COMMIT_ADDRESS, 32'h1);
  endtask

  // ZERO SIZE TESTS
  // A zero width or height counts as 4096 pixels.
  task automatic run_zero_size(input int width, input int height, input int run_frames, input int needed);
    bit stalled;
    longint run_cycles;
    int depth_frames;

    line_beats = width == 0 ? 4096 : width;
    frame_beats = line_beats * (height == 0 ? 4096 : height);
    run_cycles = longint'(run_frames) * longint'(frame_beats);
    from_table = 1'b0;
    splat_stop = 0;
    depth_stop = 0;
    $display("%s: frame %0d x %0d, %0d beats, run of %0d cycles", test_name, width, height, frame_beats,
             run_cycles);

    pulse_resets();
    await_splat_ready();
    write_register(FRAME_ADDRESS, {4'd0, 12'(height), 4'd0, 12'(width)});
    write_register(COMMIT_ADDRESS, 32'h1);

    step();
    counting = 1'b1;
    splat_on = 1'b1;
    depth_on = 1'b1;
    stalled = 1'b0;
    for (longint run = 0; run < run_cycles && !stalled; run++) begin
      step();
      stalled = stall[SPLAT] > STALL_LIMIT || stall[DEPTH] > STALL_LIMIT;
    end

    depth_frames = taken[DEPTH] / frame_beats;
    $display("%s: beats taken splat %0d, depth %0d (%0d whole frames), output beats %0d, output frames %0d",
             test_name, taken[SPLAT], taken[DEPTH], depth_frames, taken[RGB], output_starts);
    for (int port = 0; port < PORTS; port++) begin
      if (first_wait[port] < 0) begin
        $display("%s: %s moved no beat, stall %0d cycles", test_name, STALL_NAMES[port], stall[port]);
      end else begin
        $display("%s: %s first beat after %0d cycles, longest stall after it %0d cycles", test_name,
                 STALL_NAMES[port], first_wait[port], longest[port]);
      end
    end
    for (int port = SPLAT; port <= DEPTH; port++) begin
      if (stall[port] > STALL_LIMIT) begin
        fail($sformatf("%s stalled for %0d cycles after %0d beats", STALL_NAMES[port], stall[port],
                       taken[port]));
      end
    end
    if (!stalled) begin
      if (depth_frames < needed) begin
        fail($sformatf("%0d whole depth frames taken, at least %0d needed", depth_frames, needed));
      end
      if (output_starts < needed) begin
        fail($sformatf("%0d output frames started (m_rgb_tuser), at least %0d needed", output_starts, needed));
      end
    end
  endtask

  // SHIFT TEST FRAMES
  // Each 64 x 64 block has one color and depth, and a share of the pixels a
  // random red and depth.
  task automatic build_shift_frames();
    logic [31:0] state;
    logic [39:0] blocks [4][2];
    int position;
    state = start_state(32'hB10C_0005);
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 2; column++) begin
        state = shuffle(state);
        blocks[row][column][31:0] = state;
        state = shuffle(state);
        blocks[row][column][39:32] = state[7:0];
      end
    end
    for (int y = 0; y < SHIFT_HEIGHT; y++) begin
      for (int x = 0; x < SHIFT_WIDTH; x++) begin
        position = y * SHIFT_WIDTH + x;
        splat_table[position] = blocks[y / 64][x / 64];
        state = shuffle(state);
        if (state % 100 < SPECKLE_PERCENT) begin
          state = shuffle(state);
          splat_table[position][9:0] = state[9:0];
          splat_table[position][39:30] = state[25:16];
        end
        state = shuffle(state);
        depth_table[position] = state[9:0];
      end
    end
  endtask

  // One splat frame, then one depth frame, with every output beat captured.
  task automatic stream_shift_frames(input string run);
    bit done;
    int extra;

    step();
    counting = 1'b1;
    capture_on = 1'b1;
    splat_on = 1'b1;
    await_beats(SPLAT, SHIFT_BEATS, done);
    if (!done) begin
      finish_test();
    end
    depth_on = 1'b1;
    await_beats(DEPTH, SHIFT_BEATS, done);
    if (!done) begin
      finish_test();
    end
    await_beats(RGB, SHIFT_BEATS, done);
    if (!done) begin
      finish_test();
    end
    repeat (DRAIN_CYCLES) begin
      step();
    end
    extra = taken[RGB] - SHIFT_BEATS;
    if (extra != 0) begin
      fail($sformatf("%0d output beats after the %0d of the frame in the %s run", extra, SHIFT_BEATS, run));
    end
    capture_on = 1'b0;
    $display("shift: %s run took %0d splat and %0d depth beats, gave %0d output beats at cycle %0d", run,
             taken[SPLAT], taken[DEPTH], taken[RGB], cycle);
  endtask

  task automatic run_shift();
    bit done;
    int mismatches;
    int unknown;
    logic [31:0] signature;

    line_beats = SHIFT_WIDTH;
    frame_beats = SHIFT_BEATS;
    splat_stop = SHIFT_BEATS;
    depth_stop = SHIFT_BEATS;
    from_table = 1'b1;
    build_shift_frames();

    // reference run
    pulse_resets();
    program_shift_frame();
    stream_shift_frames("reference");
    for (int beat = 0; beat < SHIFT_BEATS; beat++) begin
      reference[beat] = capture[beat];
    end

    // shift in the middle of a frame
    pulse_resets();
    program_shift_frame();
    step();
    counting = 1'b1;
    splat_on = 1'b1;
    await_beats(SPLAT, SHIFT_LINE * SHIFT_WIDTH, done);
    if (!done) begin
      finish_test();
    end
    scan_en = 1'b1;
    clk_period_ps = SHIFT_PERIOD_PS;
    $display("shift: scan_en raised at splat beat %0d, cycle %0d", taken[SPLAT], cycle);
    repeat (SHIFT_CYCLES) begin
      step();
    end
    scan_en = 1'b0;
    splat_on = 1'b0;
    clk_period_ps = int'(clk_period * 1000.0);
    $display("shift: scan_en lowered after %0d cycles, splat beat %0d", SHIFT_CYCLES, taken[SPLAT]);

    // repeat of the reference after the resets
    pulse_resets();
    program_shift_frame();
    stream_shift_frames("repeat");

    mismatches = 0;
    unknown = 0;
    signature = 32'h1;
    for (int beat = 0; beat < SHIFT_BEATS; beat++) begin
      signature = shuffle(signature ^ reference[beat]);
      if ($isunknown(reference[beat])) begin
        unknown++;
      end
      if (capture[beat] !== reference[beat] || $isunknown(capture[beat])) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          fail($sformatf("output beat %0d (line %0d pixel %0d) is %h after the shift, %h in the reference",
                         beat, beat / SHIFT_WIDTH, beat % SHIFT_WIDTH, capture[beat], reference[beat]));
        end
      end
    end
    $display("shift: %0d output beats compared, %0d differ, %0d unknown in the reference (signature %h)",
             SHIFT_BEATS, mismatches, unknown, signature);
    if (mismatches > REPORT_LIMIT) begin
      fail($sformatf("%0d output beats differ from the reference", mismatches));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = DEFAULT_PERIOD;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk_period_ps = int'(clk_period * 1000.0);
    reset_length = (3.0 * REG_PERIOD > 8.0 * clk_period) ? 3.0 * REG_PERIOD : 8.0 * clk_period;
    $display("test %s, clk period %0.3f ns, seed %0d, resets %0.1f ns", test_name, clk_period, seed,
             reset_length);

    case (test_name)
      "zero_width": run_zero_size(0, 2, WIDE_FRAMES, WIDE_NEEDED);
      "zero_height": run_zero_size(64, 0, TALL_FRAMES, TALL_NEEDED);
      "shift": run_shift();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
