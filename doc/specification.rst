Ferberite-BTE specification
===========================

Ferberite-BTE tracks the eight beams of the terminal's phased array and decides
when a beam should hand over to another satellite. The beamformer streams one
triple of samples (Σ, ΔAz, ΔEl) per cycle. For each beam we despread the
satellite's pilot over ``LANES`` delay lanes, derotate and sum eight segments
coherently, form a monopulse error per axis, and close a PI loop that sends
azimuth and elevation corrections to the array controller. A ranker scores up
to 32 candidate satellites and asks the demodulator for a handover when a
better one is available.

The block is one flat ASAP7 partition, ``bte_top``, closed at 1.0 GHz on
``core_clk``. Its ports, registers and address map are in the interface
specification (Ferberite-BTE interface). This document gives the behaviour,
the arithmetic, the pipeline, the clocks and resets, and the floorplan. The
reference model in ``model/`` implements the arithmetic of this document bit
for bit.

.. contents::
   :local:
   :depth: 1


Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 12 (even, 12 to 20)
     - Σ delay lanes, set from the first synthesis
   * - ``SLICES``
     - (``LANES`` + 2) / 2 = 7
     - two-lane slices, one segment-store macro each; the eastern one holds
       the ΔAz and ΔEl prompt lanes
   * - ``PROMPT``
     - ``LANES`` / 2 = 6
     - Σ lane whose chip also drives the Δ lanes
   * - beams
     - 8
     - bursts carry a 3-bit beam index
   * - segments per frame
     - 8
     - one burst of 16 triples per segment, 128 samples per frame
   * - candidates
     - 32
     - satellites known to the ranker
   * - pilot
     - 128 chips per candidate
     - 4,096 chips in the pilot replica memory

At the full input rate the eight beams share the port, so each beam completes
a frame every 8 x 8 x 16 = 1,024 cycles, which is the pointing update interval.


Data flow
---------

A burst of 16 triples becomes segment ``s`` of its beam, where ``s`` is the
beam's own segment counter. After segment 7 has been written to the segment
store, the combine reads the eight segments back, derotates each by the beam's
NCO phase and sums them. The prompt Σ sum and the two Δ sums go to the
monopulse unit and the loop filter, which produce one steering word per frame.
All Σ lane sums go to the measurement stage, which writes SINR, delay and
Doppler residuals for the frame's candidate into the candidate state. Every
eighth measurement starts a ranker pass.

Burst framing
~~~~~~~~~~~~~

Every ``beam_`` input is registered at the port with no logic ahead of it. The
next stage makes each 12-bit component symmetric, so -2048 becomes -2047 and
every other value passes unchanged. The framing rules, applied to triples with
``beam_valid`` high, are:

* A triple with ``beam_first`` high starts a burst of the beam on
  ``beam_index``. The beam index of later triples is ignored.
* The sixteenth triple of a burst completes it.
* A triple with ``beam_first`` high while a burst is open cuts that burst
  short. The short burst is counted in ``SHORT_BURSTS``.
* A triple with ``beam_first`` low while no burst is open is dropped and
  counted in ``STRAY_TRIPLES``.
* Triples may be spaced by idle cycles, and beams may arrive in any order.

A completed or short burst is spilled and written to the segment store as the
beam's current segment, and the beam's segment counter then advances. A short
burst therefore uses up its segment position, so the following bursts stay
aligned with the pilot, and it marks its frame invalid. An invalid frame
still produces a steering word, with zero error and the loop held, but no
measurement. After ``core_rst_n`` every segment counter is 0, so the first
burst of each beam after reset is its segment 0.

Frame context
~~~~~~~~~~~~~

When the first triple of a beam's segment 0 is accepted, the beam's frame
context is latched from the ephemeris prediction table and the registers:

* the candidate index of the prediction (``cand``) and the probe bit that
  was latched with it,
* the predicted Doppler step (24 bits) and delay (24 bits),
* the prediction's ready flag,
* the candidate's clear generation (see `Ranker`_),
* the frame time ``timestamp[25:10]``, taken from ``demod_timestamp`` as
  registered on the same clock edge as that triple.

In the same cycle the ephemeris unit is asked to evaluate a new prediction for
the beam at that timestamp (see `Ephemeris`_). The new prediction is used from
the beam's next frame on. The serving candidate register is therefore read
once per frame, and a frame never mixes two candidates. A frame whose context
was latched from a prediction that is not ready (the first frame of each beam
after reset) is invalid.

The context latched at segment 0 belongs to the frame. The pilot uses it for
segments 0 to 7, and it travels with segment 7, together with the frame's
invalid mark, through the pipeline to the NCO, the combine, the monopulse
unit, the loop filter and the measurement. A beam's next frame may start in
the cycle after its segment 7 ends without disturbing it.

Pilot and chip window
~~~~~~~~~~~~~~~~~~~~~

Chips are QPSK symbols on the axes, ``j^x`` for a 2-bit code ``x``. Word ``w``
of the pilot memory holds chips ``16w`` to ``16w + 15``, chip ``16w + i`` in
bits ``[2i+1:2i]``. Candidate ``c`` owns words ``8c`` to ``8c + 7`` and its
128 chips repeat with period 128.

For a burst of segment ``s`` with context candidate ``c`` and code offset
``o = delay[14:8]`` (the predicted delay in whole chips, modulo 128), triple
``k`` (0 to 15) of lane ``d`` uses chip::

    q     = (o + 16*s + k + d) mod 128
    code  = chip[128*c + q]

