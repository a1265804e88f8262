route-6: clock leaf driver moved to its flops, and sign-off passed
==================================================================

Route-6 closes route-5's two misses with ECO stages on route-5's routed
database. Stages from synthesis to ``5_4_eco_shift`` have the same inputs
by content as route-5's, which ran from an empty build folder at eight
threads, so ``make signoff`` found them current and ran only the new
stages ``5_5_eco_clock`` and ``5_6_eco_vt``, the final stage, GDS and the
checks.

Cause of the clock slew miss
----------------------------

Route-5 read 65.7 ps of clock slew at TT against 60 ps on the 13 flops of
``clknet_2_1__leaf_combine_clock_tap6`` and put it down to the ECO
rerouting. That was wrong. The net's wires are the same in the routed
database before the ECO (``5_2_detail_route``) and after both rounds:

::

  driver clkbuf_2_1__f_combine_clock_tap6 (BUFx12f_ASAP7_75t_SL) at (181.5, 73.7)
  13 flops of u_combine at x 163.6 to 165.0, y 80.5 to 87.7
  M3 180.9 57.5 -> 180.9 73.8 (16.3 um)
  M2 165.1 57.5 -> 180.9 57.5 (15.8 um)
  M3 165.1 57.5 -> 165.1 80.6 (23.3 um)
  wire M2 19.2 um, M3 47.5 um, M4 0.9 um

The driver stands 17 µm east and 7 µm south of its flops, and the router
took a 67 µm detour on M2 and M3. The extracted net has about 1.7 kΩ in
series before its first flop for 10 fF of wire, so the edge is set by the
wire, and SS reads only 1 to 2 ps over TT. The flow asks the global router
for M4 to M7 on clock nets, but the router applies that range only to
clock nets that drive no register. A leaf net is routed as a signal, and
62% of the routed clock wire of route-5 lay on M2 and M3. Route-4 passed
because its leaf happened to route shorter.

Slews at TT on route-5's final database, from OpenSTA with the kit's TT
libraries and the final SPEF: the 13 flops of that net read 60.9 to
65.7 ps, and the next flop on any other net 46.7 ps. The flops' own slack
was ample for a move (at least 12.4 ps of hold at FF and 100.9 ps of setup
at SS in either mode).

The fix
-------

Stage ``5_5_eco_clock`` reads wires extracted from the routed database and
picks every leaf net whose flops see more than 55 ps at SS. It moves each
one's driver to the centre of its flops, legalises it with every other cell
locked, and routes the nets on the moved cell again. The long run then lies
on the net into the driver, which is not a leaf and so stays on M4 to M7.
The threshold swap follows as ``5_6_eco_vt``.

::

  ECO clock slew before the moves: worst flip-flop clock pin 67.1 ps at u_combine.pair_sum\[12\]$_DFF_P_/CLK
  ECO clock move: clkbuf_2_1__f_combine_clock_tap6 (BUFx12f_ASAP7_75t_SL) driving clknet_2_1__leaf_combine_clock_tap6, 13 registers, worst slew 67.1 ps, from 181494 73710 to 164851 85548
  ECO clock move: clkbuf_2_1__f_combine_clock_tap6 legal at 164646 84510
  ECO 5_5_eco_clock: 2 nets to route again, 0 cells removed
  [INFO DRT-0199]   Number of violations = 0.

The leaf net shrank from 67.6 µm to 11.0 µm of wire, and the net into the
driver (``clknet_0_combine_clock_tap6``) grew from 13.4 µm on M3 to M5 to
28.2 µm on M3 to M6. The stage took 31 minutes, most of it extraction,
reading the SPEF at two corners and the router's pin access.

The first attempt stopped after reading the SPEF, on a command that does
not exist in this OpenROAD (``sta::db_to_sta_pin``). The flip-flop pins now
come from ``all_registers``, and the stage ran again from its input.

The threshold swap read the same single miss in ``shift`` at FF as after
route-5 and gave the same result:

::

  worst slack min -0.04
  ECO threshold swap: u_steer_port.read_pointer_gray_cross\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
  ECO threshold swap: 1 registers
  worst slack min 1.33

Sign-off
--------

``make signoff`` at 9218b72 gave SIGNOFF FAIL with 26 checks passing. The
two failures were the pending rows ``bte:slack`` and ``bte:clocks``, under
which nothing failed any more, so both rows were removed (71c42ad).

