# Ferberite-BTE

Ferberite-BTE is the multi-beam tracking and handover engine of a LEO
user-terminal baseband chip. It takes one triple of beamformer samples
(Σ, ΔAz, ΔEl) per cycle for eight beams, despreads each satellite's pilot over
`LANES` delay lanes, derotates and sums eight segments per frame, closes a
monopulse PI loop per beam that steers the phased array, and ranks up to 32
candidate satellites to request handovers from the demodulator. It is one
flat ASAP7 block closed at 1.0 GHz on `core_clk` in a 5:1 strip, with an
AHB-Lite slave on `hclk` and the steering port on `steer_clk`.

![Routed layout of run route-1: macros grey, flip-flops blue, clock-tree cells red, hold buffers purple, other buffers green, other cells tan](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` from the final database
of run route-1 (RTL of commit e2140f6).

The design is specified in `doc/specification.rst` (behaviour, arithmetic,
pipeline, clocks and resets, scan chains, floorplan and clocking, skew plan,
power), `doc/interface.rst` (ports, registers, address map, and the
outcome wherever requests meet) and `doc/integration.rst` (outline, pins,
clocks, port budgets, test mode, power and hand-off views for the chip's
top level). The review findings and their tests are in
`doc/design_review.rst`, the verification plan in `doc/verification.rst`, and
the runs that decided something in `runs/`.

## Status

The design is **not signed off**. The only whole `signoff run
signoff/bte.toml` so far is run route-1's, whose verdict is **SIGNOFF FAIL**:
setup misses by 331 ps at SS, the stock clock tree misses its insertion and
skew limits, IR drop is 5.1%, and the comparison of the final netlist with
the RTL fails. Every miss is listed in `signoff/pending` with its figure.
No run since has been detail-routed, so the sign-off figures below are still
route-1's.

What the later runs settled, each in `runs/`:

* **Logic, not the tree, holds setup back** (route-3). With timing repair at
  placement ahead of the hand trunk, repair stops at -166 ps, spread over
  every unit, and global routing reads -236 ps. The tree adds 20 to 40 ps.
  The flow's ABC speed script maps adders as long chains: with ABC's area
  script the same RTL meets the cycle at placement in the frozen outline
  (+5.3 ps after repair, at 64% utilisation), but at 175,033 cells, over
  sign-off's size limit of 150,000 (synth-3).
* **Hold in `shift`** is answered in the flow (commit b65699c): `scan_clk` is
  delayed on the `hclk` and `steer_clk` mux legs to reach their flops with
  `core_clk`'s, and a stage repairs hold in `shift`. On route-3's tree this
  took `shift` hold from -439 to +9.6 ps at FF. The reset synchronisers'
  clear is held off in `shift` (commit 986cf67), which removes their
  removal check there.
* **IR drop**: the grid now has M6 and M7 straps over the macros and a finer
  M5, M8 and M9 mesh. OpenROAD's analysis of route-1's placement with the
  bump feed points reads 1.81% and 1.94% (ir-1), against 5.29% and 4.58%
  for the old grid measured alike. Sign-off has not yet read it.
* **Final netlist against the RTL**: synthesis now maps register arrays to
  flops before the memory passes, so that the flops keep their RTL names
  (commit 4e0eb3b).

A flat block has no hierarchy to time flat: sign-off times the one flat
layout, with the macros by their Liberty views.

**RTL freeze** is declared at commit ac08760 (the loop filter's side-by-side
saturation; bench, coverage and mutants pass on it). The outline that 52%
utilisation gives for the frozen netlist is a die of 436.320 by 89.370 µm
(38,994 µm²), with the core 1.08 µm inside it (434.160 by 87.210 µm). Later
RTL changes need a reason from a report, a review or a failing test. Run
route-1 was synthesised before the freeze, from commit e2140f6; its loop
filter is the earlier, logically equal form.

Figures come from the runs named. Function figures are from `signoff run`
(the whole run of route-1 unless said otherwise); layout figures are from
route-1's sign-off or from the project's own checks on its final database.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| triples per cycle (`FIGURE triples_per_cycle`) | at least 1.0 | 1.0 | route-1 sign-off, bench `workload` | met |
| pointing update interval (`FIGURE update_interval_cycles`) | at most 1,024 cycles | 1,024 | route-1 sign-off, bench `workload` | met |
| pointing latency (`FIGURE pointing_latency_ns`) | at most 40 ns | 36.5 ns (33.4 to 36.5 over the `steer_clk` phase) | route-1 sign-off, bench `workload` and `phases_*` | met |
| bench, gate simulation, coverage, mutants | pass | all pass: 12 runs, 24 gate runs, 97.9% of lines and 96.1% of branches, 27 of 30 and 19 of 20 mutants | route-1 sign-off | met |
| equivalence, structure, crossings, LVS, DRC | pass | pass | route-1 sign-off | met |
| final netlist against the RTL (`rtl`) | pass | 2,476 of 13,630 registers unpaired or differing, 2 macro inputs on route-1; every item passes on the placed database of the current RTL | route-1 sign-off; `--only rtl` on a 4e0eb3b build | **missed** on route-1, not yet judged routed |
| cells | about 50,000 placed instances (plan estimate); at most 150,000 at synthesis (sign-off `size`) | 125,922 at synthesis, 145,712 placed standard cells | route-1 | plan estimate **missed**, sign-off size met |
| utilisation at the start | 52% | 52% by construction of the outline | route-1 | met |
| die area (sign-off goal `die_area_um2`) | at most 38,994 µm² | 38,681 µm² (435.456 by 88.830 µm); the flow now fixes the frozen 436.320 by 89.370 µm (38,994 µm²) | route-1; `flow/floorplan.tcl` | met on route-1 |
| setup at SS, `func` | no negative slack | -331 ps, TNS -338 ns, 2,852 of 28,510 endpoints; -236 ps at global route with the trunk | route-1 sign-off; route-3 | **missed** |
| hold, all modes and corners | no negative slack | `func` -2.3 ps (SS), -8.9 ps (FF); `shift` -365 ps (SS); on route-3's tree `func` +1.4 ps at global route, `shift` +9.6 ps at FF after the scan legs and the `shift` repair | route-1 sign-off; route-3 | **missed** on route-1 |
| `core_clk` insertion delay | at most 350 ps | 517 ps at SS, 355 ps at FF (stock tree); 319 and 220 ps with the trunk, placement estimate | route-1 own check; route-2 tree | **missed** on route-1 |
| flop skew outside the skew plan | at most 80 ps | 145 ps at SS, 124 ps at FF (stock tree); 26 and 20 ps with the trunk | route-1 own check; route-2 tree | **missed** on route-1 |
| skew plan (macro clocks 85 ps early at SS, 50 at FF) | each pin within 15 ps | 72 ps early to 22 ps late (stock tree); within 5 ps at SS and up to 17 ps off at FF with the trunk | route-1 own check; route-2 tree | **missed** |
| hold buffers | at most 8% of cell area | 5.62% (14,642 buffers) | route-1 own check | met |
| SLVT share | at most 35% of cells | 18.1% | route-1 own check | met |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, mesh on M8 and M9 | route-1 sign-off `routing`, floorplan check | met |
| slew, load and fanout | Liberty's and the SDC's limits | 72 pins over 320 ps at SS, 14 of them on the clock-mux selects | route-1 sign-off `electrical` | **missed** |
| static IR drop | at most 2.5% per rail | 5.12% VDD, 4.41% VSS, worst at the segment store of slice 0; 1.81% and 1.94% with the new grid in OpenROAD's analysis | route-1 sign-off `ir`; ir-1 | **missed** on route-1 |
| constraints and taps before routing | `signoff run --early` passes | SIGNOFF PARTIAL, every check run passes | CI | met |

## Open items

* **Setup (logic).** The committed mapping (ABC's speed script) leaves
  every unit about 160 ps short after repair at placement (route-3). ABC's
  area script closes it at placement but exceeds sign-off's size limit
  (synth-3). Neither ORFS script passes the delay target to ABC, so the next
  step is a mapping script of the project's own that recovers area up to the
  target, judged at placement, with RTL stages rebalanced only where that
  leaves a unit short. The `demod_` and `beam_` port registers are not yet
  pinned next to their pins by the floorplan (route-1's worst path was
  `demod_timestamp`).
* **Clock tree.** The hand trunk meets insertion (319 ps) and skew (26 ps)
  at SS on placement estimates and adds 20 to 40 ps to the worst paths,
  mostly through local trees of unequal depth under the cloned gates
  (route-3). It has not been detail-routed. The skew plan now chooses its
  buffers at both corners; on route-3's tree, chosen at SS, the macro pins
  were within 5 ps at SS and 14 to 17 ps early at FF.
* **Hold in `shift`.** Answered in the flow on route-3's tree (scan legs and
  a `shift` hold stage), not yet in a routed run. The scan legs leave about
  30 ps at FF for the repair, which took 797 hold buffers.
* **IR drop.** The new grid reads under 2% in OpenROAD's analysis (ir-1);
  it has not been routed, and sign-off's `ir` check has not read it.
* **ECO stage.** `flow/eco.tcl` (stage `5_3_eco`, between detailed routing
  and fill) repairs slew, setup and hold on OpenRCX-extracted wires and
  routes the changed nets again. On route-1's routed database its
  extraction read -325 ps and -8.9 ps at FF, against sign-off's -331 and
  -8.9 ps. It has not yet completed a run to its end.
* **Slew.** The clock-mux selects were left unbuffered because `scan_mode`
  is a constant under the functional constraints. The repair after the tree
  and at global route now frees it and keeps a margin (commit a4e89c7, after
  route-1).
* **Final netlist against the RTL.** With the array mapping of 4e0eb3b,
  sign-off's `rtl` check passes every item on the placed database of the
  current RTL (`signoff run --only rtl -D stage=3_4_detail_place`, a build of
  commit 986cf67 with that mapping): 660 of 43,237 compare points, in the
  derotators' Booth stages, rest on random cycles rather than a proof. The
  routed database has not been judged, since no run since has been routed.
* **Size.** 125,922 cells at synthesis against the planned 50,000 placed
  instances. The derotators are half of it: four real 16 by 12 products per
  lane and segment at one segment a cycle. Sign-off's size limit (1.5 times
  the locked 100,000) is met.
* **Mutant survivors** (`LANES` = 12 draw): 27 of the 30 mutants over all
  modules and all 20 in control logic are caught. The three survivors are the
  reset value of a segment store's read-valid flag, `scan_mode` stuck at 0 at
  the steering clock mux's select, and the ephemeris macro's enable stuck at
  1, and none of them can change an output in functional mode. The flag's one
  extra valid cycle after reset only loads derotator sums that the next
  segment 7 replaces before the combine takes any, the select is 0 whenever
  the engine runs, and an enable left on only repeats the macro's last access
  (a read that nothing takes, or the same word written to the same row). The
  request buffer's probe bit is caught by the `bursts` run, which lands a
  `CONTROL` write within the wait of a buffered ephemeris request.
* **Four-state simulation.** Icarus resolves an unknown condition to a known
  branch, so a missing reset behind a condition can go unseen (removing
  `steer_valid`'s reset is not caught). A pass there does not cover
  gate-level power-up.
* **Hand-off views.** `make handoff` builds them from the final database and
  reads each back; it has run only on route-1's routed database, where every
  view passed and every damaged copy (`make handoff-cases`) failed. The kit
  has one set of extraction rules, so the SS and FF SPEF share one RC. The
  Liberty model carries one clock-to-output delay per port (the late one), so
  a top-level hold check on the block's outputs with it is 7 to 33 ps
  optimistic. The SPEF damage case was last run before two small changes to
  its check. No release has been made, since the design is not signed off.
* **CI time.** `.ci/run` took 30 minutes in a dry run on a clean clone of
  commit 3477e9b (CI=true, empty HOME), against an aim of 20, most of it
  synthesis and the flow through detailed placement. The own checks' bad
  inputs (`make check-cases`, `make scan-cases`) are not in CI; each was run
  once and failed as it should.

## Building and testing

Tools the project needs, all as installed on the `chip` machine: `signoff`
(the project's sign-off command; only its SIGNOFF PASS signs the design off),
OpenROAD-flow-scripts in `$FLOW_HOME` with Yosys and OpenROAD, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, and ImageMagick's `convert`
for the layout picture.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model tests, the four-state simulation, synthesis, the flow through detailed placement with its constraint, macro and supply checks, the floorplan and scan check, the cell check, the scan shift simulation, and `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks on the final database (four-state simulation, cells, clock at both corners, floorplan and scan, scan shift), then the whole `signoff run signoff/bte.toml` |
| `make bench` | `signoff run signoff/bte.toml --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `gds` | the implementation stages, each writing a database under `build/bte/` (`clock` ends with the hold repair in `shift`) |
| `make check-cases`, `make scan-cases` | the own checks on their bad inputs, each of which must fail |
| `make cells` | cells by unit from a hierarchical synthesis |
| `make picture` | `doc/layout.png` from the final database |
| `make eco` | the ECO stage on the routed database (slew, setup and hold on extracted wires, then the changed nets routed again) |
| `make handoff`, `make handoff-cases` | the hand-off views under `build/handoff/` with their read-back checks, and the damaged views that each check must fail |

A stage is redone when the content of its inputs changes, not their dates.
`build/` holds everything that is built and is never committed.
