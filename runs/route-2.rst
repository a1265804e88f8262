route-2: the frozen RTL on the hand trunk
=========================================

Route-2 takes the frozen RTL (commit ac08760) through ``make`` in a build of
its own at six threads: synthesis (128,059 cells, 18,800 µm², the loop
filter's side-by-side saturation adding about 2,100 cells), the floorplan of
the frozen outline (436.320 by 89.370 µm), plain global placement, scan
chains, and detailed placement, then the tree stage with the hand trunk
(``flow/clock_trunk.tcl``) and the skew plan, and the repair after it. Like
route-1 it has no timing repair at placement. Figures are at SS with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - route-1 (stock tree)
     - route-2 (trunk)
   * - ``core_clk`` insertion, SS and FF
     - 522 and 350 ps
     - 319 and 220 ps
   * - flop skew, SS and FF
     - 134 and 113 ps
     - 26 and 20 ps
   * - clock cells
     - 3,335, 576 µm²
     - 1,931, 417 µm², and 18 skew-plan buffers
   * - WNS and TNS after the tree, before repair
     - -392 ps, -408 ns
     - -416 ps, -365 ns
   * - hold WNS after the tree
     - -149 ps
     - -47 ps
   * - after repair: setup WNS, TNS
     - -330 ps, -304 ns
     - -182 ps, -185 ns
   * - hold buffers
     - 14,642 (5.6% of the area)
     - 4,149
   * - cell area after repair
     - 21,729 µm²
     - 20,955 µm²
   * - global route: overflow, WNS, TNS, hold WNS
     - 0, -355 ps, -410 ns, -9.7 ps
     - 0, -275 ps, -261 ns, +3.2 ps

The skew plan puts every macro clock pin within 5 ps of its -85 ps offset at
SS. At FF the pins lie between -67 and -47 ps against -50, so up to 17 ps off,
because the plan sizes its buffers at SS only.

With the skew gone, what is left is logic. The worst endpoints after repair
are the loop filter's steering word, the monopulse products and the
derotator stages, all within 5 ps of -180 ps:

.. code-block:: text

   u_loop_filter.word_azimuth[14]$_DFF_P_/D                          -182.1
   u_monopulse.product_high[0][22]$_DFF_P_/D                         -180.4
   g_slice[1].u_derotator.g_lane[1].derotated_i[16]$_DFF_P_/D        -179.9
   g_slice[2].u_derotator.g_lane[0].real_partial_first[15]$_DFF_P_/D -179.1

Repair after the tree met thousands of such endpoints at once and stopped at
-182 ps after 50 minutes. Place-3, which repaired at placement with ideal
clocks, reached -28 ps on the same logic. The timing repair at placement is
therefore back in the chain ahead of the tree (the tree stage now starts from
``3_5_placed``), so that the repair after the tree only has the tree's own
effect to close.

Global routing met no overflow (21% of the resources used) and read setup
at -275 ps with global-route parasitics, so the stage left timing repair out,
as it does for any miss over 100 ps. The slew and load repair freed
``scan_mode`` there. Route-2 was not detail-routed in this session.
