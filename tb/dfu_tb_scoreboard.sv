`timescale 1ns/1ps

module dfu_tb_scoreboard (
  input  logic clk,
  input  logic clear,
  input  logic beat_valid,
  input  logic [31:0] beat,              // {tuser, tlast, B, G, R}
  input  logic [31:0] expected,          // expected beat at index
  input  logic [31:0] expected_count,
  output logic [31:0] index,
  output int errors
);

  // position of the expected beat, from its own markers
  int frame;
  int line;
  int pixel;
  int frame_now;
  int line_now;
  int pixel_now;
  logic extra;

  initial begin
    errors = 0;
  end

  always_comb begin
    extra = index >= expected_count;
    frame_now = expected[31] ? frame + 1 : frame;
    line_now = expected[31] ? 0 : line;
    pixel_now = expected[31] ? 0 : pixel;
  end

  always @(posedge clk) begin
    if (clear) begin
      index <= 32'd0;
      frame <= -1;
      line <= 0;
      pixel <= 0;
    end else if (beat_valid) begin
      index <= index + 32'd1;
      if (extra) begin
        errors <= errors + 1;
        if (errors < 8) begin
          $display("BENCH FAIL rgb beat %0d is extra, only %0d expected: tuser %b tlast %b B %0d G %0d R %0d",
                   index, expected_count, beat[31], beat[30], beat[29:20], beat[19:10], beat[9:0]);
        end
      end else begin
        if (beat != expected) begin
          errors <= errors + 1;
          if (errors < 8) begin
            $display("BENCH FAIL rgb beat %0d (frame %0d line %0d pixel %0d): got tuser %b tlast %b B %0d G %0d R %0d, expected tuser %b tlast %b B %0d G %0d R %0d",
                     index, frame_now, line_now, pixel_now,
                     beat[31], beat[30], beat[29:20], beat[19:10], beat[9:0],
                     expected[31], expected[30], expected[29:20], expected[19:10], expected[9:0]);
          end
        end
        frame <= frame_now;
        line <= expected[30] ? line_now + 1 : line_now;
        pixel <= expected[30] ? 0 : pixel_now + 1;
      end
    end
  end

endmodule
