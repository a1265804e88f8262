Ferberite-BTE integration
=========================

Ferberite-BTE is one flat ASAP7 block, ``bte_top``, in a 5:1 strip between
the beamformer (south) and the demodulator (north). It runs at 1.0 GHz on
``core_clk``, with an AHB-Lite slave on ``hclk`` and the steering port on
``steer_clk``, and it goes into the chip as a hard block with the views
listed under `Hand-off views`_. This document gives what the top level needs
to place, clock, test and power it. The ports are in the Ferberite-BTE
interface (Ports), and the reasons behind the figures are in the
Ferberite-BTE specification.

The design is not signed off. The only whole sign-off run is route-1's, and
its verdict is SIGNOFF FAIL. No run since has been detail-routed, so every
routed or extracted figure below is route-1's, and later figures are
placement estimates. Each figure names its run.


Outline and pins
----------------

The flow fixes the outline that the frozen netlist gives at 52% utilisation,
a die of 436.320 by 89.370 µm (38,994 µm²) with the core 1.08 µm inside it
(434.160 by 87.210 µm). The ten macros stand against the north core edge.
From west to east the strip holds the configuration region (21%, with the
AHB slave, the ephemeris unit, the ranker and their memories), the seven
slices (72%) and the pointing region (7%, with the monopulse unit, the loop
filter and the steering port), as in the specification (Floorplan and
clocking).

Route-1 was floorplanned before the outline was frozen, so its die is
435.456 by 88.830 µm (38,681 µm²). The pin counts and positions below are
taken from the LEF abstract of route-1's final database. The flow places the
pins inside the same windows on the frozen outline, so the counts and edges
hold, but the positions within each window may change.

=====  =====  ========================================  ====  ==============================  ===========================================
edge   layer  ports                                     pins  on route-1 (µm)                 window in the flow
=====  =====  ========================================  ====  ==============================  ===========================================
west   M4     ``hclk``, ``ahb_*``                       88    y 40.1 to 48.4, one at 86.8     whole edge
east   M4     ``steer_*``                               38    y 42.6 to 46.2                  whole edge
south  M5     ``core_clk``, ``core_rst_n``, ``beam_*``  79    x 223.1 to 230.6                middle of the slices, 25 µm either side
north  M5     ``demod_*``, ``scan_*``                   92    x 51.6 to 60.3                  from the ephemeris to the candidate state
=====  =====  ========================================  ====  ==============================  ===========================================

That makes 297 signal pins, kept 2 µm from the corners. On route-1 the one
west pin away from the rest is ``ahb_htrans[0]``, and ``core_clk`` is at
x 226.8 µm. The abstract blocks M1 to M7 over the whole block. On M8 it
blocks only the block's own supply straps, so the top level can route
between them, and M9 holds nothing but the ``VDD`` and ``VSS`` pins (see
`Power`_).


Clocks and resets
-----------------

=============  =====  ======  ======================  ==============================
clock          edge   period  relation                domain
=============  =====  ======  ======================  ==============================
``core_clk``   south  1.0 ns                          everything not listed below
``hclk``       west   4.0 ns  asynchronous            AHB slave, request handshake
``steer_clk``  east   3.2 ns  asynchronous to both    steering FIFO read side
``scan_clk``   north  10 ns   test only               every tree, through its mux
=============  =====  ======  ======================  ==============================

Both crossings (AHB requests into ``core_clk`` and steering words into
``steer_clk``) are closed inside the block, so the top level has no path
between the functional clocks to time.

``core_rst_n`` and ``steer_rst_n`` are asynchronous, and each is released
through a synchroniser in its own domain. ``ahb_hresetn`` is synchronous and
must be released on an ``hclk`` edge within the AHB input budget. Each reset
must be held for at least the length below, which covers the crossing clear
delays and the partner side seeing the reset (specification, Resets).

===============  =======  ============  ========  =============
reset            minimum  ``core_clk``  ``hclk``  ``steer_clk``
===============  =======  ============  ========  =============
``core_rst_n``   16 ns    16 cycles     4         5
``steer_rst_n``  12.8 ns  12 cycles     3         4
``ahb_hresetn``  12 ns    12 cycles     3         3
===============  =======  ============  ========  =============

Each domain can be reset alone while the others run:

* ``core_rst_n`` returns the engine to its reset state and ignores triples.
  The AHB slave answers ERROR from its second ``hclk`` edge after it sees
  the reset until the core is out of reset. Steering words already in the
  FIFO may leave for at most three ``steer_clk`` edges, and the rest are
  discarded. The memories keep their contents.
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