The ΔAz and ΔEl lanes use the chip of lane ``PROMPT``. A burst needs
``15 + LANES`` chips starting at ``q0 = (o + 16*s) mod 128``, so the pilot
unit reads ceil((30 + ``LANES``)/16) consecutive words (3 up to ``LANES`` =
18, 4 at 20), wrapping within the candidate's eight words, at the first triple
of the burst, on fixed edges after it. The sample path is delayed so that
triple 0 meets its chips. When a burst is cut short, the words it has not
read yet are not read, so the next burst gets its own fixed edges. Its chips
are then wrong, but its frame is invalid anyway.
The model tests the window at every even ``LANES`` from 12 to 20 and every
start offset.

Correlator
~~~~~~~~~~

Each lane accumulates the product of the sample with the conjugate chip, which
is a negate and a swap:

.. list-table::
   :header-rows: 1

   * - code
     - chip
     - I added
     - Q added
   * - 0
     - 1
     - I
     - Q
   * - 1
     - j
     - Q
     - -I
   * - 2
     - -1
     - -I
     - -Q
   * - 3
     - -j
     - -Q
     - I

Σ lanes use the Σ sample, the two Δ lanes the ΔAz and ΔEl samples. The
accumulators are 16 bits per component. Sixteen symmetric 12-bit samples sum
to at most 32,752 in magnitude, so they never wrap. At the end of a burst, or
when it is cut short, the sums are spilled and the accumulators restart with
the next burst's first product.

Segment store
~~~~~~~~~~~~~

Slice ``n`` writes one 64-bit entry per segment at address
``{beam, segment}``: ``[15:0]`` I and ``[31:16]`` Q of its western lane,
``[47:32]`` I and ``[63:48]`` Q of its eastern lane. Σ lanes 0 to ``LANES``-1
lie in slices 0 to ``SLICES``-2 in lane order from the west. The eastern slice
holds ΔAz in its western and ΔEl in its eastern lane. Every write is a whole
entry (``wmask_in`` tied high).

NCO and derotation
~~~~~~~~~~~~~~~~~~

Each beam has a 24-bit phase accumulator ``phase[b]``, 0 after reset. The
step is the frame's Doppler step in units of 2^-24 turn per segment. Segment
``s`` is derotated by the angle::

    theta(s) = (phase[b] + s*step) mod 2^24
    a        = theta(s)[23:16]
    C        = COS[a],  S = SIN[a]
    I'       = (I*C + Q*S) >>> 11
    Q'       = (Q*C - I*S) >>> 11

``COS[a]`` and ``SIN[a]`` are 2047 cos(2 pi a/256) and 2047 sin(2 pi a/256),
rounded half away from zero, as 12-bit signed values. ``>>>`` is an arithmetic
shift (rounding towards minus infinity) throughout this document. After the
frame is read, ``phase[b]`` advances by ``8*step``. The phase advances for
invalid frames too, and not for dropped ones. The NCO tables are generated
with the reference model (``model/tables.py``).

Coherent sum and measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane sums its eight derotated segments into a 20-bit complex value
(``I_d``, ``Q_d``). The prompt lane also keeps the sum of segments 0 to 3,
``A``, and ``B`` is the full sum less ``A``. The measurement is:

.. code-block:: text

   P_d       = (I_d >>> 4)^2 + (Q_d >>> 4)^2          lane power, d = 0..LANES-1
   peak      = the lowest d with the largest P_d
   noise     = sum over d of P_d, less P_peak
   L(x)      = 0 for x = 0, else 8*m + f, where m is the index of the
               leading one of x and f the three bits below it (zero-filled)
   sinr      = clamp(L(P_peak) - L(noise), -128, 127)
   delay_res = peak - PROMPT
   cross     = (B_Q >>> 4)*(A_I >>> 4) - (B_I >>> 4)*(A_Q >>> 4)
   dop_res   = clamp(cross >>> 12, -32768, 32767)

For a valid frame, bits ``[47:0]`` of candidate ``cand``'s row in the
candidate state are written with ``sinr`` in ``[7:0]``, ``delay_res`` in
``[15:8]``, ``dop_res`` in ``[31:16]`` and the frame time in ``[47:32]``, and
the candidate's measurement valid flag is set. The write takes place on clock
edge W+40.

Monopulse
~~~~~~~~~

With Σ the prompt lane's sum and Δ the ΔAz or ΔEl sum, each reduced to 16
bits by ``>>> 4``:

.. code-block:: text

   den   = S_I^2 + S_Q^2                                  32 bits, unsigned
   num   = D_I*S_I + D_Q*S_Q                              signed
   m     = index of the leading one of den
   idx   = bits [30:23] of (den << (31 - m))
   r     = floor(131072 / (256 + idx))                    256 to 512
   e     = clamp(num*r >>> (m - 4), -32768, 32767)       left shift when m < 4

``e`` is ``Re(ΔΣ*)/|Σ|²`` in units of 2\ :sup:`-13`. When ``den`` is below
``POWER_THRESHOLD`` (or zero) the frame is weak: both errors are 0 and the loop
is held.

Loop filter
~~~~~~~~~~~

Each beam and axis keeps a 24-bit integrator, 0 after reset. With the beam's
gains ``kp`` and ``ki`` (8-bit unsigned, from ``BEAM`` registers) and error
``e``:

.. code-block:: text

   integ = clamp(integ + e*ki, -2^23, 2^23 - 1)     skipped when the loop is held
   corr  = clamp((e*kp >>> 6) + (integ >>> 8), -32768, 32767)

A held loop (weak or invalid frame, or probe) uses ``e`` = 0 and leaves
``integ`` unchanged. Every frame that is read by the combine gives a steering
word ``{beam, corr_az, corr_el}``, except a probe frame, which gives none.
A probe frame gives no steering word, even when it is invalid.

