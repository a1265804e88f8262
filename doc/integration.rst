Ferberite-BTE integration
=========================

Ferberite-BTE is one flat ASAP7 block, ``bte_top``, in a 5:1 strip between
the beamformer (south) and the demodulator (north). It runs at 1.0 GHz on
``core_clk``, with an AHB-Lite slave on ``hclk`` and the steering port on
``steer_clk``, and it goes into the chip as a hard block with the views
listed under `Hand-off views`_. Here we give what the top level needs to
place, clock, test and power it. The ports are in the Ferberite-BTE
interface (Ports), and the reasons behind the figures are in the
Ferberite-BTE specification.

The block is signed off as release 1.1 by run route-10, one
``make signoff`` at commit 17733db on a routed and extracted database,
whose verdict is SIGNOFF PASS with 28 checks passing. The views come from
``make handoff`` on the same final database. Every measured figure below
is route-10's, from its sign-off, from the project's checks on its final
database or from its views, unless the text names another run.


Outline and pins
----------------

The outline is the one that the frozen netlist gives at 52% utilisation, a
die of 436.320 by 89.370 µm (38,994 µm²) with the core 1.08 µm inside it
(434.160 by 87.210 µm). Route-10 was built on this outline, and its abstract
has the same size. The ten macros stand against the north core edge. From
west to east the strip holds the configuration region (21%, with the AHB
slave, the ephemeris unit, the ranker and their memories), the seven slices
(72%) and the pointing region (7%, with the monopulse unit, the loop filter
and the steering port), as in the specification (Floorplan and clocking).

The flow places the pins of each edge inside a fixed window. The positions
below are pin centres in route-10's ``bte_top.lef``, with x counted from the
west edge and y from the south edge.

=====  =====  ========================================  ====  ==============================  ===========================================
edge   layer  ports                                     pins  on route-10 (µm)                window in the flow
=====  =====  ========================================  ====  ==============================  ===========================================
west   M4     ``hclk``, ``ahb_*``                       88    y 40.5 to 48.8, one at 87.3     whole edge
east   M4     ``steer_*``                               38    y 42.9 to 46.5                  whole edge
south  M5     ``core_clk``, ``core_rst_n``, ``beam_*``  79    x 223.6 to 231.1                middle of the slices, 25 µm either side
north  M5     ``demod_*``, ``scan_*``                   92    x 51.8 to 60.5                  from the ephemeris to the candidate state
=====  =====  ========================================  ====  ==============================  ===========================================

That makes 297 signal pins. Within each group the pins are 0.096 µm apart,
and each is a 0.024 µm wide shape reaching 0.084 µm in from the edge. On
route-10 the one west pin away from the rest is ``ahb_htrans[0]``, and
``core_clk`` is at x 227.2 µm. The abstract blocks M1 to M7 over the whole
block. On M8 it blocks only the block's own supply straps, pairs 3.6 µm
tall every 10.8 µm, so the top level can route between them. M9 holds
nothing but the ``VDD`` and ``VSS`` pins (see `Power`_).


Clocks and resets
-----------------

=============  =====  ================  ======  ====================  ==============================
clock          edge   pin on route-10   period  relation              domain
=============  =====  ================  ======  ====================  ==============================
``core_clk``   south  x 227.2 µm        1.0 ns                        everything not listed below
``hclk``       west   y 40.7 µm         4.0 ns  asynchronous          AHB slave, request handshake
``steer_clk``  east   y 45.9 µm         3.2 ns  asynchronous to both  steering FIFO read side
``scan_clk``   north  x 56.3 µm         10 ns   test only             every tree, through its mux
=============  =====  ================  ======  ====================  ==============================

Both crossings (AHB requests into ``core_clk`` and steering words into
``steer_clk``) are closed inside the block, so the top level has no path
between the functional clocks to time.

``core_rst_n`` and ``steer_rst_n`` are asynchronous, and each is released
through a synchroniser in its own domain. They reach only the synchroniser
stages, which the block's constraints bound by a 1.0 ns ``set_max_delay``
from the pin with hold cut, so they carry no budget against a clock. Each
synchroniser output asserts with its pin, and it feeds only registers that
take it alone on D (the region registers and the partner domains'
synchronisers), so no path from a reset pin reaches logic ahead of a
functional D or enable pin. The flow's constraint check lists every path
from the two pins through the synchronisers' clear and fails on any other
endpoint.
``ahb_hresetn`` is synchronous and must be released on an ``hclk`` edge
within the AHB input budget. Each reset must be held for at least the length
below, both in time and in cycles of each clock, which covers the crossing
clear delays and the partner side seeing the reset (specification, Resets).
A clock slower than rated therefore lengthens the minimum.

