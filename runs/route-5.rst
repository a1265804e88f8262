route-5: scan legs after slew repair, and the ECO rounds routed
===============================================================

Route-5 takes the RTL of route-4, unchanged, from an empty build folder
through every stage at eight threads. Synthesis, the floorplan and
placement are those of route-4 (same files, same figures to the tenth of a
ps). What changed is after placement:

* slew repair runs in the tree stage before the scan legs are balanced,
  the legs balance against the latest of the three trees, and their nets
  are then held under dont_touch;
* global routing repairs setup misses up to 200 ps (route-5 read
  -128.6 ps there, past the old 100 ps bar);
* the ECO stage extracts in a separate ``openroad`` run (eco-1), renames
  the trunk's nets that share an instance's name before it reads the SPEF,
  balances the scan legs again and trims the skew plan on the extracted
  wires, and routes the changed nets again; a second ECO round does the
  same for hold in ``shift``.

Every stage ran from an empty build folder in ``/work/main``. The first
attempts of two stages showed a fault and were stopped: global routing
(before the bar was raised in 1778c25) and the first ECO round (before the
SPEF names were fixed in 610ee69). Both stages ran again from their
inputs, and every stage's inputs equal those of commit add9f5c by content,
which the stage digests check. The sign-off run is one ``make signoff`` at
add9f5c, which found every stage current.

Setup and hold by stage
-----------------------

Figures are at SS in ``func`` on the flow's own parasitics (placement
estimates, then global routes, then OpenRCX), with hold the worse of the
two corners.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cell area (µm²)
   * - global placement
     - +16.8
     - 0
     -
     -
   * - setup repair at placement (none needed)
     - +4.9
     - 0
     - -12.4
     - 20,772 (55%)
   * - after the tree and slew repair, before timing repair
     - -42.8
     - -1.53
     - -45.5
     -
   * - repair after the tree
     - +1.4
     - 0
     - +8.8 (4,095 hold buffers)
     - 21,512
   * - hold repair in ``shift``
     -
     -
     - ``shift`` -199.5 before, +9.8 after (1,034 hold buffers)
     - 21,587
   * - global route, before repair
     - -128.6
     - -3.16
     - -8.4
     -
   * - global route, after repair
     - 0.0
     - 0
     - +5.0 (45 hold buffers)
     - 21,594
   * - extracted, before the ECO
     - +9.6
     - 0
     - +2.8
     -

The ECO rounds
--------------

The first round (``func``) read +9.6 ps of setup and +2.8 ps of hold on
the extracted wires. The skew-plan trim resized the delay buffers of nine
macro clock pins (slice 3's from 20.5 to 14.9 ps off the plan at worst).
The scan legs, balanced at the tree stage on placement estimates, were far
apart on the extracted wires:

::

  Scan legs: latest arrival 806.8 ps at the slow corner, 495.2 ps at the fast one
  Scan leg u_core_clock_mux: 226.9 ps short at the slow corner, 129.8 ps at the fast one
  Scan leg u_core_clock_mux: 12 buffers, 0.5 ps short at the slow corner, -4.0 ps at the fast one
  Scan leg u_hclk_mux: 77.6 ps short at the slow corner, 53.2 ps at the fast one
  Scan leg u_hclk_mux: 4 buffers, -3.7 ps short at the slow corner, 0.9 ps at the fast one
  Scan leg u_steer_clock_mux: 0.7 ps short at the slow corner, 0.7 ps at the fast one

At the tree stage the latest arrival was 619.8 ps at SS with the
``core_clk`` leg as the reference, so the 24 and 20 buffers of the
``hclk`` and ``steer_clk`` legs, stacked at their muxes on placement
estimates, came out about 190 ps slower once legalised and routed. The
round added 12 buffers to the ``core_clk`` leg and 4 to the ``hclk`` leg,
and one hold buffer. 34 nets were routed again: 45 violations after the
first pass, none after the fourth, no antenna violation. The round took
57 minutes (extraction 4, reading the SPEF at both corners about 12,
pin access 12, routing 19).

The second round (``shift``) read -95.8 ps of hold in ``shift`` on wires
extracted from the first round's result (76 endpoints, -2.7 ns in all),
the legs' rebalancing having moved every crossing. Hold repair with a
3 ps margin added 213 buffers, and 537 nets were routed again, clean after
the second pass.

Sign-off
--------

``make signoff`` at add9f5c: SIGNOFF FAIL, with 25 checks passing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, ``func``, SS
     - +9.6 ps
   * - hold, ``func``
     - +19.1 ps at SS, +3.2 ps at FF
   * - hold, ``shift``
     - +19.1 ps at SS; -0.035 ps at FF on one of 42,445 endpoints,
       ``u_steer_port.read_pointer_gray_cross[2]`` into
       ``u_steer_port.u_sync_read_pointer.stage_first[2]``
   * - ``clocks``
     - clock slew at TT 65.7 ps against 60 ps on 13 pins, the flops of
       one ``core_clk`` leaf net (``clknet_2_1__leaf_combine_clock_tap6``,
       a BUFx12f driving 13 flops of ``u_combine``); port-register skew
       passes
   * - ``ir``
     - passes, 1.24% on VDD and 1.42% on VSS at 62.4 mW, with the
       specification's bump model; it fails only because the pending row
       ``bte:ir`` was still listed, and that row is now removed
   * - lock, size, bench, design, structure, coverage, crossings,
       mutants, equiv, lvs, grid, placement, rtl, gatesim, power,
       parasitics, electrical, drc, corners, macros, exceptions,
       constrained, sdc, routing, goals
     - pass

The project's own checks all pass on the final database, judged on wires
extracted from it:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - ``core_clk`` insertion
     - 325.7 ps
     - 230.3 ps
     - 350 ps
   * - flop skew outside the plan
     - 38.8 ps
     - 30.2 ps
     - 80 ps
   * - worst skew-plan pin off its offset
     - 13.4 ps (slice 1)
     - 14.9 ps (slice 3)
     - 15 ps
   * - hold buffers
     - 2.12% of the cell area (5,477)
     -
     - 8%
   * - SLVT share
     - 24.4% of the cells
     -
     - 35%

The floorplan and scan check, the four-state simulation and the scan shift
simulation (16 chains, 0 of 2,489 reset-cleared flops off on leaving
``shift``) pass too.

The one hold miss in ``shift`` is a crossing from the ``steer_clk`` tree
into a ``core_clk`` synchroniser, 0.1 ps short of the 3 ps margin that the
shift ECO round kept on its own extraction. Stage ``5_5_eco_vt`` (commit
after add9f5c) swaps the launching register of every path under 2 ps to
the next slower threshold, which keeps the footprint and every wire. On the
flow's extraction it swapped that one register (LVT to RVT) and took hold in
``shift`` from -0.04 to +1.33 ps. Sign-off has not yet judged it.

The clock-slew miss is new: route-4, without the ECO rounds, passed. The
net's driver and loads were not moved by the ECO, so the rerouting of the
rounds is the likely cause, but this was not traced. The worst paths of
each mode and corner are in ``route-5-paths.txt``. The report keeps only
the worst path of each group, so no path into an SRAM macro appears there,
and the macro inputs' slack was not pulled out separately.

Hand-off views
--------------

``make handoff`` at four threads, beside the sign-off run, built every
view from the same final database, and each passed its read-back: the LEF
(every port with an edge pin, supplies on M9, M1 to M7 blocked), both
netlists (155,311 instances), the Liberty models at SS and FF (11 port
slacks within 10 ps of the block's), both SDC files with every object
matched, both SPEF files with every driver annotated, and the skew table
(clock check PASS at both corners).
