// Scan shift bench: scan_clk drives every tree, the functional clocks idle
`timescale 1ns / 1ps

module scan_shift_sim;

  // Ports of the netlist, chain lengths and parities, written for each run
  `include "scan_shift_sim.svh"

  bte_top dut (.*);

  int length [CHAINS];
  int longest;
  int cycles;
  bit [CHAINS-1:0] history [];
  bit [CHAINS-1:0] bits;
  bit [CHAINS-1:0] shifted_in;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];
  bit [31:0] lfsr [CHAINS];
  int source;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTHS[32 * chain +: 32];
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatched[chain] = 0;
      first_mismatch[chain] = -1;
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * chain;
    end
    cycles = longest + CHECKED_BITS;
    history = new[cycles];

    scan_clk = 0;
    scan_mode = 1;
    scan_enable = 1;
    scan_in = '0;
    #20;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Galois LFSR per chain, x^32 + x^22 + x^2 + x + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      scan_in = bits;
      history[cycle] = bits;
      #5 scan_clk = 1;

      // The bit shifted in at cycle c leaves a chain of L flops after the
      // edge of cycle c + L - 1.
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (length[chain] > 0 && source >= 0) begin
          compared[chain]++;
          shifted_in = history[source];
          if (scan_out[chain] !== (shifted_in[chain] ^ INVERTED[chain])) begin
            mismatched[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      #4 scan_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d compared %0d mismatched %0d first %0d", chain, compared[chain],
               mismatched[chain], first_mismatch[chain]);
    end
    $display("shift done after %0d cycles", cycles);
    $finish;
  end

endmodule
