Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan and worked concrete cases through it. Each finding
below changed the plan, and each names the test or run of this project that
covers it. Severity is high where the block would fail a requirement or
malfunction, and medium where a requirement was put at real risk. Bench runs
are named as in the verification plan (Ferberite-BTE verification), model tests
as in ``tests/test_model.py``, and flow runs as in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every AHB input registered and no logic ahead, the slave could
       not hold a NONSEQ read in a wait state, could not answer IDLE without
       one, and could not start an ERROR in the first data-phase cycle.
     - high
     - AHB inputs may pass the address-phase decode ahead of the
       ``ahb_hreadyout`` and ``ahb_hresp`` registers (1.9 ns of the 2.0 ns
       budget). Outputs stay registered.
     - bench run ``ahb`` with the protocol assertion on every ``hclk`` cycle
   * - R2
     - A two-flop synchroniser and a region register on ``hresetn`` kept the
       slave in reset until the fourth edge, and the first NONSEQ of a master
       released by the same reset completed with no data.
     - high
     - ``ahb_hresetn`` is released on an ``hclk`` edge and taken through one
       register. A transfer meeting a crossing still in reset waits.
     - bench runs ``reset_ahb``, ``reset_core`` and ``reset_steer``, each
       with a write and read-back in the first cycle after the reset ends
   * - R3
     - A reset of one side moved a FIFO pointer that the other clock was
       reading, so an empty FIFO showed 11 words and put an old steering word
       out. The AHB handshake's held registers cleared under a capture in the
       same way.
     - high
     - Synchronisers for every reset in every domain it crosses into, held
       registers never reset, and the crossing-reset protocol of the
       specification (Resets), which also settles case C1 below.
     - bench runs ``reset_minimum`` (random start state, every phase of a
       FIFO transfer and an AHB handshake) and ``reset_core``,
       ``reset_steer``, ``reset_ahb``
   * - R4
     - With ``scan_enable`` held at 1 in ``shift``, OpenSTA passes no edge
       through the ICGs, so the registers behind the clock gates went
       untimed and their hold was never repaired.
     - medium
     - Only ``scan_mode`` is held by case analysis in ``shift``;
       ``scan_enable`` stays free there and in the flow's constraints.
     - placed shift-mode timing run, whose endpoint count includes the
       registers behind every clock gate, and sign-off hold in ``shift``
       (the shift constraints pass the flow's constraint check on run
       ``place-1``; the timing run itself is not done yet)
   * - R5
     - Software rewriting a serving candidate's four ephemeris rows mixed old
       and new coefficients for about 120 ns, and one bad frame could raise a
       handover. A 64-bit read could also straddle an engine write.
     - medium
     - A pending mark per candidate from the commit of the first row to that
       of the fourth, during which the last prediction is kept, and a read
       latch for the high half.
     - bench run ``ahb`` (ephemeris rewrite mid-traffic, measurement rows
       read while the engine writes them)
   * - R6
     - The pointing latency was counted from the last of nine staggered
       macro writes and left out the crossing transit: 43.6 ns from the
       first write at ``LANES`` = 16.
     - medium
     - Equal register stages to every slice so all macros write on one edge,
       the core part budgeted at 26 cycles, and the 1.0 ns transit counted:
       37.6 ns at worst.
     - ``FIGURE pointing_latency_ns`` of bench run ``workload`` (goal at most
       40.0) and bench runs ``phases_*``
   * - R7
     - At ``LANES`` = 20 a burst needs 35 chips, and start offsets 14 and 15
       ran into a fourth pilot word, so the earliest lanes used stale chips.
     - medium
     - The pilot unit fetches ceil((30 + ``LANES``)/16) words per burst.
     - model test ``test_chip_window_covers_burst`` (every even ``LANES`` from
       12 to 20, every start offset) and the code offsets of bench run
       ``workload``
   * - R8
     - The cell budget summed to 50,000 at synthesis while scan flops need
       about 940 more, so utilisation would have started near 56%.
     - medium
     - About 52,500 cells at synthesis and a first outline of about 346 by
       69 µm with 21% for the configuration region. The first synthesis
       decides ``LANES`` and the outline.
     - run ``synth-1`` in ``runs/`` (cell count by unit); the count came to
       129,768 at ``LANES`` = 12, so the size finding stands open
   * - R9
     - The farthest register lies about 225 µm from a root at the middle of
       the south edge. An LVT tree came to 330 to 390 ps and an RVT one to
       over 400 ps, against 350 ps.
     - medium
     - SLVT clock cells, one clock gate per slice at its tap, and a latency
       budget per tree level in the specification.
     - the clock tree run with the project's insertion, skew and skew-plan
       measurements at SS and FF (not run yet)
   * - R10
     - A macro clock 50 ps early at SS is only about 29 ps early at FF, where
       the macros' 50 ps hold binds, so every macro input needed a buffer.
     - medium
     - The offset is planned at 50 ps at FF (about 85 ps at SS), the skew
       plan gives both corners, and ``wmask_in`` of the segment store is tied
       high.
     - sign-off hold at FF, the hold-buffer share and the skew-plan check
       (not run yet)
   * - IR
     - No failing case: at about 1.5 W/mm² the static drop lies near the
       2.5% limit unless the feed model is realistic.
     - risk
     - The specification states a 50 µm bump pitch and 16 µm pads, with feed
       points on the M9 straps under each pad.
     - sign-off IR drop on the first routed database (not run yet)

