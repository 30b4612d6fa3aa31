// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int ALTERNATE = 16;
  localparam int PATTERN = 64;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  `include "scan_dut.svh"

  // both clocks at 10 ns in shift mode, rising edges aligned
  always #5 core_clk = ~core_clk;
  always #5 axi_clk = ~axi_clk;

  // alternating bits, then single ones at widening gaps, offset by chain
  function automatic logic pattern(int chain, int position);
    int step;
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position < ALTERNATE)
      return logic'((position + chain) % 2);
    step = position - ALTERNATE + chain % 8;
    for (int gap = 0; gap * (gap + 1) / 2 <= step; gap++)
      if (gap * (gap + 1) / 2 == step)
        return 1'b1;
    return 1'b0;
  endfunction

  int longest;
  int first_known [CHECKED];
  int mismatches [CHECKED];
  int first_mismatch [CHECKED];
  logic bit_out;
  int misses;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHECKED; chain++) begin
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      first_known[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    scan_in = 'x;
    $display("check-scan: %s: shifting %0d bits through %0d chains, %0d edges", LEVEL, PATTERN,
             CHECKED, longest + PATTERN);

    // drive before each rising edge, sample after it
    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHECKED; chain++)
        scan_in[chain] = pattern(chain, edge_count - 1);
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < CHECKED; chain++) begin
        bit_out = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(bit_out))
          first_known[chain] = edge_count;
        if (edge_count >= LENGTH[chain] && edge_count < LENGTH[chain] + PATTERN) begin
          if (bit_out !== (pattern(chain, edge_count - LENGTH[chain]) ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edge_count;
          end
        end
      end
      if (edge_count % 100 == 0)
        $display("check-scan: %s: %0d edges shifted", LEVEL, edge_count);
    end

    // one verdict per chain
    misses = 0;
    for (int chain = 0; chain < CHECKED; chain++) begin
      if (first_known[chain] == LENGTH[chain] && mismatches[chain] == 0) begin
        $display("check-scan: %s chain %0d of %0d: %0d flops, pattern out after %0d cycles, %s parity, ok",
                 LEVEL, chain, CHECKED, LENGTH[chain], first_known[chain],
                 INVERT[chain] ? "inverted" : "true");
      end else begin
        misses++;
        $display("check-scan: %s chain %0d of %0d: %0d flops, first known output after %0d cycles, %0d of %0d pattern bits wrong (first after %0d cycles), MISS",
                 LEVEL, chain, CHECKED, LENGTH[chain], first_known[chain], mismatches[chain], PATTERN,
                 first_mismatch[chain]);
      end
    end
    if (misses != 0)
      $error("check-scan: %s: %0d of %0d chains missed", LEVEL, misses, CHECKED);
    else
      $display("check-scan: %s: all %0d chains ok", LEVEL, CHECKED);
    $finish;
  end

endmodule
