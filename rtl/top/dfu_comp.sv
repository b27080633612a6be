// Front-to-back compositor from the partitions' cell records to slice bank words.
module dfu_comp (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] cell_valid,
  input  logic [3:0][39:0] cell_data,
  output logic [3:0] cell_ready,
  output logic [1:0] comp_frame,
  input  logic [11:0] comp_width,
  input  logic [11:0] comp_height,
  input  logic [3:0] rows_released,
  output logic word_valid,
  input  logic word_ready,
  output logic [2:0] word_bank,
  output logic [7:0] word_address,
  output logic [39:0] word_data,
  output logic word_row_last
);

  typedef enum logic [1:0] {
    FETCH,
    ARRIVE,
    BLEND,
    STORE
  } phase_t;

  phase_t phase;
  logic [2:0] slice;
  logic [5:0] column;
  logic [5:0] frame_row;
  logic [3:0] comp_row;      // composited row count, modulo 16
  logic [2:0] step;

  // FRAME SIZE
  logic [5:0] column_last;
  logic [5:0] row_last;

  always_ff @(posedge clk) begin
    column_last <= 6'((comp_width - 12'd1) >> 6);
    row_last <= 6'((comp_height - 12'd1) >> 6);
  end

  // SEQUENCE
  logic [1:0] part;
  logic [3:0] rows_ahead;
  logic row_open;
  logic arrival;
  logic store;
  logic column_end;
  logic row_end;
  logic frame_end;

  assign part = slice[2:1];

  // A row is fetched only once the slicer has no reads left in the row it overwrites.
  assign rows_ahead = comp_row - rows_released;
  assign row_open = rows_ahead < 4'd4;
  assign arrival = phase == ARRIVE && cell_valid[part];
  assign store = phase == STORE && (!word_valid || word_ready);
  assign column_end = slice == 3'd7;
  assign row_end = column_end && column == column_last;
  assign frame_end = row_end && frame_row == row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FETCH;
      cell_ready <= '0;
      step <= '0;
    end else begin
      cell_ready <= '0;
      step <= step + 3'd1;
      case (phase)
        FETCH: begin
          if (row_open) begin
            cell_ready[part] <= 1'b1;
            phase <= ARRIVE;
          end
        end
        ARRIVE: begin
          step <= '0;
          if (arrival) begin
            phase <= BLEND;
          end
        end
        BLEND: begin
          if (step == 3'd6) begin
            phase <= STORE;
          end
        end
        STORE: begin
          if (store) begin
            phase <= FETCH;
          end
        end
      endcase
    end
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice <= '0;
      column <= '0;
      frame_row <= '0;
      comp_row <= '0;
      comp_frame <= '0;
    end else if (store) begin
      slice <= slice + 3'd1;
      if (column_end) begin
        column <= column + 6'd1;
      end
      if (row_end) begin
        column <= '0;
        frame_row <= frame_row + 6'd1;
        comp_row <= comp_row + 4'd1;
      end
      if (frame_end) begin
        frame_row <= '0;
        comp_frame <= comp_frame + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (store) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  dfu_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(arrival || phase == BLEND || store),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // BLEND PIPELINE
  logic [3:0][9:0] record;
  logic [9:0] scale;               // 1023 minus the opacity in front
  logic [9:0] operand;
  logic [19:0] product;
  logic [9:0] share;
  logic [3:0][9:0] composite;      // {A, P_B, P_G, P_R}
  logic [1:0] share_field;

  assign share_field = 2'(step - 3'd3);

  always_ff @(posedge datapath_clk) begin
    if (arrival) begin
      record <= cell_data[part];
      scale <= slice == 3'd0 ? 10'd1023 : ~composite[3];
    end
    operand <= record[step[1:0]];
    product <= scale * operand + 20'd512;
    share <= 10'((product + {10'd0, product[19:10]}) >> 10);
    if (arrival && slice == 3'd0) begin
      composite <= '0;
    end
    if (phase == BLEND && step >= 3'd3) begin
      composite[share_field] <= composite[share_field] + share;
    end
  end

  // BANK WORD
  always_ff @(posedge datapath_clk) begin
    if (store) begin
      word_data <= composite;
      word_bank <= {comp_row[0], column[0], slice[0]};
      word_address <= {comp_row[1], column[5:1], slice[2:1]};
      word_row_last <= row_end;
    end
  end

endmodule
