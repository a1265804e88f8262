# Ferberite-BTE

Ferberite-BTE is the multi-beam tracking and handover engine of a LEO
user-terminal baseband chip. It takes one triple of beamformer samples
(Σ, ΔAz, ΔEl) per cycle for eight beams, despreads each satellite's pilot over
`LANES` delay lanes, derotates and sums eight segments per frame, closes a
monopulse PI loop per beam that steers the phased array, and ranks up to 32
candidate satellites to request handovers from the demodulator. It is one
flat ASAP7 block closed at 1.0 GHz on `core_clk` in a 5:1 strip, with an
AHB-Lite slave on `hclk` and the steering port on `steer_clk`.

![Routed layout of run route-6: macros grey, flip-flops blue, clock-tree cells red, hold buffers purple, other buffers green, other cells tan](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` from the final database
of run route-6 (commit 71c42ad, after the ECO stages, with fill), which
route-7's final database equals byte for byte.

The design is specified in `doc/specification.rst` (behaviour, arithmetic,
pipeline, clocks and resets, scan chains, floorplan and clocking, skew plan,
power), `doc/interface.rst` (ports, registers, address map, and the
outcome wherever requests meet) and `doc/integration.rst` (outline, pins,
clocks, port budgets, test mode, power and hand-off views for the chip's
top level). The review findings and their tests are in
`doc/design_review.rst`, the verification plan in `doc/verification.rst`,
the release in `doc/release.rst`, and the runs that decided something in
`runs/`.

## Status

Release 1.0 is **signed off** at its release commit 1e027fb, and every
figure in the table below is release 1.0's. The head of `main` carries the
work toward release 1.1, which is **not signed off yet**. It holds two
kinds of change.

The release 1.1 clock plan: the `hclk` and `steer_clk` test clocks taken
from `core_clk` trunk taps (a change at the clock muxes after RTL freeze,
design review Y3), leaf clock drivers kept in their flops' box, macro clock
drivers at their pins, scan legs balanced in `shift`, `func` timed after
every hold repair in `shift`, an ECO of one round, and own checks of
clock-sink slew at TT, `scan_clk` spread in `shift` and leaf and macro
drivers (`doc/specification.rst`, Floorplan and clocking and Shift mode).
Run route-8 took it to the final database (`runs/route-8.rst`), where
sign-off's `slack`, `clocks` and `electrical` checks passed.

Two RTL mends after release 1.0 (specification, Ranker and Resets):

* A measurement whose 16-bit age had wrapped (more than 32,768 frame-time
  units between passes, from a pause of the beam stream, a frame held open
  or a step of `demod_timestamp`) was ranked as fresh. Each frame now
  counts the steps of `timestamp[47:23]` from its segment 0, a measurement
  whose count reaches four is too old whatever its age, and a pass ages its
  rows against the frame time at the port. The `ranker` bench run gained a
  tail of frame-time steps and held frames that fails on the design before
  the mend.
* `steer_rst_n`'s synchroniser output, which asserts with the pin, reached
  the D and enable pins of `steer_valid`, the steering data registers, the
  read pointers and both crossing clear-delay counters through logic,
  untimed. Reads now stop on the registered reset, the counters take the
  region registers, the held words are counted later, the steer clear
  delay is 3 cycles and the minimum `steer_rst_n` is 16 ns. The flow's
  constraint check now lists every path from both reset pins through the
  synchronisers' clear and fails on any endpoint behind logic (49 such
  endpoints on the design before the mend, none after).

Run route-9 is `make signoff` of this RTL from an empty build folder at
commit 4acf44b (`runs/route-9.rst`). It placed with +3.3 ps of setup at SS,
built the tree to the plan, routed with no overflow and no DRC violation,
and then stopped in the ECO's incremental routing with DRT-1231 on the
scan-enable pin of a flop that the ECO had not touched. The ECO now
reroutes the nets beside every changed cell and runs its `func` session
again with the nets of such pins rerouted; a rerun got past that pin and
stopped the same way on another untouched scan-enable pin. The cause is
not found, so route-9 has no ECO or final database and no sign-off run. Release 1.1 needs one `make signoff` from an empty build
folder at one commit of `main`, then the `--release` run and the views.

Release 1.0: run route-7 is one `make signoff` on a clean
clone of commit 863d44a with an empty build folder, at eight threads:
synthesis, every stage to GDS with the four ECO stages, the project's own
checks and the whole `signoff run signoff/bte.toml --record`. Its verdict
is SIGNOFF PASS, with 27 checks passing; the lock check found no locked
copy beside the clone and was not applicable there, and it passes in the
working checkout. Every database the run wrote equals route-6's byte for
byte, and its GDS and SPEF differ from route-6's only in their dates
(`runs/route-7.rst`).

Route-6 was the first SIGNOFF PASS, at commit 71c42ad, on stages that
route-5 had built from an empty folder; `signoff run signoff/bte.toml
--release` at that commit gave SIGNOFF PASS as well, and that is release
1.0. The commits after 863d44a change no stage input, constraint, check
script or sign-off configuration: they add the bump alignment study
(`make ir-offsets`, run `ir-2`) and the records.

Route-5's two misses were closed by ECO stages on the routed database
(`runs/route-6.rst`). The clock slew miss came from the global router,
which keeps only non-leaf clock nets on M4 to M7. One leaf buffer stood
25 µm from its 13 flops, and its net ran 67 µm on M2 and M3. Stage
`5_5_eco_clock` moves such a driver to its flops (65.7 ps at TT before,
46.7 ps at worst after). Stage `5_6_eco_vt` moves the launching register of
the last hold miss in `shift` to a slower threshold (-0.035 ps before,
+1.33 ps after).

RTL freeze is declared at commit ac08760. Later RTL changes need a reason
from a report, a review or a failing test: the reset synchronisers' clear
held off in `shift` (986cf67) before release 1.0, and the clock muxes'
test input and the two mends above after it. The outline that 52%
utilisation gave for the frozen netlist (52.4% at the start) is a die of
436.320 by 89.370 µm (38,994 µm²), and the flow keeps it whatever the
netlist. The mends raise the start to 55.7%, 0.7 points past the floorplan
check's 52% within 3 points, and the check reports that as a waiver up to
56.0%, since the outline can no longer grow (see Open items).

Every figure below comes from route-7's `make signoff` at 863d44a: the
sign-off run (`--record`, so `runs/signoff.csv` holds its figures) and the
project's own checks on the final database, judged on wires extracted from
it. Route-6's run gave the same figures.

| target | limit | measured | status |
|---|---|---|---|
| triples per cycle | at least 1.0 | 1.0 (bench `workload`) | met |
| pointing update interval | at most 1,024 cycles | 1,024 | met |
| pointing latency | at most 40 ns | 36.5 ns, the worst word of bench `workload` at its one `steer_clk` phase (33.4 to 37.6 ns over all phases by the specification's count, not measured) | met |
| bench, gate simulation, coverage, mutants | pass | all pass; 27 of 30 mutants caught (the 3 survivors below) | met |
| equivalence, structure, crossings, `rtl`, power | pass | pass | met |
| cells at synthesis (sign-off `size`) | at most 150,000, buffers and ties aside | 147,937 synthesised, of which `size` compares those without buffers and ties (not recorded at 1.0) | met |
| die area (goal `die_area_um2`) | at most 38,994 µm² | 38,994 µm² | met |
| utilisation | 52% at the start | 54.8% at the start, 18,872 µm² of cells at the end | met |
| setup at SS, `func` | no negative slack | +9.6 ps | met |
| hold, `func` | no negative slack | +19.1 ps at SS, +3.2 ps at FF | met |
| hold, `shift` | no negative slack | +19.1 ps at SS, +1.33 ps at FF; output hold +0.13 ps at FF | met |
| `core_clk` insertion | at most 350 ps | 325.7 ps at SS, 230.3 ps at FF | met |
| flop skew outside the plan | at most 80 ps | 38.8 ps at SS, 30.2 ps at FF | met |
| skew plan (macro clocks 85 ps early at SS, 50 at FF) | each pin within 15 ps | 13.4 ps at SS, 14.9 ps at FF at worst | met |
| port-register skew and clock slew (sign-off `clocks`) | sign-off's limits | pass; clock slew at TT 46.7 ps at worst against 60 ps | met |
| hold buffers | at most 8% of cell area | 2.12% (5,477 buffers) | met |
| SLVT share | at most 35% of cells | 24.4% | met |
| slew, load and fanout (`electrical`) | Liberty's and the SDC's limits | pass | met |
| static IR drop | at most 2.5% per rail | 1.24% on VDD, 1.42% on VSS at 62.4 mW | met |
| DRC, LVS, routing, supply pins (`grid`) | pass | pass | met |
| scan shift simulation | every chain shifts, and leaving `shift` clears the crossing state | 16 chains pass, 0 of 2,489 reset-cleared flops differ | met |
| constraints and taps before routing | `signoff run --early` passes | every check run passes | met (CI) |

The RTL on `main` synthesises to 151,106 cells and 19,857 µm² (route-9),
of which sign-off's `size` counts 144,743 against its 150,000; the start
utilisation is 55.7% (waived, below).

## Open items

* **Release 1.1 not made.** Route-9 stopped in the ECO's incremental
  routing with DRT-1231 on untouched scan-enable pins, twice, and the cause
  is not found (`runs/route-9.rst`). No sign-off run has been made on the
  mended RTL. Issues of the ageing and steering reset mends stay open
  until that run passes.
* **Start utilisation waived.** 55.7% at the start against 52% within 3
  points. The outline is fixed at RTL freeze and the die area is a locked
  goal, so the floorplan check reports a start up to 56.0% as a waiver and
  fails above it. Route-9 routed with no overflow (21.6% of the routing
  resources) and no DRC violation at 58% after the tree.
* **Ageing rule limits.** A step of the timestamp backwards within one
  8,192-unit step gives a negative age, which counts as 0, and no bench run
  steps the timestamp backwards. The model ends a pass on edge M+34 where
  the design copies `BEST` on M+38, and the testbench does not check request
  edges (verification plan, Model conventions).
* **Steering reset race.** The minimum `steer_rst_n` of 16 ns rests on an
  edge count (design review, V7); a zero-delay bench cannot show the race
  that it prevents.

* **Thin hold margins.** Hold at FF is met with +0.13 ps on an AHB output in
  `shift`, +1.33 ps in `shift` and +3.2 ps in `func`, each within the 10 ps
  of hold uncertainty that the constraints add. Flat timing with the chip
  has not been run.
* **Release 1.1 clock plan (in progress).** Release 1.0's macro feed gates
  read 50 to 110 ps of clock slew at TT, leaf drivers stood up to 38 µm from
  their flops, and the scan legs drifted about 190 ps once routed. Release
  1.1 fixes these at the tree stage (see Status); its tree on route-8's
  placement reads every macro pin within 6.6 ps of the skew plan and both
  scan legs within 2.3 ps with two buffers each, on placement estimates.
  Its sign-off run has not been made.
* **Size.** 144,743 cells by sign-off's count against its 150,000 (151,106
  synthesised, route-9); the plan's 50,000
  placed instances are far off, the derotators being half of the logic.
* **Mutant survivors** (`LANES` = 12 draw): 27 of 30 caught. The reset value
  of a segment store's read-valid flag, `scan_mode` stuck at 0 at the
  steering clock mux's select, and the ephemeris macro's enable stuck at 1
  survive, and none can change an output in functional mode.
* **Four-state simulation.** Icarus resolves an unknown condition to a known
  branch, so a missing reset behind a condition can go unseen.
* **Scan exit.** The three resets are asserted together, so a reset released
  one cycle early is not caught (design review X1).
* **Design review** items X2, X3, Y1 to Y4, Z1 to Z5 and the release 1.1
  review's W1 to W8 stand as `doc/design_review.rst` lists them, most of
  them waiting on release 1.1's sign-off run. X5 is settled: sign-off's IR
  check gave each macro its view's power plus 1.5 mW, above the
  requirement's 1.5 mW per SRAM, so the requirement's case lies under the
  measured drop. X4 (bump alignment) was measured by run ir-2: at most
  1.90% with the arrays moved.
* **CI time.** CI at 863d44a took 29.1 minutes against an aim of 20. The
  scan shift simulation now writes combinational cells as assignments and
  verilates its exit netlist beside the shift build (283 s where it took
  429 s at three threads). A dry run of `.ci/run` on a clean clone of
  6f5080a (CI=true, empty HOME) passed in 29.8 minutes, and one of 4f4b384
  in 20.8 minutes, both beside an eight-thread layout run, so neither was
  timed alone.

## Building and testing

Tools the project needs, all as installed on the `chip` machine: `signoff`
(the project's sign-off command; only its SIGNOFF PASS signs the design off),
OpenROAD-flow-scripts in `$FLOW_HOME` with Yosys and OpenROAD, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, and ImageMagick's `convert`
for the layout picture.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model tests, the four-state simulation, synthesis, the flow through detailed placement with its constraint, macro and supply checks, the floorplan and scan check, the cell check, the scan shift simulation, and `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to GDS, then the whole `signoff run signoff/bte.toml --record` beside the project's own checks on the final database (four-state simulation, cells, clock at both corners on extracted wires, floorplan and scan, scan shift) |
| `make bench` | `signoff run signoff/bte.toml --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `gds` | the implementation stages, each writing a database under `build/bte/` (`clock` ends with the hold repair in `shift`) |
| `make check-cases`, `make scan-cases` | the own checks on their bad inputs, each of which must fail |
| `make cells` | cells by unit from a hierarchical synthesis |
| `make picture` | `doc/layout.png` from the final database |
| `make ir-offsets` | sign-off's IR check with the bump arrays moved from the stated alignment (`IR_OFFSETS`, in µm), a study and no sign-off (run `ir-2`) |
| `make eco` | the ECO stages on the routed database: one round on wires extracted in a separate run (hold in `shift`, then the skew-plan trim, slew, setup and hold in `func`, each in its own session, and one incremental routing of every net either changed), the leaf-driver move (which a good tree leaves with nothing to move), then threshold swaps for the hold left in `shift`, followed by `func` timing that fails the stage if it went negative |
| `make handoff`, `make handoff-cases` | the hand-off views under `build/handoff/` with their read-back checks, and the damaged views that each check must fail |

A stage is redone when the content of its inputs changes, not their dates.
`build/` holds everything that is built and is never committed.
