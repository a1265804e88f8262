route-4: the new mapping through routing
========================================

Route-4 takes the current RTL from an empty build folder through every stage
at eight threads: synthesis with the ABC script of synth-4, the floorplan in
the frozen outline, global placement with the ``demod_`` and ``beam_`` port
registers held at their pins, repair at placement, the hand trunk with the
scan legs and the skew plan at both corners, repair after the tree, hold
repair in ``shift``, global and detailed routing, the ECO stage and fill.
The flow files are those of commit 80d471d. The run was started on the
files of 14d8849, and the commits between changed only the ECO stage, which
had not yet begun.

Setup and hold by stage
-----------------------

Figures are at SS in ``func`` on the flow's own parasitics (placement
estimates, then global routes), with hold the worse of the two corners.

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
   * - slew repair, detailed placement
     - +6.3
     - 0
     -
     -
   * - setup repair at placement (none needed)
     - +4.9
     - 0
     - -12.4
     - 20,772 (55%)
   * - after the tree, before repair
     - -161.7
     - -2.45
     - -52.7
     -
   * - repair after the tree
     - +1.4
     - 0
     - +8.8 (4,096 hold buffers)
     - 21,512
   * - hold repair in ``shift``
     -
     -
     - ``shift`` -199.5 before, +10.0 after (953 hold buffers)
     - 21,582
   * - global route, before repair
     - -83.3
     -
     - -2.0
     -
   * - global route, after repair
     - 0.0
     - 0
     - +5.0
     - 21,587

Global routing had no overflow (21% of the M2 to M7 resources used, M2 at
45%).

The synthesised netlist has 147,940 cells by sign-off's ``size`` check,
which passes against 150,000. The margin is 2,060 cells, so RTL that grows
by more than about 1.4% will need a smaller mapping.

What the tree cost
------------------

The tree took the worst slack from +4.9 to -161.7 ps, far more than on
route-3 (20 to 40 ps). The loss sits on the clock-gate enables, not on the
register paths, which the trunk leaves within a few ps:

::

  Startpoint: reset_pointing$_DFF_P_ (clocked by core_clk)
  Endpoint: u_gate_pointing.u_cell_tap2 (clock gating-check end-point)
    388.4 ^ reset_pointing$_DFF_P_/CLK
   1110.3 v _270296_/Y (OR4x1_ASAP7_75t_SL)
   1279.9 v u_gate_pointing.u_cell_tap2/ENA (ICGx2_ASAP7_75t_SL)
   1229.0 ^ u_gate_pointing.u_cell_tap2/CLK  (capture clock at the tap)
   -124.4   library setup time
   -165.2   slack (VIOLATED)

The gate's clones sit at the trunk's taps, 160 ps ahead of the flops that
launch their enable, and the enable comes from one OR4x1 driving all eight
clones, whose slow edge costs 124 ps of setup time at the gate. The repair
after the tree closed it (+1.4 ps): slew repair buffered 46 nets with 131
buffers, and setup repair resized 35 cells and added 3 buffers. The
enables' cost is the tree's own effect that the repair after the tree is
there for, so nothing else was changed for it.

Clocks at global route
----------------------