Second review of the plan
-------------------------

These cases were found by reading the plan and the requirements. Each was
settled in the specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``core_rst_n`` alone cleared the steering-side pointers asynchronously
       while ``steer_clk`` logic sampled them. Their bits fell at different
       times, the FIFO looked non-empty, and an old word could leave. An
       ``ahb_hresetn`` alone could likewise let the core capture a false or
       partial write.
     - high
     - Each side blocks on its partner's synchronised reset and clears its
       crossing state synchronously, and a side in reset clears its own
       crossing state only after a delay that outlasts the partner's
       blocking. The minimum reset lengths include these steps.
     - bench runs ``reset_minimum``, ``reset_core``, ``reset_steer`` and
       ``reset_ahb``
   * - C2
     - A dropped short burst did not become a segment, so every later burst
       of the beam was despread 16 chips off, or its slot kept the previous
       frame's sum.
     - high
     - A short burst uses up its segment position and marks its frame
       invalid. Every segment counter is 0 after reset.
     - bench run ``bursts``
   * - C3
     - A serving-candidate write in mid-frame mixed two satellites' pilots
       under one Doppler, or filed one candidate's measurement under another.
     - high
     - The prediction carries its candidate, and the frame latches both at
       segment 0 and carries them through pilot, NCO, combine and
       measurement.
     - bench runs ``ranker`` and ``ahb`` (serving writes in mid-traffic)
   * - C4
     - The ranker used stale measurements of satellites that no beam served,
       or power-up contents for new ones, and could ask for a handover to a
       satellite below the horizon.
     - high
     - A valid flag and a frame time per candidate, cleared by reset and by a
       configuration write, an age limit, and probe frames for measuring an
       unserved candidate.
     - bench runs ``ranker`` (age expiry, empty list) and ``loop`` (probe
       frames)

Review of the changed plan
--------------------------

The specification changed the plan in several places (all eight segments are
read after the write of segment 7, the frame context, short bursts, ranker
triggering, measurement validity, probe frames, the crossing-reset protocol).
It was reviewed again in the same way, by a reviewer who had only the
requirements and the changed specification, and each fault found was settled
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A beam's next segment 0 one cycle after its segment 7 re-latched the
       context before W, so the frame under readout used the next frame's
       Doppler, candidate and ready flag.
     - high
     - The context belongs to the frame and travels with segment 7.
     - bench run ``bursts`` (same beam back to back)
   * - V2
     - A pass out of step with the rounds read a measurement one frame time
       newer than ``now``, whose unsigned age wrapped to 65,535, so a serving
       candidate dropped out and a false handover followed.
     - high
     - Signed age, a negative age counting as 0.
     - bench run ``ranker``
   * - V3
     - Clock gates opened only for work, so synchronous resets of gated
       units never took effect.
     - high
     - Every gate is also enabled by its region reset.
     - bench run ``reset_core`` and the four-state simulation after reset
       (not written yet)
   * - V4
     - After ``ahb_hresetn``, the acknowledge of an old request completed
       the next transfer, or an old access used a new held address.
     - high
     - The core copies the request, finishes it whole, acknowledges only if
       the AHB side was not reset, and takes one request at a time.
     - bench runs ``reset_ahb`` and ``reset_minimum``
   * - V5
     - A burst cut after one triple left its pilot reads in flight, so the
       next burst needed six reads in five slots.
     - high
     - A cut burst's unread words are not read.
     - bench run ``bursts``
   * - V6
     - Frame times wrap every 67.1 ms, so a measurement that was never
       renewed became fresh again and could win a handover.
     - high
     - A pass clears the valid flag of every candidate older than
       ``MAX_AGE``.
     - bench run ``ranker`` (age expiry)
   * - V7
     - The probe bit was latched a frame before the prediction of the probed
       candidate, so one frame closed the loop on the wrong satellite, and
       a pass could raise a handover for the probing beam.
     - medium
     - The probe bit is latched with the prediction, and handover checks skip
       probing beams.
     - bench run ``loop`` (probe frames)
   * - V8
     - An evaluation that checked the pending mark before a commit of the
       first row read the new time with old coefficients, and a core reset
       cleared the marks of a half-written set.
     - medium
     - The mark is sampled after the last row read, a commit during the
       evaluation discards it, and the marks survive ``core_rst_n``.
     - bench run ``ahb`` (ephemeris rewrite mid-traffic)
   * - V9
     - The core resumed writing the FIFO before the steering side left reset,
       and the first word arrived 42.2 ns after its W.
     - medium
     - Each side sees its partner's synchronised reset, not the pin.
     - bench runs ``reset_steer`` and ``reset_minimum`` (latency of the first
       words after the reset)
   * - V10
     - A measurement in flight set the valid flag again after software had
       cleared it or rewritten the configuration.
     - medium
     - A 3-bit clear generation per candidate, latched with the frame.
     - bench run ``ranker``
   * - V11
     - With ``ahb_hresetn`` through one register, the address phase sampled
       on the first edge after the release was dropped with OKAY.
     - medium
     - The front end uses ``ahb_hresetn`` directly as a synchronous reset.
     - bench runs ``reset_ahb`` and ``reset_minimum``
   * - V12
     - The register map left open which writes answer ERROR, whether the
       hysteresis is signed, which pass a write during a pass counts towards,
       and how a queued ephemeris request keeps its timestamp.
     - low
     - Each is stated in the specification and the interface.
     - bench runs ``ahb`` and ``ranker``

