`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_dut.svh"

  localparam real PERIOD_NS = 40.0;    // 25 MHz shift clock

  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];
  int failures = 0;

  always #(PERIOD_NS / 2) test_clock = ~test_clock;

  // Returns the first delay at which the chain's output repeats its input, or -1.
  function automatic int matching_lag(int chain);
    for (int lag = 0; lag < CYCLES - 64; lag++) begin
      int t = lag;
      while (t < CYCLES && seen[t][chain] === (driven[t - lag][chain] ^ INVERTED[chain]))
        t++;
      if (t == CYCLES)
        return lag;
    end
    return -1;
  endfunction

  // Output t must equal input t - length, so the chain is exactly as long as traced.
  task automatic check_chain(int chain);
    int length = LENGTHS[chain*32 +: 32];
    int mismatches = 0;
    int unknown = 0;
    int first = -1;
    int lag;
    string found;

    for (int t = length; t < CYCLES && length > 0; t++) begin
      if (seen[t][chain] !== (driven[t - length][chain] ^ INVERTED[chain])) begin
        mismatches++;
        if (first < 0)
          first = t;
      end
      if (seen[t][chain] === 1'bx || seen[t][chain] === 1'bz)
        unknown++;
    end
    if (length > 0 && mismatches == 0) begin
      $display("SCAN chain %0d: pattern out after exactly %0d cycles, %0d bits compared", chain, length, CYCLES - length);
      return;
    end

    failures++;
    lag = matching_lag(chain);
    found = "never seen at scan_out";
    if (lag >= 0)
      found = $sformatf("out after %0d cycles", lag);
    if (length == 0)
      $display("SCAN chain %0d: FAIL, length unknown, pattern %s", chain, found);
    else
      $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles (%0d unknown, first at cycle %0d), pattern %s",
               chain, mismatches, CYCLES - length, length, unknown, first, found);
  endtask

  // SHIFT
  // Inputs change on the falling edge and outputs are sampled just before the rising one.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in_bits[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      driven[t] = scan_in_bits;
      #(PERIOD_NS / 2 - 1.0);
      seen[t] = scan_out_bits;
      @(negedge test_clock);
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
