// Trilinear slicer: eight bank reads for each depth pixel, interpolation and division.
module dfu_slicer (
  input  logic clk,
  input  logic rst_n,
  input  logic pixel_valid,
  input  logic [1:0] pixel_row_high,
  input  logic [1:0][4:0] pixel_column_high,
  input  logic [1:0][1:0] pixel_slice_high,
  input  logic [6:0] pixel_weight_x,
  input  logic [6:0] pixel_weight_y,
  input  logic [4:0] pixel_weight_z,
  input  logic pixel_first,
  input  logic pixel_line_last,
  output logic pixel_take,
  input  logic credit_available,
  output logic read_request,
  input  logic read_grant,
  output logic [7:0][7:0] read_address,
  input  logic [7:0][39:0] read_data,
  output logic result_valid,
  output logic [29:0] result_color,
  output logic result_first,
  output logic result_last
);

  // ISSUE
  assign read_request = pixel_valid && credit_available;
  assign pixel_take = read_grant;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_address[b] = {pixel_row_high[b / 4], pixel_column_high[(b / 2) % 2], pixel_slice_high[b % 2]};
    end
  end

  // READ STAGE
  logic read_valid;
  logic [6:0] read_weight_x;          // weights of the odd neighbours
  logic [6:0] read_weight_y;
  logic [4:0] read_weight_z;
  logic read_first;
  logic read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_weight_x <= pixel_weight_x;
    read_weight_y <= pixel_weight_y;
    read_weight_z <= pixel_weight_z;
    read_first <= pixel_first;
    read_last <= pixel_line_last;
  end

  // CORNER STAGE
  // The bank data is registered as the even column of each pair and its step to
  // the odd column, so the column blend starts from flops.
  logic corner_valid;
  logic [1:0][1:0][3:0][9:0] corner_low;     // [slot parity][slice parity][field]
  logic [1:0][1:0][3:0][10:0] corner_step;
  logic [6:0] corner_weight_x;
  logic [6:0] corner_weight_y;
  logic [4:0] corner_weight_z;
  logic corner_first;
  logic corner_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int s = 0; s < 2; s++) begin
        for (int f = 0; f < 4; f++) begin
          corner_low[j][s][f] <= read_data[j * 4 + s][f * 10 +: 10];
          corner_step[j][s][f] <= {1'b0, read_data[j * 4 + 2 + s][f * 10 +: 10]}
                                  - {1'b0, read_data[j * 4 + s][f * 10 +: 10]};
        end
      end
    end
    corner_weight_x <= read_weight_x;
    corner_weight_y <= read_weight_y;
    corner_weight_z <= read_weight_z;
    corner_first <= read_first;
    corner_last <= read_last;
  end

  // COLUMN BLEND
  logic [1:0][1:0][3:0][15:0] column_sum;    // [slot parity][slice parity][field]
  logic [1:0][1:0][3:0][15:0] blend_x;
  logic blend_x_valid;
  logic [6:0] blend_x_weight_y;
  logic [4:0] blend_x_weight_z;
  logic blend_x_first;
  logic blend_x_last;

  for (genvar j = 0; j < 2; j++) begin : g_column_slot
    for (genvar s = 0; s < 2; s++) begin : g_column_slice
      for (genvar f = 0; f < 4; f++) begin : g_column_field
        dfu_slicer_blend #(
          .WIDTH(10),
          .SHIFT(6)
        ) u_blend (
          .low(corner_low[j][s][f]),
          .step(corner_step[j][s][f]),
          .weight(corner_weight_x),
          .sum(column_sum[j][s][f])
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_x_valid <= 1'b0;
    end else begin
      blend_x_valid <= corner_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_x <= column_sum;
    blend_x_weight_y <= corner_weight_y;
    blend_x_weight_z <= corner_weight_z;
    blend_x_first <= corner_first;
    blend_x_last <= corner_last;
  end

  // ROW BLEND
  logic [1:0][3:0][21:0] row_sum;            // [slice parity][field]
  logic [1:0][3:0][21:0] blend_y;
  logic blend_y_valid;
  logic [4:0] blend_y_weight_z;
  logic blend_y_first;
  logic blend_y_last;

  for (genvar s = 0; s < 2; s++) begin : g_row_slice
    for (genvar f = 0; f < 4; f++) begin : g_row_field
      dfu_slicer_blend #(
        .WIDTH(16),
        .SHIFT(6)
      ) u_blend (
        .low(blend_x[0][s][f]),
        .step({1'b0, blend_x[1][s][f]} - {1'b0, blend_x[0][s][f]}),
        .weight(blend_x_weight_y),
        .sum(row_sum[s][f])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_y_valid <= 1'b0;
    end else begin
      blend_y_valid <= blend_x_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_y <= row_sum;
    blend_y_weight_z <= blend_x_weight_z;
    blend_y_first <= blend_x_first;
    blend_y_last <= blend_x_last;
  end

  // SLICE BLEND
  logic [3:0][25:0] slice_sum;               // [field]
  logic [3:0][25:0] blend_z;
  logic blend_z_valid;
  logic blend_z_first;
  logic blend_z_last;

  for (genvar f = 0; f < 4; f++) begin : g_slice_field
    dfu_slicer_blend #(
      .WIDTH(22),
      .SHIFT(4)
    ) u_blend (
      .low(blend_y[0][f]),
      .step({1'b0, blend_y[1][f]} - {1'b0, blend_y[0][f]}),
      .weight(blend_y_weight_z),
      .sum(slice_sum[f])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_z_valid <= 1'b0;
    end else begin
      blend_z_valid <= blend_y_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_z <= slice_sum;
    blend_z_first <= blend_y_first;
    blend_z_last <= blend_y_last;
  end

  // DIVISION
  dfu_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(blend_z_valid),
    .in_alpha(blend_z[3]),
    .in_color(blend_z[2:0]),
    .in_first(blend_z_first),
    .in_last(blend_z_last),
    .out_valid(result_valid),
    .out_color(result_color),
    .out_first(result_first),
    .out_last(result_last)
  );

endmodule
