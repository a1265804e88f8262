# Ferberite-BTE

Ferberite-BTE is the multi-beam tracking and handover engine of a LEO
user-terminal baseband chip. It takes one triple of beamformer samples
(Σ, ΔAz, ΔEl) per cycle for eight beams, despreads each satellite's pilot over
`LANES` delay lanes, derotates and sums eight segments per frame, closes a
monopulse PI loop per beam that steers the phased array, and ranks up to 32
candidate satellites to request handovers from the demodulator. It is one
flat ASAP7 block closed at 1.0 GHz on `core_clk` in a 5:1 strip, with an
AHB-Lite slave on `hclk` and the steering port on `steer_clk`.

![Placed layout: macros grey, flip-flops blue, buffers green, other cells tan](doc/placed.png)

The picture is drawn by `scripts/layout_picture.tcl` from the detailed
placement of run place-2 (commit 14675f4).

The design is specified in `doc/specification.rst` (behaviour, arithmetic,
pipeline, clocks and resets, floorplan) and `doc/interface.rst` (ports,
registers, address map, and the outcome wherever requests meet). The review
findings and their tests are in `doc/design_review.rst`, the verification plan
in `doc/verification.rst`, and the runs that decided something in `runs/`.

## Status

This is the trial netlist: the whole RTL at full size, verified against the
reference model, taken through synthesis, floorplan, power grid, scan flop
swap and placement. Clock trees, routing, GDS and the full sign-off are not
run yet, so the design is **not signed off**.

Figures come from the runs named, on the RTL of the commit given. Function
figures are from `signoff run --only lock,design,bench,mutants`; layout
figures are from `runs/` (before the clock tree, so clocks are ideal).

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| triples per cycle (`FIGURE triples_per_cycle`) | at least 1.0 | 1.0 | bench `workload`, 22dd2ae | met |
| pointing update interval (`FIGURE update_interval_cycles`) | at most 1,024 cycles | 1,024 | bench `workload`, 22dd2ae | met |
| pointing latency (`FIGURE pointing_latency_ns`) | at most 40 ns | 36.5 ns (33.4 to 36.5 over the `steer_clk` phase) | bench `workload` and `phases_*`, 22dd2ae | met |
| bench runs | all pass | 12 of 12 | `signoff ... --only bench`, 22dd2ae | met |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20) | `signoff ... --only mutants`, 14675f4 | met |
| cells | about 50,000 placed instances (plan estimate) | 129,768 at synthesis, `LANES` = 12 | synth-2, 14675f4 | **missed** |
| utilisation at the start | 52% | 52.4% (53.0% after placement) | place-2, 14675f4 | met |
| placed setup at SS, `func` | WNS of -0.05 ns or better | -0.0282 ns after timing repair (TNS -3.43 ns) | place-3, 28083ce | met (hold not yet meaningful, see runs/) |
| SLVT share | at most 35% of cells | 24.1% (placed, no clock tree yet) | place-2, 14675f4 | met so far |
| setup and hold in `func` and `shift` at SS and FF | no negative slack | not run | | open |
| `core_clk` insertion delay | at most 350 ps | not run (no tree) | | open |
| skew, skew plan | 80 ps; each group within 15 ps | not run | | open |
| hold buffers | at most 8% of cell area | not run | | open |
| routing layers | signals M1 to M7, supply M8 and M9 | set in the flow and held by the floorplan check; not routed | | open |
| static IR drop | at most 2.5% per rail | not run | | open |
| constraints and taps before routing | `signoff run --early` passes | SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing | early on place-1, 22dd2ae constraints | met |

## Open items

* **Size.** The RTL is about 2.6 times the planned 50,000 instances even at
  the smallest `LANES` (runs/synth-1.rst). The derotators are half of it. The
  savings open before RTL freeze are to share one complex multiplier between
  the two lanes of a slice, to form each complex product from three real
  products, and to narrow the pipeline registers of the monopulse, ephemeris
  and ranker units. The outline (438.9 by 89.6 µm) follows the netlist until
  RTL freeze.
* **Placed timing.** Run place-3 (`make place GPL_TIMING_DRIVEN=0`, 48 minutes) met the placed target at -28.2 ps after timing repair, TNS -3.43 ns, with the loop filter's word register worst. Before repair it was -0.238 ns (place-2: -0.268 ns), with the worst paths in
  the loop filter, the monopulse scaling and the steering port's lost-word
  sum (runs/place-1.rst). They need RTL restructuring within the fixed pipeline
  edges. Timing repair at both corners then left 60 failing endpoints and
  3.1 ns of endpoint TNS after 50 minutes, but stopped on a report before
  writing its database, so its `core_clk` WNS was not read. The AHB reset crossing (-1.09 ns) is fixed in the RTL and the
  crossing bound no longer covers scan-enable pins, but neither change has
  been placed yet. Listed in `signoff/pending`.
* **Mutant survivors** (LANES = 12 draw): a reset value of a segment store's
  read-valid flag, the core clock-mux select, the ephemeris macro's enable and
  the ephemeris request buffer's probe bit. The first three change no output
  in functional mode (the clock-mux select shows only in `shift`, which needs
  `scan_mode` under `[[inserted]]`). The fourth is observable in principle,
  when a `CONTROL` write lands within the wait of a queued ephemeris request,
  and has no test yet because the model cannot place an AHB write that
  precisely.
* **No wrong-size AHB test.** The case format has no `hsize` field, so the
  ERROR on a transfer that is not 32 bits wide is decoded in the RTL but not
  exercised by the bench.
* **Not built yet:** scan chain stitching (`scan_out` is low), clock trees and
  the skew plan, routing, GDS, the IR-drop feed model as `power.sources`, the
  full sign-off run, coverage, the four-state simulation, the scan shift
  simulation and the hand-off views.
* **CI time.** `make ci` takes about 40 minutes on this machine (synthesis
  alone about 11), against an aim of 20. Make redoes a stage when its inputs'
  dates change, not their contents, so a fresh checkout rebuilds everything.

## Building and testing

Tools the project needs, all as installed on the `chip` machine: `signoff`
(the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with
Yosys and OpenROAD, Verilator, Python 3 with pytest, and ImageMagick's
`convert` for the layout picture.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the model tests, synthesis, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/bte.toml --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the implementation stages, each writing a database under `build/bte/` |
| `make cells` | cells by unit from a hierarchical synthesis |
| `make picture` | `doc/placed.png` from the detailed placement |

`build/` holds everything that is built and is never committed.
