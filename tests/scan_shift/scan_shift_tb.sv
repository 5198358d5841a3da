`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and polarities
  `include "chains.svh"

  localparam int COMPARED = 256;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + COMPARED;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted [0:CYCLES];
  int                edges = 0;
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  int                failed = 0;
  logic              expected;

  `include "dut.svh"

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  // after edge n, a chain of length L shows the bit taken at edge n - L + 1
  always @(negedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LENGTH[chain]) begin
        expected = shifted[edges - LENGTH[chain] + 1][chain] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], edges,
                     expected);
          end
          mismatches[chain]++;
        end
      end
    end

    if (edges == CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain],
                 mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end

    scan_in = CHAINS'($urandom);
    shifted[edges + 1] = scan_in;
  end

endmodule