Review of the clock, scan and power plan
----------------------------------------

The first full pass changed the plan again: scan chains by domain, the
``core_clk`` trunk with clock gates cloned into its taps and the macro clocks
on a spine of their own, the skew plan, the bump model and its feed points.
A reviewer who had only the requirements and the changed specification
worked cases through it. Faults 1, 3, 4, 5, 6, 7 and 9 were faults of the
text, and the specification now says what the design does. Faults 2 and 8
stand as open items of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The gate enables named only the unit's work and its region reset, so
       an AHB write to the ephemeris or candidate-state memory with the
       engine idle would find the macro's clock stopped.
     - high
     - The RTL's enables already include the pending AHB request of each
       gated memory. The specification now says so.
     - bench run ``ahb`` (loading and read-back of every memory with the
       engine idle) and gate simulation of it
   * - W2
     - In ``shift`` all three trees carry ``scan_clk``. The ``hclk`` tree is
       about 180 ps shorter than ``core_clk``'s at SS, so capture paths from
       ``hclk`` flops into ``core_clk`` flops miss hold by about 100 ps at FF.
     - medium
     - Open. Balance the ``scan_clk`` legs into the ``hclk`` and
       ``steer_clk`` muxes against ``core_clk``'s, and repair hold in
       ``shift`` as well as ``func``.
     - sign-off hold in ``shift`` (route-1: -365 ps at SS, listed pending)
   * - W3
     - The trunk text gave eighths driving four taps each (32 taps) and
       sixteen taps 27 µm apart on a 346 µm strip that cannot hold them.
     - medium
     - Two quarter and four eighth buffers drive four taps each, sixteen
       taps 27 µm apart on the 436 µm strip; the trunk length is counted with
       the rise to mid height.
     - clock check at SS and FF (route-2 tree: insertion 319 and 220 ps)
   * - W4
     - Seven slices of 27 µm do not fill 72% of a 346 µm strip, and the
       broadcast reach rested on that figure.
     - medium
     - The specification gives the frozen outline (436.320 by 89.370 µm)
       and the 44.7 µm slices it yields, with the broadcast reach.
     - floorplan and scan check (regions, macro order)
   * - W5
     - Cloning a gate only into taps with eight or more of its sinks left
       the rest of its flops without a stated driver.
     - medium
     - A tap with fewer sinks hands them to the nearest clone; the skew it
       leaves is measured.
     - clock check (route-2 tree: flop skew 26 ps at SS, 20 ps at FF)
   * - W6
     - A 50 µm bump pitch read as one array shared by both rails has half
       the bumps the model uses, and the drop rises with the distance to the
       pads.
     - medium
     - The specification states that 50 µm is each rail's pitch and that the
       figure holds only until chip integration gives the bump map.
     - sign-off IR drop (route-1: 5.12%, listed pending)
   * - W7
     - The text read as feed points all along each M9 strap, which would
       hold the strap ideal far from the pad.
     - medium
     - Feed points lie only where the strap passes under the pad, four per
       strap and pad, as the generator writes them.
     - ``signoff/bte.sources.toml``, from ``scripts/bump_sources.py``
   * - W8
     - The macro offset covers only the macros' own 50 ps of hold, so at FF
       the registers that drive macro inputs still need hold buffers.
     - low
     - Stated in the skew plan, and taken in by the hold-buffer budget.
     - sign-off hold at FF and the cell check (route-1: 5.62% hold buffers)
   * - W9
     - Utilisation counted the pin channels as rows, which would put the
       start below 52%.
     - low
     - The rows are cut around macros, halos and pin channels alike, and the
       specification now defines utilisation that way.
     - floorplan and scan check (utilisation at the start)

Review of the shift mode, reset and power changes
-------------------------------------------------

