// RGB output stream behind a result buffer that the slicer reserves by credits.
module dfu_rgb (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic issue,
  output logic credit_available,
  input  logic result_valid,
  input  logic [29:0] result_color,
  input  logic result_first,
  input  logic result_last,
  output logic m_rgb_tvalid,
  input  logic m_rgb_tready,
  output logic [29:0] m_rgb_tdata,
  output logic m_rgb_tuser,
  output logic m_rgb_tlast
);

  localparam int DEPTH = 16;

  // BUFFER
  logic [DEPTH-1:0][31:0] entry;           // {first, last, B, G, R}
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] credits;
  logic moved;                             // the head went to the output register last cycle
  logic [4:0] head_pointer;
  logic head_valid;
  logic [31:0] head;

  assign head_pointer = read_pointer + {4'd0, moved};
  assign head_valid = write_pointer != head_pointer;
  assign head = entry[head_pointer[3:0]];
  assign credit_available = credits != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credits <= 5'(DEPTH);
    end else begin
      write_pointer <= write_pointer + {4'd0, result_valid};
      read_pointer <= head_pointer;
      credits <= credits - {4'd0, issue} + {4'd0, moved};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [31:0] value;

    dfu_clock_gate u_gate (
      .clk(clk),
      .enable(result_valid && write_pointer[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {result_first, result_last, result_color};
    end

    assign entry[i] = value;
  end

  // OUTPUT REGISTER
  // The ready input loads only the output register. Everything else sees it a
  // cycle later through moved, so the head pointer runs one entry ahead of
  // read_pointer for that cycle.
  logic output_load;

  assign output_load = !m_rgb_tvalid || m_rgb_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_rgb_tvalid <= 1'b0;
      moved <= 1'b0;
    end else begin
      if (output_load) begin
        m_rgb_tvalid <= head_valid;
      end
      moved <= output_load && head_valid;
    end
  end

  // The markers are reset and cleared with tvalid low, so that no control
  // output is unknown after reset. The color needs neither.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_rgb_tuser <= 1'b0;
      m_rgb_tlast <= 1'b0;
    end else if (output_load) begin
      m_rgb_tuser <= head_valid && head[31];
      m_rgb_tlast <= head_valid && head[30];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_rgb_tdata <= head[29:0];
    end
  end

endmodule
