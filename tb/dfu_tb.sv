`timescale 1ns/1ps

// The clock periods and reset lengths are set at run time from plusargs.
/* verilator lint_off ZERODLY */

module dfu_tb;

  import dfu_tb_pkg::*;

  // LIMITS
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_FRAMES = 8;
  localparam real REG_PERIOD = 10.0;
  localparam int DRAIN_CYCLES = 4000;
  localparam int IDLE_LIMIT = 60000;     // cycles without any transfer
  localparam int ERROR_LIMIT = 40;
  localparam int MIN_RATE = 990;
  localparam int WINDOW_FULL_CYCLES = 2000;
  localparam int ROW_PAUSE = 64;

  // HANDSHAKE PHASES
  localparam int PHASE_BEFORE_REQUEST = 0;
  localparam int PHASE_REQUEST = 1;
  localparam int PHASE_ACKNOWLEDGE = 2;
  localparam int PHASE_RELEASE = 3;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real clk_period = 0.943;
  real reset_length = 30.0;
  real main_release_time = 0.0;
  real register_release_time = 0.0;
  real ack_rise_time;
  logic ack_before;                      // reg_ack at the last clk edge
  longint cycle;

  // DUT PORTS
  logic s_splat_tvalid;
  logic s_splat_tready;
  logic [39:0] s_splat_tdata;
  logic s_splat_tuser;
  logic s_splat_tlast;
  logic s_depth_tvalid;
  logic s_depth_tready;
  logic [9:0] s_depth_tdata;
  logic s_depth_tuser;
  logic s_depth_tlast;
  logic m_rgb_tvalid;
  logic m_rgb_tready;
  logic [29:0] m_rgb_tdata;
  logic m_rgb_tuser;
  logic m_rgb_tlast;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_out;                  // scan is not exercised here
  /* verilator lint_on UNUSEDSIGNAL */

  // CASE DATA
  logic [41:0] splat_beats [MAX_BEATS];  // {tuser, tlast, depth, B, G, R}
  logic [11:0] depth_beats [MAX_BEATS];  // {tuser, tlast, depth}
  logic [31:0] expect_beats [MAX_BEATS]; // {tuser, tlast, B, G, R}
  logic [31:0] meta [4];
  logic [31:0] settings [9 * MAX_FRAMES];
  logic [31:0] frame_start [MAX_FRAMES];
  logic [31:0] status_file [1];
  string case_name = "";
  int frames = 0;
  int splat_count = 0;
  int depth_count = 0;
  int expect_count = 0;
  int depth_frame_start [MAX_FRAMES + 1];
  int expect_frame_start [MAX_FRAMES + 1];

  // STREAM CONTROL
  logic stream_clear = 1'b1;
  logic scoreboard_clear = 1'b1;
  logic checks_armed = 1'b0;
  logic [31:0] splat_limit = 32'd0;
  logic [31:0] splat_row_limit = '1;     // pauses at grid row starts
  logic [31:0] splat_offer_limit;
  logic [31:0] depth_limit = 32'd0;
  logic [31:0] splat_prefix = 32'd0;     // junk beats offered ahead of the case
  logic [6:0] splat_gap = 7'd0;
  logic [6:0] depth_gap = 7'd0;
  logic [6:0] sink_gap = 7'd0;
  logic [31:0] seed = 32'd1;
  logic [31:0] splat_index;
  logic [31:0] depth_index;
  logic [31:0] rgb_index;
  logic [41:0] splat_beat;
  logic [11:0] depth_beat;
  logic [31:0] expected_beat;
  logic master_abort = 1'b0;

  // PROGRAMMING STATE
  int epoch = 0;
  bit registers_busy = 1'b0;
  int registers_waiting = 0;
  bit programming_active = 1'b0;
  bit depth_follows = 1'b1;
  bit midframe_settings = 1'b0;
  int programmed_frames = 0;

  // CHECK STATE
  string test_name = "";
  int bench_errors = 0;
  int sink_errors;
  int scoreboard_errors;
  int register_errors;
  int reset_errors;
  longint last_progress;
  longint watchdog_limit = 2000000;
  longint splat_taken_cycle;

  // THROUGHPUT WINDOW
  longint splat_first_index = -1;
  longint splat_last_index = -1;
  longint rgb_first_index = -1;
  longint rgb_last_index = -1;
  longint splat_first_cycle;
  longint splat_last_cycle;
  longint rgb_first_cycle;
  longint rgb_last_cycle;

  initial begin
    ack_rise_time = 0.0;
    ack_before = 1'b0;
    cycle = 0;
    last_progress = 0;
    splat_taken_cycle = 0;
    splat_first_cycle = 0;
    splat_last_cycle = 0;
    rgb_first_cycle = 0;
    rgb_last_cycle = 0;
  end

  // DESIGN UNDER TEST
  dfu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_splat_tvalid(s_splat_tvalid),
    .s_splat_tready(s_splat_tready),
    .s_splat_tdata(s_splat_tdata),
    .s_splat_tuser(s_splat_tuser),
    .s_splat_tlast(s_splat_tlast),
    .s_depth_tvalid(s_depth_tvalid),
    .s_depth_tready(s_depth_tready),
    .s_depth_tdata(s_depth_tdata),
    .s_depth_tuser(s_depth_tuser),
    .s_depth_tlast(s_depth_tlast),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(m_rgb_tready),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tuser(m_rgb_tuser),
    .m_rgb_tlast(m_rgb_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out)
  );

  // STREAMS
  assign splat_beat = (splat_index < splat_prefix) ? {2'b00, splat_beats[0][39:0]}
                                                   : splat_beats[17'(splat_index - splat_prefix)];
  assign splat_offer_limit = (splat_row_limit < splat_limit) ? splat_row_limit : splat_limit;
  assign depth_beat = depth_beats[17'(depth_index)];
  assign expected_beat = expect_beats[17'(rgb_index)];

  dfu_tb_source #(.WIDTH(40), .SALT(32'h5A17_0001)) u_splat_source (
    .clk(clk),
    .clear(stream_clear),
    .limit(splat_offer_limit),
    .gap_percent(splat_gap),
    .seed(seed),
    .beat(splat_beat),
    .index(splat_index),
    .tvalid(s_splat_tvalid),
    .tdata(s_splat_tdata),
    .tuser(s_splat_tuser),
    .tlast(s_splat_tlast),
    .tready(s_splat_tready)
  );

  dfu_tb_source #(.WIDTH(10), .SALT(32'hDE97_0002)) u_depth_source (
    .clk(clk),
    .clear(stream_clear),
    .limit(depth_limit),
    .gap_percent(depth_gap),
    .seed(seed),
    .beat(depth_beat),
    .index(depth_index),
    .tvalid(s_depth_tvalid),
    .tdata(s_depth_tdata),
    .tuser(s_depth_tuser),
    .tlast(s_depth_tlast),
    .tready(s_depth_tready)
  );

  dfu_tb_sink u_rgb_sink (
    .clk(clk),
    .clear(stream_clear),
    .armed(checks_armed),
    .rst_n(rst_n),
    .gap_percent(sink_gap),
    .seed(seed),
    .tvalid(m_rgb_tvalid),
    .tdata(m_rgb_tdata),
    .tuser(m_rgb_tuser),
    .tlast(m_rgb_tlast),
    .tready(m_rgb_tready),
    .errors(sink_errors)
  );

  dfu_tb_scoreboard u_scoreboard (
    .clk(clk),
    .clear(scoreboard_clear),
    .beat_valid(m_rgb_tvalid && m_rgb_tready),
    .beat({m_rgb_tuser, m_rgb_tlast, m_rgb_tdata}),
    .expected(expected_beat),
    .expected_count(expect_count),
    .index(rgb_index),
    .errors(scoreboard_errors)
  );

  // REGISTER PORT
  dfu_tb_reg_master u_reg_master (
    .reg_clk(reg_clk),
    .abort(master_abort),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  dfu_tb_reg_monitor u_reg_monitor (
    .reg_clk(reg_clk),
    .armed(checks_armed),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .errors(register_errors)
  );

  dfu_tb_reset_monitor u_reset_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .s_splat_tready(s_splat_tready),
    .s_depth_tready(s_depth_tready),
    .m_rgb_tvalid(m_rgb_tvalid),
    .errors(reset_errors)
  );

  always @(posedge reg_ack) begin
    ack_rise_time <= $realtime;
  end

  // CYCLE COUNT, PROGRESS AND THROUGHPUT WINDOW
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if ((s_splat_tvalid && s_splat_tready) || (s_depth_tvalid && s_depth_tready) || (m_rgb_tvalid && m_rgb_tready)
        || (reg_ack && !ack_before)) begin
      last_progress <= cycle;
    end
    ack_before <= reg_ack;

    if (s_splat_tvalid && s_splat_tready) begin
      splat_taken_cycle <= cycle;
      if (longint'(splat_index) - longint'(splat_prefix) == splat_first_index) begin
        splat_first_cycle <= cycle;
      end
      if (longint'(splat_index) - longint'(splat_prefix) == splat_last_index) begin
        splat_last_cycle <= cycle;
      end
    end

    if (m_rgb_tvalid && m_rgb_tready) begin
      if (longint'(rgb_index) == rgb_first_index) begin
        rgb_first_cycle <= cycle;
      end
      if (longint'(rgb_index) == rgb_last_index) begin
        rgb_last_cycle <= cycle;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - last_progress > longint'(IDLE_LIMIT)) begin
      stop_on_watchdog($sformatf("no transfer on any port for %0d cycles", IDLE_LIMIT));
    end
    if (cycle > watchdog_limit) begin
      stop_on_watchdog($sformatf("run longer than %0d cycles", watchdog_limit));
    end
    if (total_errors() >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // REPORTING
  function automatic int total_errors();
    return bench_errors + sink_errors + scoreboard_errors + register_errors + reset_errors;
  endfunction

  task automatic fail(input string text);
    bench_errors = bench_errors + 1;
    $display("BENCH FAIL %s", text);
  endtask

  task automatic stop_on_watchdog(input string text);
    $display("BENCH FAIL watchdog: %s at cycle %0d (case %s, splat %0d of %0d, depth %0d of %0d, rgb %0d of %0d, reg_req %b reg_ack %b)",
             text, cycle, case_name, splat_accepted(), splat_count, depth_index, depth_count, rgb_index, expect_count,
             reg_req, reg_ack);
    $fatal(1, "watchdog");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test %s: %0d errors (bench %0d, sink %0d, scoreboard %0d, register port %0d, reset %0d)",
               test_name, total_errors(), bench_errors, sink_errors, scoreboard_errors, register_errors, reset_errors);
      $fatal(1, "test failed");
    end
  endtask

  function automatic int splat_accepted();
    return int'(splat_index) - int'(splat_prefix);
  endfunction

  // CASE FILES
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      $display("BENCH FAIL case file %s is missing", path);
      $fatal(1, "missing case file");
    end
  endtask

  // Every array is filled with ones first, so a short or long file shows up. An
  // all-ones beat would need tuser and tlast together with every field at 1023.
  task automatic check_length(input string path, input bit last_filled, input bit next_filled);
    if (!last_filled || next_filled) begin
      fail($sformatf("%s does not hold the number of values that meta.hex gives", path));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    need_file({folder, "meta.hex"});
    need_file({folder, "settings.hex"});
    need_file({folder, "frame_start.hex"});
    need_file({folder, "splat.hex"});
    need_file({folder, "depth.hex"});
    need_file({folder, "expect.hex"});
    need_file({folder, "status.hex"});

    for (int i = 0; i < 4; i++) begin
      meta[i] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    frames = int'(meta[0]);
    splat_count = int'(meta[1]);
    depth_count = int'(meta[2]);
    expect_count = int'(meta[3]);
    if (meta[3] == '1 || frames < 1 || frames > MAX_FRAMES || splat_count >= MAX_BEATS
        || depth_count >= MAX_BEATS || expect_count >= MAX_BEATS) begin
      $display("BENCH FAIL case %s: meta.hex gives %0d frames, %0d splat, %0d depth and %0d output beats, beyond the testbench's limits",
               name, frames, splat_count, depth_count, expect_count);
      $fatal(1, "bad case");
    end

    for (int i = 0; i < MAX_BEATS; i++) begin
      splat_beats[i] = '1;
      depth_beats[i] = '1;
      expect_beats[i] = '1;
    end
    for (int i = 0; i < 9 * MAX_FRAMES; i++) begin
      settings[i] = '1;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_start[i] = '1;
    end
    status_file[0] = '1;

    $readmemh({folder, "settings.hex"}, settings);
    $readmemh({folder, "frame_start.hex"}, frame_start);
    $readmemh({folder, "splat.hex"}, splat_beats);
    $readmemh({folder, "depth.hex"}, depth_beats);
    $readmemh({folder, "expect.hex"}, expect_beats);
    $readmemh({folder, "status.hex"}, status_file);

    check_length({folder, "settings.hex"}, settings[9 * frames - 1] != '1,
                 (frames < MAX_FRAMES) && settings[9 * frames] != '1);
    check_length({folder, "frame_start.hex"}, frame_start[frames - 1] != '1,
                 (frames < MAX_FRAMES) && frame_start[frames] != '1);
    check_length({folder, "splat.hex"}, splat_count == 0 || splat_beats[splat_count - 1] != '1,
                 splat_beats[splat_count] != '1);
    check_length({folder, "depth.hex"}, depth_count == 0 || depth_beats[depth_count - 1] != '1,
                 depth_beats[depth_count] != '1);
    check_length({folder, "expect.hex"}, expect_count == 0 || expect_beats[expect_count - 1] != '1,
                 expect_beats[expect_count] != '1);
    check_length({folder, "status.hex"}, status_file[0] != '1, 1'b0);

    // frame boundaries of the depth and output streams, from tuser
    for (int k = 0; k <= MAX_FRAMES; k++) begin
      depth_frame_start[k] = depth_count;
      expect_frame_start[k] = expect_count;
    end
    for (int i = 0, k = 0; i < depth_count && k < MAX_FRAMES; i++) begin
      if (depth_beats[i][11]) begin
        depth_frame_start[k] = i;
        k++;
      end
    end
    for (int i = 0, k = 0; i < expect_count && k < MAX_FRAMES; i++) begin
      if (expect_beats[i][31]) begin
        expect_frame_start[k] = i;
        k++;
      end
    end

    $display("case %s: %0d frames, %0d splat beats, %0d depth beats, %0d output beats", name, frames,
             splat_count, depth_count, expect_count);
  endtask

  // REGISTER ACCESS
  task automatic lock_registers();
    registers_waiting++;
    while (registers_busy) begin
      @(posedge reg_clk);
    end
    registers_waiting--;
    registers_busy = 1'b1;
  endtask

  // The reset sweeps give way to the case's own programming.
  task automatic lock_registers_last();
    while (registers_busy || registers_waiting != 0) begin
      @(posedge reg_clk);
    end
    registers_busy = 1'b1;
  endtask

  task automatic unlock_registers();
    registers_busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit done;
    u_reg_master.write(address, data, done);
    if (!done) begin
      fail($sformatf("write of %08h to %02h was not acknowledged", data, address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    u_reg_master.read(address, data, done);
    if (!done) begin
      fail($sformatf("read of %02h was not acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic program_frame(input int frame, output bit done);
    logic [7:0] address;
    done = 1'b1;
    for (int i = 0; i < 9 && done; i++) begin
      address = (i == 0) ? ADDR_FRAME : 8'(ADDR_SLICE0 + 4 * (i - 1));
      u_reg_master.write(address, settings[9 * frame + i], done);
    end
    if (done) begin
      u_reg_master.write(ADDR_COMMIT, 32'h1, done);
    end
  endtask

  // Fill the pending set with other values after the COMMIT, so a frame that
  // took the pending set instead of its own record would show.
  task automatic spoil_pending(input int frame, output bit done);
    logic [7:0] address;
    logic [31:0] mask;
    done = 1'b1;
    for (int i = 0; i < 9 && done; i++) begin
      address = (i == 0) ? ADDR_FRAME : 8'(ADDR_SLICE0 + 4 * (i - 1));
      mask = (i == 0) ? FRAME_MASK : SLICE_MASK;
      u_reg_master.write(address, ~settings[9 * frame + i] & mask, done);
    end
  endtask

  // CASE TRAFFIC
  // Frame k is programmed once frame k-1's start beat is taken (or its middle,
  // for the settings run), and beat frame_start[k] waits for the COMMIT.
  function automatic int program_point(input int frame);
    if (midframe_settings) begin
      return int'(frame_start[frame - 1]) + (int'(frame_start[frame]) - int'(frame_start[frame - 1])) / 2;
    end
    return int'(frame_start[frame - 1]);
  endfunction

  task automatic program_frames(input int owner);
    bit done;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame > 0) begin
        while (epoch == owner && splat_accepted() <= program_point(frame)) begin
          @(posedge clk);
        end
      end
      if (epoch != owner) begin
        break;
      end

      lock_registers();
      program_frame(frame, done);
      if (done && midframe_settings) begin
        spoil_pending(frame, done);
      end
      unlock_registers();
      if (!done || epoch != owner) begin
        break;
      end

      programmed_frames = frame + 1;
      splat_limit = splat_prefix + ((frame + 1 < frames) ? frame_start[frame + 1] : 32'(splat_count));
      if (frame == 0 && depth_follows) begin
        depth_limit = 32'(depth_count);
      end
    end
    programming_active = 1'b0;
  endtask

  task automatic start_case();
    int owner;
    owner = epoch;
    programming_active = 1'b1;
    programmed_frames = 0;
    fork
      program_frames(owner);
    join_none
  endtask

  function automatic bit case_done();
    return rgb_index >= 32'(expect_count) && splat_accepted() >= splat_count && depth_index >= 32'(depth_count);
  endfunction

  task automatic finish_case();
    while (!case_done() || programming_active) begin
      @(posedge clk);
    end
    repeat (DRAIN_CYCLES) begin
      @(posedge clk);
    end
    $display("case %s done at cycle %0d", case_name, cycle);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    lock_registers();
    expect_register(ADDR_STATUS, expected, what);
    unlock_registers();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_case();
    finish_case();
    expect_status(status_file[0], {"STATUS after case ", name});
  endtask

  // RESETS
  // Both resets start low, with no value forced into the design.
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    stream_clear = 1'b1;
    scoreboard_clear = 1'b1;
    #(reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    main_release_time = $realtime;
    @(posedge clk);
    #0.1;
    stream_clear = 1'b0;
    scoreboard_clear = 1'b0;
    checks_armed = 1'b1;
  endtask

  task automatic pulse_reset(input bit main_domain, input bit register_domain, input bit drop_request);
    if (main_domain) begin
      rst_n = 1'b0;
    end
    if (register_domain) begin
      reg_rst_n = 1'b0;
      master_abort = drop_request;
    end
    #(reset_length);
    if (main_domain) begin
      rst_n = 1'b1;
      main_release_time = $realtime;
    end
    if (register_domain) begin
      reg_rst_n = 1'b1;
      register_release_time = $realtime;
      master_abort = 1'b0;
    end
  endtask

  // A reset in mid-traffic drops both streams and the register programming.
  // With early_offer, a junk splat beat and the first depth beat are already
  // on offer in the first cycle after the release.
  task automatic reset_traffic(input bit register_domain, input bit early_offer);
    int edges;
    real release_time;

    epoch = epoch + 1;
    @(posedge clk);
    #0.1;
    release_time = $realtime + reset_length;
    rst_n = 1'b0;
    if (register_domain) begin
      reg_rst_n = 1'b0;
      master_abort = 1'b1;
    end
    splat_limit = 32'd0;
    depth_limit = 32'd0;
    stream_clear = 1'b1;
    scoreboard_clear = 1'b1;

    edges = int'($floor((reset_length + 0.1) / clk_period));
    repeat (edges - 1) begin
      @(posedge clk);
    end
    #0.1;
    stream_clear = 1'b0;
    scoreboard_clear = 1'b0;
    splat_prefix = early_offer ? 32'd1 : 32'd0;
    splat_limit = splat_prefix;
    depth_limit = early_offer ? 32'(depth_count) : 32'd0;

    #(release_time - $realtime);
    rst_n = 1'b1;
    main_release_time = $realtime;
    if (register_domain) begin
      reg_rst_n = 1'b1;
      master_abort = 1'b0;
    end
  endtask

  // One access with a reset of one domain placed in the given phase of its
  // handshake, offset clk cycles after the phase begins. With keep, reg_req
  // stays high through a register reset and the access is taken again.
  task automatic handshake_reset(input int phase, input int offset, input bit main_domain, input bit keep,
                                 input logic we, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acknowledged);
    bit reset_done;
    logic [31:0] first;
    bit again;

    acknowledged = 1'b0;
    read_data = 32'h0;
    reset_done = 1'b0;
    @(posedge reg_clk);
    fork
      begin
        case (phase)
          PHASE_BEFORE_REQUEST: #(2.0 * REG_PERIOD - real'(offset + 1) * clk_period);
          PHASE_REQUEST: begin
            @(posedge reg_req);
            #(real'(offset) * clk_period + 0.1);
          end
          PHASE_ACKNOWLEDGE: begin
            @(posedge reg_ack);
            #(real'(offset) * clk_period + 0.1);
          end
          default: begin
            @(negedge reg_req);
            #(real'(offset) * clk_period + 0.1);
          end
        endcase
        pulse_reset(main_domain, !main_domain, !keep);
        reset_done = 1'b1;
      end

      begin
        case (phase)
          PHASE_BEFORE_REQUEST: begin
            if (keep) begin
              repeat (2) begin
                u_reg_master.step();
              end
              u_reg_master.raise_now(we, address, data);
            end else begin
              @(posedge reg_rst_n);
              u_reg_master.raise(we, address, data);
            end
            u_reg_master.await(acknowledged);
            u_reg_master.lower();
          end

          PHASE_ACKNOWLEDGE: begin
            u_reg_master.raise(we, address, data);
            u_reg_master.await(acknowledged);
            if (main_domain) begin
              // hold reg_req past the end of the reset at every other offset
              while (offset[0] == 1'b0 && !reset_done) begin
                u_reg_master.step();
              end
              repeat (2) begin
                u_reg_master.step();
              end
              u_reg_master.lower();
            end else if (keep) begin
              while (!reset_done) begin
                u_reg_master.step();
              end
              first = u_reg_master.response;
              u_reg_master.await(again);
              if (!again || (!we && u_reg_master.response !== first)) begin
                fail($sformatf("access to %02h kept through reg_rst_n: acknowledged again %b with %08h, first gave %08h",
                               address, again, u_reg_master.response, first));
              end
              u_reg_master.lower();
            end else begin
              while (!master_abort && !reset_done) begin
                u_reg_master.step();
              end
              u_reg_master.lower();
            end
          end

          default: begin
            u_reg_master.raise(we, address, data);
            u_reg_master.await(acknowledged);
            u_reg_master.lower();
          end
        endcase
      end
    join

    if (acknowledged) begin
      read_data = u_reg_master.response;
    end
  endtask

  // Sweep a reset of one domain across every phase of a register access, in
  // steps of one clk cycle, with a write and a read of SLICEn at every offset.
  task automatic sweep_handshake_resets(input bit main_domain, input int request_offsets);
    int count;
    int offsets;
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] final_value;
    logic [31:0] expected;
    bit acknowledged;
    bit keep;
    bit acknowledged_before;
    real acknowledge_time;
    logic we;
    int early;
    string domain;
    string order;

    count = 0;
    early = 0;
    domain = main_domain ? "main" : "register";
    for (int phase = PHASE_BEFORE_REQUEST; phase <= PHASE_RELEASE; phase++) begin
      offsets = (phase == PHASE_REQUEST) ? request_offsets : 12;
      for (int offset = 0; offset < offsets; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          we = (kind == 0);
          keep = main_domain || offset[1] == 1'b0;
          address = 8'(ADDR_SLICE0 + 4 * (count % 8));
          old_value = 32'h0002_0000 | (32'(count) * 32'h0000_1F3B & 32'h0001_FFFF);
          new_value = old_value ^ 32'h0000_5A5A;

          lock_registers_last();
          write_register(address, old_value);
          handshake_reset(phase, offset, main_domain, keep, we, address, new_value, read_data, acknowledged);
          acknowledge_time = ack_rise_time;
          read_register(address, final_value);
          unlock_registers();

          // an access acknowledged before the reset ended was done before it
          acknowledged_before = acknowledged && acknowledge_time < (main_domain ? main_release_time : register_release_time);
          early += int'(acknowledged_before);
          order = acknowledged_before ? "before" : "after";
          if (main_domain) begin
            if (!acknowledged) begin
              fail($sformatf("main reset phase %0d offset %0d: access to %02h never acknowledged", phase, offset, address));
            end else if (we) begin
              expected = acknowledged_before ? SLICE_RESET : new_value;
              if (final_value !== expected) begin
                fail($sformatf("main reset phase %0d offset %0d: write of %08h to %02h acknowledged %s the reset ended, register reads %08h, expected %08h",
                               phase, offset, new_value, address, order, final_value, expected));
              end
            end else begin
              expected = acknowledged_before ? old_value : SLICE_RESET;
              if (read_data !== expected) begin
                fail($sformatf("main reset phase %0d offset %0d: read of %02h acknowledged %s the reset ended gave %08h, expected %08h",
                               phase, offset, address, order, read_data, expected));
              end
            end
          end else begin
            if (we) begin
              if (final_value !== new_value && !(final_value === old_value && !acknowledged && !keep)) begin
                fail($sformatf("register reset phase %0d offset %0d keep %b: write of %08h to %02h, register reads %08h (was %08h)",
                               phase, offset, keep, new_value, address, final_value, old_value));
              end
            end else begin
              if (acknowledged && read_data !== old_value) begin
                fail($sformatf("register reset phase %0d offset %0d keep %b: read of %02h gave %08h, expected %08h",
                               phase, offset, keep, address, read_data, old_value));
              end
              if (final_value !== old_value) begin
                fail($sformatf("register reset phase %0d offset %0d: a read changed %02h from %08h to %08h",
                               phase, offset, address, old_value, final_value));
              end
            end
            if (keep && !acknowledged) begin
              fail($sformatf("register reset phase %0d offset %0d: access kept through the reset never acknowledged",
                             phase, offset));
            end
          end
          count++;
        end
      end
    end
    $display("%s reset sweep: %0d accesses by cycle %0d, %0d acknowledged before the reset ended and %0d after",
             domain, count, cycle, early, count - early);
  endtask

  // TESTS
  task automatic test_basic();
    watchdog_limit = 600000;
    run_case("basic");
  endtask

  task automatic test_stalls();
    splat_gap = 7'd30;
    depth_gap = 7'd30;
    sink_gap = 7'd30;
    watchdog_limit = 1500000;
    run_case("stalls");
  endtask

  task automatic test_workload();
    real splat_rate;
    real rgb_rate;

    watchdog_limit = 800000;
    load_case("workload");
    if (frames < 3) begin
      fail("case workload needs three frames to measure over the second");
    end
    splat_first_index = longint'(frame_start[1]);
    splat_last_index = longint'(frame_start[2]) - 1;
    rgb_first_index = longint'(expect_frame_start[1]);
    rgb_last_index = longint'(expect_frame_start[2]) - 1;
    start_case();
    finish_case();
    expect_status(status_file[0], "STATUS after case workload");

    splat_rate = 1000.0 * real'(splat_last_index - splat_first_index + 1) / real'(splat_last_cycle - splat_first_cycle + 1);
    rgb_rate = 1000.0 * real'(rgb_last_index - rgb_first_index + 1) / real'(rgb_last_cycle - rgb_first_cycle + 1);
    $display("FIGURE splat_pixels_per_kcycle %.1f", splat_rate);
    $display("FIGURE rgb_pixels_per_kcycle %.1f", rgb_rate);
    if (splat_rate < real'(MIN_RATE)) begin
      fail($sformatf("splat rate over frame 1 is %.1f beats per 1000 cycles, below %0d", splat_rate, MIN_RATE));
    end
    if (rgb_rate < real'(MIN_RATE)) begin
      fail($sformatf("output rate over frame 1 is %.1f beats per 1000 cycles, below %0d", rgb_rate, MIN_RATE));
    end
  endtask

  task automatic test_settings();
    midframe_settings = 1'b1;
    watchdog_limit = 800000;
    run_case("settings");
  endtask

  task automatic test_tail();
    watchdog_limit = 400000;
    run_case("tail");
  endtask

  task automatic test_stale();
    watchdog_limit = 400000;
    run_case("stale");
  endtask

  task automatic test_markers();
    watchdog_limit = 600000;
    run_case("markers");
    lock_registers();
    write_register(ADDR_STATUS, STATUS_MASK);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writing ones");
    unlock_registers();
  endtask

  task automatic test_main_reset();
    watchdog_limit = 1200000;
    load_case("basic");

    // reset with the splat stream in frame 1 and the depth stream in frame 0
    start_case();
    while (splat_accepted() < int'(frame_start[1]) + 2000 || programming_active) begin
      @(posedge clk);
    end
    if (depth_index >= 32'(depth_frame_start[1])) begin
      fail($sformatf("depth stream already in frame 1 (beat %0d) when the main reset was to hit frame 0", depth_index));
    end
    $display("main reset at cycle %0d: splat beat %0d (frame 1), depth beat %0d (frame 0), rgb beat %0d",
             cycle, splat_accepted(), depth_index, rgb_index);
    reset_traffic(1'b0, 1'b1);

    // first cycle after the release: an access, a junk splat beat, depth beat 0
    start_case();
    finish_case();
    expect_status(32'h1, "STATUS after the junk splat beat");

    sweep_handshake_resets(1'b1, 40);
  endtask

  task automatic test_reg_reset();
    watchdog_limit = 800000;
    load_case("basic");
    start_case();
    sweep_handshake_resets(1'b0, 12);
    finish_case();
    expect_status(status_file[0], "STATUS after case basic");
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    bit done;

    watchdog_limit = 800000;
    lock_registers();
    expect_register(ADDR_ID, ID_VALUE, "ID after power-up");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after power-up");
    unlock_registers();

    // both resets with both streams moving and a QUEUE read waiting for its acknowledge
    load_case("basic");
    start_case();
    while (depth_index < 32'd1000 || programming_active) begin
      @(posedge clk);
    end
    lock_registers();
    fork
      u_reg_master.read(ADDR_QUEUE, data, done);
      begin
        @(posedge reg_req);
        repeat (5) begin
          @(posedge clk);
        end
        $display("both resets at cycle %0d: splat beat %0d, depth beat %0d, rgb beat %0d, QUEUE read waiting",
                 cycle, splat_accepted(), depth_index, rgb_index);
        reset_traffic(1'b1, 1'b0);
      end
    join
    unlock_registers();
    if (done) begin
      $display("QUEUE read acknowledged before the resets with %08h", data);
    end

    start_case();
    finish_case();
    expect_status(status_file[0], "STATUS after case basic");
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern;
    int started;

    watchdog_limit = 800000;
    lock_registers();

    // reset values, and bits 1:0 of the address ignored
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(8'h03, ID_VALUE, "ID at byte address 03");
    expect_register(ADDR_FRAME, FRAME_RESET, "FRAME reset value");
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT");
    expect_register(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_register(ADDR_QUEUE, 32'h0, "QUEUE reset value");
    for (int n = 0; n < 8; n++) begin
      expect_register(8'(ADDR_SLICE0 + 4 * n), SLICE_RESET, $sformatf("SLICE%0d reset value", n));
    end

    // read-only and unmapped addresses ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_QUEUE, 32'hFFFF_FFFF);
    for (int address = 'h14; address < 256; address += 4) begin
      if (address < 8'h20 || address >= 8'h40) begin
        write_register(8'(address), 32'hFFFF_FFFF);
      end
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_QUEUE, 32'h0, "QUEUE after a write");
    for (int address = 'h14; address < 256; address += 4) begin
      if (address < 8'h20 || address >= 8'h40) begin
        expect_register(8'(address), 32'h0, "unmapped address");
      end
    end
    expect_register(ADDR_FRAME, FRAME_RESET, "FRAME after writes elsewhere");
    expect_register(ADDR_SLICE0 + 8'h1C, SLICE_RESET, "SLICE7 after writes elsewhere");

    // FRAME read-back, walking ones and reserved bits
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pattern = 32'h1 << bit_index;
      write_register(ADDR_FRAME, pattern);
      expect_register(ADDR_FRAME, pattern & FRAME_MASK, $sformatf("FRAME bit %0d", bit_index));
    end
    write_register(8'h06, 32'hFFFF_FFFF);
    expect_register(ADDR_FRAME, FRAME_MASK, "FRAME written at byte address 06");

    // SLICEn read-back, each with its own value
    for (int n = 0; n < 8; n++) begin
      write_register(8'(ADDR_SLICE0 + 4 * n), 32'hFFFC_0000 | (32'h0001_1111 * 32'(n + 1) & SLICE_MASK));
    end
    for (int n = 0; n < 8; n++) begin
      expect_register(8'(ADDR_SLICE0 + 4 * n), 32'h0001_1111 * 32'(n + 1) & SLICE_MASK, $sformatf("SLICE%0d read-back", n));
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pattern = 32'h1 << bit_index;
      write_register(ADDR_SLICE0 + 8'h0C, pattern);
      expect_register(ADDR_SLICE0 + 8'h0C, pattern & SLICE_MASK, $sformatf("SLICE3 bit %0d", bit_index));
    end

    // COMMIT reads 0 and leaves the pending values readable
    write_register(ADDR_COMMIT, 32'hFFFF_FFFF);
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT after a write");
    expect_register(ADDR_FRAME, FRAME_MASK, "FRAME after COMMIT");
    unlock_registers();

    // QUEUE counts records while the depth stream is held back
    load_case("basic");
    depth_follows = 1'b0;
    splat_prefix = 32'd1;
    start_case();
    while (programmed_frames < 1) begin
      @(posedge clk);
    end
    while (!(cycle - last_progress > 3000 || splat_accepted() >= splat_count)) begin
      @(posedge clk);
    end
    started = 0;
    for (int k = 0; k < frames; k++) begin
      if (splat_accepted() > int'(frame_start[k])) begin
        started++;
      end
    end
    $display("QUEUE check at cycle %0d: %0d splat frames started, splat beat %0d, no depth beat offered",
             cycle, started, splat_accepted());
    lock_registers();
    expect_register(ADDR_QUEUE, 32'(started), $sformatf("QUEUE with %0d splat frames started and no depth", started));

    // STATUS write-1-to-clear, one bit at a time
    expect_register(ADDR_STATUS, 32'h1, "STATUS after a junk splat beat");
    write_register(ADDR_STATUS, 32'h3E);
    expect_register(ADDR_STATUS, 32'h1, "STATUS after writing ones to clear bits");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing bit 0");
    unlock_registers();

    depth_limit = 32'(depth_count);
    finish_case();
    lock_registers();
    expect_register(ADDR_QUEUE, 32'h0, "QUEUE after every frame");
    read_register(ADDR_STATUS, data);
    if (data !== status_file[0]) begin
      fail($sformatf("STATUS after case basic reads %08h, expected %08h", data, status_file[0]));
    end
    unlock_registers();
  endtask

  task automatic test_pressure();
    int width;
    int height;

    watchdog_limit = 400000;
    load_case("pressure");
    if (frames < 3) begin
      fail("case pressure needs three frames");
    end

    // splat alone until the window is full
    depth_follows = 1'b0;
    start_case();
    while (programmed_frames < 1 || cycle - splat_taken_cycle < longint'(WINDOW_FULL_CYCLES)) begin
      if (splat_accepted() >= splat_count) begin
        fail("the splat stream took case pressure without waiting for a window slot");
        break;
      end
      @(posedge clk);
    end
    $display("pressure: splat stream waiting at beat %0d, cycle %0d", splat_accepted(), cycle);

    // The depth stream is released at full rate, so the tail clears of frame 0 come
    // while frame 1 is still being splatted.
    depth_limit = 32'(depth_count);

    // from frame 2 on, a slow splat stream that pauses at every grid row start
    for (int k = 2; k < frames; k++) begin
      width = int'(settings[9 * k][11:0]);
      height = int'(settings[9 * k][27:16]);
      for (int y = 0; y < height; y += 64) begin
        splat_row_limit = splat_prefix + frame_start[k] + 32'(y * width);
        while (splat_accepted() < int'(frame_start[k]) + y * width) begin
          @(posedge clk);
        end
        if (k == 2 && y == 0) begin
          $display("pressure: frame 2 reached at cycle %0d, depth beat %0d", cycle, depth_index);
          splat_gap = 7'd50;
        end
        repeat (ROW_PAUSE) begin
          @(posedge clk);
        end
      end
    end
    splat_row_limit = '1;

    finish_case();
    expect_status(status_file[0], "STATUS after case pressure");
  endtask

  // MAIN SEQUENCE
  initial begin
    int period_ps;

    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    reset_length = (3.0 * REG_PERIOD > 8.0 * clk_period) ? 3.0 * REG_PERIOD : 8.0 * clk_period;
    period_ps = int'(clk_period * 1000.0);

    fork
      forever begin
        #(real'(period_ps / 2) / 1000.0);
        clk = 1'b1;
        #(real'(period_ps - period_ps / 2) / 1000.0);
        clk = 1'b0;
      end
      begin
        // reg_clk starts out of phase with clk
        #2.7;
        forever begin
          #(REG_PERIOD / 2.0);
          reg_clk = 1'b1;
          #(REG_PERIOD / 2.0);
          reg_clk = 1'b0;
        end
      end
    join_none

    power_up();

    case (test_name)
      "basic": test_basic();
      "stalls": test_stalls();
      "workload": test_workload();
      "settings": test_settings();
      "tail": test_tail();
      "stale": test_stale();
      "markers": test_markers();
      "main_reset": test_main_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "regs": test_regs();
      "pressure": test_pressure();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
