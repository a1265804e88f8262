# Ferberite-BTE

Ferberite-BTE is the multi-beam tracking and handover engine of a LEO
user-terminal baseband chip. It takes one triple of beamformer samples
(Σ, ΔAz, ΔEl) per cycle for eight beams, despreads each satellite's pilot over
`LANES` delay lanes, derotates and sums eight segments per frame, closes a
monopulse PI loop per beam that steers the phased array, and ranks up to 32
candidate satellites to request handovers from the demodulator. It is one
flat ASAP7 block closed at 1.0 GHz on `core_clk` in a 5:1 strip, with an
AHB-Lite slave on `hclk` and the steering port on `steer_clk`.

![Routed layout of run route-10: macros grey, flip-flops blue, clock-tree cells red, hold buffers purple, other buffers green, other cells tan](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` from the final database
of run route-10 (commit 17733db, after the ECO stages, with fill).

The design is specified in `doc/specification.rst` (behaviour, arithmetic,
pipeline, clocks and resets, scan chains, floorplan and clocking, skew plan,
power), `doc/interface.rst` (ports, registers, address map, and the
outcome wherever requests meet) and `doc/integration.rst` (outline, pins,
clocks, port budgets, test mode, power and hand-off views for the chip's
top level). The review findings and their tests are in
`doc/design_review.rst`, the verification plan in `doc/verification.rst`,
the releases in `doc/release.rst`, and the runs that decided something in
`runs/`.

## Status

Release 1.1 is **signed off** at its release commit 84a523d. Run route-10
is `make signoff` at commit 17733db at eight threads, and its verdict is
SIGNOFF PASS with 28 checks passing. Every project check on the final
database passed as well.
`signoff run signoff/bte.toml --release` on the same final database gave
SIGNOFF PASS with 29 checks, and `make handoff handoff-cases` passed there.
Route-10's stages up to detailed routing are route-9's, built from an empty
folder at 4acf44b with inputs equal by content. Run route-11 then built
17733db on a clean clone from an empty build folder in 3 hours 28 minutes:
SIGNOFF PASS with 27 checks (the lock check not applicable on a clone), and
every database equal to route-10's byte for byte (`runs/route-11.rst`). The
release is described in `doc/release.rst`, and release 1.0 stays buildable
at its release commit 1e027fb. Every figure in the table below is
route-10's, with release 1.0's (route-7 at 863d44a) beside it.

Since the release, the specification gives the `steer_clk` periods for
which `STEER_WORDS_LOST` counts a steering reset exactly (Resets): up to
7.9 ns, where the rated period is 3.2 ns. Above that, a word delivered on
the edge that registers the reset can be counted as lost as well. A change
that took the count from the steering side's region register, exact at any
`steer_clk`, was built and routed as run route-12 at 5ed030c and failed
sign-off on the size of its synthesised netlist (153,731 cells against
150,000), so it was not taken (`runs/route-12.rst`). The RTL, constraints
and flow on main are release 1.1's by content. The `reset_steer` bench run
gained sections at a `steer_clk` of 7.9, 9.7 and 16 ns. On main the bench
passes on the RTL (CI dry run below), and sign-off's gate simulation of
every bench run on route-10's final netlist passed as well (`signoff run
--only gatesim`, 24 of 24 items).

Release 1.1 changes three things against release 1.0.

The clock plan. The `hclk` and `steer_clk` test clocks are taken from
`core_clk` trunk taps (a change at the clock muxes after RTL freeze, design
review Y3), every leaf clock driver stands in its flops' box, every macro
clock driver stands at its pin, the scan legs are balanced in `shift` at
the hold repair stage after the tree, and `func` is timed after every hold
repair in `shift`.
The project's clock check holds every flip-flop, clock-gate and macro clock
pin to 60 ps of slew at TT in both modes and the `scan_clk` spread across
the three trees to 80 ps (specification, Floorplan and clocking and Shift
mode). On route-10 the leaf-driver move stage moved nothing and no leg was
rebalanced in the ECO.

Two RTL mends (specification, Ranker and Resets):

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
  constraint check lists every path from both reset pins through the
  synchronisers' clear and fails on any endpoint behind logic (49 such
  endpoints on the design before the mend, none after).

The ECO is one round on one extraction of the routed database: hold in
`shift`, then the skew-plan trim, slew, setup and hold in `func`, and one
routing of what changed. When the incremental routing stops with DRT-1231
on a pin that the round did not touch, as it did on route-9 and route-10,
the round routes the whole block again on the guides that global routing
keeps (30 minutes on route-10). On route-10 the round added three hold
buffers and nothing else (`runs/route-10.rst`).

RTL freeze is declared at commit ac08760. Later RTL changes need a reason
from a report, a review or a failing test: the reset synchronisers' clear
held off in `shift` (986cf67) before release 1.0, and the clock muxes'
test input and the two mends above after it. The outline that 52%
utilisation gave for the frozen netlist (52.4% at the start) is a die of
436.320 by 89.370 µm (38,994 µm²), and the flow keeps it whatever the
netlist. The mends raise the start to 55.7%, 0.7 points past the floorplan
check's 52% within 3 points, and the check reports that as a waiver up to
56.0%, since the outline can no longer grow (see Open items).

| target | limit | release 1.1 (route-10) | release 1.0 (route-7) | status |
|---|---|---|---|---|
| triples per cycle | at least 1.0 | 1.0 (bench `workload`) | 1.0 | met |
| pointing update interval | at most 1,024 cycles | 1,024 | 1,024 | met |
| pointing latency | at most 40 ns | 36.5 ns, the worst word of bench `workload` at its one `steer_clk` phase (33.4 to 37.6 ns over all phases by the specification's count, not measured) | 36.5 ns | met |
| bench, gate simulation, coverage, mutants | pass | all pass; 27 of 30 mutants caught (the 3 survivors below) | all pass; 27 of 30 | met |
| equivalence, structure, crossings, `rtl`, power | pass | pass | pass | met |
| cells (sign-off `size`) | at most 150,000, buffers and ties aside | 144,743 (151,106 synthesised) | 147,937 synthesised, `size`'s count not recorded | met |
| die area (goal `die_area_um2`) | at most 38,994 µm² | 38,994 µm² | 38,994 µm² | met |
| utilisation | 52% at the start | 55.7% at the start, 19,091 µm² of cells at the end | 54.8%, 18,893 µm² | waived (Open items) |
| setup at SS, `func` | no negative slack | +22.5 ps | +9.6 ps | met |
| hold, `func` | no negative slack | +17.7 ps at SS, +2.7 ps at FF | +19.1 ps, +3.2 ps | met |
| hold, `shift` | no negative slack | +17.7 ps at SS, +2.7 ps at FF; output hold +50.7 ps at FF | +19.1 ps, +1.33 ps; output hold +0.13 ps | met |
| `core_clk` insertion | at most 350 ps | 321.4 ps at SS, 233.2 ps at FF | 325.7 ps, 230.3 ps | met |
| flop skew outside the plan | at most 80 ps | 44.5 ps at SS, 42.8 ps at FF | 38.8 ps, 30.2 ps | met |
| skew plan (macro clocks 85 ps early at SS, 50 at FF) | each pin within 15 ps | 11.3 ps at SS, 11.2 ps at FF at worst, with no trim | 13.4 ps, 14.9 ps after a trim | met |
| port-register skew and clock slew (sign-off `clocks`) | sign-off's limits | pass; 12.8 ps of port-register skew on `core_clk` at SS, clock slew at TT 27.5 ps | pass; 46.7 ps | met |
| clock-sink slew at TT, both modes (own clock check) | at most 60 ps at every flip-flop, clock-gate and macro clock pin | 27.5, 44.4 and 41.2 ps | gate pins up to 109.7 ps (measured later by the same check) | met |
| `scan_clk` spread across the three trees, `shift` | at most 80 ps | 44.5 ps at SS, 42.8 ps at FF | 104.3 ps (measured later by the same check) | met |
| leaf drivers | inside their flops' box | every one (1,491 leaf nets) | one 38 µm away at the tree stage | met |
| hold buffers | at most 8% of cell area | 1.59% (4,167 buffers) | 2.12% (5,477) | met |
| SLVT share | at most 35% of cells | 22.0% | 24.4% | met |
| slew, load and fanout (`electrical`) | Liberty's and the SDC's limits | pass | pass | met |
| static IR drop | at most 2.5% per rail | 1.67% on VDD, 1.88% on VSS at 62.8 mW | 1.24%, 1.42% at 62.4 mW | met |
| DRC, LVS, routing, supply pins (`grid`) | pass | pass | pass | met |
| scan shift simulation | every chain shifts, and leaving `shift` clears the crossing state | 16 chains pass, 0 of 2,500 checked flops differ | 16 chains, 0 of 2,489 | met |
| constraints and taps before routing | `signoff run --early` passes | every check run passes | every check run passes | met (CI) |

## Open items

* **Start utilisation waived.** 55.7% at the start against 52% within 3
  points. The outline is fixed at RTL freeze and the die area is a locked
  goal, so the floorplan check reports a start up to 56.0% as a waiver and
  fails above it. Route-10 routed with no DRC violation at 57.9% after
  placement (fillers left out).
* **ECO routing stops.** The incremental routing of the ECO stopped with
  DRT-1231 on scan-enable pins of flops that the round had not touched, on
  route-9 and on route-10 alike. The cause is not found. The round then
  routes the whole block again. With the stopped attempt that costs about
  40 minutes more than an incremental routing would.
* **Thin hold margins.** Hold at FF is met with +2.7 ps in both modes,
  within the 10 ps of hold uncertainty that the constraints add. Flat
  timing with the chip has not been run.
* **Reset bound pattern.** The reset pins' 1.0 ns bound takes its
  endpoints from the register names `*.stage_*` and `*.rst_n_out*`, and the
  first pattern also names 63 derotator registers (`stage_segment`,
  `stage_valid`) that no path from a reset pin reaches. The bound times no
  path there, but the pattern is wider than the synchronisers that the
  constraints describe. Narrowing it changes every stage's constraints, so
  it waits for the next layout.
* **Ageing rule limits.** A step of the timestamp backwards within one
  8,192-unit step gives a negative age, which counts as 0, and no bench run
  steps the timestamp backwards. The model ends a pass on edge M+34 where
  the design copies `BEST` on M+38, and the testbench does not check request
  edges (verification plan, Model conventions).
* **Held-word count at a slow `steer_clk`.** `STEER_WORDS_LOST` is exact
  for a `steer_clk` period up to 7.9 ns and can count a delivered word as
  well above it (specification, Resets). The bench checks the count exactly
  at 7.9 ns without crossing transit, so it would still pass a count that
  is exact only up to about 7 ns.
* **Synthesis area swing.** Route-12's change of four flops moved the
  synthesised netlist by 9,022 cells (6%) and 857 µm², spread over the
  whole block, because the flat ABC mapping answers any change of the
  netlist with a new mapping. Release 1.1 is 3.5% under sign-off's cell
  limit, so any later RTL change can fail `size` and the floorplan check
  until the synthesis is made stable or smaller.
* **Steering reset race.** The minimum `steer_rst_n` of 16 ns rests on an
  edge count (design review, V7); a zero-delay bench cannot show the race
  that it prevents.
* **Bump map.** The IR figures rest on the specification's assumed bump
  model. With both arrays moved by a quarter pitch, and by half a pitch
  across as well, the drop reads at most 2.06% (run ir-3, on route-10's
  final database), and other bump models have not been run.
* **Size.** 144,743 cells by sign-off's count against its 150,000 (151,106
  synthesised); the plan's 50,000 placed instances are far off, the
  derotators being half of the logic.
* **Mutant survivors** (`LANES` = 12 draw): 27 of 30 caught. The reset value
  of a segment store's read-valid flag, `scan_mode` stuck at 0 at the
  steering clock mux's select, and the ephemeris macro's enable stuck at 1
  survive, and none can change an output in functional mode.
* **Four-state simulation.** Icarus resolves an unknown condition to a known
  branch, so a missing reset behind a condition can go unseen.
* **Scan exit.** The three resets are asserted together, so a reset released
  one cycle early is not caught (design review X1).
* **Design review** items X1, W6 and W8 stay open as `doc/design_review.rst`
  lists them. The items that waited on release 1.1's routed run (W2, W4,
  X7, Z1 to Z5) are closed there with route-10's figures.
* **CI time.** The last CI run took 12.9 minutes. A dry run of `.ci/run`
  on a clean clone of 21280d8 (CI=true, empty HOME) passed in 16.2
  minutes, within the 20-minute aim, the longer `reset_steer` run adding to
  the bench, coverage and mutant groups (27 of 30 mutants caught, as
  before).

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
| `make ir-offsets` | sign-off's IR check with the bump arrays moved from the stated alignment (`IR_OFFSETS`, in µm), a study and no sign-off (runs `ir-2` and `ir-3`) |
| `make eco` | the ECO stages on the routed database: one round on wires extracted in a separate run (hold in `shift`, then the skew-plan trim, slew, setup and hold in `func`, each in its own session, and one incremental routing of every net either changed, or of the whole block when that stops with DRT-1231), the leaf-driver move (which a good tree leaves with nothing to move), then threshold swaps for the hold left in `shift`, followed by `func` timing that fails the stage if it went negative |
| `make handoff`, `make handoff-cases` | the hand-off views under `build/handoff/` with their read-back checks, and the damaged views that each check must fail |

A stage is redone when the content of its inputs changes, not their dates.
`build/` holds everything that is built and is never committed.