The project's clock check on the global-route database:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - ``core_clk`` insertion
     - 336.4 ps
     - 238.1 ps
     - 350 ps
   * - flop skew outside the plan
     - 32.8 ps
     - 27.5 ps
     - 80 ps
   * - worst skew-plan pin off its offset
     - 8.5 ps
     - 19.9 ps (slice 3's segment store)
     - 15 ps

The skew plan's buffers were chosen at 4_1 on placement estimates, where
slice 3's pins were within 10 ps of the plan at both corners; routing moved
them 9 ps earlier. The ECO stage now trims the plan on the extracted wires.

Hold buffers are 1.97% of the standard-cell area (5,086 cells, limit 8%)
and SLVT cells 24.4% (limit 35%) at global route. The scan legs came within
8.1 ps at SS and 1.6 ps at FF of ``core_clk``'s tree.

Detailed routing
----------------

The detailed-routing stage took 58 minutes at eight threads (45 of them in
the routing passes) and ended with no
violation (29,028 after the first pass, then 1,618, 24 and 0), and no
antenna violation.

The ECO stage
-------------

On OpenRCX-extracted wires the routed database read +15.7 ps of setup and
-2.4 ps of hold (seven scan-in pins behind long shift paths), so routing
gave back what global routing had estimated. The skew plan's macro clock
pins read up to 40.6 ps off the plan there (slice 1), where the global-route
estimate had read 13.3 ps. The trim sized the delay buffers of 15 pins,
which took every pin to within 8.2 ps, and hold repair added 7 buffers. Only
44 nets changed.

The stage did not finish in either attempt:

* The first attempt stopped in the router: ``Error: checkConnectivity break,
  net ahb_hwdata[22]``, followed by a segmentation fault. That net runs from
  its pin to a hold buffer and was not one of those the stage changed.
* The second attempt (commit 7a9df4c, port nets held as routed) got past
  that point, but its first routing pass reported 1,473,699 violations at
  half way, so the router was working on the whole block, not on 44 nets.
  It was stopped there to leave time for sign-off of the routed database,
  so whether it would have converged is not known.

The routed database without the ECO stage (fill added, ``6_1_final`` made
from ``5_2_detail_route``) is the one that sign-off judged below.

Sign-off
--------

The first sign-off run read the routed database with fill (``6_1_final``
made from ``5_2_detail_route``), on the files of 80d471d. Its verdict was
SIGNOFF FAIL, mostly on two faults of the flow:

* The trunk names each of its buffers after the net it drives
  (``core_clock_delay_0`` and 165 more). Yosys refused the final netlist
  (``Cannot add cell `\core_clock_delay_0' because a signal with the same
  name was already created``), so ``rtl``, ``structure``, ``crossings``,
  ``equiv``, ``gatesim``, ``power`` and ``ir`` could not run, and the same
  166 nets had no parasitics, which made the ``core_clk`` trunk look 100 to
  250 ps fast in every timing check.
* 45 scan-leg buffers had their supply pins on no net (``grid``), because
  ``global_connect`` skips cells under dont_touch.

Both are fixed for the next run (commit 43e61c1). To read the rest, the
nets of a copy of the same database were renamed by a one-off script (not a
flow stage) and sign-off was run again on it, without ``--record``. Its
figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, ``func``, SS
     - +12.8 ps (``core_clk``)
   * - hold, ``func``
     - +19.8 ps at SS, +3.0 ps at FF
   * - hold, ``shift``
     - -56.6 ps at SS, -54.3 ps at FF, 82 and 125 endpoints, all from
       ``u_ahb.response_cross`` into ``u_ahb.ahb_hrdata``
   * - equiv, structure, rtl, gatesim, bench, coverage, mutants
     - pass
   * - crossings
     - one unlisted crossing, ``u_steer_port.read_pointer[3]``, the one
       register that synthesis keeps for the read pointer's Gray and binary
       top bits; passes with it listed (commit a9ab36b, ``--only
       crossings`` on the same copy)
   * - electrical, parasitics, corners, DRC, LVS, placement, macros, size
     - pass
   * - grid
     - the 90 scan-leg supply pins (not mended on the copy)

Hold in ``shift``: the worst path launches at ``u_ahb.response_cross[16]``
549 ps after ``scan_clk`` and captures at ``u_ahb.ahb_hrdata[16]`` 796 ps
after it. The tree stage had balanced the ``hclk`` leg within 8 ps of the
``core_clk`` flops, but the ``scan_clk`` route to the ``core_clk`` mux now
carries three long-wire buffers (``wire1548`` to ``wire1550``) from slew
repair after the tree, so the ``core_clk`` side is faster than it was when
the legs were chosen. The legs should be balanced after that repair, and
the ECO stage should repair hold in ``shift`` too.

The project's own checks on the first copy: cells and floorplan pass;
the clock check fails on the skew plan (22.3 ps off at SS for the
ephemeris macro, 19.9 ps at FF for slice 3's segment store; insertion and
flop skew pass); the scan shift simulation passes once its netlist writer
renames the trunk buffers (commit a4049c0), with all 16 chains shifting and
0 of 2,489 reset-cleared flops differing on leaving ``shift``.

The worst paths of each mode and corner are in ``route-4-paths.txt``
(excerpt of sign-off's reports). The macro-input paths were not pulled
out separately.

Later in the second run ``power``, ``clocks`` (port-register skew),
``constrained``, ``exceptions``, ``sdc`` and ``macros`` passed. ``ir`` could
not run: ``the current of scan_leg_buffer9583, scan_leg_buffer9584,
scan_leg_buffer9585 and 42 more cannot be counted, since their supply pins
are on no supply net``, the same fault as ``grid``'s. So the new grid's IR
drop has still not been read by sign-off. ``routing`` and ``goals`` had not
reported when this record was written; both passed in the first run.
