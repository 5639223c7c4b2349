// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the level: LEVEL, CHAINS, FLOPS, LONGEST, LENGTH and INVERTS
  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 5ns;
  localparam bit [7:0] PATTERN = 8'b0011_0101;
  localparam int PATTERN_CYCLES = 32;
  localparam int WALK_CYCLES = CHAINS + 4;
  localparam int STIMULUS_CYCLES = PATTERN_CYCLES + WALK_CYCLES;
  localparam int RUN_CYCLES = LONGEST + STIMULUS_CYCLES;
  localparam int ERROR_PRINTS = 3;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Bit shifted into a chain in a cycle: the pattern on every chain, then a one that walks
  // across the chains one cycle apart, then zeros
  function automatic bit stimulus(input int chain, input int cycle);
    if (cycle < PATTERN_CYCLES) begin
      return PATTERN[7 - cycle % 8];
    end
    return cycle - PATTERN_CYCLES == chain;
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  int first_known [CHAINS];

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("scan: %s, %0d chains, %0d flops, longest %0d, %0d cycles at 10 ns",
             LEVEL, CHAINS, FLOPS, LONGEST, RUN_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
    end

    // Sample the outputs, then drive the next bit, in the middle of the low phase
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        logic expected;
        shifted = cycle - LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (shifted >= 0 && shifted < STIMULUS_CYCLES) begin
          expected = stimulus(chain, shifted) ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < ERROR_PRINTS) begin
              $display("scan: ERROR chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                       chain, cycle, scan_out[chain], expected, shifted);
            end
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(HALF_PERIOD / 2);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      if ((cycle + 1) % 100 == 0) begin
        $display("scan: cycle %0d of %0d at %0t", cycle + 1, RUN_CYCLES, $realtime);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0) begin
          $display("scan: chain %0d: %0d flops, %s, first known output in cycle %0d: pass",
                   chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", first_known[chain]);
        end else begin
          $display("scan: chain %0d: %0d flops, %s: FAIL, %0d of %0d bits wrong from cycle %0d",
                   chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", errors[chain],
                   STIMULUS_CYCLES, first_error[chain]);
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS: %s, %0d chains, %0d flops", LEVEL, CHAINS, FLOPS);
      end else begin
        $display("SCAN FAIL: %s, %0d of %0d chains wrong", LEVEL, failed, CHAINS);
        $fatal(1, "scan shift check failed");
      end
    end
    $finish;
  end

endmodule
