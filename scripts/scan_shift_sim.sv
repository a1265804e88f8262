`timescale 1ns / 1ps

// Each build takes one of the two benches, since each includes its own settings
`ifndef SCAN_EXIT

// Shift: scan_clk drives every tree, the functional clocks idle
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

`else

// Exit from shift, against a reference exit with far longer resets
module scan_exit_sim;

  // Ports, schedule and the flops that the resets clear, written for each run
  `include "scan_exit_sim.svh"

  bte_top dut (.*);

  bit running;
  bit core_phase;
  bit hclk_phase;
  bit steer_phase;
  bit snapshot [CHECKED];
  int core_edges;
  int steer_edges;
  int ahb_edges;

  // Functional clocks
  // Each keeps its phase to absolute time while stopped, and all three are
  // low together in the first 0.5 ns of every GRID, so every exit sees the
  // same edges.
  initial forever #(CORE_CLK_HALF) core_phase = !core_phase;
  initial forever #(HCLK_HALF) hclk_phase = !hclk_phase;
  initial forever #(STEER_CLK_HALF) steer_phase = !steer_phase;

  assign core_clk = running & core_phase;
  assign hclk = running & hclk_phase;
  assign steer_clk = running & steer_phase;

  // Edges of its own clock that each reset pin spans after scan_mode falls
  always @(posedge core_clk) if (!scan_mode && !core_rst_n) core_edges++;
  always @(posedge steer_clk) if (!scan_mode && !steer_rst_n) steer_edges++;
  always @(posedge hclk) if (!scan_mode && !ahb_hresetn) ahb_edges++;

  task automatic take(input string file);
    for (int flop = 0; flop < CHECKED; flop++) snapshot[flop] = checked_state[flop];
    $writememb({RESULTS, file}, snapshot);
  endtask

  task automatic wait_grid(input realtime offset);
    realtime next;
    next = GRID * ($floor(($realtime - offset) / GRID) + 1) + offset;
    #(next - $realtime);
  endtask

  task automatic shift_random();
    scan_enable = 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = CHAINS'($urandom);
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end
    #5 scan_enable = 0;
  endtask

  task automatic leave_shift(input string run, input realtime mode_fall, input realtime core_release,
                             input realtime steer_release, input realtime ahb_release,
                             input realtime in_reset, input realtime final_sample);
    realtime start;
    wait_grid(0.25);
    running = 1;
    start = $realtime - 0.25 + GRID;
    #(start + RESET_FALL - $realtime);
    core_edges = 0;
    steer_edges = 0;
    ahb_edges = 0;
    core_rst_n = 0;
    steer_rst_n = 0;
    ahb_hresetn = 0;
    fork
      #(mode_fall - RESET_FALL) scan_mode = 0;
      #(core_release - RESET_FALL) core_rst_n = 1;
      #(steer_release - RESET_FALL) steer_rst_n = 1;
      #(ahb_release - RESET_FALL) ahb_hresetn = 1;
      if (in_reset > 0) #(in_reset - RESET_FALL) take({run, "_in_reset.mem"});
    join
    #(start + final_sample - $realtime);
    take({run, ".mem"});
    show_outputs(run);
    $display("edges %s core_rst_n %0d steer_rst_n %0d ahb_hresetn %0d", run, core_edges, steer_edges, ahb_edges);
    $display("exit %s at %0.3f ns", run, start);

    // Back into shift with every clock low
    wait_grid(0.25);
    running = 0;
    scan_mode = 1;
  endtask

  initial begin
    void'($urandom(SEED));
    running = 0;
    scan_clk = 0;
    scan_mode = 1;
    scan_enable = 0;
    scan_in = '0;
    core_rst_n = 1;
    steer_rst_n = 1;
    ahb_hresetn = 1;
    #20;

    shift_random();
    take("minimum_shifted.mem");
    leave_shift("minimum", MINIMUM_MODE_FALL, MINIMUM_CORE_RELEASE, MINIMUM_STEER_RELEASE, MINIMUM_AHB_RELEASE,
                0, FINAL_SAMPLE);

    shift_random();
    leave_shift("reference", REFERENCE_MODE_FALL, REFERENCE_CORE_RELEASE, REFERENCE_STEER_RELEASE,
                REFERENCE_AHB_RELEASE, REFERENCE_IN_RESET, FINAL_SAMPLE + REFERENCE_EXTRA);

    $display("exit done");
    $finish;
  end

endmodule

`endif
