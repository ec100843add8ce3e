// ============================================================================
// scan_flush_tb.sv  Scan shift flush through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  import scan_harness_pkg::*;

  // Shift runs at 100 MHz
  localparam time HALF_PERIOD = 5ns;
  localparam int  WARM_UP     = 4;
  localparam int  WINDOW      = 256;

  logic                  clk = 1'b0;
  logic [CHAINS-1:0]     scan_in;
  logic [CHAINS-1:0]     scan_out;
  logic [NOISE_BITS-1:0] noise;

  scan_harness u_harness (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .noise    (noise)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------
  int chains_given;
  int scan_flops;
  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS)
      $fatal(1, "plusarg +chains=%0d missing or not %0d", chains_given, CHAINS);
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "plusarg +scan_flops missing");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_name;
      string invert_name;
      length_name = $sformatf("length%0d=%%d", chain);
      invert_name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(length_name, expected_length[chain]) ||
          !$value$plusargs(invert_name, expected_invert[chain]))
        $fatal(1, "plusargs of chain %0d missing", chain);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shifting
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen   [$];
  logic [30:0]       lfsr   [CHAINS];

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Bit n of each chain is applied before rising edge n and scan_out is
  // sampled just before that edge, so a chain of L flops gives seen[n] equal
  // to driven[n - L], inverted or not.
  task automatic shift(input string pattern, input int cycles);
    driven.delete();
    seen.delete();
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0123_4567);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern == "0011") begin
          scan_in[chain] = cycle[1];
        end else begin
          lfsr[chain]    = lfsr_step(lfsr[chain]);
          scan_in[chain] = lfsr[chain][0];
        end
      end
      for (int bit_index = 0; bit_index < NOISE_BITS; bit_index++)
        noise[bit_index] = 1'($urandom);
      #(HALF_PERIOD - 1ns);
      driven.push_back(scan_in);
      seen.push_back(scan_out);
    end
  endtask

  // Mismatches of a chain against its input delayed by length cycles
  function automatic int mismatches(int chain, int length, int invert, int first);
    int count = 0;
    for (int cycle = first; cycle < seen.size(); cycle++)
      if (seen[cycle][chain] !== (driven[cycle - length][chain] ^ 1'(invert)))
        count++;
    return count;
  endfunction

  // Smallest delay at which the output follows the input over the rest of
  // the flush, or -1
  function automatic int measure(int chain, output int invert);
    for (int length = 0; length + WINDOW <= seen.size(); length++) begin
      invert = int'(seen[length][chain] ^ driven[0][chain]);
      if (mismatches(chain, length, invert, length) == 0)
        return length;
    end
    invert = 0;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Flushes
  // --------------------------------------------------------------------------
  int  failures;
  int  flush_errors   [CHAINS];
  int  measured       [CHAINS];
  int  measured_invert[CHAINS];

  initial begin
    int traced_total;
    int measured_total;
    failures = 0;
    scan_in  = '0;
    noise    = '0;
    #1ns;

    // Clock gates and flops leave their random start state
    repeat (WARM_UP) @(negedge clk);

    // 0011 against the lengths from the netlist
    shift("0011", longest + WINDOW);
    for (int chain = 0; chain < CHAINS; chain++)
      flush_errors[chain] = (expected_length[chain] < 0) ? -1 :
          mismatches(chain, expected_length[chain], expected_invert[chain], expected_length[chain]);

    // Pseudo-random, different in every chain, long enough for any chain
    shift("random", scan_flops + WINDOW);
    for (int chain = 0; chain < CHAINS; chain++)
      measured[chain] = measure(chain, measured_invert[chain]);

    // Verdict by chain
    $display("%5s  %7s  %8s  %9s  %8s  %9s  %s",
             "chain", "netlist", "polarity", "0011 errs", "measured", "polarity", "result");
    traced_total   = 0;
    measured_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "";
      if (measured[chain] < 0)
        verdict = {verdict, ", no pattern at scan_out"};
      if (expected_length[chain] < 0)
        verdict = {verdict, ", no whole chain in the netlist"};
      else if (measured[chain] >= 0 && measured[chain] != expected_length[chain])
        verdict = {verdict, ", length differs from the netlist"};
      else if (measured[chain] >= 0 && measured_invert[chain] != expected_invert[chain])
        verdict = {verdict, ", polarity differs from the netlist"};
      if (flush_errors[chain] > 0)
        verdict = {verdict, ", 0011 flush"};
      if (verdict == "") begin
        verdict = "pass";
      end else begin
        verdict = {"FAIL", verdict.substr(1, verdict.len() - 1)};
        failures++;
      end
      traced_total   += (expected_length[chain] < 0) ? 0 : expected_length[chain];
      measured_total += (measured[chain] < 0) ? 0 : measured[chain];
      $display("%5s  %7s  %8s  %9s  %8s  %9s  %s", $sformatf("%0d", chain),
               (expected_length[chain] < 0) ? "-" : $sformatf("%0d", expected_length[chain]),
               (expected_length[chain] < 0) ? "-" : (expected_invert[chain] ? "inverted" : "true"),
               (flush_errors[chain] < 0) ? "-" : $sformatf("%0d", flush_errors[chain]),
               (measured[chain] < 0) ? "-" : $sformatf("%0d", measured[chain]),
               (measured[chain] < 0) ? "-" : (measured_invert[chain] ? "inverted" : "true"), verdict);
    end

    // Every scan flop lies on exactly one chain
    $display("scan flops %0d, on traced chains %0d, measured %0d", scan_flops, traced_total, measured_total);
    if (traced_total != scan_flops || measured_total != scan_flops) begin
      $display("FAIL chain lengths do not add up to the scan flops of the netlist");
      failures++;
    end

    if (failures != 0) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
