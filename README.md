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
power) and `doc/interface.rst` (ports, registers, address map, and the
outcome wherever requests meet). The review findings and their tests are in
`doc/design_review.rst`, the verification plan in `doc/verification.rst`, and
the runs that decided something in `runs/`.

## Status

The whole design has been taken once to GDS (run route-1) and through the
whole of `signoff run signoff/bte.toml`, in both modes at every corner. The
verdict is **SIGNOFF FAIL**, so the design is **not signed off**: setup
misses by 331 ps at SS, the stock clock tree misses its insertion and skew
limits, IR drop is 5.1%, and the comparison of the final netlist with the RTL
fails. Every miss is listed in `signoff/pending` with its figure, and
`runs/route-1.rst` gives the diagnosis. The hand-built `core_clk` trunk that
answers the clock misses is in the flow since commit cd39b2d. Run route-2
took the frozen RTL through it: insertion 319 ps and skew 26 ps at SS, hold
buffers down from 14,642 to 4,149, setup after repair -182 ps on logic
paths, and global routing without overflow at -275 ps (runs/route-2.rst).
Route-2 was not detail-routed in this session.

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
| final netlist against the RTL (`rtl`) | pass | 2,476 of 13,630 registers unpaired or differing, 2 macro inputs | route-1 sign-off | **missed** (see open items) |
| cells | about 50,000 placed instances (plan estimate); at most 150,000 at synthesis (sign-off `size`) | 125,922 at synthesis, 145,712 placed standard cells | route-1 | plan estimate **missed**, sign-off size met |
| utilisation at the start | 52% | 52% by construction of the outline | route-1 | met |
| setup at SS, `func` | no negative slack | -331 ps, TNS -338 ns, 2,852 of 28,510 endpoints | route-1 sign-off | **missed** |
| hold, all modes and corners | no negative slack | `func` -2.3 ps (SS), -8.9 ps (FF); `shift` -365 ps (SS) | route-1 sign-off | **missed** |
| `core_clk` insertion delay | at most 350 ps | 517 ps at SS, 355 ps at FF (stock tree); 319 and 220 ps with the trunk, placement estimate | route-1 own check; route-2 tree | **missed** on route-1 |
| flop skew outside the skew plan | at most 80 ps | 145 ps at SS, 124 ps at FF (stock tree); 26 and 20 ps with the trunk | route-1 own check; route-2 tree | **missed** on route-1 |
| skew plan (macro clocks 85 ps early at SS, 50 at FF) | each pin within 15 ps | 72 ps early to 22 ps late (stock tree); within 5 ps at SS and up to 17 ps off at FF with the trunk | route-1 own check; route-2 tree | **missed** |
| hold buffers | at most 8% of cell area | 5.62% (14,642 buffers) | route-1 own check | met |
| SLVT share | at most 35% of cells | 18.1% | route-1 own check | met |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, mesh on M8 and M9 | route-1 sign-off `routing`, floorplan check | met |
| slew, load and fanout | Liberty's and the SDC's limits | 72 pins over 320 ps at SS, 14 of them on the clock-mux selects | route-1 sign-off `electrical` | **missed** |
| static IR drop | at most 2.5% per rail | 5.12% VDD, 4.41% VSS, worst at the segment store of slice 0 | route-1 sign-off `ir` | **missed** |
| constraints and taps before routing | `signoff run --early` passes | SIGNOFF PARTIAL, every check run passes | CI | met |

## Open items

* **Clock tree.** Route-1 used the stock tree, whose latency balancing and
  zig-zag register tree give 517 ps of insertion and 145 ps of skew
  (runs/clock-1.rst). The hand trunk (`flow/clock_trunk.tcl`: a balanced
  SLVT tree to 16 taps, clock gates cloned to the taps, macro clocks on a
  spine of their own) meets insertion and skew at both corners on the
  placement of route-2, but has not been routed. Its trunk level is about
  25 ps over its budget because its wires are estimated as M5. The skew plan
  misses by up to 17 ps at FF because its buffers are chosen at SS only.
* **Setup.** With the stock tree, 150 ps of skew between the free and the
  gated flops of a slice sits on the derotator paths, whose logic takes about
  1.14 ns before repair. The loop filter and the monopulse scaling are the
  other long paths. The route-1 sign-off's worst is the `demod_timestamp`
  input into the beam unit (-331 ps), whose registers are placed in the
  configuration region, far from the demodulator pins.
* **Hold in `shift`.** The `hclk` and `steer_clk` trees are 300 to 400 ps
  shorter than `core_clk`'s, and in `shift` all three carry `scan_clk`, so
  capture paths between the domains (the AHB reset crossing) and the AHB
  outputs miss hold by up to 365 ps. The flow repairs hold in `func` only.
  The reset synchronisers' removal also fails in `shift` (-130 ps): the
  specification holds their clear off in `shift`, and the RTL does not yet.
* **IR drop.** The drop concentrates at the macros, whose grid is M5 straps
  only. M6 and M7 straps over the macros are the next change to the grid.
* **Slew.** The clock-mux selects were left unbuffered because `scan_mode`
  is a constant under the functional constraints. The repair after the tree
  and at global route now frees it and keeps a margin (commit a4e89c7, after
  route-1).
* **Final netlist against the RTL.** Yosys names the flops of unpacked arrays
  differently from the RTL's indices (for example the ranker's 8 by 8 `match`
  comes out as `match[0][0..31]` and `match[1][0..31]`), so sign-off pairs
  registers of multi-dimensional arrays under the wrong names and reports
  2,476 unpaired or differing registers. Equivalence of the final netlist
  with the synthesised one and gate simulation of every bench run both pass.
  Route-1 also predates the loop filter change of the frozen RTL.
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
* **Not built yet:** the hand-off views (LEF, Liberty, SPEF and SDC of the
  block) and their `make` target.
* **CI time.** `.ci/run` took 34 minutes in a dry run on a clean clone of
  commit a83fff7 (CI=true, empty HOME), against an aim of 20, most of it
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
| `make synth`, `floorplan`, `place`, `clock`, `route`, `gds` | the implementation stages, each writing a database under `build/bte/` |
| `make check-cases`, `make scan-cases` | the own checks on their bad inputs, each of which must fail |
| `make cells` | cells by unit from a hierarchical synthesis |
| `make picture` | `doc/layout.png` from the final database |

A stage is redone when the content of its inputs changes, not their dates.
`build/` holds everything that is built and is never committed.
