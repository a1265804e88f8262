route-10: the mended RTL signed off
===================================

Route-10 is ``make signoff`` at commit 17733db, at eight threads, in
route-9's build folder. The stages from synthesis to detailed routing were
not run again: their inputs equal route-9's at 4acf44b by content, since the
commits between them change only the ECO scripts and documents, and the
flow redoes a stage only when the content of its inputs changes. Route-9's
figures for those stages stand (`route-9 <route-9.rst>`_). Run route-11
built the same commit from an empty folder on a clean clone
(`route-11 <route-11.rst>`_).

The ECO round
-------------

Extraction of the routed database took 3 minutes. The ``shift`` session
read +1.0 ps of hold in ``shift`` at FF and added three hold buffers
(``hold13882`` to ``hold13884``), after which it read +4.0 ps. The ``func``
session read the same wires and had nothing to repair:

::

  worst slack max 15.1
  worst slack min 4.0
  Skew plan trim: 0 clock pins
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  ECO 5_3_eco: 139 nets to route again with those of 67 cells beside the changed ones, 0 cells removed

Its incremental routing stopped as route-9's first start had, on the same
pin, as a repeat at the same thread count should:

::

  [ERROR DRT-1231] Pin g_slice\[3\].u_correlator.accumulator_q\[0\]\[4\]$_DFF_P_/SE does not have access point
  ECO routing: DRT-1231 on g_slice\[3\].u_correlator.accumulator_q\[0\]\[4\]$_DFF_P_/SE, so the session runs again with every wire routed again

The ECO now runs its ``func`` session once more after such a stop, with the
wires of every signal and clock net removed, so that the whole block is
routed again on the guides that global routing keeps (17733db). Route-9 had
rerouted only the nets of the pins that stopped the router, and the stop
moved to another untouched scan-enable pin. The second session repeated
the same repairs (none) and routed 157,759 nets:

