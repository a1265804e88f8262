Ferberite-BTE releases
======================

Release 1.1
-----------

Release 1.1 is the block ``bte_top`` as signed off by run route-10: the RTL
with the ageing and steering reset mends, the release 1.1 clock plan, the
flow to GDS with its one-round ECO, and the views that chip integration
receives. The signed-off database was built by ``make signoff`` at commit
17733db, and the release commit 84a523d that follows it changes only the
records and documents, so every stage input is the same by content. Release 1.0
stays buildable by ``make signoff`` at its release commit 1e027fb.

What changed against release 1.0:

* A measurement whose 16-bit age had wrapped after more than 32,768
  frame-time units without a pass was ranked as fresh. Each frame now
  counts the steps of ``timestamp[47:23]``, a measurement whose count
  reaches four is too old, and a pass ages its rows against the frame time
  at the port (specification, Ranker).
* The steering reset synchroniser's output reached the D and enable pins of
  the steering port registers through logic. Reads stop on the registered
  reset, the held words are counted later, the steer clear delay is 3
  cycles and the minimum ``steer_rst_n`` is 16 ns, where it was 12.8 ns
  (specification, Resets).
* The clock is built right at the tree stage. The short trees' test clocks
  come from ``core_clk`` trunk taps, leaf drivers stand in their flops'
  box, macro clock drivers stand at their pins, and every clock sink is
  held to 60 ps of slew at TT. The ``scan_clk`` spread across the three
  trees is held to 80 ps (specification, Floorplan and clocking and Shift
  mode).
* The ECO is one round, and on route-10 it added three hold buffers. The
  leaf-driver move and the threshold swaps changed nothing.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ====================================
run                                            verdict
=============================================  ====================================
``make signoff`` at 17733db (route-10)         SIGNOFF PASS, 28 checks
``signoff run --release`` at 299c393           SIGNOFF PASS, 29 checks
``make signoff`` at 17733db (route-11)         SIGNOFF PASS, 27 checks
                                               (empty build folder)
=============================================  ====================================

Route-10 reused the stages up to detailed routing that route-9 had built
from an empty folder at 4acf44b, whose inputs equal 17733db's by content.
The ``--release`` run, at the commit that recorded route-10's figures, read
route-10's final database and compared its figures with that record.
Route-11 then ran ``make signoff`` at 17733db on a clean clone with an
empty build folder, in 3 hours 28 minutes at eight threads. Every database
it wrote equals route-10's byte for byte, and its GDS differs only in 1,140
bytes from the first of them in the library's date record, so one command
rebuilds the released database. Its lock check had no locked copy beside
the clone and was not applicable.

The figures for the top level, against release 1.0's:

================================  ======================  ======================
figure                            release 1.1 (route-10)  release 1.0 (route-7)
================================  ======================  ======================
setup in ``func`` at SS           +22.5 ps                +9.6 ps
hold in ``func`` at FF            +2.7 ps                 +3.2 ps
hold in ``shift`` at FF           +2.7 ps                 +1.33 ps
AHB output hold in ``shift``, FF  +50.7 ps                +0.13 ps
``core_clk`` insertion, SS / FF   321.4 / 233.2 ps        325.7 / 230.3 ps
skew plan, worst pin, SS / FF     11.3 / 11.2 ps          13.4 / 14.9 ps
clock slew at TT, worst sink      44.4 ps (a gate pin)    109.7 ps (a gate pin)
``scan_clk`` spread               44.5 ps                 104.3 ps
power on the workload at TT       62.8 mW                 62.4 mW
static IR drop, VDD / VSS         1.67% / 1.88%           1.24% / 1.42%
cells (sign-off ``size``)         144,743                 not recorded
cell area at the end              19,091 µm²              18,893 µm²
hold buffers                      4,167 (1.59%)           5,477 (2.12%)
================================  ======================  ======================

Release 1.0's clock slew at gate pins and its ``scan_clk`` spread were
measured later on route-7's final database by the clock check that release
1.1 added. Hold at FF lies within the 10 ps of hold uncertainty that the
block's constraints add in both modes.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

Every view is built under ``build/handoff/`` by ``make handoff`` from the
final database, and none is committed. ``make handoff`` reads each view
back with the tool that takes it, and ``make handoff-cases`` damages one
view of each kind and requires its check to fail. On route-10's final
database both passed.

=============================================  ==========================================================
view                                           read-back on route-10
=============================================  ==========================================================
``bte_top.odb``, ``bte_top.gds``               copies of the final stage
``bte_top.lef``                                every port with an edge pin, supplies on M9, M1 to M7
                                               blocked
``bte_top.v``, ``bte_top_supplies.v``          156,960 instances, 297 and 299 ports, no input left open
``bte_top_slow.spef``, ``bte_top_fast.spef``   every driver annotated
``bte_func.sdc``, ``bte_shift.sdc``            every object matched against the netlist
``bte_top_slow.lib``, ``bte_top_fast.lib``     11 port slacks within 10 ps of the full block's
``bte_skew_plan.csv``                          clock check passes at SS and FF
=============================================  ==========================================================

The Ferberite-BTE integration notes give the outline, pins, clocks, port
budgets, test mode and power of release 1.1, and how each view is made.