===============  =======  ============  ========  =============
reset            minimum  ``core_clk``  ``hclk``  ``steer_clk``
===============  =======  ============  ========  =============
``core_rst_n``   16 ns    16 cycles     4         5
``steer_rst_n``  16 ns    16 cycles     4         5
``ahb_hresetn``  12 ns    12 cycles     3         none
===============  =======  ============  ========  =============

Each domain can be reset alone while the others run:

* ``core_rst_n`` returns the engine to its reset state and ignores triples.
  The AHB slave answers ERROR from its second ``hclk`` edge after it sees
  the reset until the core is out of reset, and a transfer waiting for the
  core ends with ERROR. Steering words already in the FIFO may leave for at
  most three ``steer_clk`` edges, and the rest are discarded. The memories
  keep their contents.
* ``steer_rst_n`` drives the steering outputs low and empties the FIFO. The
  engine runs on, and the words lost are counted in ``STEER_WORDS_LOST``.
* ``ahb_hresetn`` returns the slave to idle with ``ahb_hreadyout`` high. An
  access that the core side has already taken is finished whole, without an
  acknowledge.


Port budgets
------------

Every ``beam_`` and ``demod_`` input goes straight into a register, and every
output comes straight from one. A budget counts from the mean clock arrival
at the block's registers of that clock, not from the clock pin. An input
budget is how late the signal may arrive after that edge, and an output
budget is how much of the cycle the outside takes. Every minimum is 0.

=================================================  =============  =======  =======
ports                                              clock          input    output
=================================================  =============  =======  =======
``beam_*``                                         ``core_clk``   400 ps
``demod_*``                                        ``core_clk``   450 ps   450 ps
``steer_*``                                        ``steer_clk``           1.4 ns
``ahb_*``, ``ahb_hresetn`` included                ``hclk``       2.0 ns   1.8 ns
``scan_in[0:13]``, ``scan_out[0:13]`` in ``func``  ``core_clk``   400 ps   400 ps
``scan_in[14]``, ``scan_out[14]`` in ``func``      ``hclk``       1.6 ns   1.6 ns
``scan_in[15]``, ``scan_out[15]`` in ``func``      ``steer_clk``  1.28 ns  1.28 ns
=================================================  =============  =======  =======

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. The
block's own constraints add setup uncertainty of 30 ps on ``core_clk`` and
100 ps on the other two, 10 ps of hold uncertainty, and 5% OCV (10% on the
macros).

The functional constraints set each budget against the mean arrival of that
clock's registers, with the macros left out and each register taken midway
between its early and late arrival. Before the tree the clocks are ideal and
the mean is 0. The stand-alone ``bte_func.sdc`` of the hand-off resolves the
mean on the final layout as a ``-reference_pin``, the clock pin of the
register nearest the mean at every corner. On route-10 the reference pins and
the mean arrivals, counted from each clock pin, are:

=============  ===================================================================  ========  ========  ========
clock          reference pin in ``bte_func.sdc``                                    SS        TT        FF
=============  ===================================================================  ========  ========  ========
``core_clk``   ``u_ranker.best_score[20]$_SDFFE_PP0P_/CLK``                         303.1 ps  243.6 ps  213.0 ps
``hclk``       ``u_ahb.wdata_cross[7]$_DFFE_PP_/CLK``                               72.1 ps   54.5 ps   45.0 ps
``steer_clk``  ``u_steer_port.steer_azimuth[15]$_SDFFE_PP0P_/CLK``                  162.7 ps  117.5 ps  94.5 ps
=============  ===================================================================  ========  ========  ========

The means are those of route-10's sign-off (check ``clocks``), and for
``core_clk`` the hand-off's clock check gives the same 303.1 and 213.0 ps.
For example, at SS on route-10 the ``core_clk`` edge reaches the mean
303.1 ps after it enters the pin, so ``beam_valid`` must be at its pin
within 400 ps of that, about 703 ps after the edge at the ``core_clk`` pin.


