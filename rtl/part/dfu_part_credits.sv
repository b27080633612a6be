// Count of cleared window slots for the splat front end.
module dfu_part_credits
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLOTS-1:0] slot_clearing,
  output logic [3:0] win_credits
);

  logic [SLOTS-1:0] slot_clearing_last;
  logic [3:0] cleared;
  logic [3:0] freed;
  logic started;                                  // the clear after reset is done

  always_comb begin
    freed = '0;
    for (int s = 0; s < SLOTS; s++) begin
      freed = freed + 4'(slot_clearing_last[s] && !slot_clearing[s]);
    end
  end

  // Credits stay at zero until the whole window is clear, then step to eight at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_clearing_last <= '1;
      cleared <= '0;
      started <= 1'b0;
      win_credits <= '0;
    end else begin
      slot_clearing_last <= slot_clearing;
      cleared <= cleared + freed;
      if (slot_clearing_last == '0) begin
        started <= 1'b1;
      end
      win_credits <= started ? cleared : '0;
    end
  end

endmodule
