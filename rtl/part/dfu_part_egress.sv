// Record hand-off to the compositor, one record per request.
module dfu_part_egress (
  input  logic clk,
  input  logic rst_n,

  input  logic cell_ready,
  output logic cell_valid,
  output logic [39:0] cell_data,

  input  logic record_valid,
  input  logic [39:0] record,
  output logic record_taken
);

  logic request;
  logic waiting;                                  // a request not yet answered

  assign record_taken = (request || waiting) && record_valid;

  always_ff @(posedge clk) begin
    request <= cell_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      waiting <= (request || waiting) && !record_valid;
      cell_valid <= record_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      cell_data <= record;
    end
  end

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

  // One request outstanding at a time
  a_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    request |-> !waiting)
    else $error("record requested while an earlier request is unanswered");

endmodule