Clock insertion and skew
------------------------

The top level should balance its ``core_clk`` against the block's mean
register arrival, since the port budgets count from it. The specification
(Floorplan and clocking) budgets 350 ps of insertion at SS, and the flops
outside the skew plan must lie within 80 ps of each other at both corners.
The figures below were measured on route-10 by the clock check of
``make handoff`` on the hand-off SPEF, from each clock pin to the rising edge
at each register, with the means from route-10's sign-off. The insertion and
skew of all three clocks equal those of the project's own clock check in
route-10's ``make signoff``.

=============  ======  ==============  ==============  ============
clock          flops   insertion       mean arrival    flop skew
=============  ======  ==============  ==============  ============
``core_clk``   13,863  321.4 / 233.2   303.1 / 213.0   44.5 / 42.8
``hclk``       89      73.9 / 46.5     72.1 / 45.0     2.9 / 2.7
``steer_clk``  58      164.7 / 96.4    162.7 / 94.5    5.4 / 5.2
=============  ======  ==============  ==============  ============

Each pair is SS / FF in ps, and the ``core_clk`` skew leaves out the planned
macro pins. The latest ``core_clk`` flop is ``u_nco.phase[1][20]`` at SS
and ``g_slice[0].u_segment_store.data[5]`` at FF. Route-10's sign-off put
every port register within 12.8 ps of its clock's mean for ``core_clk``
(162 registers, limit 50 ps), 1.7 ps for ``hclk`` (86) and 3.4 ps for
``steer_clk`` (37), at SS.

The Liberty models of the hand-off hold the clock path inside the block in
their arcs, so the top level must not add the insertion again as a latency
on the block's clock pins.

Skew plan
~~~~~~~~~

The macros need 50 ps of hold on every input, so their clock pins are
clocked early on purpose, 85 ps ahead of the mean flop arrival at SS and
50 ps at FF, each within 15 ps (specification, Skew plan). The planned pins
are ``clk`` of the ephemeris and pilot macros and ``wclk`` and ``rclk`` of
the eight register files (the segment store of each slice and the ranker's
memory). Every other ``core_clk`` register, the port registers included,
stays at the mean.

``bte_skew_plan.csv`` gives each planned pin with its offset measured on
route-10's hand-off SPEF. The offsets are in ps from the mean, and a negative
one is early.

=============================  ===========  =============  =============
macro                          pins         SS (plan -85)  FF (plan -50)
=============================  ===========  =============  =============
slice 0 segment store          rclk, wclk   -78.3, -77.9   -48.4, -47.9
slice 1 segment store          rclk, wclk   -77.5, -78.1   -46.0, -46.6
slice 2 segment store          rclk, wclk   -73.7, -73.8   -42.1, -42.3
slice 3 segment store          rclk, wclk   -87.5, -87.2   -56.0, -55.7
slice 4 segment store          rclk, wclk   -86.5, -87.4   -60.3, -61.2
slice 5 segment store          rclk, wclk   -85.8, -85.3   -59.4, -59.0
slice 6 segment store          rclk, wclk   -89.3, -84.7   -57.5, -56.2
ranker memory                  rclk, wclk   -80.6, -77.5   -50.3, -47.2
ephemeris memory               clk          -83.7          -50.5
pilot memory                   clk          -75.8          -50.7
=============================  ===========  =============  =============

Every pin lies within 15 ps of its offset, and the clock check passed at
both corners. The worst are slice 2's ``rclk`` at SS, 11.3 ps late, and
slice 4's ``wclk`` at FF, 11.2 ps early.

The block's clock networks are closed inside it. The top level must
therefore:

* treat the offsets listed in ``bte_skew_plan.csv`` as intended skew,
* keep the skew-plan buffers (``skew_buffer*``) on the macro clock nets and
  the scan-leg buffers (``scan_leg_buffer*``) on the test inputs of the
  clock muxes,
* run no clock-tree synthesis, buffering or hold repair inside the block,
  and drive each clock pin as a single sink.


Test mode
---------

Every flop without an asynchronous clear is a scan flop on one of 16
chains. A chain stays in one functional clock domain, so it needs no lockup
latch, and every scan port is on the north edge.

