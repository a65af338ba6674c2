// ============================================================================
// scan_shifter.sv  Shifts and checks a pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WALK_BITS  = 16;
  localparam int EXTRA_BITS = 256;

  int unsigned length [CHAINS];
  bit          parity [CHAINS];
  bit          pattern[CHAINS][$];
  int unsigned mismatches[CHAINS];
  int unsigned unknown[CHAINS];
  int unsigned compared[CHAINS];

  // --------------------------------------------------------------------------
  // Chain table from the netlist trace
  // --------------------------------------------------------------------------
  function automatic void read_chains();
    int count;
    if (!$value$plusargs("chains=%d", count))
      $fatal(1, "FAIL scan shift: no +chains argument");
    if (count != CHAINS)
      $fatal(1, "FAIL scan shift: the trace found %0d chains, the testbench has %0d", count, CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value))
        $fatal(1, "FAIL scan shift: no length of chain %0d", c);
      length[c] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", c), value))
        $fatal(1, "FAIL scan shift: no parity of chain %0d", c);
      parity[c] = value[0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // A one and then a zero walk through a window of 16 bits, each chain at its
  // own offset, and random bits fill the rest.
  function automatic void make_patterns(int unsigned bits);
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c].delete();
      for (int i = 0; i < bits; i++) begin
        if (i < WALK_BITS)
          pattern[c].push_back(i == c % WALK_BITS);
        else if (i < 2 * WALK_BITS)
          pattern[c].push_back(i - WALK_BITS != c % WALK_BITS);
        else
          pattern[c].push_back($urandom_range(1));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Bit k enters at the rising edge k and leaves the chain after the rising
  // edge k + length - 1, inverted when the chain's parity is odd.
  initial begin
    int unsigned longest;
    int unsigned bits;
    int unsigned failed;

    scan_in = '0;
    read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = (length[c] > longest) ? length[c] : longest;
    bits = longest + EXTRA_BITS;
    make_patterns(bits);

    for (int unsigned edge_index = 0; edge_index < bits + longest; edge_index++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (edge_index < bits) ? pattern[c][edge_index] : 1'b0;
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        longint k;
        logic expected;
        k = longint'(edge_index) - longint'(length[c]) + 1;
        if (k < 0 || k >= bits)
          continue;
        expected = pattern[c][k] ^ parity[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          if (mismatches[c] < 3)
            $display("chain %0d: bit %0d read %b, expected %b", c, k, scan_out[c], expected);
          mismatches[c]++;
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  length %5d  parity %0d  %5d bits  %5d mismatches  %5d unknown",
               c, length[c], parity[c], compared[c], mismatches[c], unknown[c]);
      if (mismatches[c] != 0 || compared[c] != bits)
        failed++;
    end
    $display("scan shift: %0d chains, longest %0d, pattern of %0d bits, %0d chains failed",
             CHAINS, longest, bits, failed);
    if (failed != 0)
      $error("FAIL scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("PASS scan shift");
    $finish;
  end

endmodule
