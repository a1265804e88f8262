ir-3: the bump offsets on release 1.1
=====================================

Run ir-2 measured the static IR drop with the bump arrays moved on route-6's
final database. Release 1.1 moved the drop at the stated alignment from
1.24% and 1.42% to 1.67% and 1.88% (route-10), so the same three cases were
run again on route-10's final database with ``make ir-offsets THREADS=4``
at commit 2f04752, whose stage inputs equal 17733db's. The method is ir-2's.
Each case took about 19 minutes at four threads beside route-11.

.. list-table::
   :header-rows: 1

   * - bump array moved by
     - feed points (VDD, VSS)
     - VDD worst
     - VSS worst
     - worst node
     - route-6 (ir-2), VDD and VSS
   * - none (route-10's sign-off)
     - 216, 200
     - 1.67% (11.7 mV)
     - 1.88% (13.2 mV)
     - ``clkbuf_0_core_clock_tap_4`` (121.4, 63.5) on both rails
     - 1.24%, 1.42%
   * - 0, +12.5 µm
     - 108, 200
     - 2.03% (14.2 mV)
     - 1.85% (13.0 mV)
     - ``clkbuf_0_core_clock_tap_4`` on both rails
     - 1.82%, 1.32%
   * - 0, -12.5 µm
     - 216, 100
     - 1.56% (10.9 mV)
     - 2.05% (14.4 mV)
     - ``clkbuf_0_core_clock_tap_4`` on both rails
     - 1.16%, 1.69%
   * - +25, +12.5 µm
     - 96, 208
     - 2.06% (14.4 mV)
     - 1.75% (12.2 mV)
     - VDD at ``g_slice[4].u_correlator.spill_data[42]`` (299.7, 85.6),
       VSS at ``clkbuf_0_core_clock_tap_4``
     - 1.90%, 1.37%

Every case passes the 2.5% limit on both rails, and the worst, 2.06% on
VDD, leaves 0.44 points where route-6 left 0.6. In all but one case the
worst node is the first buffer of the local tree at the trunk's tap 4, in
the configuration region, where route-6's worst nodes lay in slice 4. Why
that buffer draws the drop was not looked into, and no map was drawn.

Not checked
-----------

The same as ir-2: offsets in x only at half a pitch with y at +12.5 µm, and
no bump map with both rails on one array.