Probe frames let software measure a candidate that no beam serves. The probe
bit is latched with the prediction request, like the serving candidate, so
the frames that use the probed candidate's prediction are exactly the probe
frames. Software sets the beam's probe bit before it writes the probed
candidate into the serving candidate register, waits for the beam's next two
frames (the first evaluates the prediction, the second measures), and
restores the serving candidate before it clears the probe bit. A request
that falls between the two writes then gives a probe frame of the beam's
usual candidate rather than a steered frame of the probed one. The steering
words of that beam pause for one frame, and the loop is held, and handover
checks skip the beam while its probe bit is set.

Ephemeris
~~~~~~~~~

Candidate ``c`` owns ephemeris rows ``4c`` to ``4c + 3``:

.. list-table::
   :header-rows: 1

   * - row
     - bits [23:0]
     - bits [47:24]
     - bits [63:48]
   * - 4c
     - t_ref[23:0]
     - t_ref[47:24]
     - unused
   * - 4c+1
     - f0 (Doppler, signed)
     - f1 (signed)
     - unused
   * - 4c+2
     - g0 (delay, signed)
     - g1 (signed)
     - unused
   * - 4c+3
     - f2 (signed)
     - g2 (signed)
     - unused

An evaluation for beam ``b`` at timestamp ``t`` uses ``c`` = the beam's serving
candidate register and the beam's probe bit from ``CONTROL`` at the request,
which happens in the cycle after the edge that accepted the first triple of
segment 0. With ``>>`` and ``>>>`` rounding towards minus infinity:

.. code-block:: text

   dt      = clamp(((t - t_ref) mod 2^48, as signed 48-bit) >>> 10, 0, 65535)
   h       = ((f2*dt >>> 16) + f1)*dt >>> 16
   doppler = clamp(h + f0, -2^23, 2^23 - 1)
   h       = ((g2*dt >>> 16) + g1)*dt >>> 16
   delay   = clamp(h + g0, -2^23, 2^23 - 1)

and the prediction table entry of beam ``b`` becomes ``{ready, c, probe,
doppler, delay}``. After reset every entry holds ready 0, candidate 0 and
zeros. An evaluation starts in the cycle of its request, or in the cycle after
the running one ends, and holds the unit for 16 cycles. A request that arrives
while an evaluation is running waits in a single buffer with its beam,
timestamp, candidate and probe bit, and a later request replaces it, so the
replaced beam keeps its prediction. The segment 0 requests of full bursts are
at least 16 cycles apart, so with full bursts no request waits. Only short
bursts make a request wait (up to 15 cycles) or let a later request replace a
waiting one.

The commit of row ``4c`` over AHB sets candidate ``c``'s pending mark and the
commit of row ``4c + 3`` clears it, so software rewrites a set in row order.
The mark is sampled after the last row of the set has been read, and the
result is discarded, leaving the beam's prediction as it stands, if the mark
is set then or any row of the set was committed during the evaluation. The
engine therefore never uses a half-written set. Pending marks are not cleared
by ``core_rst_n``, so a rewrite cut by a core reset stays protected. They are
unknown at power-up, and software writes row ``4c + 3`` of every candidate
after power-up.

Ranker
~~~~~~

A pass starts after every eighth measurement write since reset or the previous
pass. It reads the 32 candidate rows in ascending order, one a cycle, starting
with the cycle after that write, and measurement writes during a pass count
towards the next. ``now`` is the frame time ``timestamp[25:10]`` registered
at the port on the edge before the eighth write, and a candidate's age is
``now - time_i`` as a signed 16-bit value, a negative age counting as 0.
Candidate ``i`` is eligible when its configuration enable bit (``[63]``) is
set, its measurement valid flag is set, and its age is at most ``MAX_AGE``
(unsigned). A candidate whose age exceeds ``MAX_AGE`` has its valid flag
cleared by the pass.

A 16-bit age wraps once a measurement is more than 32,768 frame-time units
old, which a pause of the beam stream, a frame held open or a step of
``demod_timestamp`` can cause between passes. Each frame therefore also
counts the steps of ``timestamp[47:23]`` (8,192 frame-time units each) from
the timestamp registered with its first triple of segment 0, up to four. The
step on each edge is the difference of that field from the edge before,
modulo 2\ :sup:`25`, so its rollover counts as one. A step of more than four
counts as four, and so does a step backwards. The count travels with the
frame and then with the candidate's measurement, and every register that
holds one is clocked on every step. A candidate whose count has reached
four, counted up to the timestamp registered two edges before the pass
reads its row, is too old whatever its age. A measurement's count reaches
four more than 24,576 and at most 32,768 units after its segment 0, so a
measurement is expired by then even if ``MAX_AGE`` is larger. Any
measurement whose count is below four is less than 32,768 units older than
``now``, so its age never wraps. A step of the timestamp backwards that
stays within one 8,192-unit step gives a negative age, which counts as 0. The score is the 18-bit signed value::

   score = 16*sinr + bias - (|dop_res| >> dop_shift) - delay_weight*|delay_res|

with ``bias`` the signed 15-bit field ``[62:48]`` of its row and the shift and
weight from ``RANK_CONFIG``. Eligible candidates are inserted into a list of
eight, sorted by descending score. A candidate goes ahead of the first entry
with a strictly lower score, so ties keep ascending candidate order, and
whatever falls off the eighth place is lost. A read of a row in the cycle in
which the measurement of that row is written returns the new measurement.

Counted from the edge M of the eighth measurement write, the list is complete
on edge M+38. On that edge it is copied to the ``BEST`` registers and the
serving, handover enable and probe bits are read. Each beam ``b`` whose
handover enable bit is set and whose probe bit is clear is then checked in
ascending order:

