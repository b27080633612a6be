// Port sharing and slot clearing for the four window macros of one slice.
module dfu_part_window
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic splat_read_request,
  input  logic [1:0] splat_read_macro,
  input  logic [6:0] splat_read_address,
  input  logic splat_write_request,
  input  logic [1:0] splat_write_macro,
  input  logic [6:0] splat_write_address,
  input  logic [63:0] splat_write_data,

  input  logic blur_read_request,
  input  logic [1:0] blur_read_macro,
  input  logic [6:0] blur_read_address,
  output logic blur_read_granted,

  input  logic [SLOTS-1:0] clear_request,
  output logic [SLOTS-1:0] clear_pending,

  output logic [3:0] ram_read_enable,
  output logic [3:0][6:0] ram_read_address,
  output logic [3:0] ram_write_enable,
  output logic [3:0][6:0] ram_write_address,
  output logic [3:0][63:0] ram_write_data
);

  localparam int MACROS = SLOTS / 2;

  // CLEAR ENGINES
  logic [MACROS-1:0][5:0] clear_word;
  logic [MACROS-1:0] clear_upper;                 // clearing slot m + 4 rather than slot m
  logic [MACROS-1:0] upper_now;
  logic [MACROS-1:0] clear_active;
  logic [MACROS-1:0] splat_write_here;
  logic [MACROS-1:0] clear_write;
  logic [SLOTS-1:0] clear_finish;

  for (genvar m = 0; m < MACROS; m++) begin : g_clear
    // A slot is cleared from word 0 to 63 without switching, so the slot is chosen at word 0.
    assign upper_now[m] = clear_word[m] == '0 ? !clear_pending[m] : clear_upper[m];
    assign clear_active[m] = clear_pending[upper_now[m] ? m + MACROS : m];
    assign splat_write_here[m] = splat_write_request && splat_write_macro == m;
    assign clear_write[m] = clear_active[m] && !splat_write_here[m];
    assign clear_finish[m] = clear_write[m] && &clear_word[m] && !upper_now[m];
    assign clear_finish[m + MACROS] = clear_write[m] && &clear_word[m] && upper_now[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_word[m] <= '0;
        clear_upper[m] <= 1'b0;
      end else if (clear_write[m]) begin
        clear_word[m] <= clear_word[m] + 1'b1;
        clear_upper[m] <= upper_now[m];
      end
    end
  end

  // Every slot is cleared after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '1;
    end else begin
      clear_pending <= (clear_pending | clear_request) & ~clear_finish;
    end
  end

  // WRITE PORTS
  for (genvar m = 0; m < MACROS; m++) begin : g_write
    assign ram_write_enable[m] = splat_write_here[m] || clear_active[m];
    assign ram_write_address[m] = splat_write_here[m] ? splat_write_address : {upper_now[m], clear_word[m]};
    assign ram_write_data[m] = splat_write_here[m] ? splat_write_data : '0;
  end

  // READ PORTS
  logic [MACROS-1:0] splat_read_here;
  logic [MACROS-1:0] blur_read_here;

  for (genvar m = 0; m < MACROS; m++) begin : g_read
    assign splat_read_here[m] = splat_read_request && splat_read_macro == m;
    assign blur_read_here[m] = blur_read_request && blur_read_macro == m && !splat_read_here[m];
    assign ram_read_enable[m] = splat_read_here[m] || blur_read_here[m];
    assign ram_read_address[m] = splat_read_here[m] ? splat_read_address : blur_read_address;
  end

  assign blur_read_granted = |blur_read_here;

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

  // Splat never waits for a clear
  a_splat_write_wins: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    splat_write_request |-> ram_write_enable[splat_write_macro]
                         && ram_write_address[splat_write_macro] == splat_write_address
                         && ram_write_data[splat_write_macro] == splat_write_data)
    else $error("splat write to macro %0d word %0d lost the port", splat_write_macro, splat_write_address);

  // Splat stays out of slots being cleared
  a_splat_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    splat_write_request |-> !clear_pending[{splat_write_address[6], splat_write_macro}])
    else $error("splat write to slot %0d while its clear is pending", {splat_write_address[6], splat_write_macro});

endmodule
