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