.. list-table::
   :header-rows: 1

   * - check
     - route-5
     - route-6
   * - setup, ``func``, SS
     - +9.6 ps
     - +9.6 ps
   * - hold, ``func``, SS / FF
     - +19.1 / +3.2 ps
     - +19.1 / +3.2 ps
   * - hold, ``shift``, SS / FF
     - +19.1 / -0.035 ps
     - +19.1 / +1.33 ps
   * - output hold, ``shift``, FF
     - not recorded
     - +0.126 ps (``ahb_hrdata[24]``)
   * - clock slew at TT
     - 65.7 ps, 13 pins over 60
     - 46.7 ps, none over
   * - port-register skew, ``core_clk`` at SS
     - 20.5 ps
     - passes
   * - power at TT on the workload
     - 62.4 mW
     - 62.4 mW

``make signoff`` at 71c42ad, with the rows removed and every stage current,
gave SIGNOFF PASS with 28 checks passing (not applicable: frozen, antenna,
rebuilt, levels, faults, record). ``signoff run signoff/bte.toml --release``
at the same commit, beside it, gave SIGNOFF PASS with 29 checks passing,
``record`` among them. A second ``make signoff`` at the release commit
1e027fb, on the same build with every stage current, gave SIGNOFF PASS
with 28 checks passing and the same figures. Static IR drop was the same as on route-5:

::

  drop/VDD pass 1.241 % (at most 2.5), 8.69 mV at clkbuf_leaf_19_core_clock_tap_9 (271.458, 73.17)
  drop/VSS pass 1.4227 % (at most 2.5), 9.96 mV at g_slice[4].leaf_last$_DFF_P_ (299.511, 85.86)
  total pass 62.39 mW on the run case=workload, mode func, corner TT

The project's own checks on the final database, on wires extracted from
it, gave route-5's figures to the tenth of a ps: ``core_clk`` insertion
325.7 ps at SS and 230.3 ps at FF, mean flop arrival 305.2 and 212.5 ps,
flop skew outside the plan 38.8 and 30.2 ps, the worst skew-plan pin
13.4 ps off at SS and 14.9 ps at FF, hold buffers 2.12% of the cell area
(5,477), SLVT 24.4% of the cells. The floorplan and scan check, the
four-state simulation and the scan shift simulation (16 chains, 0 of 2,489
reset-cleared flops off on leaving ``shift``) pass.

The thinnest margins are hold, all within the 10 ps hold uncertainty that
the constraints already add: +0.126 ps on an AHB output in ``shift`` at FF,
+1.33 ps in ``shift`` and +3.2 ps in ``func`` at FF. The worst paths of
each mode and corner are in ``route-6-paths.txt``. The worst macro input,
from the flow's OpenSTA on the same database, has +342.8 ps of setup at SS
and +24.3 ps of hold at FF.

Repeat from an empty build folder
---------------------------------

Beside the sign-off runs, a clean clone of the same stage inputs was built
from an empty folder at eight threads, on seven and later three cores, starting from commit 356a2a4, whose stage
inputs up to global routing are those of 71c42ad.
Every database it wrote matches route-5's byte for byte:

::

  2_1_floorplan     219fdd02cba7  same
  2_3_scan          579716769be5  same
  3_1_global_place  29cabe6a6b1a  same
  3_5_placed        c89335d77cb6  same
  4_1_clock_tree    a594b7f54c38  same
  4_3_shift_hold    b062a8a510fa  same
  5_1_global_route  b5795f190938  same
  5_2_detail_route  680782b13feb  same

(the first 12 hex digits of each database's MD5). Its first detailed
routing was stopped by the kernel's out-of-memory killer at 90% (18 GB),
while both sign-off runs and the hand-off build ran beside it, and was run
again alone from its input. The ECO stages were not repeated.

The figures above therefore rest on route-5's build of the early stages,
whose inputs equal these by content. No single run has gone from an empty
folder to sign-off on 71c42ad.

Not checked
-----------

The ECO stage does not extract again after its move, so the move is judged
only by the final stage's clock check and by sign-off. The clock pins of
the macro feeds' clock gates read 50 to 110 ps at TT on route-5's final
database, and no check here holds them to 60 ps (design review, Z4).