The hold-off of the reset synchronisers in ``shift``, the skew plan at both
corners, the scan legs with the hold repair in ``shift``, and the grid
derived from the measured power changed the plan again. A reviewer who had
only the requirements and the changed specification worked cases through
those sections. X1 and X6 were faults of the text, now settled in the
specification. The others stand open, each with the step that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - With the clear held off in ``shift``, a reset that starts in
       ``shift`` takes effect only when ``scan_mode`` falls. Released one
       10 ns vector later it lasts under the 16 ns minimum, and the
       scanned-in crossing state (FIFO pointers, handshake flags) is never
       cleared. A reset pin changing on the same edge as ``scan_mode`` can
       give a runt clear.
     - medium
     - The specification requires each reset pin low before ``scan_mode``
       falls and for its minimum length after it, and ``scan_mode`` never
       changing on a reset pin's edge.
     - the scan shift simulation's exit phase: from a random load, every
       reset pin low before ``scan_mode`` falls and held its minimum length
       after it, the 2,496 flops that the resets clear agree with a
       long-reset exit (placed netlist of 384a57b, two seeds), and an exit
       with ``scan_mode`` falling after the releases fails (298 differ).
       Open: the three resets are asserted together, so a reset released
       one cycle early is not caught, since each domain's partner reset
       clears the crossing state too
   * - X2
     - The hold repair in ``shift`` guards only ``shift`` setup, so buffers
       after the core side's take mux on the AHB command copy, or on the
       Gray pointers, lengthen ``func`` paths and the 1 ns crossing delays.
     - medium
     - Repair with ``func`` setup and the crossings' maximum delays as
       limits, and time ``func`` again after the stage.
     - open: global routing repairs ``func`` after the stage, but the stage
       itself does not see ``func``
   * - X3
     - One buffer chain cannot match both corners: wire delay on the
       ``core_clk`` leg does not scale with the cells, so the legs balanced
       at SS leave the short trees early at FF (route-3: 34 and 27 ps). In
       ``shift`` all flops share one clock, and the merged spread can pass
       80 ps if the skew target is read for ``scan_clk``.
     - medium
     - A residual limit at both corners, with cells of two thresholds in
       the chain, checked again after routing; the specification to say
       whether the skew target covers ``scan_clk`` in ``shift``.
     - partly: with the legs' buffers chosen at both corners, route-4's
       tree leaves the ``hclk`` leg 8.1 ps long at SS and 1.6 ps short at
       FF, the ``steer_clk`` leg 4.1 ps long and 1.0 ps short (placement
       estimates). Open: the project's clock check measures ``core_clk``
       only, and no limit is written for ``scan_clk``
   * - X4
     - The stated bump alignment is near the best case. With the array
       12.5 µm off in y, one VDD row falls on the centre line and the other
       two lie almost outside the core, so VDD is fed from one row and the
       distribution drop roughly doubles.
     - medium
     - Run the IR analysis with the bump array shifted across one pitch in
       x and y, or state the alignment as a condition of integration.
     - run ir-2: sign-off's IR check on route-6's final database with
       both arrays moved 12.5 µm up (VDD from one row: 1.82% on VDD,
       1.32% on VSS), 12.5 µm down (1.16%, 1.69%) and 25 µm across and
       12.5 µm up (1.90%, 1.37%). Run ir-3 repeated the three on
       route-10's final database (2.03% and 1.85%, 1.56% and 2.05%, 2.06%
       and 1.75%). All pass, and other alignments and other bump models
       are not run
   * - X5
     - The requirement's IR model takes 1.5 mW per SRAM, while ir-1 added
       1.5 mW to the views' own macro power (39.4 mW for ten macros), so
       the quoted drop is not the requirement's figure and the straps over
       the macros were sized for about three times its current.
     - low
     - Report the drop with 1.5 mW per SRAM in place of the views' power,
       and keep the view-based figure as a sensitivity.
     - open: sign-off's ``ir`` check on the next routed run uses its own
       power model
   * - X6
     - A 464 ps gap between the ``hclk`` and ``core_clk`` trees cannot
       stand beside a ``core_clk`` insertion within 350 ps.
     - low
     - The figure is counted from the ``scan_clk`` pin and includes the
       scan route to the ``core_clk`` mux; the specification now says so.
     - specification, section on shift mode
   * - X7
     - The skew plan is applied at the tree stage only. Hold repair,
       legalisation and routing move the spine's far pins by 5 to 10 ps,
       which can put a pin outside its 15 ps window after routing.
     - low
     - Repeat the measure-and-pad step in the ECO stage on extracted wires,
       or build the spine a few ps early so that padding can always close.
     - the ECO stage trims the plan on the extracted clock wires (commit
       80d471d): route-4's global routes left slice 3's macro clock pins
       19.9 ps early at FF, and the trim, tried on those estimates, took
       the worst pin to 14.4 ps. On route-4's extracted wires the pins
       were up to 40.6 ps off and the trim took all of them within 8.2 ps,
       but the ECO stage's routing did not complete, so the final database
       still misses (22.3 ps at SS, 19.9 ps at FF). Open

Review of the scan legs after slew repair and the two ECO rounds
----------------------------------------------------------------

