route-7: one make signoff from an empty build folder
====================================================

Route-7 is the run that the closure asked for: a clean clone of commit
863d44a, a build folder that held nothing, and ``make signoff`` at eight
threads (``THREADS=8``), pinned to eight of the machine's fifteen cores.
It ran synthesis, every flow stage to GDS with the four ECO stages, the
project's own checks on the final database and the whole
``signoff run signoff/bte.toml --record``.

Verdict
-------

``make signoff`` started at 15:00 and ended at 21:39 with exit 0:

::

  SIGNOFF PASS bte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  Clock check PASS at the slow corner
  Clock check PASS at the fast corner
  Floorplan: targets met
  Cells: limits met
  SCAN EXIT PASS
  SCAN SHIFT PASS

Route-6's run counted 28 checks: here the lock check found no locked copy
beside the clone and was not applicable. ``signoff run signoff/bte.toml
--only lock`` in the working checkout, with the same limits file, passes.
``runs/signoff.csv`` as the run rewrote it equals the committed one.

Stages
------

Each stage's database against route-6's (the first 12 hex digits of its
MD5; route-6's early stages come from route-5's build, which ran from an
empty folder too):

::

  stage               MD5 (12)      against route-6   minutes
  1_2_yosys.v         ded6dd525d49  same                7.3
  2_1_floorplan       219fdd02cba7  same                0.6
  2_2_grid            47beb33ddc9d  same                0.5
  2_3_scan            579716769be5  same                0.5
  3_1_global_place    29cabe6a6b1a  same               51.3
  3_2_scan_chains     aa7a261e68da  same                0.4
  3_3_repair_design   e66619d5bcae  same                2.6
  3_4_detail_place    3bf3a92bc4d3  same                1.7
  3_5_placed          c89335d77cb6  same                2.3
  4_1_clock_tree      a594b7f54c38  same               10.4
  4_2_clock_repair    ab7148ac19d4  same                8.3
  4_3_shift_hold      b062a8a510fa  same                4.9
  5_1_global_route    b5795f190938  same               11.5
  5_2_detail_route    680782b13feb  same               77.9
  5_3_eco             264ed88fc3d9  same               60.5
  5_4_eco_shift       5113dca8e6ab  same               45.5
  5_5_eco_clock       9c124288eeb8  same               36.2
  5_6_eco_vt          b769efec3c70  same                7.6
  6_1_final (odb)     9004ac43392a  same                0.8
  6_1_final (def)     39f5774403ab  same
  6_1_final (gds)     8e02d0ef897c  dates only          1.0
  6_1_final (spef)    619cd1b49907  date only           3.7

Every database is route-6's byte for byte, from the synthesised netlist to
the final one. The GDS differs only in the dates that each library and
structure record carries (22,402,582 records, equal once the dates of the
BGNLIB and BGNSTR records are set aside), and the SPEF only in its ``*DATE``
line. The flow took 5 h 35 min from the empty folder to the final SPEF,
most of it in timing-driven global placement, detailed routing and the
three ECO stages that reroute; the sign-off run followed.

Figures
-------

The sign-off figures equal route-6's: setup in ``func`` at SS +9.645 ps,
hold +3.193 ps in ``func`` and +0.126 ps in ``shift`` at FF, clock slew at
TT 46.722 ps, power 62.39 mW at TT on the workload, and:

::

  drop/VDD 1.241 % (at most 2.5), 8.69 mV at clkbuf_leaf_19_core_clock_tap_9 (271.458, 73.17)
  drop/VSS 1.4227 % (at most 2.5), 9.96 mV at g_slice[4].leaf_last$_DFF_P_ (299.511, 85.86)

The own checks on the final database read the same as on route-6:
``core_clk`` insertion 325.7 ps at SS and 230.3 ps at FF (mean 305.2 and
212.5 ps), flop skew outside the plan 38.8 and 30.2 ps, hold
buffers 5,477 cells, 2.12% of the standard-cell area; SLVT 24.39% of the
cells; 16 scan chains of 13,831 flops; 0 of 2,489 reset-cleared flops off
after leaving ``shift``. The worst paths of route-6 (``route-6-paths.txt``)
therefore stand for route-7 as well.

Beside the run
--------------

Run ir-2 (three IR checks with the bump arrays moved, on route-6's final
database) and a dry run of CI used the other seven cores during the flow
stages, and a trial of Verilator options for the scan exit simulation ran
beside synthesis. From detailed routing on, the run could use every core.
