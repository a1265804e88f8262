clock-1: the stock clock tree on the strip
=========================================

The first clock trees were built with OpenROAD's ``clock_tree_synthesis`` on
place-3's database (SLVT buffers ``BUFx4`` to ``BUFx12f``, a ``BUFx24`` root,
sink clustering, clock wires estimated as M5), then on the placement of
route-1. Figures are at SS with placement parasitics, from the stage log and
from ``scripts/check_clock.tcl``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``core_clk`` insertion
     - setup skew (tool)
     - WNS after the tree
   * - a
     - clustering 24 sinks, 40 µm, RVT clock mux
     - 713 ps
     - 411 ps
     - -257.5 ps
   * - b
     - automatic clustering, SLVT clock mux
     - 668 ps
     - 412 ps
     - -214.7 ps
   * - c
     - as b with 30 sinks, 60 µm, 60 µm between buffers
     - 651 ps
     - 436 ps
     - -234.1 ps
   * - route-1
     - as b, on route-1's own placement
     - 528 ps (522 ps measured, 350 ps at FF)
     - 362 ps; flop skew 134 ps at SS and 113 ps at FF
     - -1,077 ps before repair

Diagnosis. A trace from the clock port to the latest flops shows three causes.

* The builder balances the gated subtrees against the free ones with chains
  of ``BUFx24`` delay buffers (``delaybuf_*``, up to 12 in a row, about 280 ps)
  at the root of the free tree and ahead of several gates. The deepest gated
  path sets the latency of every flop.
* The gates sit where placement put them, some far from their sinks (the
  ephemeris gate 190 µm from the root, the combine gate's 1,129 sinks spread
  over 130 µm), so their subtrees reach 190 to 260 ps.
* The free tree's H-tree zig-zags along the strip (212, 178, 132, 104, 139,
  166, 210 µm in x for one flop at 210 µm) and its leaf slew reaches 209 ps.

The test clock mux alone cost 86 ps as RVT with the port driver's 93 ps slew.
It is SLVT now (trial b on), which saved about 40 ps. The rest needs the
planned trunk: a balanced tree of SLVT buffers along the strip to taps, each
clock gate at its tap and free leaves at the same depth. That is not built
yet, so route-1 goes on with trial b's tree, and the misses are listed in
``signoff/pending``.

After the tree the balancing still left free and gated flops of one slice
apart. The worst setup path after repair runs from a free flop of slice 2
(clock at 562 ps) to a gated derotator flop (413 ps), so about 150 ps of the
-330 ps comes from skew.

.. code-block:: text

   g_slice[2].leaf_cosine_digits[15]$_DFF_P_/CLK         561.8
   g_slice[2].u_derotator.g_lane[1].derotated_q[16]$_DFF_P_/CLK   412.6 (capture)
   -329.8   slack (VIOLATED)