The functional constraints (``constraints/bte_func.sdc``) set each budget
against the mean arrival of that clock's registers, with the macros left
out and each register taken midway between its early and late arrival.
Before the tree the clocks are ideal and the mean is 0. The stand-alone SDC
of the hand-off resolves the mean on the final layout as a
``-reference_pin``, the clock pin of the register nearest the mean at every
corner. On route-1 the ``core_clk`` mean was 434.6 ps at SS and 279.5 ps at
FF (stock tree, extracted). For example, ``beam_valid`` must reach its pin
within 400 ps of the ``core_clk`` edge as it arrives at that mean.


Clock insertion and skew
------------------------

The top level should balance its ``core_clk`` against the block's mean
register arrival, since the port budgets count from it. The specification
(Floorplan and clocking) budgets 350 ps of insertion at SS, and the flops
outside the skew plan must lie within 80 ps of each other at both corners.

===================  ======================  =============  =============  ============
run and tree         kind of figure          insertion      mean arrival   flop skew
===================  ======================  =============  =============  ============
route-1, stock tree  routed and extracted    517 / 355 ps   434.6 / 279.5  145 / 124 ps
route-2, hand trunk  placement estimate      319 / 220 ps   not recorded   26 / 20 ps
final design                                 not measured   not measured   not measured
===================  ======================  =============  =============  ============

Each pair is SS / FF. The committed flow builds the hand trunk, so route-2's
figures are the best guide until a routed run exists, and with 26 ps of skew
its mean at SS lies between 293 and 319 ps. On route-1's stock tree
``hclk`` reached its flops in 122 ps at SS and 72 ps at FF, and
``steer_clk`` in 101 and 61 ps.

The Liberty models of the hand-off hold the clock path inside the block in
their arcs, so the top level must not add the insertion again as a latency
on the block's clock pins.

Skew plan
~~~~~~~~~

The macros need 50 ps of hold on every input, so their clock pins are
clocked early on purpose, 85 ps ahead of the mean flop arrival at SS and
50 ps at FF, each within 15 ps (specification, Skew plan). The planned pins
are ``clk`` of the ephemeris and pilot macros and ``wclk`` and ``rclk`` of
the eight register files. Every other ``core_clk`` register, the port
registers included, stays at the mean.

On route-1's stock tree the macro pins lay between 72 ps early and 22 ps
late at SS, so the plan was missed there. On route-2's trunk they were
within 5 ps at SS and up to 17 ps off at FF (placement estimate). The flow
now chooses the plan's buffers at both corners, which has not yet been
measured on a tree.

The block's clock networks are closed inside it. The top level must
therefore:

* treat the offsets listed in ``bte_skew_plan.csv`` as intended skew,
* keep the skew-plan buffers (``skew_buffer*``) on the macro clock nets and
  the scan-leg buffers (``scan_leg_buffer*``) on the test inputs of the
  ``hclk`` and ``steer_clk`` muxes,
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
0 to 13  ``scan_in``, ``scan_out`` 0 to 13  ``core_clk``   ``scan_clk``  978 or 979
14       ``scan_in``, ``scan_out`` 14       ``hclk``       ``scan_clk``  89
15       ``scan_in``, ``scan_out`` 15       ``steer_clk``  ``scan_clk``  56
=======  =================================  =============  ============  ==========

The lengths are the specification's (Scan chains), and route-1's scan check
found 13,850 scan flops on the 16 chains. Every link inverts, so a bit
leaves a chain with an odd number of flops inverted. The four flops of the
two reset synchronisers are not on any chain.

=========  =============  ===============================  =============================
mode       ``scan_mode``  ``scan_enable``                  clocks
=========  =============  ===============================  =============================
``func``   0              0                                the three functional clocks
``shift``  1              1 while shifting, 0 for capture  ``scan_clk`` on every tree
=========  =============  ===============================  =============================

In ``shift``, ``scan_enable`` also opens every clock gate, so all 16 chains
shift together. The ``shift`` constraints leave ``scan_enable`` free, so the
capture cycles are timed on ``scan_clk`` as well. ``scan_clk`` runs at
100 MHz (10 ns), and every other input and output has a budget of 4 ns from
its mean arrival. A full load of the longest chain takes 979 edges, or
9.79 µs. The reset synchronisers' clear is held off while ``scan_mode`` is
1, so the reset pins cannot disturb them in test. Hold in ``shift`` is
repaired in the flow by the scan-leg buffers and a hold stage
(specification, Shift mode). On a copy of route-3's database after the
tree's repair this gave +9.6 ps at FF (placement estimate).


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V, with its pins
on M9 straps 1.6 µm wide and 0.4 µm apart that run north to south over the
core. Route-1's abstract has 40 straps of each net, a pair every 10.8 µm.
The grid now in the flow has a pair every 5.4 µm (specification, Power), so
the next abstract will have about twice as many, and less M9 will be free
for the top level.