* ``best`` is the first list entry whose candidate no other beam's serving
  register names.
* A request ``(b, best)`` is raised if ``best`` exists and differs from the
  beam's serving candidate ``c``, and either ``c`` is not in the list or
  ``score(best) > score(c) + HYSTERESIS`` (unsigned).
* A request equal to the last one raised for the beam is not repeated. A write
  to the beam's ``BEAM`` register forgets the last request.

Requests leave on the north port one per cycle in beam order, the first on
edge M+51, each with ``demod_handover_valid`` high for one cycle. Software
answers a request by writing the new serving candidate, which takes effect
from the beam's second frame after the write (see `Frame context`_).

Measurement valid flags are cleared by reset, by a write of the candidate's
configuration, by ``MEAS_VALID`` writes and by a pass that finds them too
old. Each candidate also has a 3-bit clear generation, which a configuration
write or a ``MEAS_VALID`` clear advances. A frame latches its candidate's
generation at segment 0, and its measurement is discarded if the generation
has moved on by the write (a clear in the cycle of the write counts), so a
measurement taken under an old configuration never sets the flag again. A
discarded measurement writes nothing and does not count towards a pass. A
newly enabled candidate is therefore never ranked on stale or power-up
contents, unless software clears one candidate eight times within a frame.


Pipeline and pointing latency
-----------------------------

Let E be the ``core_clk`` edge that registers the last triple of a beam's
segment 7 at the port, and W the edge that writes that segment into the
segment store. For a burst cut short, E is the edge that registers the triple
that cuts it. Every slice writes on the same edge, because samples, chips,
the segment address and the NCO terms reach every slice through the same
number of register stages.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E
     - last triple registered at the port
   * - E+1
     - symmetric clamp and framing
   * - E+2 to E+8
     - sample delay line, matching the pilot read (address, macro, data
       register and window alignment for up to four words)
   * - E+9 to E+11
     - broadcast tree to the slices (root, middle, leaf)
   * - E+12
     - accumulate, spill register loaded
   * - W = E+13
     - segment written in every slice
   * - W to W+7
     - read addresses for segments 0 to 7 loaded
   * - W+2 to W+9
     - read data registered
   * - W+5 to W+12
     - derotated (three stages)
   * - W+13
     - coherent sums final
   * - W+15
     - prompt Σ sum and Δ sums at the monopulse unit (two stages east)
   * - W+23
     - monopulse errors registered (products, normalise, reciprocal, scale)
   * - W+25
     - steering word registered (integrator, then proportional sum)
   * - W+26
     - steering FIFO entry written
   * - W+27
     - FIFO write pointer (Gray) registered
   * - W+40
     - measurement written to the candidate state

The read of all eight segments after W keeps the read port away from the
write of segment 7. A frame whose W comes less than 16 cycles after the W of
the previous frame that was read, of any beam, is dropped and counted in
``FRAMES_DROPPED``. Full bursts are at least 16 cycles apart, so this happens
only with short bursts. A segment write to the beam under readout during
W+1 to W+8 makes that frame invalid.

The crossing into ``steer_clk`` adds the 1.0 ns transit bound of the pointer
and three ``steer_clk`` edges (two synchroniser stages and the output
register). The pointing latency, from W to the ``steer_clk`` edge that
registers ``steer_valid``, is therefore between 27 + 6.4 = 33.4 ns and
27 + 1.0 + 9.6 = 37.6 ns, against the 40 ns limit. The testbench measures it
at the ports as the time from E to that edge, less 13 ns.


Memories and access order
-------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - engine use
     - AHB use
   * - segment store (``SLICES``)
     - fakeregfile_64x64, 1R1W
     - write at spill, eight reads per frame
     - none
   * - candidate state
     - fakeregfile_64x64, 1R1W
     - measurement write (mask ``[47:0]``), 32 reads per pass
     - read, configuration write (mask ``[63:48]``)
   * - ephemeris
     - fakeram7_128x64, single port
     - four reads per evaluation
     - read, write
   * - pilot replica
     - fakeram7_256x32, single port
     - three or four reads per burst
     - read, write

The engine has priority on every port. An AHB access waits for a cycle in
which the engine does not use the port it needs. With bursts of 16 triples
the engine leaves at least half of every port's cycles free, so an access
waits a few cycles at most, except a candidate-state read, which can wait for
a ranker pass (32 ``core_clk`` cycles). A stream of very short bursts can keep
the pilot port busy, and AHB then waits until the stream pauses. A
read in the same cycle as a write to the same row of the candidate state
returns the new data, for the ranker and for AHB alike. The AHB write port of
the candidate state writes only the configuration bits, and the engine only
the measurement bits, so their order is free. The order of an AHB access and
an engine access to the other memories is the order in which they are issued.
Every macro input comes from a register and every read is registered on the
next edge.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.0 ns
     - everything not listed below
   * - ``hclk``
     - 4.0 ns, asynchronous
     - the AHB slave and its half of the request handshake
   * - ``steer_clk``
     - 3.2 ns, asynchronous to both
     - the FIFO read side and the steering outputs
   * - ``scan_clk``
     - 10 ns, shift mode only
     - every tree, through ``bte_clock_mux``

In ``func``, ``scan_mode`` and ``scan_enable`` are 0. In ``shift``,
``scan_mode`` is 1, every clock tree is driven by ``scan_clk`` and
``scan_enable`` is free.

Crossings
~~~~~~~~~

There are two. AHB requests reach ``core_clk`` by a four-phase handshake
(request flag, acknowledge flag) whose address, data and response registers
are held while the flags cross. Steering words reach ``steer_clk`` through an
eight-entry FIFO with Gray pointers. Flags, pointers and each side's
synchronised reset into its partner cross through two-flop ``bte_sync``
stages, with a 1.0 ns ``set_max_delay`` and the hold check cut.

