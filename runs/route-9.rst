route-9: the ageing and steering reset mends through the flow
==============================================================

Route-9 is ``make signoff`` from an empty build folder at commit 4acf44b,
at eight threads: the release 1.1 clock plan of route-8 with the two RTL
mends of the ageing of measurements and of the steering reset, and the
reset pins' bound widened to the reset synchronisers' second stages. Three
earlier starts were stopped.

Stopped starts
--------------

The first start (5528941) carried the step count of ``timestamp[47:23]``
with ``now`` still taken from the eighth measurement. A review of the
changed specification showed that a frame held open gives a stale ``now``
(design review, V1), so it was stopped in placement and ``now`` now comes
from the port.

The second start (58daf7a) took the step from the
``demod_timestamp`` pins through a 25-bit subtraction. At placement that
input path missed its 450 ps budget:

::

  Startpoint: demod_timestamp[24] (input port clocked by core_clk)
  Endpoint: u_beam_in.time_step[2]$_SDFF_PN1_
   450.0  450.0 v input external delay
        1004.2   data arrival time
         941.9   data required time
         -62.3   slack (VIOLATED)

It was stopped there. The step is now the difference of the port register
and a register one edge older (99874e3), so every input again goes
straight into a register, and route-9's placement read no such path. The
third start (99874e3) was stopped in synthesis to take the widened reset
bound, which changes every stage's constraints.

Synthesis and placement
-----------------------

Synthesis gave 151,106 cells and 19,857 µm², against route-8's 147,947 and
19,573 µm². Sign-off's ``size`` counts 144,743 of them, buffers and ties
aside, against its 150,000. The units that changed grew by about 150 µm²
in a synthesis of each on its own (ranker 92, beam port 52, combine 4,
steering port 3), and the flat netlist by 284 µm², the rest being ABC's
mapping of the whole. The start utilisation is 55.7%, 0.7 points past the
floorplan check's 52% within 3 points, and the check reports it as waived
(see the README).

The placed design met setup at SS on ideal clocks (+3.3 ps, route-8
-4.3 ps) at 56% utilisation. The scan chains were stitched as before
(13,861 ``core_clk`` flops on 14 chains, 89 ``hclk`` and 56 ``steer_clk``
flops on one chain each).

The tree
--------

::

  Leaf drivers after the local trees: 1451 leaf nets, 300 drivers moved, 39 leaves split,
    worst 25.7 um outside its flops' box before
  Leaf drivers after the depth balance: 1490 leaf nets, 36 drivers moved, 1 leaves split, worst 1.1 um
  Trunk: 16 taps, 75 local trees balanced to 321.6 ps at the slow corner with 111 delay buffers
  Skew plan: 13 delay buffers added on 13 clock pins
  Scan leg u_hclk_mux: 2 buffers, 2.5 ps early at the slow corner, 4.3 ps at the fast one
  Scan leg u_steer_clock_mux: 2 buffers, -0.3 ps early at the slow corner, 4.3 ps at the fast one

Global routing ended with no overflow (21.62% of the resources used). It
read -102.9 ps of setup before its repair and -6.1 ps after (TNS
-12.1 ps), hold +5.0 ps, at 21,815 µm² of cells.

Detailed routing took 48 minutes and ended with no violation and no
antenna violation, with 681,162 µm of wire.

The ECO round
-------------

The ``shift`` session read +1.0 ps of hold in ``shift`` on extracted wires
and added three hold buffers. The ``func`` session read the same wires:

::

  worst slack max 15.1
  worst slack min 4.0
  Skew plan trim: 0 clock pins
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  ECO 5_3_eco: 6 nets to route again, 0 cells removed

Its incremental routing then stopped two minutes in:

::

  [ERROR DRT-1231] Pin g_slice\[3\].u_correlator.accumulator_q\[0\]\[4\]$_DFF_P_/SE does not have access point

The flop lies 50 µm and more from each of the three new buffers, and none
of its nets had been touched. A first change rerouted the nets of every
cell within 2 µm of a new or moved cell as well (139 nets, 67 cells); the
router stopped on the same pin. The ECO was then made to run its ``func``
session again, up to three times, with the nets of the pins that stopped
the router rerouted too (1252997); route-10's ECO replaced that with one
routing of the whole block.
The rerun of the ECO stage from route-9's routed database was given that
pin from the start. It routed past that pin and stopped the same way on
another flop's scan enable, far from any change:

::

  [ERROR DRT-1231] Pin g_slice\[4\].u_derotator.g_lane\[0\].real_partial_second\[5\]$_DFF_P_/SE does not have access point
  ECO routing: DRT-1231 on g_slice\[4\].u_derotator.g_lane\[0\].real_partial_second\[5\]$_DFF_P_/SE, so the session runs again with their nets rerouted

Both pins are ``SE`` pins of scan flops whose nets the round had not
touched, which points at the incremental routing of the whole block rather
than at the changed cells. Route-8's round, with the same stage scripts
before these changes, routed clean. The second attempt was stopped at the
end of the session, so route-9 has no ECO database, no final database and
no sign-off run. The cause is not found.

Unchecked
---------

Nothing after the routed database was run: the skew plan on extracted
wires after the ECO, the leaf-driver move, the threshold swaps, the own
checks of the final database, the scan shift simulation of its netlist and
the sign-off run. The figures above are from the stage logs.

Stage times
-----------

Minutes at eight threads, with a CI dry run and mutation runs beside it
for part of the time:

::

  synthesis                 6
  floorplan, grid, scan     2
  3_1_global_place         40
  3_2 to 3_5                5
  4_1_clock_tree            6
  4_2_clock_repair          6
  4_3_shift_hold            5   (with its func session)
  5_1_global_route          8
  5_2_detail_route         48
  5_3_eco                  stopped (extraction 3, shift 3, func 15 to the router's stop)