The grid was sized for a bump model that the chip has not yet confirmed.
Each rail's bumps lie on a 50 µm square grid with 16 µm pads, the VSS grid
offset by half a pitch in both directions, and the block's horizontal centre
line midway between a VDD row and a VSS row. The IR figures feed current in
on the M9 straps under each pad, every 4 µm. With one 50 µm array shared by
both rails the drop would be higher, so the figures hold only until the
chip's bump map is known and the drop has been measured again from it.

============================  ==========================================  ======================================
figure                        value                                       run, kind
============================  ==========================================  ======================================
power at TT on the workload   65 mW, of which macros 39.4 mW, clock       route-1 sign-off
                              12.2 mW and leakage 1.7 mW
current                       93 mA per rail, about 6 mA per bump         derived from route-1's power
static IR drop, old grid      5.12% on VDD, 4.41% on VSS                  route-1 sign-off, failed
static IR drop, current grid  1.81% (12.7 mV) on VDD, 1.94% (13.6 mV)     ir-1, OpenROAD's analysis, not a
                              on VSS                                      sign-off figure
============================  ==========================================  ======================================

The limit is 2.5% (17.5 mV) per rail. The macro power includes an estimated
1.5 mW each, and a slice's segment store draws 6.4 mA from 8.4 by 28 µm.
Run ir-1 rebuilt the current grid on route-1's routed database and analysed
it with route-1's power.

The power of the final design has not been measured, and the current grid
has been neither routed nor read by sign-off.


Hand-off views
--------------

``make handoff`` builds every view under ``build/handoff/`` from the final
database (``build/bte/6_1_final.odb``), reads each back with the tool that
takes it, and lists the files. A single view is built by ``make`` with its
path, for example ``make build/handoff/bte_top.lef``. ``make handoff-cases``
damages one view of each kind and requires its check to fail.

==============================================  ========================================  ===============================================
files                                           built by                                  read-back check
==============================================  ========================================  ===============================================
``bte_top.odb``, ``bte_top.gds``                copies of the final stage
``bte_top.lef``                                 ``flow/handoff/physical.tcl``             an edge pin per port, supplies on M9, M1 to M7
                                                                                          blocked
``bte_top.v``, ``bte_top_supplies.v``           ``flow/handoff/physical.tcl``             links, no cell input left open
``bte_top_slow.spef``, ``bte_top_fast.spef``    ``flow/handoff/physical.tcl`` (OpenRCX)   every driver annotated
``bte_func.sdc``, ``bte_shift.sdc``             ``flow/handoff/constraints.tcl``          every object matched against the netlist
``bte_top_slow.lib``, ``bte_top_fast.lib``      ``flow/handoff/timing_model.tcl``         port slacks within 10 ps of the full block's
``bte_skew_plan.csv``                           ``flow/handoff/skew_table.tcl``
==============================================  ========================================  ===============================================

The netlists leave out tap, fill and decap cells. Each mode's SDC and each
corner's model is built in a session of its own, and the skew-plan table
comes from ``scripts/check_clock.tcl`` run at each corner on the hand-off
SPEF. The kit has one set of extraction rules, so the fast SPEF is a copy
of the slow one. The timing models are nominal and the top level applies its own
derates. Each model carries one clock-to-output delay per port (the late
one), so a top-level hold check on the block's outputs with it is 7 to
33 ps optimistic. The skew-plan table is written even when the clock check
faults, and it gives each corner's verdict.

The views have been built only on route-1's routed database. There every
check passed (146,183 instances and 297 ports in the netlist, 11 port slacks
of each model within 10 ps) and every damaged copy failed its check. No
release has been made, since the design is not signed off.


Open items
----------

* **Sign-off.** Route-1 missed setup by 331 ps at SS, and the logic is still
  about 160 ps short at placement after repair (route-3). No run on the
  frozen RTL has been detail-routed, so the final pin positions, insertion,
  power and IR drop are not yet known.
* **Clock tree.** The hand trunk meets insertion and skew on placement
  estimates only (route-2), and the skew plan chosen at both corners has
  not been measured.
* **Port registers.** Route-1's sign-off found 81.5 ps of ``core_clk`` skew
  among the port registers against a limit of 50 ps (55 of 162 over), and
  the ``demod_`` and ``beam_`` port registers are not yet placed next to
  their pins.
* **Bump map.** The IR figures rest on the assumed bump model until the chip
  gives its own.
* **Hand-off views.** Built and checked on route-1 only, on its earlier
  outline. The SPEF damage case was last run before two small changes to
  its check.
