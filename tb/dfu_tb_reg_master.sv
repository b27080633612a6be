`timescale 1ns/1ps

module dfu_tb_reg_master (
  input  logic reg_clk,
  input  logic abort,                    // give up waiting for reg_ack
  output logic reg_req,
  output logic reg_we,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata
);

  // The master samples and drives shortly after each reg_clk edge. Simulators
  // differ in whether a task woken by an edge sees that edge's register
  // updates, and the delay removes the difference.
  localparam real SKEW = 0.1;

  logic [31:0] response;                 // reg_rdata at the last acknowledge

  initial begin
    response = 32'h0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  end

  // HANDSHAKE STEPS
  task automatic step();
    @(posedge reg_clk);
    #(SKEW);
  endtask

  task automatic raise(input logic we, input logic [7:0] address, input logic [31:0] data);
    step();
    while (reg_ack) begin
      step();
    end
    raise_now(we, address, data);
  endtask

  task automatic raise_now(input logic we, input logic [7:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic await(output bit done);
    done = 1'b0;
    do begin
      step();
    end while (!reg_ack && !abort);
    if (reg_ack) begin
      done = 1'b1;
      response = reg_rdata;
    end
  endtask

  task automatic lower();
    reg_req = 1'b0;
  endtask

  // ACCESSES
  task automatic write(input logic [7:0] address, input logic [31:0] data, output bit done);
    raise(1'b1, address, data);
    await(done);
    lower();
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output bit done);
    raise(1'b0, address, 32'h0);
    await(done);
    lower();
    data = done ? response : 32'h0;
  endtask

endmodule