Resets
~~~~~~

ASAP7 has no scan flop with an asynchronous clear, so ordinary logic resets
synchronously. Each reset pin is released through a ``bte_reset_sync`` in its
own domain, whose output asserts at once and releases after two edges, and
ordinary logic takes it through one more register per region. The
synchronisers' clear is held off while ``scan_mode`` is 1, so that a reset
pin cannot change them while ``scan_clk`` drives their tree. They stay off
the chains, and in ``shift`` they have no recovery or removal check. A
reset pin must therefore be low before ``scan_mode`` falls and stay low for
its minimum length after the fall, counted with the functional clocks
running, and ``scan_mode`` never changes on the same edge as a reset pin. A
reset asserted and released within ``shift`` has no effect.
``ahb_hresetn`` is released on an ``hclk`` edge, so the AHB front end uses it
directly as a synchronous reset, timed as an ``hclk`` input. The address phase
sampled on the first edge after it rises is therefore taken.

The crossing state must never change under a domain that is still sampling
it. Each side of a crossing therefore also receives its partner's reset
through a ``bte_sync`` (assertion and release both synchronised). The partner's
reset is the output of the partner's ``bte_reset_sync`` (for the AHB side, an
``hclk`` register that follows ``ahb_hresetn``, because the pin itself carries
the AHB input budget), so a side resumes only once its partner is itself out
of reset. Then:

#. While its own reset or its partner's synchronised reset is asserted, a side
   starts no crossing action: no FIFO read or write, no new request and no
   acknowledge.
#. While its partner's synchronised reset is asserted, a side clears its
   crossing state synchronously.
#. A side that is itself in reset clears its own crossing state only after its
   reset has been asserted for a fixed number of its own cycles: 12
   ``core_clk`` cycles, 3 ``steer_clk`` cycles, 1 ``hclk`` cycle, counted
   from the region register. At the rated clocks the partner has blocked by
   then. A partner clock slower than rated may not have blocked yet, but the
   cleared state leaves more than the 1.0 ns crossing bound after the reset
   that blocks the partner and crosses through an equal synchroniser, so the
   partner never sees the clear before the reset. The steering side thus
   clears its read pointer on the fourth ``steer_clk`` edge after its region
   register is set. On a steering reset the core side keeps the
   write pointer it had on the first edge that sees the reset, and counts the
   held words from that copy, so its own clear does not lose them.

So the flags and pointers stay steady until the live side has stopped looking
at them, and both sides come out of reset cleared. The held address, data and
FIFO entry registers are never reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
     - in ``core_clk``
     - in ``hclk``
     - in ``steer_clk``
     - what it must cover
   * - ``core_rst_n``
     - 16 ns
     - 16
     - 4
     - 5
     - 12-cycle crossing clear delay, two sync stages and the region register;
       the AHB side and the steering side seeing it
   * - ``steer_rst_n``
     - 16 ns
     - 16
     - 4
     - 5
     - the core side blocking (three core edges) and counting the held
       words before the 3-cycle clear delay ends, the output registers
       clearing, and a whole ``steer_clk`` cycle between the cleared read
       pointer and the synchroniser's release, even when both pin edges
       fall inside a setup window
   * - ``ahb_hresetn``
     - 12 ns
     - 12
     - 3
     - none
     - the core side blocking before the 1-cycle clear delay ends, and the
       front-end register

A reset must last both the time and the number of cycles of each clock
given in the table, so a clock slower than rated lengthens it. With
``steer_clk`` at 9.7 ns, for example, ``steer_rst_n`` must stay low for
48.5 ns. A 16 ns pulse would let the synchroniser release before the fourth
edge after the region register, so the read pointer would not be cleared
and stale entries would leave the FIFO. ``ahb_hresetn`` does not reach the
steering side.

Reset behaviour of each domain alone:

* ``core_rst_n``: the engine's state, counters and registers return to their
  reset values. Triples are ignored, no steering word is written, and the AHB
  slave answers ERROR from the second ``hclk`` edge after it sees the reset
  until the core side is out of reset. A transfer waiting for the core ends
  with ERROR. Steering words still in the FIFO may leave until the steering
  side blocks (at most three ``steer_clk`` edges), and the rest are discarded.
  Memories and ephemeris pending marks keep their contents, and measurement
  valid flags are cleared.
  At the ports, a measurement write or a handover request can still come on
  the first ``core_clk`` edge after ``core_rst_n`` falls, and none comes from
  the second edge on. After ``core_rst_n`` rises, the first triple taken is
  the one registered on the third ``core_clk`` edge. The synchroniser output
  rises on the second edge and reaches the AHB side two ``hclk`` edges later,
  so an address phase up to about 9 ns after the first ``core_clk`` edge that
  follows the rise (1 ns plus two ``hclk`` periods) can still get ERROR. A
  pin that changes close to a ``core_clk`` edge can move each of these one
  edge later.