=======  =================================  =============  ============  ==========
chains   ports                              clock, func    clock, shift  flops
=======  =================================  =============  ============  ==========
0 to 13  ``scan_in``, ``scan_out`` 0 to 13  ``core_clk``   ``scan_clk``  990 or 991
14       ``scan_in``, ``scan_out`` 14       ``hclk``       ``scan_clk``  89
15       ``scan_in``, ``scan_out`` 15       ``steer_clk``  ``scan_clk``  56
=======  =================================  =============  ============  ==========

The lengths are those that route-10's floorplan and scan check found on the
final database, with all 14,006 scan flops on the 16 chains. Every link
inverts, so a bit leaves a chain with an odd number of flops inverted. The
four flops of the two reset synchronisers are not on any chain.

=========  =============  ===============================  =============================
mode       ``scan_mode``  ``scan_enable``                  clocks
=========  =============  ===============================  =============================
``func``   0              0                                the three functional clocks
``shift``  1              1 while shifting, 0 for capture  ``scan_clk`` on every tree
=========  =============  ===============================  =============================

In ``shift``, ``scan_clk`` enters the ``core_clk`` tree through its mux, and
the ``hclk`` and ``steer_clk`` trees take it from the ``core_clk`` trunk tap
nearest their own mux (from release 1.1). ``scan_enable`` also opens every
clock gate, so all 16 chains shift together. The ``shift`` constraints leave ``scan_enable`` free, so the
capture cycles are timed on ``scan_clk`` as well. ``scan_clk`` runs at
100 MHz (10 ns), and every other input and output has a budget of 4 ns from
the mean arrival of ``scan_clk``. On route-10 that mean lies 469.4 ps after
the ``scan_clk`` pin at SS, 368.3 ps at TT and 313.2 ps at FF (sign-off),
with ``u_regs.power_threshold[31]$_SDFFE_PP0P_/CLK`` as the reference pin in
``bte_shift.sdc``. A full load of the longest chain takes 991 edges, or
9.91 µs.

The reset synchronisers' clear is held off while ``scan_mode`` is 1, so the
reset pins cannot disturb them in test, and a reset asserted and released
within ``shift`` has no effect. To leave ``shift``, each reset pin must be
low before ``scan_mode`` falls and stay low for its minimum length after the
fall, with the functional clocks running, and ``scan_mode`` must not change
on the same edge as a reset pin.

Hold in ``shift`` is repaired in the flow by the scan-leg buffers and a hold
stage (specification, Shift mode), and from release 1.1 each repair in
``shift`` is followed by timing of ``func`` at both corners. Route-10's
sign-off read +17.7 ps of hold in ``shift`` at SS and +2.7 ps at FF (see
`Open items`_). Route-10's scan shift simulation shifted all 16 chains
correctly, and on leaving ``shift`` with the resets applied none of the
2,500 flops that a reset clears was left off its reset value.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. In route-10's
abstract the pins are 80 M9 straps of each net, 1.6 µm wide and 0.4 µm
apart, that run north to south over the core with a pair every 5.4 µm, as
the grid in the specification (Power) gives.

The grid was sized for a bump model that the chip has not yet confirmed.
Each rail's bumps lie on a 50 µm square grid with 16 µm pads, the VSS grid
offset by half a pitch in both directions, and the block's horizontal centre
line midway between a VDD row and a VSS row. The IR figures feed current in
on the M9 straps under each pad, every 4 µm, which gave route-10's sign-off
216 feed points on VDD and 200 on VSS.

Run ir-3 (``make ir-offsets``) ran sign-off's IR check on route-10's final
database with both arrays moved together. Moved 12.5 µm up, which leaves
VDD one row of pads on the centre line, the arrays gave 2.03% on VDD and
1.85% on VSS. Moved 12.5 µm down they gave 1.56% and 2.05%, and moved
25 µm across and 12.5 µm up 2.06% and 1.75%. All three pass the 2.5%
limit, among them the two that feed one rail from a single row, and other
alignments were not run. With one 50 µm array shared by both rails the drop
would be higher, so the figures hold only until the chip's bump map is
known and the drop has been measured again from it.

=============================  ====================================================  ======================================
figure                         value                                                 run
=============================  ====================================================  ======================================
power at TT on the workload    62.8 mW, of which macros 39.4 mW, clock 10.1 mW       route-10 sign-off
                               and leakage 1.7 mW