::

  ECO 5_3_eco: every wire removed, 157759 nets to route again
  iteration 0: 31,235 violations (route-9's detailed routing: 31,227)
  iteration 1: 3,153    iteration 2: 1,670    iteration 3: 19
  then 3, 3 and 0
  Total wire length = 681130 um (route-9's detailed routing: 681,162)
  Total number of vias = 1454971
  [INFO ANT-0002] Found 0 net violations.

It took 30 minutes of routing (route-9's detailed routing 48, with other
runs beside it) at a peak of 24.3 GB. The cause of the access-point stops in
the incremental routing is not found. Both stopped pins are ``SE`` pins of
scan flops whose nets had wires and were not changed. Route-9's routed
database holds a preferred access point for every one of its 524,413
signal pins, both stopped pins among them (one on M1 each), so the missing
access point comes from the pin access that the incremental routing
computes again on a block that already carries its wires, not from the
database. Which shape takes it away was not found.

After the round, the leaf-driver move found its worst flip-flop clock pin
at 32.0 ps at SS and moved nothing:

::

  ECO clock move: no leaf net over 55 ps at SS, so nothing moves

The threshold-swap stage read hold in ``shift`` at +2.69 ps at worst on a
new extraction, under no 2 ps margin, and swapped no register. Its ``func``
timing on the same wires read setup +22.5 ps and hold +2.7 ps, nothing to
repair. So on this run the ECO's only change is the three ``shift`` hold
buffers and the routing of the whole block again.

Own checks on the final database
--------------------------------

All passed, on wires extracted from the final database:

::

  XPROP PASS
  Hold buffers: 4167 cells, 303.8 um2, 1.59% of the standard-cell area (limit 8%)
  Flavours: LVT 21703, RVT 100363, SLVT 34423 cells; SLVT 22.00% of the cells (limit 35%)
  core_clk: 13863 flops, insertion 321.4 ps (SS), 233.2 ps (FF) (limit 350)
  core_clk: skew 44.5 ps (SS), 42.8 ps (FF) among 13863 flops outside the plan (limit 80)
  skew plan: every macro clock pin within 11.3 ps (SS) and 11.2 ps (FF) of its offset (limit 15)
  Clock slew at TT: flip-flop pins 27.5 ps, clock gate pins 44.4 ps, macro pins 41.2 ps (limit 60), both modes
  scan_clk spread across the three trees: 44.5 ps (SS), 42.8 ps (FF) (limit 80)
  Leaf drivers: 1491 leaf nets judged, 0.0 um outside their box grown by 2 um
  Macro clock drivers: 18 pins, nearest its limit at 19.3 um (limit 20.8)
  Floorplan: utilisation 55.7% at the start (waived up to 56.0%), 57.9% after placement without fillers
  Scan chains: 14006 of 14006 scan flops in 16 chains
  SCAN SHIFT PASS (16 chains), SCAN EXIT PASS (0 of 2500 checked flops differ)

At the tree stage the skew plan had landed within 5.1 ps at SS and 4.9 ps
at FF with 13 delay buffers; on extracted wires the worst pin (slice 2's
``rclk`` at SS, slice 4's ``wclk`` at FF) drifted about 6 ps from there,
with no trim.

Sign-off
--------

``signoff run signoff/bte.toml -j 8 --record`` as the last step of
``make signoff``, 36 minutes beside route-11:

::

  SIGNOFF PASS bte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===============================================================
item                       value
=========================  ===============================================================
setup, ``func``, SS        +22.5 ps
hold, ``func``             +17.7 ps at SS, +2.7 ps at FF
hold, ``shift``            +17.7 ps at SS, +2.7 ps at FF
output hold, ``shift``     +108.8 ps at SS, +50.7 ps at FF (``ahb_hrdata[14]``)
port-register skew         12.8 ps on ``core_clk`` at SS (limit 50)
clock slew at TT           27.5 ps at flip-flop pins (limit 60)
size                       144,743 cells, buffers and ties aside (limit 150,000)
cell area                  19,090.5 µm², utilisation 57.6% by sign-off's count
wire                       681,131 µm, 0 router violations, DRC deck clean
power                      62.82 mW on the ``workload`` run at TT
IR drop                    1.67% (11.7 mV) on VDD and 1.88% (13.2 mV) on VSS, both at
                           ``clkbuf_0_core_clock_tap_4`` (121.4, 63.5 µm) (limit 2.5%)
mutants                    27 of 30 caught, the same 3 survivors
=========================  ===============================================================

The worst path of each mode, corner and check is in
``route-10-paths.txt``, written by ``scripts/worst_paths.py`` from the
run's timing reports. The record written to ``runs/signoff.csv`` is this
run's.

Against release 1.0 (route-7): setup +22.5 ps where it was +9.6, hold at
FF +2.7 ps in ``func`` (+3.2) and in ``shift`` (+1.33), output hold in
``shift`` at FF +50.7 ps (+0.13), and 4,167 hold buffers where there were
5,477. The IR drop rose from 1.24% and 1.42% to 1.67% and 1.88%, with
0.4 mW more power, and its worst point is a first-level clock buffer of
the trunk's tap 4; where route-7's worst point lay was not recorded.

The release run and the views
-----------------------------

``signoff run signoff/bte.toml --release -j 8`` at 299c393, the commit that
recorded route-10's figures, on the same final database:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff handoff-cases`` then built the views from the final database
and read each one back:

::

  LEF check PASS: every port of bte_top.v has an edge pin, supplies on M9, M1 to M7 blocked
  Netlist check PASS: bte_top.v links with 156960 instances and 297 ports, no cell input left open
  Liberty check PASS: 11 port slacks of bte_top_slow.lib within 10 ps of the block's
  Liberty check PASS: 11 port slacks of bte_top_fast.lib within 10 ps of the block's
  SDC check PASS: build/handoff/bte_func.sdc reads against bte_top.v with 3 clocks and every object matched
  SPEF check PASS: every driver of bte_top.v annotated by bte_top_slow.spef
  Skew table: 1 groups, clock check PASS at the slow corner and PASS at the fast corner
  handoff cases: every damaged view fails its check

Stage times
-----------

Minutes at eight threads, with route-11 beside it from the ECO on:

::

  5_3_eco                  60   (extraction 3, shift 2.5, func incremental 13.5 to the
                                 router's stop, func again with the whole routing 41)
  5_5_eco_clock             3.5
  5_6_eco_vt                6   (with its func timing)
  6_1_final and GDS         3.5
  own checks               40   (beside the sign-off run)
  sign-off run             36
