place-1 and place-2: first placements at LANES = 12
====================================================

Both runs start from the same floorplan, power grid and scan swap of the
``LANES`` = 12 netlist (commit 14675f4): a die of 438.9 by 89.6 µm sized by
``flow/floorplan.tcl`` from 17,464 µm² of cells after scan at 52%, seven
slices of 44.9 µm, ten macros against the north edge, 13,849 flops swapped to
SDFH and 12 clock gates.

.. code-block:: text

   Outline: 17464 um2 of cells after scan, die 438.912 by 89.640 um
   Regions: configuration from 1.08, 7 slices of 44.92306285714286 um from 92.79791999999999, pointing from 407.25936
   Scan: 13849 flops swapped, 13849 scan flops, 12 clock gates, 4 flops kept out of the chains

place-1 is ``make place`` as written, with timing-driven global placement at a
density of 0.62. Global placement alone took 47 minutes of wall time, almost
all of it in the resizer's rebuffering inside the timing-driven iterations.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 19538.30 (+2.61%)
   worst slack max -1037.7
   tns max -8394.7

place-2 repeats global placement without the timing-driven mode (3.5 minutes),
then port buffers and ``repair_design`` (1,091 buffers in 165 nets, mostly on
``scan_enable``) and detailed placement. The floorplan and scan check passes on
it (utilisation 52.4% at the start and 53.0% after placement, 24.1% of cells
SLVT), and the README's first layout picture was drawn from it (since replaced by
route-1's ``doc/layout.png``).

.. code-block:: text

   u_ahb.u_sync_ahb_reset.stage_first$_DFF_P_/D                    962.5 2054.2 -1091.7 (VIOLATED)
   u_steer_port.u_sync_write_pointer.stage_first[1]$_DFF_P_/SE     941.9 1139.7  -197.8 (VIOLATED)
   u_loop_filter.word_azimuth[11]$_SDFF_PN1_/D                     931.4 1199.7  -268.2 (VIOLATED)
   u_monopulse.scaled_el_high[36]$_DFF_P_/D                        946.1 1177.4  -231.3 (VIOLATED)
   u_steer_port.lost_count[1]$_SDFF_PP0_/D                         935.3 1182.4  -247.1 (VIOLATED)

Diagnosis and fixes.

* The core-side synchroniser of the AHB reset sampled the ``ahb_hresetn`` pin,
  which carries the 2.0 ns input budget of an ``hclk`` input, against a
  1.0 ns crossing bound. The RTL now synchronises an ``hclk`` register that
  follows the pin (commit 23a7f98), and the specification says so.
* The crossing bound on the synchronisers' first stages also covered their
  scan-enable pins. It now names only the D pins (commit 22dd2ae).
* The loop filter adds the integrator, saturates it and adds the proportional
  term in one cycle (33 cell levels); the monopulse unit's scaling and the
  steering port's lost-word sum are of the same kind. These need RTL
  restructuring within the fixed pipeline edges of the specification (W+23 and
  W+25), for example forming the saturated and the open correction side by side
  and choosing between them, and were not changed in this session.
* ``repair_timing`` at both corners then took about 50 minutes. It cut the
  endpoint TNS from -134.6 ns to -3.1 ns and the failing endpoints from 1,808
  to 60, with 599 buffers and 5,428 resized cells (3,122 of them by a
  threshold swap), for 0.5% more area. Its worst slack stayed on the AHB reset
  crossing. The stage then stopped on a report option that this OpenSTA does
  not have, before writing its database, so the repaired ``core_clk`` WNS was
  not read. The report is fixed (commit 4636465).

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1091.692 |   -53757.0 |  -134642.2 |   1808 | u_ahb.u_sync_ahb_reset.stage_fir
    final |      72 |    5428 |      599 |      5 |   556 |    +0.5% | -1058.674 |   -14100.2 |    -3070.5 |     60 | u_ahb.u_sync_ahb_reset.stage_fir
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR STA-0562] report_worst_slack -corner is not a known keyword or flag.

Not checked: hold (clocks are ideal until the tree), global-routing overflow,
shift-mode timing beyond the constraint check, and timing of the RTL after
commit 23a7f98, which was not placed.

CI now places without the timing-driven mode, because it judges constraints,
legality and supplies. Timing-driven placement stays the default of
``make place``.
