route-1: the first full pass to GDS and sign-off
================================================

The first pass takes the ``LANES`` = 12 RTL of commit e2140f6 from synthesis
to GDS on this machine at eight threads: ``make synth`` (11 minutes, 125,922
cells, 18,624 µm²), then the stages of ``flow/`` with plain global placement,
scan chains stitched after it, no timing repair at placement, the stock clock
tree of run clock-1 (trial b), repair after the tree, global and detailed
routing, fill and the KLayout stream. The tree stage ran before the skew plan
and the hand trunk were added to it (commits f7cb6df and later), and the last
stage and the stream were run by hand with the commands of the Makefile,
because the changed tree script would have made ``make`` rebuild from the
tree. ``signoff run signoff/bte.toml`` then ran whole on the result (about
35 minutes at ``-j 12``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - notes
   * - detailed placement
     - -253
     - -90
     - 
     - ideal clocks, no repair
   * - clock tree
     - -392
     - -408
     - -149
     - insertion 528 ps, flop skew 134 ps
   * - repair after the tree
     - -330 (``core_clk``)
     - -304
     - +7.6
     - 438 buffers, 5,072 resized, 14,642 hold buffers
   * - global route
     - -355
     - -410
     - -9.7
     - no overflow, no repair (miss over 100 ps)
   * - detailed route
     - 
     - 
     - 
     - 0 violations after 5 iterations, 695 mm of signal wire, 1.41 million
       vias, 58 minutes, 19 GB
   * - sign-off (SS, extracted)
     - -331
     - -338
     - -2.3 (FF -8.9)
     - 2,852 of 28,510 endpoints miss setup

The setup misses come from the tree. After repair the worst path runs from a
free flop of slice 2 to a gated derotator flop whose clock is 150 ps earlier
(run clock-1), and the sign-off's worst is the ``demod_timestamp`` input into
the beam unit, whose register sits far from the demodulator pins. Hold repair
had to cover the same skew and added 14,642 buffers (5.6% of the cell area,
within the 8% limit).

The project's own checks on the final database:

.. code-block:: text

   Cells: 145712 placed standard cells, 18984.3 um2 (left out: 461 tie, 4781 tap)
   Hold buffers: 14642 cells, 1067.4 um2, 5.62% of the standard-cell area (limit 8%)
   Flavours: LVT 16865, RVT 102441, SLVT 26406 cells; SLVT 18.12% of the cells (limit 35%)
   core_clk: 13707 flops, insertion 517.3 ps (limit 350), skew 144.8 ps (limit 80)   [SS, sign-off SPEF]
   core_clk: 13707 flops, insertion 354.8 ps (limit 350), skew 123.9 ps (limit 80)   [FF, sign-off SPEF]
   Scan chains: 13850 of 13850 scan flops in 16 chains
   SCAN SHIFT PASS
   XPROP PASS

The skew plan is missed too: the macro clock pins sit between 72 ps early and
22 ps late against the flop mean at SS, where 85 ps early is planned.

The sign-off verdict, as ``signoff run signoff/bte.toml`` printed it
(notes left out):

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, grid, crossings,
         equiv, mutants, gatesim, lvs, placement, parasitics, macros, power,
         corners, drc, constrained, exceptions, sdc, routing, goals
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 71 pins over; worst u_steer_clock_mux.u_cell/A2 0.9441 ns (at most 0.32)
   OPEN  slack        31 of 45 items passed
         fail setup/func/SS: -0.33086 ns, demod_timestamp[44] to u_beam_in.port_timestamp[44]$_DFF_P_/D;
              2852 of 28510 endpoints miss, by 338.4 ns in all
         fail hold/func/FF: -0.008893 ns, 19 of 28496 endpoints miss
         fail hold/shift/SS: -0.36547 ns, u_ahb.ahb_running_cross$_DFF_P_/QN to
              u_ahb.u_sync_ahb_reset.stage_first$_DFF_P_/D; 51 of 42372 endpoints miss
         fail removal/shift/SS: -0.13007 ns, core_rst_n to u_core_reset.rst_n_out$_DFF_PN0_/RESETN
   FAIL  rtl          4 of 6 items passed
         fail registers: 2476 of 13630 registers' next states differ from the RTL
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.122 % (at most 2.5), 35.9 mV at g_slice[0].u_segment_store.u_sram.u_macro
         fail drop/VSS: 4.4056 % (at most 2.5), 30.8 mV at g_slice[0].u_segment_store.u_sram.u_macro
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.081509 ns (at most 0.05); 55 of 162 port registers over
   ERROR record       runs/signoff.csv has no row for bte
   SIGNOFF FAIL bte (not signed off)
   figures: die_area_um2=38682 core_area_um2=37554 cell_area_um2=19004 wire_length_um=6.9063e+05
            power_mw=65.16 setup_slack_ns=-0.33086 hold_slack_ns=-0.36547

Power comes to 65 mW at TT on the workload, against the plan's estimate of
about 35 mW. Of it, 39.4 mW is the macros' (their Liberty power with the
1.5 mW each of ``power.macro_mw``, an estimate on typical-only views), 12.2 mW
the clock and 1.7 mW leakage. The IR drop is reported at
that power. Its average over the VDD grid is 9.7 mV (1.4%), and the worst
points sit on the macros, which the grid feeds through M5 straps alone.

The rtl failure is one of naming: the ranker's 8 by 8 ``match`` array comes
out of synthesis as ``match[0][0..31]`` and ``match[1][0..31]``, so the
check pairs ``match[1][0]`` of the netlist with a different bit of the RTL,
and multi-dimensional arrays in the loop filter, the combine and the
monopulse unit go unpaired in the same way. Equivalence of the final
netlist with the synthesised one, and gate simulation of all twelve bench
runs on both netlists, pass. The record check needs a first row, which a
later ``--record`` run writes.

Run times at eight threads, from the stage logs: synthesis 11 minutes,
floorplan to detailed placement 19, the clock tree 9, repair after it 50,
global routing 11, detailed routing 75 (58 of them in search and repair, at
19 GB), fill 3, the stream 41 seconds, and the whole sign-off 54 minutes at
``-j 12``. The tree stage's log was later overwritten by an aborted rerun.