Route-4 showed that slew repair after the tree moved one scan leg by
250 ps, and that its ECO could not route. The legs are now balanced after
slew repair against the latest tree and then held, the ECO balances them
again on extracted wires, and a second ECO round repairs hold in
``shift``. A reviewer who had only the requirements and the changed
specification worked cases through the section on shift mode.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The ECO balances the legs, which means buffers on nets that are
       closed to repair. If their hold is lifted for the whole ECO, its own
       slew repair can buffer them again, as in route-4. A routing detour
       on the long ``steer_clk`` branch would also give a slew miss that no
       stage may repair.
     - medium
     - Lift the hold for the leg step alone and restore it before any
       repair, and judge the legs' slew on extracted wires.
     - the flow does the first (``balance_scan_legs`` releases and holds
       the nets itself), and the specification now says so. The legs'
       slew after routing is judged only by sign-off's ``electrical``
       check on the final database
   * - Y2
     - One chain cannot balance both corners when part of the gap is wire.
       With 100 ps of the 464 ps ``hclk`` gap in wire, legs sized for SS
       leave the ``hclk`` flops 42 ps early at FF, and the best compromise
       still misses by about 27 ps at each corner in opposite directions,
       so a loop that waits for both corners to land will not converge.
     - medium
     - Choose each buffer by the corner that lands worse, as the skew plan
       does, and leave the residual to the hold repair in ``shift``.
     - the leg step already chooses so and stops when no size brings the
       leg nearer, and the specification now states the residual. The
       project's clock check does not report the legs (see X3)
   * - Y3
     - Even a perfect balance leaves crossings short of hold in ``shift``.
       Launch and capture share only the ``scan_clk`` pin, so the 5% OCV
       derate applies to about 590 ps on each side, and a crossing's flop
       can sit 40 ps from its tree's mean. A crossing can need about
       110 ps of data delay at SS.
     - low
     - Count it in the hold-buffer estimate, or take the short trees' test
       clocks from ``core_clk`` taps so that most of the path is common.
     - the hold repair in ``shift`` absorbs it, and the hold-buffer share
       is reported for every routed run. Taking the test clocks from taps
       is not done
   * - Y4
     - The second ECO round adds hold buffers in ``shift`` beside 1 GHz
       paths, and no stage times ``func`` after it.
     - medium
     - Time ``func`` at both corners on wires extracted after the last
       round.
     - sign-off's timing in ``func`` at SS and FF on the final database,
       which is part of ``make signoff``. The flow itself does not
       check it after the round


Review of the clock leaf move on the routed database
----------------------------------------------------

Route-5 missed the clock slew limit at TT on one leaf net whose buffer
stood 25 µm from its flops, with the whole run on M2 and M3. The ECO stage
now moves the driver of any leaf net whose flops see more than 55 ps at SS
on extracted wires to the centre of its flops (specification, Floorplan and
clocking). A reviewer who had only the requirements and the changed
specification worked cases through that section. The delays in the failing
cases are the reviewer's estimates from the plan's figures. The last
column gives what route-6 measured.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The move changes clock arrival after both hold-repair rounds have
       run. Removing a slow M2 and M3 run takes about 20 ps off the far
       flops' arrival, at FF as much as at SS because it is wire, and a
       path from a moved flop to an unmoved neighbour repaired to 0 ps of
       hold in ``func`` would then miss by that much. Only the threshold
       swap for hold in ``shift`` runs later.
     - high
     - Keep each leaf buffer inside its flops' box at the tree stage and
       route leaf nets as clock nets, or make the move the first ECO step,
       ahead of the leg balance and both repair rounds.
     - sign-off's timing of both modes at SS, TT and FF on the final
       database. Before the move, the 13 moved flops had at least 12.4 ps
       of hold at FF and 100.9 ps of setup at SS, and after it sign-off
       read +3.2 ps of hold in ``func`` at FF and +9.6 ps of setup, as on
       route-5. The global router applies its clock layers to non-leaf
       nets only, so the first fix needs the tree stage, and the move was
       not moved ahead of the rounds. Open
   * - Z2
     - The move shifts the arrivals that other targets count from: the
       mean flop arrival of the skew plan and the port budgets, the scan
       legs and the port registers. A moved leaf of the beam port
       registers would fail the port-register skew.
     - medium
     - Run the clock check at SS and FF after the move, and keep port
       register leaves out of it or rebalance them.
     - the clock check of the final database runs after every ECO stage
       on extracted wires. Route-6 read the same mean (305.2 ps at SS,
       212.5 ps at FF), insertion, skew and plan figures as route-5 to the
       tenth of a ps, and sign-off's port-register skew passed. The one
       move touched ``u_combine`` flops, none of them port registers. The
       legs are not measured again (see X3)
   * - Z3
     - Nothing measures the nets that the move creates. A sibling leaf at
       54 ps can cross 60 ps at TT once the shared input net carries the
       moved run, and a leaf whose flops form two groups keeps a long net
       from a centre between them.
     - medium
     - Extract again after the reroute, measure every clock pin, and
       repeat or fail the stage while any pin reads over 55 ps at SS.
       Split a spread leaf instead of moving its driver.
     - sign-off's clock slew at TT on the final database, 46.7 ps at
       worst after the move. The moved leaf shrank from 67.6 µm of wire to
       11 µm, and the net into its driver runs on M4 to M6. The stage does
       not measure again itself, and it does not split spread leaves
   * - Z4
     - The macro clock nets have the same exposure, and the move leaves
       macro and clock-gate pins out. A macro pin's driver at the spine
       can have up to 200 µm of net to the pilot memory's pin.
     - medium
     - Place each macro pin's driver at its pin at the tree stage and
       route the run from the spine on M4 to M7, then apply the plan.
       Include macro and clock-gate pins in the slew check.
     - open. On route-5's final database the clock pins of the macro
       feeds' clock gates read 50 to 110 ps at TT. Sign-off's clock slew
       check counts flip-flop pins, and its ``electrical`` check, which
       holds them to Liberty's limits, passes
   * - Z5
     - The centre of the flops may fall on a macro, a halo or a pin
       channel, and with every other cell locked the buffer can land far
       from it. If the driver is a clock-gate clone, its enable nets need
       rerouting too.
     - low
     - Move only two-pin buffers, and fail the stage when the legal site
       is beyond a set radius.
     - the moved buffer landed 1.1 µm from the centre. The ECO round
       reroutes every net on a moved cell, enable nets included. No radius
       bound is set