* ``steer_rst_n``: the outputs go low and the FIFO is emptied. The words that
  it held and every word that the loop filter produces while the core side
  is blocked are counted in ``STEER_WORDS_LOST``. The engine runs on. Reads
  stop on the region register, because the synchroniser output asserts with
  the pin and must reach no D or enable pin through logic. The first
  ``steer_clk`` edge after the fall (the second, if the first takes the fall
  inside its setup window) can therefore still present a word, whole, and it
  counts as delivered. The outputs are low from the edge after that. The
  core side counts the held words nine ``core_clk`` cycles after it sees the
  reset. The read pointer that it uses was taken by its first synchroniser
  stage on the tenth edge from the one that first saw the reset, as early as
  9 ns after the fall, so the count includes that last read only when the
  read comes within 8 ns of the fall (its pointer may take 1.0 ns to
  cross). The first edge after the fall comes within one ``steer_clk``
  period of it, so the count is exact up to a period of 8.0 ns when that
  edge reads. When the first edge takes the fall inside its setup window,
  the second edge reads, within one period and that window of the fall,
  which gives about 7.9 ns. The count is therefore exact for any
  ``steer_clk`` period up to 7.9 ns, and at the rated 3.2 ns the last read
  comes at most 3.3 ns after the fall. With a slower ``steer_clk`` the last read can cross after the
  count, and a word delivered on the edge that registers the reset can
  then be counted in ``STEER_WORDS_LOST`` as well. The count always comes
  before the cleared read pointer arrives, which leaves the steering side
  at least 12.8 ns after the fall.
* ``ahb_hresetn``: the slave returns to idle with ``ahb_hreadyout`` high. The
  core side copies the address, data and direction of a request when it takes
  it, and carries the access out whole, so a write is done whole or not at
  all. If the AHB side is reset meanwhile, the access finishes without an
  acknowledge. The core side takes a new request only when it has no access
  in progress, and a transfer issued before the core side has released the
  handshake waits.

Clock gates
~~~~~~~~~~~

``bte_clock_gate`` wraps the kit's ICG with ``scan_enable`` as test enable.
The RTL has one gate per slice (enabled while a burst or a readout is in its
pipeline) and one each on the combine's measurement stage, the monopulse unit
with the loop filter, the ranker, the ephemeris unit and the NCO, each enabled
while its unit has work, an AHB access to its memory is pending, or its
region reset is asserted, so that AHB accesses reach the gated macros and
synchronous resets take effect. The ranker's gate also opens on every step of
``timestamp[47:23]``, so that the candidates' step counts never miss one. The clock-tree stage clones each gate into the trunk taps
that its sinks occupy (see Floorplan and clocking). A gated unit must still see every
event addressed to it: the enable is asserted at least one cycle before it.

Scan chains
~~~~~~~~~~~

Every flop without an asynchronous clear is an SDFH scan flop and lies on
exactly one of 16 chains, where chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. A chain stays within one functional clock domain, so it needs
no lockup latch. The chains are shared out in proportion to the flops of each
domain, with at least one per domain, and lengths within a domain differ by
one flop at most:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
   * - 0 to 13
     - ``core_clk``
     - 990 or 991
   * - 14
     - ``hclk``
     - 89
   * - 15
     - ``steer_clk``
     - 56

In ``shift``, ``scan_clk`` drives every tree and ``scan_enable`` opens every
clock gate, so all 16 chains shift together. The chains are stitched after
global placement. Each domain is cut into bands of equal flop count along its
long side (the ``core_clk`` bands run east to west and are numbered from the
north edge down), and each band is walked out and back so that its chain
starts and ends at the end nearest the scan pins.

The SDFH has only the inverting output, and the SI pin of each flop takes QN
of the flop before it, so every link inverts. A bit shifted in at
``scan_in[i]`` therefore leaves at ``scan_out[i]`` after as many ``scan_clk``
edges as the chain has flops, inverted when that number is odd.

The four flops of the two ``bte_reset_sync`` instances have an asynchronous
clear, which no ASAP7 scan flop has, so they stay off the chains. No chain
ends on the first stage of a ``bte_sync`` or ``bte_reset_sync``, because the
``scan_out`` path would then start at a register that can go metastable.


Floorplan and clocking
----------------------

The outline is a 5:1 strip between the beamformer (south) and the demodulator
(north). It comes from the cell area after scan at 52% utilisation, plus the
ten macros (``SLICES`` + 3 at ``LANES`` = 12) with their pin channels and
halos, and it is fixed from the netlist of the RTL freeze: a die of 436.320
by 89.370 µm, with the core 1.08 µm inside it. Utilisation is cell area over
the row area outside the macros, their halos and their pin channels, since
the rows are cut around all three.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - length
     - contents
   * - configuration
     - 21%, about 91 µm
     - AHB pins and slave, ephemeris, candidate state and pilot macros,
       ephemeris unit, ranker, registers, NCO; demodulator and scan pins on
       the north edge
   * - slices
     - 72%, about 313 µm
     - ``SLICES`` slices of about 44.7 µm, beam pins and ``core_clk`` on the
       south edge at the middle
   * - pointing
     - 7%, about 31 µm
     - measurement stage, monopulse, loop filter, steering FIFO and
       ``steer_clk`` logic, steering pins

The plan's first outline (about 346 by 69 µm, slices of 27 µm) assumed about
9,400 µm² of cells. The netlist has about 17,300 µm², so the strip grew at
the same 5:1 shape and each of the seven slices is 44.7 µm long. Each macro
sits against the north core edge with its pin edge (M4, west side in
orientation N) facing its own logic and a pin channel of about 5 µm kept free
of cells. A slice's 64-bit write and read buses stay within its 44.7 µm. The
broadcast tree has its root at the beam port registers in the middle of the
slice region, and no stage drives more than about 60 µm of wire, so three
stages reach the farthest slice (about 157 µm).

``core_clk`` enters at the middle of the south edge, passes the test clock
mux beside its pin, and runs along a trunk of SLVT clock cells (``BUFx24``
and ``BUFx16f``) that splits in equal branches from the root at mid height to
two buffers at the quarter points and four at the eighth points. Each of
those four drives four taps, so sixteen taps about 27 µm apart cover the
436 µm strip. A slice's sinks span two or three taps, and the units behind
the other gates span more, so every clock gate is cloned into each tap that
holds at least eight of its sinks. The clones share the gate's enable and
test enable, and each drives its own tap's share. A tap with fewer sinks of a
gate hands them to the nearest clone, and the clock check measures the skew
that this leaves.
Free flops hang on one ``BUFx6f`` a tap, so gated and free leaves have the
same depth. Below the taps the tool builds local trees on those nets alone,
and a last step evens their depth with delay buffers. The latency budget at
SS is:

.. list-table::
   :header-rows: 1

   * - level
     - budget at SS
   * - input buffer and ``bte_clock_mux``
     - 60 ps
   * - trunk to the farthest tap (about 240 µm with the rise to mid height)
     - 130 ps
   * - clock gate at the tap
     - 50 ps
   * - leaf tree (two levels)
     - 80 ps
   * - margin
     - 30 ps
   * - total
     - 350 ps

The trunk and the nets between clock buffers are routed on M4 to M7. The
router treats a net that drives flops as a signal, so a leaf net may run on
M2 and M3, and a leaf driver placed away from its flops then gives them a
slow edge (route-5: 65.7 ps at TT over a 67 µm detour, against the 60 ps
limit). The tool leaves some leaf buffers up to 38 µm from their flops. Once
the local trees are built, and again after the depth balance, every leaf
driver (the cell that drives flop clock pins) that stands outside the box of
its flops therefore moves to their centre, so that the long run lies on the
net into it, which stays on M4 to M7. A leaf whose flops fall into two
groups more than 10 µm apart along the longer side of their box gets a
second driver on the same inputs for one group, instead of being served from
between them, unless that group is a single flop. The clock check holds
every leaf driver to its flops' box grown by 2 µm, since legalisation puts
a driver up to 1.7 µm beside the box of two flops. Only the clock muxes stay where they are. The ECO stage still
measures every leaf net on extracted wires and moves the driver of any leaf
whose flops see more than 55 ps at SS, which on a tree built this way
should find none.

The macros' clock pins do not hang on the local trees, where they came out
level with the flops. Each pin has a driver of its own next to it: a clone
of the macro's clock gate (``ICGx8DC``), or a ``BUFx12f`` for the ungated
pilot memory. A ``BUFx12f`` feed buffer at mid height below the macro drives
the drivers of one macro from the first-level trunk net there, or from the
nearer of the two for a macro between them. Beyond the outermost
second-level buffers it stands at that buffer, so that the first-level nets
do not grow to the ends of the strip. A feed kept within the first-level
nets ran 40 µm across to a macro between them, whose gates' clock pins then
read 87 ps of slew at TT on placement estimates. The run from the feed buffer up to the pin
drives no register and is routed on M4 to M7. Seen from the first-level
net, the flops have two trunk levels, a gate and a local tree below it, and
the macros a feed buffer and a gate, so the macros arrive early by about
that difference in cells, which scales between the corners as the plan
below wants. The skew plan then needs at most one delay buffer a pin.

Every clock sink (flip-flop, clock-gate and macro clock pins) must see at
most 60 ps of slew at TT on extracted wires, in both modes. This is the
limit that sign-off holds the flip-flop pins to, and the project's clock
check holds all three kinds to it.

The macros need 50 ps of hold on every input at every corner, while the clock
buffers speed up at FF by a factor of about 0.58. Their clock pins are
therefore planned 50 ps early at FF, which is about 85 ps early at SS.

Skew plan
~~~~~~~~~

The skew plan names the clock pins that we clock away from the mean arrival
of the ``core_clk`` flops on purpose. Offsets are in ps from that mean, and a
negative one is early:

.. list-table::
   :header-rows: 1

   * - group
     - clock pins
     - SS
     - FF
     - reason
   * - srams
     - ``clk`` of fakeram7_128x64 and fakeram7_256x32, ``wclk`` and ``rclk``
       of every fakeregfile_64x64
     - -85
     - -50
     - 50 ps of hold on every macro input

The offset covers only the macros' own 50 ps of hold. That hold and the
macros' pin timing come from typical-only views, so the offsets and every
figure that rests on them are estimates. At FF the registers
that drive macro inputs still need hold buffers, which the 8% hold-buffer
budget takes in. Every other ``core_clk`` flop, the port registers included,
stays at the mean. At both corners the flops outside the plan must lie within 80 ps of
each other, each planned pin within 15 ps of its offset, and the insertion
delay within the 350 ps budget above.

The clock-tree stage applies the plan once the tree is built. It measures
each planned pin at SS and FF and, where the pin is early at both, puts SLVT
or LVT buffers of drive 4 or more on the pin's own clock net, each time the
size whose worse corner lands nearest the plan, until it is within about
5 ps of its offset or one corner has reached it, then legalises them.
Smaller buffers gave a macro pin up to 76 ps of slew at TT. A pin that arrives late is only reported, because only a
different tree can clock it earlier. The clock check measures each corner in
a session of its own, from the clock port to the rising edge at each clock
pin, midway between the early and the late arrival so that the derates
cancel.

Shift mode
~~~~~~~~~~

In ``shift`` one clock drives all three trees, so the paths between the
domains are timed there as ordinary same-clock paths. ``scan_clk`` enters
the ``core_clk`` tree through the test input of its ``bte_clock_mux``, and
the ``hclk`` and ``steer_clk`` muxes take their test input from the
``core_clk`` trunk tap nearest each of them. In ``shift`` a crossing's
launch and capture clocks therefore share the path down to that tap, and
only the trees below it differ. The functional ``core_clk`` does not pass
the two muxes' test inputs, since their select holds them in ``func``. The
timer keeps the arc of an AO22 input live while the other input of its pair
is held low, so the ``func`` constraints stop ``core_clk`` at those two pins.

