`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int ERROR_LIMIT = 10;

  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit patterns [];                               // chain by chain, shifts + 1 bits each
  int shifts;
  int errors = 0;
  int chain_errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int chains;

    // CHAIN TABLE
    scan_in = '0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL the chain table names %0d chains, the netlist has %0d", chains, CHAINS);
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "SCAN FAIL no length for chain %0d", chain);
      end
      lengths[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL no inversion for chain %0d", chain);
      end
      inverted[chain] = value != 0;
      shifts = (2 * lengths[chain] > shifts) ? 2 * lengths[chain] : shifts;
    end

    // A run of 0011 fills each chain once, and random bits follow it.
    patterns = new[CHAINS * (shifts + 1)];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index <= shifts; index++) begin
        patterns[chain * (shifts + 1) + index] = index < lengths[chain] ? index[1] : 1'($urandom);
      end
    end

    // SHIFT AND COMPARE
    // scan_in changes at the falling edge; after edge n the chain output holds
    // the bit driven before edge n - length + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = patterns[chain * (shifts + 1)];
    end
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain]) begin
          logic expected;
          expected = patterns[chain * (shifts + 1) + edge_count - lengths[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            chain_errors[chain]++;
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $error("SCAN FAIL chain %0d after %0d shifts: scan_out %b, expected %b", chain, edge_count,
                     scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = patterns[chain * (shifts + 1) + edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain], compared[chain],
               chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