Review of the clock plan of release 1.1
---------------------------------------

Release 1.1 builds the clock right at the tree stage: the ``hclk`` and
``steer_clk`` muxes take their shift clock from ``core_clk`` trunk taps,
leaf drivers move into their flops' box, each macro clock pin has a driver
beside it fed from the first-level trunk net, every clock sink is held to
60 ps of slew at TT, ``scan_clk`` has an 80 ps skew limit in ``shift``,
``func`` is timed after every hold repair in ``shift``, and the ECO is one
round (specification, Floorplan and clocking, Skew plan and Shift mode). A
reviewer who had only the requirements and the changed specification worked
cases through those sections. Figures in the last column come from the
trials of run clock-2 and the tree stage of run route-8, on placement
estimates unless said otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Four leg buffers of about 17 ps each add at most 68 ps at SS. If the
       mux and a short tree below a tap take less than about 62 ps against
       the 130 ps of gate and local tree below the same tap for the
       ``core_clk`` flops, the leg cannot close.
     - medium
     - A clock-gate clone and a buffer on the leg, so that it has the same
       cells as a ``core_clk`` leaf.
     - route-8's tree: the ``hclk`` tree came 36.1 ps early at SS and the
       ``steer_clk`` tree 28.1 ps, and two buffers each left them within
       2.3 ps at both corners. ``scan_clk`` spread 43.8 ps at SS and
       31.9 ps at FF against 80. No change
   * - W2
     - The leg buffers and the macro offsets are set on placement
       estimates. Buffers drifted 4 to 9.5 ps each once routed (route-5),
       so a leg of four could land 30 ps late and a macro pin with two or
       three trim buffers could leave its 15 ps window.
     - medium
     - Measure and trim both again on extracted wires in the ECO.
     - the ECO's ``func`` session trims the skew plan on extracted wires.
       The legs are not trimmed again, since the job is legs that hold
       without it: the clock check measures the ``scan_clk`` spread on the
       final database. Route-10's tree needed at most one buffer a macro
       pin and two a leg and landed within 5.1 ps (SS) and 4.9 ps (FF). On
       its final extracted wires every pin stayed within 11.3 ps (SS) and
       11.2 ps (FF) with no trim, and the ``scan_clk`` spread read 44.5 and
       42.8 ps
   * - W3
     - After the last ``shift`` swaps, a ``func`` repair by a threshold swap
       of a scan flop can shorten a scan link back under its hold, and
       nothing times ``shift`` after it.
     - medium
     - End with timing of both modes on the final wires, and fail on a
       negative figure.
     - the ``func`` timing after the last ``shift`` swaps only checks and
       fails the stage; it no longer repairs (flow/func_timing.tcl with
       ``CHECK_ONLY``). After the hold repair stage and the ECO round,
       ``shift`` is timed again by the ECO's ``shift`` session and by
       sign-off
   * - W4
     - The ECO moves a leaf driver at 55 ps at SS, well under 60 ps at TT,
       so leaves that meet the limit can still move after the hold repairs.
     - medium
     - Judge at TT, and move first in the ECO.
     - the clock check holds every sink to 60 ps at TT on extracted wires.
       On route-10's extracted wires the move stage found its worst
       flip-flop clock pin at 32.0 ps at SS and moved nothing, and the
       clock check read 27.5 ps at TT
   * - W5
     - Seen from the first-level net, the flops have two trunk levels, a
       gate and a leaf tree below them and the macros a feed buffer and a
       gate, so the macros would come 120 to 135 ps early and need two or
       three delay buffers.
     - low
     - A fixed stage in the macro path, or a feed from the second-level
       net.
     - measured otherwise: route-8's macros came 81 to 98 ps early at SS
       before the plan, and at most one buffer a pin left every pin within
       4.8 ps at both corners. Clock-2 tried a feed from the second-level
       nets (taps 20 ps later)
   * - W6
     - The ``-50`` ps offset at FF covers only the macros' own 50 ps of
       hold. With 5% OCV on the clock paths that macros and flops do not
       share, and the 10 ps hold uncertainty, a pin at the edge of its
       15 ps window leaves about 35 ps for the path into the macro.
     - low
     - State it and size the hold-buffer estimate for it, or plan an
       earlier offset.
     - the macro clock paths now part from the flops' at the first-level
       trunk net, not at the root's input, which shortens the paths that
       OCV applies to. Hold repair at FF and the hold-buffer share (8% at
       most) cover the rest: on route-10 sign-off's timing read hold at FF
       at +2.7 ps at worst with 1.59% hold buffers. No margin is planned
       beyond the repair's, so the item stays open
   * - W7
     - The macro offsets rest on the typical-only macro views and are not
       marked as estimates.
     - low
     - Mark them.
     - specification, Skew plan
   * - W8
     - In ``func`` the legs from the taps to the two muxes' test inputs
       toggle at 1 GHz, and only a constraint keeps ``core_clk`` from
       timing the two short trees.
     - low
     - A clock gate on each leg, enabled by ``scan_mode``.
     - open. The legs carry two buffers and one mux input each; their
       power is counted in sign-off's power figure. The ``set_sense`` stop
       is in the ``func`` constraints, and sign-off's ``func`` timing reads
       them

