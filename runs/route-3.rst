route-3: timing repair at placement ahead of the hand trunk
==========================================================

Route-3 starts from route-2's detailed placement (frozen RTL ac08760, the
same netlist and cells) and runs the chain as committed in c184b7a: setup
repair at placement with ideal clocks (``3_5_placed``), the hand trunk and
the skew plan, the repair after the tree and global routing, at eight
threads. Figures are at SS in ``func`` with placement or global-route
parasitics. It was not detail-routed, since setup was still 236 ps short.

.. list-table::
   :header-rows: 1

   * - stage
     - route-2
     - route-3
   * - placement, before repair: WNS, TNS
     - -379 ps, -296 ns
     - the same database
   * - placement, after setup repair
     - not run
     - -166 ps, -155 ns, 1,998 endpoints failing
   * - after the tree, before repair
     - -416 ps, -365 ns
     - -306 ps, -205 ns, hold -47 ps
   * - after repair
     - -182 ps, hold +7.1 ps
     - -193 ps, hold +7.2 ps, 4,154 hold buffers
   * - global route
     - -275 ps, hold +3.2 ps
     - -236 ps, hold +1.4 ps, no overflow

Repair at placement stopped at -166 ps, far from place-3's -28 ps on the
RTL before the freeze. The failing endpoints are spread over every unit
within 30 ps of each other (derotator stages, monopulse products, the loop
filter words, the combine's squares, the ranker's scores, the correlator's
spill words), which is what a logic map without slack looks like rather
than a few long paths. The worst accumulator path, for example, is a 20-bit
carry chain of 30 cells (1,082 ps of data delay). The speed script that the
flow gives ABC maps for area with its delay target doing nothing: a
synthesis at 750 ps gave the same netlist bit for bit. The fix therefore
belongs in synthesis and the RTL, not in the tree.

What the tree adds
------------------

The worst endpoints at placement and after the tree, before repair, on the
same cells (``3_5_placed`` and ``4_1_clock_tree``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack at placement
     - slack after the tree
     - launch / capture clock
   * - ``u_monopulse.product_high[0][22]``
     - -166.0
     - -192.2
     - 405.8 / 339.8
   * - ``u_loop_filter.word_azimuth[14]``
     - -163.3
     - -194.6
     - 346.4 capture
   * - ``g_slice[1]...derotated_i[16]``
     - -138.6
     - -159.2
     - 347.5 capture
   * - ``g_slice[2]...real_partial_first[15]``
     - -151.2
     - -191.4
     - 338.9 capture

For ``product_high[0][22]`` the 26 ps break down as follows. The launch flop
hangs on tap 10 and the capture flop on tap 9, so the common path ends at
``core_clock_trunk_2_2`` (238 ps late, 198 ps early). The launch clock then
passes the tap-10 clone of ``u_gate_pointing`` and three buffer levels of the
local tree, the capture clock the tap-9 clone and two levels: 66 ps of
launch-late skew with the 5% derate, of which clock reconvergence pessimism
removal gives back 40 ps on the common trunk. About 15 ps of the remaining
26 is the derate on the 310 ps of clock path below the common point, and
the rest is the extra level of the local tree. The capture flop's setup
time falls from 23.6 to 20.1 ps with the real clock slew, and the data path
is 4 ps longer (cells moved by the tree's legalisation). The other three
endpoints have the same terms, with 49 to 69 ps of skew before pessimism
removal.

So the tree costs 20 to 40 ps on top of the logic, mostly from local trees
of unequal depth under the cloned gates, and a further 30 ps is lost
between the repair after the tree and global routing.

Shift mode
----------

On route-3's database after the repair, ``shift`` misses hold by 439 ps at
FF (TNS -32 ns), between ``hclk`` launches and ``core_clk`` captures: the
AHB synchronisers' first stages take flags launched from the short tree.
The removal miss of the reset synchronisers in ``shift`` (-66 ps) is the
one that the clear held off in ``shift`` (commit 986cf67) removes.

The scan legs and the hold repair in ``shift`` (commit b65699c) were then
tried on a copy of route-3's ``4_2_clock_repair`` database, outside the
Makefile chain:

.. list-table::
   :header-rows: 1

   * - step
     - ``hclk`` leg
     - ``steer_clk`` leg
     - ``shift`` hold WNS, TNS at FF
   * - route-3 after repair
     - 464 ps short at SS, 337 at FF
     - 263 ps short at SS, 196 at FF
     - -439 ps, -32.0 ns
   * - scan legs balanced
     - 25 SLVT buffers: 9 ps over at SS, 34 ps short at FF
     - 17 buffers: 2 ps over at SS, 27 ps short at FF
     - -118 ps, -7.1 ns (of it -79 ps removal at the frozen RTL's
       synchronisers)
   * - hold repair in ``shift``
     - 
     - 
     - +9.6 ps, 0 (797 hold buffers, 290 endpoints)

The legs stop once SS is met, and their buffers speed up more at FF than
the ``core_clk`` tree does, so about 30 ps is left at FF for the hold repair
to take. ``func`` setup was not measured after these two steps.
