// Register-domain side of the register port, with the master's four-phase handshake.
module dfu_reg_port (
  input  logic reg_clk,
  input  logic reg_rst_n,                         // synchronized register-domain reset
  input  logic main_rst_async_n,                  // raw main reset, only into a synchronizer

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic request,
  output logic [5:0] request_addr,
  output logic request_write,
  output logic [27:0] request_wdata,
  input  logic acknowledge,                       // main domain
  input  logic [31:0] read_hold                   // main domain, stable while acknowledge is high
);

  logic acknowledge_seen;
  logic main_running;
  logic start;
  logic finish;

  // SYNCHRONIZERS
  dfu_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  dfu_reset_sync u_main_reset_sync (
    .clk(reg_clk),
    .rst_async_n(main_rst_async_n),
    .rst_sync_n(main_running)
  );

  // HANDSHAKE
  assign start = !request && !reg_ack && reg_req && !acknowledge_seen;

  // Take the acknowledge only while the main domain runs, as seen through its synchronizer. An
  // access cut off by a main reset is done again once the reset ends.
  assign finish = request && acknowledge_seen && main_running;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // HELD REQUEST AND READ DATA
  // Not reset: the main domain may still be sampling the request when the register domain resets.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && start) begin
      request_addr <= reg_addr[7:2];
      request_write <= reg_we;
      request_wdata <= reg_wdata[27:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_hold;
    end
  end

  logic unused_bits;
  assign unused_bits = ^{reg_addr[1:0], reg_wdata[31:28]};

endmodule
