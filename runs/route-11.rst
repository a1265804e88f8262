route-11: release 1.1 from an empty build folder
================================================

Route-11 is ``make signoff`` at commit 17733db on a clean clone with an
empty build folder, at eight threads, run beside route-10 and its
``--release`` run and views. It is the check that one command rebuilds the
release from committed files.

Its verdict is SIGNOFF PASS with 27 checks passing. The lock check found
no locked copy beside the clone and was not applicable there, and it passes
in the working checkout (route-10). Every project check on the final
database passed, with the same figures as route-10's.

Every database that route-11 wrote equals route-10's byte for byte, from
the floorplan to the final database with its DEF and netlist, and the
figures that its sign-off recorded in ``runs/signoff.csv`` are route-10's
(only the bench's simulation time differs). The GDS files have the same
size and differ in 1,140 bytes, the first of them in the library's date
record. The ECO took the same path as route-10's: the incremental routing
stopped with DRT-1231 on the same pin, and the whole block was routed
again to no violation.

Stage times
-----------

Minutes at eight threads, at a lower priority than route-10 and its
``--release`` run, views and IR offsets, which ran beside it:

::

  synthesis                  4
  floorplan, grid, scan      1
  3_1_global_place          26
  3_2 to 3_5                 4.5
  4_1_clock_tree             5
  4_2_clock_repair           5.5
  4_3_shift_hold             2.5   (with its func session)
  5_1_global_route           7.5
  5_2_detail_route          44.5
  5_3_eco                   64.5   (extraction 1, shift 2.5, func incremental 19.5 to the
                                    router's stop, func again with the whole routing 41.5)
  5_5_eco_clock              3.5
  5_6_eco_vt                 6     (with its func timing)
  6_1_final and GDS          3
  own checks and sign-off   34     (side by side; the sign-off run 32)
  total                    208     (3 hours 28 minutes)

``make signoff`` from an empty folder thus ends within five hours at eight
threads. The ECO's failed incremental routing costs about 20 minutes of it.
