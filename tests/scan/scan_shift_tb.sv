// ============================================================
// scan_shift_tb.sv
// Shift a pattern through every scan chain
// ============================================================

`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP merge_engine
`endif

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS    = 10.0;
  localparam int  PATTERN_BITS = 96;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ----------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------
  // A lone one, then runs of ones and zeros of 1 to 6 bits. The lone one
  // sits one bit later on each chain, so crossed chains of equal length
  // still fail.
  function automatic logic pattern_bit(int chain, int index);
    int position;
    int run;
    position = index - chain;
    if (index < 0 || index >= PATTERN_BITS || position < 0)
      return 1'b0;
    if (position < 8)
      return position == 2;
    position -= 8;
    for (run = 1; position >= 2 * run; run = run % 6 + 1)
      position -= 2 * run;
    return position < run;
  endfunction

  // ----------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------
  int longest;
  int mismatches [CHAIN_COUNT];
  int unknowns   [CHAIN_COUNT];
  int first_bad  [CHAIN_COUNT];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end

    // The bit driven before edge k shows at scan_out from edge k+LENGTH-1
    // on, which is the falling edge k+LENGTH here.
    for (int cycle = 0; cycle < longest + PATTERN_BITS + 2; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // Summary
    failed = 0;
    $display("chain  length  inverts  mismatches  unknown  first bad cycle");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %6d  %7d  %10d  %7d  %15d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               mismatches[chain], unknowns[chain], first_bad[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0) failed++;
    end
    $display("scan-shift: %0d chains, %0d bits each, %0d cycles", CHAIN_COUNT, PATTERN_BITS,
             longest + PATTERN_BITS + 2);
    if (failed != 0)
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
    $display("scan-shift: PASS");
    $finish;
  end

endmodule