To rebuild the release from a clean checkout of the release commit:

::

  ln -s /path/to/a/scratch/folder build   # optional, to keep builds out of the checkout
  make signoff                            # synthesis to GDS, own checks, sign-off (about 3.5 hours)
  make handoff handoff-cases              # the views and their read-backs

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* **Start utilisation.** 55.7% at the start, past the floorplan target of
  52% within 3 points, waived up to 56.0% because the outline is fixed.
* **ECO routing.** The ECO's incremental routing stops with DRT-1231 on
  untouched scan-enable pins, for a cause not found, and the round then
  routes the whole block again.
* **Thin hold margins.** +2.7 ps at FF in both modes. Hold inside the block
  was not checked in flat timing with the chip.
* **Ageing and steering reset.** No bench run steps the timestamp
  backwards, and the steering reset race that the 16 ns minimum prevents
  is shown by edge counting only (design review, V3 and V7).
* **Review items** X1, W6 and W8 stand as the design review lists them.
* **Size.** 144,743 cells by sign-off's count against its 150,000, far from
  the plan's 50,000 placed instances.
* **Mutants.** 27 of 30 caught, and the three survivors cannot change an
  output in functional mode.
* **Bump map.** The IR figures rest on the specification's assumed bump
  model until the chip gives its own. With the arrays moved by a quarter
  pitch the drop reads at most 2.06% (run ir-3).

Release 1.0
-----------

Release 1.0 is the block ``bte_top`` as signed off by run route-6: the
frozen RTL, the flow to GDS with its three ECO stages, and the views that
chip integration receives. The signed-off database was built by
``make signoff`` at commit 71c42ad, and the release commit that follows it
changes only the records and documents, so every stage input is the same
by content.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

======================================  ====================================
run                                     verdict
======================================  ====================================
``make signoff`` at 71c42ad (route-6)   SIGNOFF PASS, 28 checks
``signoff run --release`` at 71c42ad    SIGNOFF PASS, 29 checks
``make signoff`` at 863d44a (route-7)   SIGNOFF PASS, 27 checks
                                        (empty build folder)
======================================  ====================================

Route-6 reused stages that route-5 had built from an empty folder. Route-7
then ran ``make signoff`` at 863d44a, whose stage inputs equal the
release's by content, on a clean clone with an empty build folder, and
every database it wrote equals route-6's byte for byte (the GDS and SPEF
apart from their dates), so one command rebuilds the released database.

The sign-off figures are those of the README's targets table. The margins
that the top level should know are all hold at FF, and each lies within the
10 ps of hold uncertainty that the block's constraints already add:

=========================================  ============
path                                       slack
=========================================  ============
AHB output hold in ``shift`` at FF         +0.13 ps
hold in ``shift`` at FF                    +1.33 ps
hold in ``func`` at FF                     +3.2 ps
setup in ``func`` at SS                    +9.6 ps
=========================================  ============

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

Every view is built under ``build/handoff/`` by ``make handoff`` from the
final database, and none is committed. ``make handoff`` also reads each
view back with the tool that takes it, and ``make handoff-cases`` damages
one view of each kind and requires its check to fail. On route-6's final
database both passed.

=============================================  ==========================================================
view                                           read-back on route-6
=============================================  ==========================================================
``bte_top.odb``, ``bte_top.gds``               copies of the final stage
``bte_top.lef``                                every port with an edge pin, supplies on M9, M1 to M7
                                               blocked
``bte_top.v``, ``bte_top_supplies.v``          155,311 instances, 297 and 299 ports, no input left open
``bte_top_slow.spef``, ``bte_top_fast.spef``   every driver annotated
``bte_func.sdc``, ``bte_shift.sdc``            every object matched against the netlist
``bte_top_slow.lib``, ``bte_top_fast.lib``     11 port slacks within 10 ps of the full block's
``bte_skew_plan.csv``                          clock check passes at SS and FF
=============================================  ==========================================================

The Ferberite-BTE integration notes give the outline, pins, clocks, port
budgets, test mode and power, and how each view is made.

To rebuild the release from a clean checkout of the release commit:

::

  ln -s /path/to/a/scratch/folder build   # optional, to keep builds out of the checkout
  make signoff                            # synthesis to GDS, own checks, sign-off (several hours)
  make handoff handoff-cases              # the views and their read-backs

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* **Thin hold margins.** The margins above are met, but a top level with
  more skew at the block's pins than its constraints assume can eat them.
  Hold inside the block was not checked in flat timing with the chip.
* **Macro feed clock gates.** Their clock pins see 50 to 110 ps of slew at
  TT, within Liberty's limits. No check holds them to the 60 ps of the
  flip-flops (design review, Z4).
* **Review items** X1 to X5, Y1 to Y4 and Z1 to Z5 stand as the design
  review lists them.
* **Size.** 147,937 cells at synthesis against sign-off's 150,000, far from
  the plan's 50,000 placed instances.
* **Mutants.** 27 of 30 caught, and the three survivors cannot change an
  output in functional mode.
* **Bump map.** The IR figures rest on the specification's assumed bump
  model until the chip gives its own.
