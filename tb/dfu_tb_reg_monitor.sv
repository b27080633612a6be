`timescale 1ns/1ps

module dfu_tb_reg_monitor (
  input  logic reg_clk,
  input  logic armed,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,
  output int errors
);

  // Edges a reset may take to reach reg_ack: two synchronizer flops, then the
  // reg_ack flop itself acts on the third edge.
  localparam int RESET_EDGES = 3;

  logic req_before;
  logic ack_before;
  logic [31:0] rdata_before;
  int main_low_edges;                    // consecutive edges with rst_n low, up to the last one
  int register_low_edges;
  logic rose_while_low;
  logic fell_while_high;
  logic rdata_moved;
  logic ack_in_reset;
  logic rose_in_main_reset;
  int found;

  initial begin
    errors = 0;
    req_before = 1'b0;
    ack_before = 1'b0;
    rdata_before = 32'h0;
    main_low_edges = 0;
    register_low_edges = 0;
  end

  always_comb begin
    rose_while_low = !ack_before && reg_ack && !req_before;
    fell_while_high = ack_before && !reg_ack && req_before && register_low_edges == 0;
    rdata_moved = ack_before && reg_ack && reg_rdata != rdata_before && register_low_edges == 0;
    ack_in_reset = register_low_edges >= RESET_EDGES && reg_ack;
    rose_in_main_reset = main_low_edges >= RESET_EDGES && !ack_before && reg_ack;
    found = int'(rose_while_low) + int'(fell_while_high) + int'(rdata_moved) + int'(ack_in_reset)
            + int'(rose_in_main_reset);
  end

  function automatic string describe();
    string text;
    text = "";
    if (rose_while_low) begin
      text = {text, "reg_ack rose while reg_req was low. "};
    end
    if (fell_while_high) begin
      text = {text, "reg_ack fell while reg_req was still high. "};
    end
    if (rdata_moved) begin
      text = {text, $sformatf("reg_rdata changed from %08h to %08h while reg_ack was high. ", rdata_before, reg_rdata)};
    end
    if (ack_in_reset) begin
      text = {text, "reg_ack high during reg_rst_n. "};
    end
    if (rose_in_main_reset) begin
      text = {text, "reg_ack rose while the main domain was in reset. "};
    end
    return text;
  endfunction

  always @(posedge reg_clk) begin
    if (armed && found != 0) begin
      errors <= errors + found;
      if (errors < 8) begin
        $display("BENCH FAIL register port at %.1f ns: %s", $realtime, describe());
      end
    end
    req_before <= reg_req;
    ack_before <= reg_ack;
    rdata_before <= reg_rdata;
    main_low_edges <= rst_n ? 0 : main_low_edges + 1;
    register_low_edges <= reg_rst_n ? 0 : register_low_edges + 1;
  end

endmodule