current                        about 90 mA per rail                                  derived from route-10's power at 0.7 V
static IR drop on ``VDD``      1.67% (11.7 mV), worst at                             route-10 sign-off
                               ``clkbuf_0_core_clock_tap_4`` at (121.4, 63.5) µm
static IR drop on ``VSS``      1.88% (13.2 mV), worst at the same buffer at          route-10 sign-off
                               (121.4, 63.7) µm
=============================  ====================================================  ======================================

The limit is 2.5% (17.5 mV) per rail, and both rails pass it. The macro
power includes an estimated 1.5 mW each, since the macros have typical-only
views, and the activity comes from a simulation without cell delays, so
glitch power is left out. Both power and IR drop are therefore estimates.


Hand-off views
--------------

``make handoff`` builds every view under ``build/handoff/`` from the final
database (``build/bte/6_1_final.odb``), reads each back with the tool that
takes it, and lists the files. A single view is built by ``make`` with its
path, for example ``make build/handoff/bte_top.lef``. ``make handoff-cases``
damages one view of each kind and requires its check to fail.

On route-10, ``make handoff`` ran from the final database of 17733db, and
every view that has a read-back passed it:

.. list-table::
   :header-rows: 1

   * - files
     - built by
     - read-back on route-10
   * - ``bte_top.odb``, ``bte_top.gds``
     - copies of the final database and its GDS
     - not checked
   * - ``bte_top.lef``
     - ``flow/handoff/physical.tcl``
     - passes, with an edge pin for every port of ``bte_top.v`` (88 west
       and 38 east on M4, 79 south and 92 north on M5), supplies on M9 and
       M1 to M7 blocked
   * - ``bte_top.v``, ``bte_top_supplies.v``
     - ``flow/handoff/physical.tcl``
     - both link with 156,960 instances (297 ports, 299 with the supplies)
       and no cell input left open
   * - ``bte_top_slow.spef``, ``bte_top_fast.spef``
     - ``flow/handoff/physical.tcl`` (OpenRCX)
     - every driver annotated (one driver without loads has no parasitics)
   * - ``bte_func.sdc``, ``bte_shift.sdc``
     - ``flow/handoff/constraints.tcl``
     - every object matched against the netlist, with three clocks in
       ``func`` and one in ``shift``
   * - ``bte_top_slow.lib``, ``bte_top_fast.lib``
     - ``flow/handoff/timing_model.tcl``
     - the 11 port slacks compared are within 10 ps of the full block's,
       at worst 3.1 ps off at SS and 1.6 ps at FF
   * - ``bte_skew_plan.csv``
     - ``flow/handoff/skew_table.tcl``
     - the clock check passed at both corners

The netlists leave out tap, fill and decap cells. Each mode's SDC and each
corner's model is built in a session of its own, and the skew-plan table
comes from ``scripts/check_clock.tcl`` run at each corner on the hand-off
SPEF. The kit has one set of extraction rules, so the fast SPEF is a copy of
the slow one. The timing models are nominal and the top level applies its
own derates. Each model carries one clock-to-output delay per port (the late
one), so a top-level hold check on the block's outputs with it is
optimistic. On route-10's three compared outputs it was 12.4 to 26.5 ps
optimistic at SS and 6.4 to 14.8 ps at FF. The skew-plan table is written
even when the clock check faults. The table holds no verdict, and the line
that ``make handoff`` prints when it writes the table gives each corner's
verdict.

``make handoff-cases`` damaged one view of each kind on route-10, and every
damaged view failed its check.


Open items
----------

* **Hold margins.** On route-10 the block meets hold at FF with +2.7 ps
  in both ``func`` and ``shift``, inside the 10 ps of hold uncertainty that
  the block's constraints add. Its thinnest output hold is +45.2 ps
  (``ahb_hrdata[14]`` in ``func`` at FF). Hold across the block's edge has
  not been checked in flat timing with the chip.
* **Bump map.** The IR figures rest on the assumed bump model until the
  chip gives its own bump map. Moved by a quarter pitch in y, and by half
  a pitch in x as well, the model's arrays read at most 2.06% on route-10's
  final database (run ir-3), and other bump models have not been run.
