# Ferberite-BTE

Ferberite-BTE is the multi-beam tracking and handover engine of a LEO
user-terminal baseband chip. It takes one triple of beamformer samples
(Σ, ΔAz, ΔEl) per cycle for eight beams, despreads each satellite's pilot over
`LANES` delay lanes, derotates and sums eight segments per frame, closes a
monopulse PI loop per beam that steers the phased array, and ranks up to 32
candidate satellites to request handovers from the demodulator. It is one
flat ASAP7 block closed at 1.0 GHz on `core_clk` in a 5:1 strip, with an
AHB-Lite slave on `hclk` and the steering port on `steer_clk`.

![Routed layout of run route-4: macros grey, flip-flops blue, clock-tree cells red, hold buffers purple, other buffers green, other cells tan](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` from the routed database
of run route-4 with fill (commit 80d471d, without the ECO stage).

The design is specified in `doc/specification.rst` (behaviour, arithmetic,
pipeline, clocks and resets, scan chains, floorplan and clocking, skew plan,
power), `doc/interface.rst` (ports, registers, address map, and the
outcome wherever requests meet) and `doc/integration.rst` (outline, pins,
clocks, port budgets, test mode, power and hand-off views for the chip's
top level). The review findings and their tests are in
`doc/design_review.rst`, the verification plan in `doc/verification.rst`, and
the runs that decided something in `runs/`.

## Status

The design is **not signed off**. Run route-4 (RTL and flow of commit
80d471d, built from an empty build folder at eight threads) is the first
routed run since route-1 and the first with the project's ABC mapping, the
port registers at their pins, the hand trunk, the scan legs, hold repair in
`shift` and the new power grid. In sign-off it meets setup at SS
(+12.8 ps) and hold in `func`, and misses hold in `shift` by 57 ps and the
skew plan by up to 22 ps. It was not judged by one `make signoff`:

* the ECO stage did not complete (runs/route-4.rst), so the sign-off run
  judged the routed database with fill added and no ECO;
* that first sign-off run (on the files of 80d471d) failed on two faults of
  the flow that the routed database showed, both since fixed for the next
  run (commit 43e61c1): the trunk names buffers after their nets, which
  left 166 clock nets without parasitics and stopped every netlist reader,
  and 45 scan-leg buffers had no supply nets;
* the figures below come from a second sign-off run on a copy of the same
  database with those nets renamed, by a one-off script that is not a flow
  stage (`signoff run signoff/bte.toml`, without `--record`), and from the
  project's own checks on the first copy. Neither run compared the lock,
  since both ran from a checkout outside the project's own folder.

RTL freeze is declared at commit ac08760. Later RTL changes need a reason
from a report, a review or a failing test; the reset synchronisers' clear
held off in `shift` (986cf67) is the only one since. The outline that 52%
utilisation gave for the frozen netlist is a die of 436.320 by 89.370 µm
(38,994 µm²), and the flow keeps it whatever the netlist.

| target | limit | measured | run | status |
|---|---|---|---|---|
| triples per cycle | at least 1.0 | 1.0 | route-4 sign-off, bench `workload` | met |
| pointing update interval | at most 1,024 cycles | 1,024 | route-4 sign-off | met |
| pointing latency | at most 40 ns | 36.5 ns | route-4 sign-off | met |
| bench, gate simulation, coverage, mutants | pass | 12 runs and 24 gate runs pass, coverage passes, 27 of 30 mutants caught (the 3 survivors below) | route-4 sign-off | met |
| power (`power`), equivalence, structure, crossings, `rtl` | pass | pass (crossings with `read_pointer[3]` listed, commit a9ab36b) | route-4 sign-off, second run | met |
| cells at synthesis (sign-off `size`) | at most 150,000 | 147,940 | route-4 | met, 2,060 to spare |
| die area (goal `die_area_um2`) | at most 38,994 µm² | 38,994 µm² | route-4 | met |
| utilisation | 52% at the start | 55% placed, 57% after the tree | route-4 | met |
| setup at SS, `func` | no negative slack | +12.8 ps (worst core_clk path, into a derotator stage) | route-4 sign-off, second run | met |
| hold, both modes, SS and FF | no negative slack | `func` +19.8 ps at SS, +3.0 ps at FF; `shift` -56.6 ps at SS, -54.3 ps at FF (82 and 125 endpoints, from `u_ahb.response_cross` to `u_ahb.ahb_hrdata`) | route-4 sign-off, second run | **missed** in `shift` |
| `core_clk` insertion | at most 350 ps | 336.4 ps at SS, 238.1 ps at FF (global-route estimate) | route-4 own check | met at global route |
| flop skew outside the plan | at most 80 ps | 32.8 ps at SS, 27.5 ps at FF (global-route estimate) | route-4 own check | met at global route |
| skew plan (macro clocks 85 ps early at SS, 50 at FF) | each pin within 15 ps | final database: 22.3 ps off at SS and 19.9 at FF; the ECO's trim took every pin within 8.2 ps on extracted wires, but the ECO did not finish | route-4 own check | **missed** |
| port-register skew (sign-off `clocks`) | sign-off's limits | every item passes | route-4 sign-off, second run | met |
| hold buffers | at most 8% of cell area | 1.97% (5,086 buffers) at global route | route-4 own check | met |
| SLVT share | at most 35% of cells | 24.4% | route-4 own check | met |
| slew, load and fanout (`electrical`) | Liberty's and the SDC's limits | every item passes | route-4 sign-off (both runs) | met |
| static IR drop | at most 2.5% per rail | not read: sign-off's `ir` check could not count the current of the 45 scan-leg buffers whose supply pins were on no net (fixed in 43e61c1); 1.81% and 1.94% in OpenROAD's analysis of the new grid on route-1's placement (ir-1) | route-4 sign-off, second run | **not judged** |
| DRC, LVS, routing | pass | pass; no routing violation after detailed routing | route-4 sign-off | met |
| supply pins (`grid`) | every pin on its net | 90 pins of the scan-leg buffers on no net | route-4 sign-off | **missed**, fixed in 43e61c1 for the next run |
| scan shift simulation | every chain shifts, and leaving `shift` clears the crossing state | 16 chains pass, 0 of 2,489 reset-cleared flops differ | route-4 own check (after commit a4049c0) | met |
| constraints and taps before routing | `signoff run --early` passes | every check run passes | CI | met |

## Open items

* **One `make signoff` from a clean checkout** has not been run on the
  current commit. Route-4 ran every stage from an empty build folder, but
  its sign-off ran by hand on copies of its database, for the reasons
  above.
* **ECO stage.** The stage reads extracted wires, trims the skew plan and
  repairs hold (seven buffers on route-4), but its routing has not yet
  completed: the first attempt crashed in the router on a connectivity
  break in the net of `ahb_hwdata[22]`, and the second, with the port nets
  held, was stopped while the router reworked the whole block. The skew
  plan and the last few ps of hold wait on it.
* **Hold in `shift`.** The `hclk` scan leg reaches its flops about 250 ps
  after the `core_clk` flops in route-4's sign-off, where the tree stage
  had balanced them within 8 ps. The worst path shows three long-wire
  buffers from slew repair on the `scan_clk` route to the `core_clk` mux,
  which was unbuffered when the legs were balanced, so the `core_clk` side
  now arrives earlier. The next step is to balance the legs after that
  repair, and to repair hold in `shift` in the ECO stage as well.
* **Size.** 147,940 cells against sign-off's 150,000; the plan's 50,000
  placed instances are far off, the derotators being half of the logic.
* **Mutant survivors** (`LANES` = 12 draw): 27 of 30 caught. The reset value
  of a segment store's read-valid flag, `scan_mode` stuck at 0 at the
  steering clock mux's select, and the ephemeris macro's enable stuck at 1
  survive, and none can change an output in functional mode.
* **Four-state simulation.** Icarus resolves an unknown condition to a known
  branch, so a missing reset behind a condition can go unseen.
* **Scan exit.** The three resets are asserted together, so a reset released
  one cycle early is not caught (design review X1).
* **Hand-off views** were built and read back only on route-1's database.
  Release 1.0 waits for SIGNOFF PASS.
* **CI time.** `.ci/run` took 30.5 minutes on a clean clone of commit
  a4049c0 (CI=true, empty HOME), against an aim of 20. The sign-off groups
  now run beside the flow, and the scan simulation's exit phase added about
  5 minutes.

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