The reviewer also found the text unclear in places. The clock check
measures the ``scan_clk`` spread at the hold repair stage, after the legs,
which is what "at the tree stage" means here, and it fails there as on the
final database. The legs' 5 ps is counted from the mean of the ``core_clk``
flops.

The open items of the earlier reviews stand as follows after this work,
with the figures of route-10, the release 1.1 run, on its final extracted
wires unless another stage is named. X2 and Y4 are covered by the ``func``
timing after every repair in ``shift`` (setup +0.3 ps and hold +10.0 ps
after the hold repair stage, nothing to repair). X3, Y1 and Y2 are covered
by the ``scan_clk`` spread limit and by the legs taken from trunk taps
(44.5 ps at SS, 42.8 ps at FF, with no leg rebalanced in the ECO). Y3
is done by the change at the muxes. X5 is settled from sign-off's own
files: its ``ir`` check gave each macro its view's power plus 1.5 mW
(62.39 mW in all on route-7, 15 mW of it added), not 1.5 mW in place of
the views' power. The drop of a resistive grid only falls with every
current, so the requirement's case (about 38 mW) lies under the drop
measured (1.67% and 1.88% on route-10). X7 is covered by the macro drivers
at their pins: every macro clock pin lands within 11.3 ps of the plan at
SS and 11.2 ps at FF with no trim. Z1 to Z3 and Z5 are covered by the leaf
drivers placed at the tree stage: the move stage moved nothing, no leaf
driver stood outside its flops' box and the worst flip-flop clock pin read
27.5 ps at TT. Z4 is covered by the macro feeds from the nearer
first-level net and the clock check's limit on every sink: every clock-gate
clock pin reads at most 44.4 ps and every macro clock pin at most 41.2 ps
at TT in both modes. X1, W6 and W8 stay open.

Review of the measurement ageing and steering reset changes
-----------------------------------------------------------

Two defects were mended after release 1.0. A measurement's 16-bit age
wrapped once more than 32,768 frame-time units passed without a pass, and
the steering reset synchroniser's output, which asserts with the pin,
reached the D and enable pins of the steering port through logic. The
mend counts each frame's steps of ``timestamp[47:23]`` and expires a
measurement at four, stops steering reads on the region register, and
counts the held words later (specification, Ranker and Resets). A reviewer
who had only the requirements and the changed specification worked cases
through those sections.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``now`` came from the eighth measurement's frame, which can be held
       open for any time. With beam 0's segment 0 at frame time 0 and the
       beam stalled for 40,000 units, a candidate measured at 39,990 reads
       as 25,546 units old and is cleared, and with a 20,000-unit stall a
       measurement 20,010 units old reads as 10 and is ranked.
     - defect
     - Take ``now`` from the frame time at the port.
     - ``now`` is ``timestamp[25:10]`` registered on the edge before the
       eighth write (58daf7a). The ``ranker`` run holds beam 5's frame open
       across a step of 40,000 units as the eighth write of a pass; the
       design before the change reads ``MEAS_VALID`` 0 there, where 0x6000
       is expected
   * - V2
     - The text opened only the ranker's clock gate on a step. A count held
       in a frame context or in the combine behind a closed gate would miss
       a step, and a count of three at 32,768 units would let a wrapped age
       rank.
     - defect
     - Say where every count is held and what clocks it.
     - specification, Ranker: every register that holds a count is clocked
       on every step. The contexts and readout registers run on
       ``core_clk``, the combine holds a count only while a frame is in it
       and its gate is open, and the ranker's gate opens on each step and
       each measurement. The ``ranker`` run holds frames of every beam open
       across a step while others start theirs, which catches a count reset
       by another beam's frame start (a mutant that survived the first
       version of the run)
   * - V3
     - The rollover of ``timestamp[47:23]`` and steps backwards were not
       defined: buckets 10, 12, 11 give four under a per-edge reading and
       one under a difference reading.
     - ambiguity
     - Define the step.
     - specification, Ranker: the step is taken on each edge, modulo
       2\ :sup:`25`, so the rollover counts one and a step backwards four.
       A step backwards within one 8,192-unit step gives a negative age,
       which counts as 0. No run steps the timestamp backwards
   * - V4
     - The ``MAX_AGE`` row said a measurement is expired "whatever this
       value", which reads as if ``MAX_AGE`` had no effect below 24,576, and
       it did not say whether the compare is signed.
     - ambiguity
     - Reword.
     - interface, ``MAX_AGE``: unsigned, and a measurement is expired at the
       latest 32,768 units after its segment 0 and can be from 24,577 units
       on
   * - V5
     - Rule 2 has a side clear its crossing state while it sees its
       partner's reset, so a core side that cleared its write pointer at
       once would count no held words nine cycles later.
     - defect in the text
     - Say what the count uses.
     - specification, Resets: the core side counts from the copy of its
       write pointer taken on the first edge that sees the steering reset,
       which the design has always kept. The ``reset_steer`` and
       ``reset_minimum`` runs check ``STEER_WORDS_LOST`` after every pulse
   * - V6
     - "3 ``steer_clk`` cycles" and "the fourth edge after its region
       register" could be read as two different clear edges, and a clear
       one edge earlier reaches the core side before the latest count.
     - ambiguity
     - State the edge once.
     - specification, Resets: the read pointer is cleared on the fourth
       ``steer_clk`` edge after the region register is set
   * - V7
     - At the old 12.8 ns minimum, with the fall inside the setup window of
       one edge and the rise inside that of another, the synchroniser
       releases on the same edge that clears the read pointer. The core
       side can see the release a cycle before the cleared pointer, take a
       stale pointer of 8 against its cleared write pointer for a full
       FIFO, and count a word as lost.
     - defect
     - A longer minimum, or a release that waits for the clear.
     - the minimum is 16 ns (5 ``steer_clk`` cycles), which puts a whole
       ``steer_clk`` cycle between the clear and the release. The runs, the
       four-state bench and the scan exit simulation use it. The race
       itself needs delays, so no zero-delay run shows it
   * - V8
     - The text bound flags and pointers by 1.0 ns but did not name the
       partner-reset synchronisers, on whose transit the count's margin
       (about 1.8 ns) rests.
     - ambiguity
     - Name them.
     - specification, Crossings: each side's synchronised reset into its
       partner is among the 1.0 ns crossings, which the constraints bound
       at every first stage

