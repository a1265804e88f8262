Ferberite-BTE release 1.0
=========================

Release 1.0 is the block ``bte_top`` as signed off by run route-6: the
frozen RTL, the flow to GDS with its three ECO stages, and the views that
chip integration receives. The signed-off database was built by
``make signoff`` at commit 71c42ad, and the release commit that follows it
changes only the records and documents, so every stage input is the same
by content.

Sign-off
--------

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

Views
-----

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

Open items
----------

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
