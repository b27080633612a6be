// The eight slice banks, shared between the compositor's writes and the slicer's reads.
module dfu_bank_array (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic word_valid,
  output logic word_ready,
  input  logic [2:0] word_bank,
  input  logic [7:0] word_address,
  input  logic [39:0] word_data,
  input  logic word_row_last,
  output logic [3:0] rows_written,
  input  logic read_request,
  output logic read_grant,
  input  logic [7:0][7:0] read_address,
  output logic [7:0][39:0] read_data
);

  // PENDING WRITE
  logic clearing;                  // zero fill of every bank after reset
  logic pending_valid;
  logic [2:0] pending_bank;
  logic [7:0] pending_address;     // also the fill address
  logic [39:0] pending_data;
  logic pending_row_last;
  logic write_now;
  logic pending_load;

  // A pending write waits for a cycle without a read. Once the next word is
  // waiting behind it, the write takes the banks and stalls the slicer for a cycle.
  assign write_now = clearing || (pending_valid && (!read_request || word_valid));
  assign word_ready = !clearing && (!pending_valid || write_now);
  assign pending_load = word_valid && word_ready;
  assign read_grant = read_request && !write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      pending_valid <= 1'b0;
      rows_written <= '0;
    end else begin
      if (clearing && pending_address == 8'd255) begin
        clearing <= 1'b0;
      end
      if (pending_load) begin
        pending_valid <= 1'b1;
      end else if (write_now) begin
        pending_valid <= 1'b0;
      end
      if (write_now && pending_valid && pending_row_last) begin
        rows_written <= rows_written + 4'd1;
      end
    end
  end

  logic pending_clk;

  dfu_clock_gate u_pending_gate (
    .clk(clk),
    .enable(!rst_n || clearing || pending_load),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  // Fill the banks with zeros after reset. A clamped corner is read from a word
  // that may never have been written, and is weighted zero, but an unknown word
  // would still spoil a four-state simulation.
  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_bank <= '0;
      pending_address <= '0;
      pending_data <= '0;
      pending_row_last <= 1'b0;
    end else if (clearing) begin
      pending_address <= pending_address + 8'd1;
    end else if (pending_load) begin
      pending_bank <= word_bank;
      pending_address <= word_address;
      pending_data <= word_data;
      pending_row_last <= word_row_last;
    end
  end

  // BANK PORTS
  logic [7:0] bank_write;
  logic [7:0] bank_enable;
  logic [7:0][7:0] bank_address;
  logic [63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;
  logic [7:0][23:0] read_unused;

  assign bank_write_data = {6'd0, pending_data[39:30], 6'd0, pending_data[29:20],
                            6'd0, pending_data[19:10], 6'd0, pending_data[9:0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = write_now && (clearing || pending_bank == 3'(b));
      bank_enable[b] = bank_write[b] || read_grant;
      bank_address[b] = write_now ? pending_address : read_address[b];
      {read_unused[b][23:18], read_data[b][39:30], read_unused[b][17:12], read_data[b][29:20],
       read_unused[b][11:6], read_data[b][19:10], read_unused[b][5:0], read_data[b][9:0]} = bank_read_data[b];
    end
  end

  // BANKS
  dfu_bank_ram u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  dfu_bank_ram u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  dfu_bank_ram u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  dfu_bank_ram u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write_enable(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  dfu_bank_ram u_bank4 (
    .clk(clk),
    .enable(bank_enable[4]),
    .write_enable(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[4])
  );

  dfu_bank_ram u_bank5 (
    .clk(clk),
    .enable(bank_enable[5]),
    .write_enable(bank_write[5]),
    .address(bank_address[5]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[5])
  );

  dfu_bank_ram u_bank6 (
    .clk(clk),
    .enable(bank_enable[6]),
    .write_enable(bank_write[6]),
    .address(bank_address[6]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[6])
  );

  dfu_bank_ram u_bank7 (
    .clk(clk),
    .enable(bank_enable[7]),
    .write_enable(bank_write[7]),
    .address(bank_address[7]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[7])
  );

endmodule