The reviewer checked and found sound: one step is 8,192 frame-time units,
expiry falls between 24,577 and 32,768 units with every step counted, nine
``core_clk`` cycles leave about 2.8 ns after the last read has crossed, and
a clear on the fourth edge reaches the core side at least 1.7 ns after the
latest count.


Review of the held-word count at a slow ``steer_clk``
------------------------------------------------------

The core side counts the words held at a steering reset a fixed nine
``core_clk`` cycles after it sees the reset. With ``steer_clk`` slower than
rated, the read on the edge that registers the reset can cross after the
count, and the delivered word is then also counted in ``STEER_WORDS_LOST``.
A change that took the count from the steering side's region register,
crossed into ``core_clk``, was reviewed by a reviewer who had only the
requirements and the changed specification, at the rated ``steer_clk`` and
at 9.7 and 16 ns. The change was built and routed (run route-12) but not
taken, because its synthesis gave 153,731 cells where sign-off allows
150,000. The count stays as it was, and the specification now gives the
``steer_clk`` periods for which it is exact (up to 7.9 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The changed text did not fix the edge of the count. With the last
       read at 0.95 ns, the region register's synchroniser output is set on
       edge 2.0 and the read pointer's on edge 3.0, so a count taken on edge
       3.0 still counts the delivered word.
     - ambiguity
     - State the edge and what arms the count.
     - applies only to the change that was not taken
   * - S2
     - The minimum reset lengths and rule 3 assumed the rated ``steer_clk``.
       At 9.7 ns a 16 ns ``steer_rst_n`` releases the synchroniser on the
       third edge after the region register is set, so the read pointer is
       never cleared and stale entries leave the FIFO. A 16 ns
       ``core_rst_n`` can fall between two edges of a ``steer_clk`` slower
       than 16 ns. Rule 3 said 12 ``core_clk`` cycles are long enough for
       the partner to block, which is not so at 9.7 ns.
     - defect in the text
     - Give the minimum in time and in cycles of each clock, and restate
       rule 3.
     - specification and integration guide, Resets: a reset must last both
       the time and the cycles of each clock given, and rule 3 rests on the
       order of the reset and the clear through equal synchronisers. The
       slow sections of ``reset_steer`` hold each pulse for six periods. No
       run applies a 16 ns pulse at a slow ``steer_clk``
   * - S3
     - A count armed at a core reset's release by a steering reset seen
       during the core reset would take the cleared write pointer against a
       read pointer not yet cleared at a slow ``steer_clk`` (0 - 7 gives 9
       at 9.7 ns).
     - defect, if the count were armed so
     - Disarm the count in a core reset.
     - the design clears its count delay in a core reset and starts it
       only on the edge that first sees the steering reset, which then
       passes in the core reset, so no count comes at the release. No run
       overlaps the two resets at a slow ``steer_clk``
   * - S4
     - The ``ahb_hresetn`` row gave 3 ``steer_clk`` periods for 12 ns, which
       is 3.75 periods at 3.2 ns.
     - defect in the text
     - Correct the row.
     - ``ahb_hresetn`` does not reach the steering side, so the row now
       gives no ``steer_clk`` count

The reviewer checked and found sound: the cleared read pointer cannot reach
the core side before 13.8 ns after the last read at the rated period, a
full FIFO gives 8 held words within the 4-bit difference, and the minimum
lengths hold at the rated clocks.
