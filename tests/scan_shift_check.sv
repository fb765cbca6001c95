// ============================================================================
// scan_shift_check.sv : scan shift pattern source and chain checker
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD = 10.0;

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned misses [CHAINS];
  int unsigned pattern_bits;
  int unsigned cycles;
  int unsigned longest;
  bit          pattern [CHAINS][$];
  logic [15:0] lfsr    [CHAINS];

  // Settings
  initial begin
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 256;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k])) begin
        $display("MISS  chain %0d has no length", k);
        $error("scan shift: missing setting");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", k), value)) begin
        $display("MISS  chain %0d has no polarity", k);
        $error("scan shift: missing setting");
        $finish;
      end
      invert[k] = value[0];
      misses[k] = 0;
      lfsr[k]   = 16'hace1 ^ (16'h1021 * (k + 1));
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + pattern_bits;
  end

  // Shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Pattern in, chain out
  // Each output is read and each input changed at the falling edge, half a
  // period away from the capturing edge.
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD / 4);
    for (int unsigned cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle - length[k] < pattern_bits) begin
          logic expected;
          expected = pattern[k][cycle - length[k]] ^ invert[k];
          if (scan_out[k] !== expected) begin
            if (misses[k] < 4)
              $display("MISS  chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            misses[k]++;
          end
        end
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
        pattern[k].push_back(lfsr[k][0]);
        scan_in[k] = lfsr[k][0];
      end
    end

    // Verdict
    for (int k = 0; k < CHAINS; k++)
      $display("CHAIN %0d length %0d inverted %0d bits %0d misses %0d %s",
               k, length[k], invert[k], pattern_bits, misses[k], misses[k] == 0 ? "PASS" : "MISS");
    if (misses.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift: %0d chains miss", misses.sum());
    end
    $finish;
  end

endmodule
