route-12: the held-word count mend, routed but not taken
========================================================

Route-12 built commit 5ed030c, which takes the count of the words held at a
steering reset from the steering side's region register once it has
crossed into ``core_clk``, in place of the fixed nine ``core_clk`` cycles.
``make gds`` ran at eight threads from an empty build folder, and ``make
signoff`` followed at 2077ea8, whose stage inputs equal 5ed030c's by content
(the commits between change only the bench, the model and documents). The
layout closed, but sign-off failed on the size of the synthesised netlist,
so the change was not taken and release 1.1 stands.

The layout
----------

Every stage ran through without a fault, in 2 hours from synthesis to GDS:

::

  3_5_placed         worst slack max 26.9    (route-9: 3.3)
  5_1_global_route   worst slack max -1.4, tns max -1.4   (route-9: -6.1, -12.1)
  5_2_detail_route   Number of violations = 0, Total wire length = 704662 um
  ECO 5_3_eco: no cell changed, so the routing stays as it is
  ECO shift: hold in shift is met on extracted wires
  ECO clock move: no leaf net over 55 ps at SS, so nothing moves
  ECO threshold swap: 0 registers
  func after the shift repair: setup +24.3 ps, hold +3.6 ps, nothing to repair

Detailed routing took 38 minutes and, with nothing to repair, the ECO's
routing did not run at all, so the DRT-1231 stop of route-9 and route-10
did not come up.

Sign-off
--------

::

  FAIL  size         1 of 2 items passed, 60 s
  FAIL  crossings    9 of 10 items passed, 1130 s
  SIGNOFF FAIL bte (not signed off): 26 passed; failed: size, crossings

  cells: 1.5373e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
  synchroniser/u_ahb.request_cross: u_steer_port.read_pointer[3]: matches no
    crossing that an earlier entry has not taken

The project's floorplan check failed as well:

::

  Floorplan: utilisation 58.3% at the start, 60.3% after placement
  Floorplan fault: utilisation at the start is 58.3%, not 52% within 3 points: resize the outline

Every other check passed, among them bench, gate simulation, equivalence,
``rtl``, timing at all corners in both modes, DRC, LVS and IR drop.

=========================  ======================  ======================
figure                     route-12                release 1.1 (route-10)
=========================  ======================  ======================
cells synthesised          160,128                 151,106
cells by ``size``'s count  153,731                 144,743
cell area, synthesis       20,714 µm²              19,857 µm²
utilisation at the start   58.3%                   55.7%
setup in ``func`` at SS    +24.3 ps                +22.5 ps
hold at FF, both modes     +3.6 ps                 +2.7 ps
hold buffers               3,895 (1.43%)           4,167 (1.59%)
wire                       704,662 µm              681,130 µm
power on the workload, TT  62.97 mW                62.82 mW
static IR drop, worst      1.82%                   1.88%
=========================  ======================  ======================

Cause
-----

The change removes nine flops and adds four, yet synthesis mapped 857 µm²
and 9,022 cells more than for release 1.1, spread over the whole block as
extra AOI21, OAI21, NAND2 and NAND3 cells. Beside the run, the release 1.1
RTL was synthesised again and gave 19,857 µm² as before, and the changed
RTL with the region register under its old name gave the same 20,714 µm²
as route-12. So the flow's flat, timing-driven ABC mapping answers a small
change of the netlist with a different mapping of the whole block, and
release 1.1 leaves only 3.5% between its cell count and the size limit.
The crossings miss has the same root. Synthesis of release 1.1 keeps one
register for ``read_pointer[3]`` and the top bit of the Gray read pointer,
and the crossing list names it. Route-12's synthesis kept two, so that
entry matched nothing.

What followed
-------------

The count was left as released, and the specification now gives the
``steer_clk`` periods for which it is exact (up to 7.9 ns) and says that a
word delivered on the edge that registers the reset can also be counted
above them. The bench keeps the slow ``steer_clk`` sections written for the
change, at 7.9 ns (exact) and at 9.7 and 16 ns (where the bench allows the
extra count). The synthesis area swing is an open item. The change itself
stays in the history at 5ed030c.
