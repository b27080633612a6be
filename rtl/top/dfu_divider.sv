// Pipelined divider giving floor(color * 1023 / alpha) for three colors, 0 for zero alpha.
module dfu_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [25:0] in_alpha,
  input  logic [2:0][25:0] in_color,
  input  logic in_first,
  input  logic in_last,
  output logic out_valid,
  output logic [2:0][9:0] out_color,
  output logic out_first,
  output logic out_last
);

  localparam int STAGES = 5;               // two quotient bits a stage

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] first;
  logic [STAGES-1:0] last;
  logic [STAGES-1:0] zero;
  logic [STAGES-1:0][25:0] divisor;
  logic [STAGES-1:0][27:0] divisor_triple;
  logic [STAGES-1:0][2:0][25:0] remainder;
  logic [STAGES-1:0][2:0][9:0] tail;       // numerator bits still to come, then quotient bits

  // NUMERATOR
  logic [2:0][35:0] numerator;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      numerator[k] = {in_color[k], 10'd0} - {10'd0, in_color[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first[0] <= in_first;
    last[0] <= in_last;
    zero[0] <= in_alpha == 26'd0;
    divisor[0] <= in_alpha;
    divisor_triple[0] <= {2'd0, in_alpha} + {1'd0, in_alpha, 1'd0};
    for (int k = 0; k < 3; k++) begin
      remainder[0][k] <= numerator[k][35:10];
      tail[0][k] <= numerator[k][9:0];
    end
  end

  // LONG DIVISION
  // Each stage tries one, two and three divisors side by side and keeps the
  // largest that fits, which is shorter than two restoring steps in a row.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [2:0][25:0] remainder_next;
    logic [2:0][9:0] tail_next;

    logic [2:0][5:0] trial_unused;         // above the remainder, zero in a trial that is kept

    always_comb begin
      logic [27:0] shifted;
      logic [28:0] trial_one;
      logic [28:0] trial_two;
      logic [28:0] trial_three;
      for (int k = 0; k < 3; k++) begin
        shifted = {remainder[s][k], tail[s][k][9:8]};
        trial_one = {1'b0, shifted} - {3'd0, divisor[s]};
        trial_two = {1'b0, shifted} - {2'd0, divisor[s], 1'b0};
        trial_three = {1'b0, shifted} - {1'b0, divisor_triple[s]};
        trial_unused[k] = {trial_one[27:26], trial_two[27:26], trial_three[27:26]};
        if (!trial_three[28]) begin
          remainder_next[k] = trial_three[25:0];
          tail_next[k] = {tail[s][k][7:0], 2'd3};
        end else if (!trial_two[28]) begin
          remainder_next[k] = trial_two[25:0];
          tail_next[k] = {tail[s][k][7:0], 2'd2};
        end else if (!trial_one[28]) begin
          remainder_next[k] = trial_one[25:0];
          tail_next[k] = {tail[s][k][7:0], 2'd1};
        end else begin
          remainder_next[k] = shifted[25:0];
          tail_next[k] = {tail[s][k][7:0], 2'd0};
        end
      end
    end

    if (s < STAGES - 1) begin : g_next
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[s + 1] <= 1'b0;
        end else begin
          valid[s + 1] <= valid[s];
        end
      end

      always_ff @(posedge clk) begin
        first[s + 1] <= first[s];
        last[s + 1] <= last[s];
        zero[s + 1] <= zero[s];
        divisor[s + 1] <= divisor[s];
        divisor_triple[s + 1] <= divisor_triple[s];
        remainder[s + 1] <= remainder_next;
        tail[s + 1] <= tail_next;
      end
    end else begin : g_out
      logic [2:0][25:0] remainder_unused;

      assign remainder_unused = remainder_next;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= valid[s];
        end
      end

      always_ff @(posedge clk) begin
        out_first <= first[s];
        out_last <= last[s];
        out_color <= zero[s] ? '0 : tail_next;
      end
    end
  end

endmodule
