Runs
====

One row per run that decided something. Slacks are at SS in ``func``, with
ideal clocks before the clock tree and propagated ones after it, 5% OCV and
30 ps of setup uncertainty; areas are standard-cell areas. An empty cell
means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (µm²)
     - record
   * - synth-1
     - before 14675f4, ``LANES`` = 16
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,865
     - `synth-1 <synth-1.rst>`_
   * - synth-2
     - 14675f4, ``LANES`` = 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,977
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - 14675f4
     - global placement, timing driven
     - -1,037.7
     - -8.4
     - not run
     - not run
     - not run
     - 19,538
     - `place-1 <place-1.rst>`_
   * - place-2
     - 14675f4
     - detailed placement (plain global placement, repair_design)
     - -268.2 (``core_clk``), -1,091.7 (AHB reset crossing)
     - -134.6 before timing repair, -3.1 (endpoints) after, 60 endpoints
       failing
     - not run
     - not run
     - not run
     - 19,040 before repair, +0.5% in timing repair
     - `place-1 <place-1.rst>`_
   * - place-3
     - 28083ce
     - placement with setup repair (plain global placement)
     - -28.2 after repair (-238.4 before)
     - -3.43 after repair (-80.3 before)
     - -8,820 ps: a flow-constraint error on scan_enable's hold multicycle, fixed in 6762aef and not rerun
     - not run
     - not run
     - +0.3% in timing repair
     - this table
   * - clock-1
     - 28083ce, then e2140f6
     - stock clock tree, four trials
     - -214.7 to -392 after the tree, before repair
     - -78.8 to -408
     - -119 to -156
     - not run
     - not run
     - 
     - `clock-1 <clock-1.rst>`_
   * - route-1
     - e2140f6
     - GDS and the whole sign-off (stock tree)
     - -331 (sign-off, extracted)
     - -338
     - -2.3 (FF -8.9) in ``func``, -365 in ``shift``
     - 0
     - 0 (router), DRC and LVS pass
     - 18,984 placed cells, +2% over synthesis
     - `route-1 <route-1.rst>`_
   * - route-2
     - ac08760 (RTL freeze)
     - global route on the hand-trunk tree
     - -182.1 after repair (-415.7 before), -274.5 at global route
     - -185 after repair, -261 at global route
     - +7.1 after repair with 4,149 hold buffers, +3.2 at global route
     - 0
     - 
     - 20,955 after repair
     - `route-2 <route-2.rst>`_
   * - route-3
     - ac08760 (route-2's placement)
     - global route: setup repair at placement ahead of the hand trunk; scan
       legs and hold repair in ``shift`` tried on its tree
     - -166 at placement after repair (-379 before), -193 after the tree's
       repair, -236 at global route
     - -155 at placement, -130 after the tree's repair, -192 at global route
     - +7.2 after repair with 4,154 hold buffers; ``shift`` -439 at FF, +9.6
       after the scan legs and the ``shift`` repair
     - 0
     - 
     - 21,055 at global route
     - `route-3 <route-3.rst>`_
   * - synth-3
     - 986cf67 with 4e0eb3b
     - detailed placement with setup repair: ABC's area script (``ABC_AREA``
       = 1) against the committed speed script
     - -1.9 before repair, -2.9 after (speed script: -379 and -166); in
       the frozen outline at 64%, -8.3 before repair and +5.3 after
     - -0.002 after repair; 0 in the frozen outline
     - not run
     - not run
     - not run
     - 24,098 after repair; 175,033 cells, over sign-off's size limit
     - `synth-3 <synth-3.rst>`_
   * - synth-4
     - 986cf67 with 4e0eb3b
     - synthesis: ABC scripts compared on one netlist, timed without wires
       after slew repair
     - +297 without wires (speed script +61, area script +315)
     -
     -
     -
     -
     - 19,573; 147,940 cells by sign-off's ``size``
     - `synth-4 <synth-4.rst>`_
   * - route-4
     - 80d471d
     - routed and filled; ECO stage not completed; sign-off by hand on the
       routed database
     - +4.9 at placement, -161.7 after the tree, 0.0 at global route, +15.7
       on extracted wires
     - 0
     - ``func`` -2.4 on extracted wires; ``shift`` +10.0 after its repair
       (placement estimate)
     - 0
     - 0
     - 21,587 at global route
     - `route-4 <route-4.rst>`_
   * - route-5
     - add9f5c (RTL of route-4)
     - routed, two ECO rounds, ``make signoff``: FAIL on clock slew at TT
       (one leaf net) and 0.035 ps of hold in ``shift`` at FF
     - +4.9 at placement, -42.8 after the tree, 0.0 at global route, +9.6
       on extracted wires, +9.6 in sign-off
     - 0
     - ``func`` +19.1 / +3.2 ps, ``shift`` +19.1 / -0.035 ps (sign-off, SS
       / FF)
     - 0
     - 0
     - 18,872 (final, without tie, tap and fill cells)
     - `route-5 <route-5.rst>`_
   * - route-6
     - 9218b72, then 71c42ad (RTL of route-4; stages up to ``5_4`` from
       route-5's build)
     - ECO stages ``5_5_eco_clock`` and ``5_6_eco_vt``, ``make signoff``:
       FAIL at 9218b72 only on its two stale pending rows, then PASS at
       71c42ad, and ``--release`` PASS
     - +9.6 in sign-off
     - 0
     - ``func`` +19.1 / +3.2 ps, ``shift`` +19.1 / +1.33 ps, output hold
       in ``shift`` +0.13 ps at FF (sign-off, SS / FF)
     - 0
     - 0
     - 18,872 (final, without tie, tap and fill cells)
     - `route-6 <route-6.rst>`_
   * - route-7
     - 863d44a (RTL of route-4), clean clone, empty build folder
     - ``make signoff`` from nothing to GDS and sign-off at eight threads:
       SIGNOFF PASS, 27 checks; every database equals route-6's byte for byte
     - +9.6 in sign-off
     - 0
     - ``func`` +19.1 / +3.2 ps, ``shift`` +19.1 / +1.33 ps, output hold
       in ``shift`` +0.13 ps at FF (sign-off, SS / FF)
     - 0
     - 0
     - 18,872 (final, without tie, tap and fill cells)
     - `route-7 <route-7.rst>`_
   * - eco-1
     - the flow's example design ``gcd``
     - ECO with extraction in its own session and in a separate run,
       14 hold buffers each
     -
     -
     -
     -
     - 5,623 and a connectivity error in-session, 0 from a separate run
     -
     - `eco-1 <eco-1.rst>`_
   * - ir-1
     - e2140f6 (route-1's routed database)
     - power grid rebuilt, static IR drop 1.81% (VDD) and 1.94% (VSS)
       against 5.29% and 4.58% for route-1's grid, measured alike
     - 
     - 
     - 
     - 
     - not run
     - 
     - `ir-1 <ir-1.rst>`_
   * - ir-2
     - 863d44a (route-6's final database)
     - sign-off's IR check with the bump arrays moved: at most 1.90% on
       VDD (25 µm across, 12.5 µm up) and 1.69% on VSS (12.5 µm down),
       all passing
     - 
     - 
     - 
     - 
     - not run
     - 
     - `ir-2 <ir-2.rst>`_
   * - ir-3
     - 17733db (route-10's final database)
     - sign-off's IR check with the bump arrays moved: at most 2.06% on
       VDD (25 µm across, 12.5 µm up) and 2.05% on VSS (12.5 µm down),
       all passing
     - 
     - 
     - 
     - 
     - not run
     - 
     - `ir-3 <ir-3.rst>`_
   * - clock-2
     - 863d44a's placement with the muxes' test inputs moved, then 3ddad0c
     - tree stage trials for release 1.1: test clocks from trunk taps,
       leaf drivers, eight macro feeds, double spacing, legs in ``shift``
     -
     -
     - ``shift`` -55.2 before, +10.0 after (trial tree)
     - 0 with and without double spacing
     - not run
     -
     - `clock-2 <clock-2.rst>`_
   * - route-8
     - 6feaad7 to d38dd21 (a development run)
     - final database, own checks; the clock-sink slew check fails on two
       gate pins (75.1 ps at TT)
     - +23.1 on extracted wires (+0.5 at global route)
     - 0
     - ``func`` +3.1, ``shift`` +3.55 on extracted wires; 1.60% hold
       buffers
     - 0
     - 0 after detailed and ECO routing
     - 18,789 at the end
     - `route-8 <route-8.rst>`_
   * - route-9
     - 4acf44b (the ageing and steering reset mends)
     - detailed routing; the ECO's incremental routing stopped with
       DRT-1231 on untouched scan-enable pins
     - +15.1 on extracted wires before the ECO (-6.1 at global route)
     - 0
     - ``func`` +4.0, ``shift`` +1.0 on extracted wires before the ECO
     - 0
     - 0 after detailed routing
     - 21,815 after global routing
     - `route-9 <route-9.rst>`_
   * - route-10
     - 17733db (release 1.1)
     - SIGNOFF PASS, 28 checks; the ECO's incremental routing stopped with
       DRT-1231 and the round routed the whole block again
     - +22.5
     - 0
     - ``func`` +2.7, ``shift`` +2.7 at FF; 1.59% hold buffers
     - 0
     - 0 after the ECO's routing
     - 19,091 at the end
     - `route-10 <route-10.rst>`_
   * - route-11
     - 17733db, clean clone, empty build folder
     - SIGNOFF PASS, 27 checks (the lock not applicable on a clone); every
       database equals route-10's byte for byte
     - +22.5
     - 0
     - as route-10
     - 0
     - 0 after the ECO's routing
     - 19,091 at the end
     - `route-11 <route-11.rst>`_
   * - route-12
     - 5ed030c (held-word count from the steering region register, not
       taken), empty build folder
     - SIGNOFF FAIL, 26 checks passing: ``size`` (153,731 cells, limit
       150,000) and ``crossings``; the floorplan check failed at 58.3% at
       the start
     - +24.3
     - 0
     - ``func`` +3.6, ``shift`` +3.6 at FF; 1.43% hold buffers
     - 0
     - 0, and the ECO changed nothing
     - 19,905 at the end
     - `route-12 <route-12.rst>`_

``signoff.csv`` is written by ``signoff run signoff/bte.toml --record`` and
holds the main figures of route-10's sign-off run (bench, size, placement,
routing, power and slack).
