`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  // every chain is loaded with a full pattern and unloaded while the next one goes in
  localparam int EDGES = 2 * longest() + 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic reg_clk;
  logic reg_rst_n = 1'b1;
  assign reg_clk = clk;

  ppu dut (.clk, .rst_n, .reg_clk, .reg_rst_n, .scan_en, .scan_in, .scan_out);
`else
  ppu_slice dut (.clk, .rst_n, .scan_en, .scan_in, .scan_out);
`endif

  always #(HALF_PERIOD) clk = ~clk;

  bit pattern [CHAINS][EDGES];
  int mismatches [CHAINS];

  initial begin
    int unsigned state;
    int failed = 0;

    foreach (pattern[chain]) begin
      state = 32'h9e37_79b9 ^ (chain + 1);
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][edge_index] = state[7];
      end
    end

    // After edge e the chain's output holds the bit that went in at edge e - LENGTH + 1, inverted
    // once for every flop and inverter on the way.
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = edge_index - LENGTH[chain] + 1;
        if (source >= 0 && scan_out[chain] !== (pattern[chain][source] ^ INVERT[chain])) begin
          if (mismatches[chain] == 0) begin
            $error("scan: chain %0d mismatch after edge %0d: out %b, expected %b", chain, edge_index,
              scan_out[chain], pattern[chain][source] ^ INVERT[chain]);
          end
          mismatches[chain]++;
        end
      end
    end

    foreach (mismatches[chain]) begin
      if (mismatches[chain] == 0) begin
        $display("scan: chain %0d of %0d flops shifts %0d bits", chain, LENGTH[chain], EDGES - LENGTH[chain] + 1);
      end else begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: PASS %0d chains, %0d shift edges", CHAINS, EDGES);
    end else begin
      $display("scan: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