With ``scan_clk`` taken from its pin at each mux instead, the ``hclk`` and
``steer_clk`` trees were 406 and 338 ps early at SS, and the 24 and 20 delay
buffers that balanced them on placement estimates came out about 190 ps
slower once legalised and routed. From the taps, the short trees land among
the ``core_clk`` flops. Where the mean of one tree's flops is still more
than 5 ps ahead of the mean of the ``core_clk`` flops at both corners, the hold repair stage puts up to four SLVT buffers at
its mux's test input, measured in ``shift`` itself, and holds the leg's nets
under ``dont_touch`` from then on. A late tree is only reported.

The flops outside the skew plan of all three trees together must lie within
80 ps of each other for ``scan_clk`` in ``shift``, at SS and at FF. This is
the skew target read for ``scan_clk``, and the clock check measures it at
the tree stage and on the final database.

The hold repair stage then repairs hold in ``shift`` at both corners,
keeping ``shift`` setup. Because that repair does not see ``func``, a
session of its own then times ``func`` at SS and FF and repairs setup (the
crossings' maximum delays among it, without removing the ``shift`` buffers)
and hold where either went negative, and fails if either stays negative.
The ECO stage does the same in its one round: hold in ``shift`` first, then
the ``func`` repairs, on the same extracted wires, and one incremental
routing of every net that either changed. When that routing stops on a pin
without an access point, the round routes the whole block again on the
guides of global routing. The threshold swaps for the hold
left in ``shift`` after that are followed by ``func`` timing on the same
wires, which fails the stage if setup or hold is negative, since a repair
there could undo a swap and nothing times ``shift`` after it. No path
between the domains is false in ``shift``.

Power
-----

The chip's power bumps are assumed on a 50 µm pitch with 16 µm square pads,
and the IR-drop feed points lie on the M9 straps under each pad. Each rail's
bumps form a 50 µm square grid, and the VSS grid is offset from the VDD grid
by half a pitch in both directions, with the block's horizontal centre line
midway between a VDD row and a VSS row. The 50 µm is thus each rail's own
pitch, and the array as a whole is 35 µm on the diagonal. With one 50 µm
array shared by both rails the drop would be higher, so the figure holds only
until chip integration gives the bump map. On every M9 strap of the pad's own
net that passes under a pad, feed points are taken every 4 µm along the part
of the strap under the pad, four per strap and pad (``scripts/bump_sources.py``
writes them from the final DEF). The static drop limit is 2.5% per rail
(17.5 mV at 0.7 V).

The block draws 65 mW at TT on the workload, as measured by route-1's
sign-off (the planning estimate was about 35 mW). Of it, 39.4 mW is the
macros', with 1.5 mW per SRAM added as an estimate on the typical-only views,
and 25.8 mW the standard cells', of which 12.2 mW is the clock. That is 93 mA
per rail, or 1.7 W/mm² over the die. Each rail's bump then serves a 50 by
50 µm cell and about 6 mA. The segment store of a slice is the hot spot: it
draws 4.5 mW (6.4 mA) from 8.4 by 28 µm, about eleven times the average
density, and its current enters through M4 bars only.

The grid, built by ``flow/grid.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (µm)
     - pitch of a VDD/VSS pair (µm)
     - where
     - connection to the layer below
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - cell rows
     - M1 to M2 along the rails
   * - M5
     - vertical
     - 0.12, 0.072 apart
     - 5.4, and 2.16 over macros
     - whole core; over macros it crosses their M4 supply bars
     - stacked single V2 to V4 cuts on the rails, one V4 cut where a strap
       crosses a macro bar
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 10.8, and 2.16 over macros
     - whole core and every macro
     - V5, two cuts
   * - M7
     - vertical
     - 0.544, 0.096 apart
     - 21.6, and 4.32 over macros
     - whole core and every macro
     - V6 array at a 0.078 µm cut pitch, at {0.34 0.08} over macros
   * - M8
     - horizontal
     - 1.6, 0.4 apart
     - 10.8
     - whole core
     - V7 array
   * - M9
     - vertical
     - 1.6, 0.4 apart
     - 5.4
     - whole core, supply pins
     - V8 array at a 0.114 µm cut pitch

The grid is sized from the path that each current takes to a bump. M8 and M9
carry no signals, so they are as dense as their straps allow. M9 at 5.4 µm
puts three straps of each net under every pad, which doubles the feed points
(189 for VDD, 175 for VSS), and M8 at 10.8 µm reaches the top rows of the
strip, which a 21.6 µm pitch left without M8 beside the macros. A macro's
current must not cross the top of the core on M6 alone, so M6 and M7 straps
are laid over every macro at 2.16 and 4.32 µm. A segment store then has
thirteen M6 and two M7 straps per net, each M7 strap with V7 arrays to the
M8 straps above. In the standard-cell area the largest drop is along the
rails. With M5 every 10.8 µm, a row that ends at a macro's pin channel
runs 9.6 µm from its last M2 to M5 stack, and the macro's clock buffers there
pulled it down by 21.6 mV, so M5 is at 5.4 µm. M6 and M7 keep their pitch in
the standard-cell area, since the design routes signals on M2 to M7: the
straps take 7.0% of the M5 track length, 8.3% of M6 and 6.8% of M7.

With the feed points above and the measured power per instance, OpenROAD's
own analysis gives a worst drop of 12.7 mV (1.8%) on VDD and 13.6 mV (1.9%) on
VSS, at the clock buffers of slices 3 and 4 at the top edge, and at most
10.6 mV on a macro pin. Route-1's grid, measured the same way, gave 5.3% and
4.6%, which its sign-off read as 5.1% and 4.4%.
