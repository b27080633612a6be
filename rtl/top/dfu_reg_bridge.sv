// Main-domain side of the register port, which carries out one access per request.
module dfu_reg_bridge (
  input  logic clk,
  input  logic rst_n,

  input  logic request,                           // register domain
  input  logic [5:0] request_addr,                // register domain, held while request is high
  input  logic request_write,
  input  logic [27:0] request_wdata,
  output logic acknowledge,
  output logic [31:0] read_hold,

  output logic access_valid,
  output logic [5:0] access_addr,
  output logic access_write,
  output logic [27:0] access_wdata,
  input  logic [31:0] read_data
);

  logic request_seen;
  logic take;

  dfu_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  assign take = request_seen && !acknowledge && !access_valid;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= take;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // REQUEST COPY AND READ DATA
  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // Not reset: the register domain can still take this word just after a main reset begins.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_hold <= read_data;
    end
  end

endmodule
