Ferberite-BTE verification
==========================

The engine is checked against a reference model in Python (``model/``), which
implements the Ferberite-BTE specification bit for bit and cycle for cycle on
``core_clk``. ``model/generate.py`` drives the model with stimulus of its own
and writes the stimulus and the expected outputs of every testbench run into
``tests/cases/<run>/``. The testbench (``tb/bte_tb.sv``) replays a run on the
RTL, checks every steering word, handover request and AHB response against it
and asserts the AHB-Lite protocol on every ``hclk`` cycle.

Outputs are checked in every cycle, not only when they are valid. Between
requests ``demod_handover_beam`` and ``demod_handover_candidate`` must hold the
last request, and from the fourth ``core_clk`` edge of a core reset they must
be 0. Between words ``steer_beam``, ``steer_azimuth`` and ``steer_elevation``
must hold the last word, and from the third ``steer_clk`` edge of a steering
reset they must be 0. In the first edges of a reset either value is accepted.

The stimulus looks like the real thing: each beam sees one or more
satellites, each with its QPSK pilot at a code offset and a Doppler drift that
follow its ephemeris, Gaussian noise, and Δ channels proportional to the
pointing error left after the last steering word. The loops therefore track.
Every random number comes from a seeded generator, so the cases are the same
on every run of the generator.

.. code-block:: text

   python3 model/generate.py              # all runs, into tests/cases
   python3 model/generate.py loop ranker  # some runs
   python3 -m pytest tests/test_model.py


Runs
----

All runs use ``LANES`` = 12, the value set from the first synthesis. Together they take about 344,000 core cycles and
11 MB of case files, and about 5 s in Verilator. Sign-off allows twelve
runs, so new stimulus goes at the end of an existing run.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12

   * - run
     - what it covers
     - core cycles
   * - ``workload``
     - Eight beams at one triple per cycle for 12 frames each after the AHB
       setup. The figure window prints ``triples_per_cycle``,
       ``update_interval_cycles`` and ``pointing_latency_ns`` and gives the
       activity for power. The ``steer_clk`` phase puts the pointer 3.1 ns
       before a ``steer_clk`` edge. Candidate 7 carries a low bias, so the
       last row of every pass is inserted at the eighth place behind seven
       entries.
     - 25,200
   * - ``ahb``
     - Reset values of every register, IDLE with ``ahb_hsel`` low and high,
       BUSY, unused bits, every ERROR decided in the address phase (alignment,
       unmapped and unlisted addresses, writes to ``ID``, ``PENDING``,
       ``STATUS``, ``BEST`` and candidate low words), back-to-back transfers,
       row ``4c + 3`` of every candidate, read-back of every region while the
       beams run, the read latch across regions and across a measurement
       write, a rewrite of a serving candidate's ephemeris with an evaluation
       falling on the pending mark, serving changes in mid-frame, a
       configuration write of an unmeasured candidate while frames of
       candidates 0 and 29 are in flight (both measurements are kept), beam 2
       moved to candidate 29 with one request for candidate 2 and no repeat at
       the next pass, with a read of ``BEAM[2]`` as the last transfer before
       it (only a write forgets the request), and clears of counters and
       valid flags. At the end come byte, halfword and doubleword writes to
       every register, counter and memory region and reads of every region,
       at word-aligned addresses and at byte and halfword offsets. Each must
       get the two-cycle ERROR, and word reads afterwards show that no
       register, counter, pending mark, memory word, staging register or
       read latch has changed.
     - 28,400
   * - ``bursts``
     - Strays before any burst and after a burst, gapped and out-of-order
       bursts with junk beam indices after the first triple, one beam's frames
       back to back, a short burst in mid-frame, a short segment 7 cut by the
       same beam's segment 0, a dropped frame, a write to the beam under
       readout, whole frames of -2048 and 2047, strays on the last line that
       the initial core reset ignores and on the first it takes, lane ties
       (below), and last frames of the four beams that close 16 cycles apart
       with frame times one step apart, read back from the candidate rows.
       Twelve frames of beams 0 to 2 follow, some opened by short bursts so
       that ephemeris requests wait in the buffer. A ``CONTROL`` write placed
       to the edge (see below) sets beam 1's probe bit within one wait and
       clears it within another, and the beam's next frame must follow the
       bit as it stood at the request. A third request replaces a waiting
       one, and a request in the cycle in which the buffer would start takes
       its place. The replaced beam keeps its prediction.
     - 22,100
   * - ``loop``
     - Both integrator rails on both axes, low SINR, the Doppler and delay
       rails of the ephemeris, zero |Σ|², |Σ|² of 1, 5 and 9 (normalisation
       shifts below four), weak frames under three thresholds, and probe
       frames for one frame and for two.
     - 16,900
   * - ``ranker``
     - An empty list, a tie, the hysteresis at its boundary and one below,
       repeat suppression and a forgotten request, a probing beam skipped, a
       serving change, age expiry clearing a flag, a ranker read in the cycle
       of a measurement write, and a clear of a measurement in flight. All
       ``BEST`` registers are read after the first pass, whose list is empty.
       The last transfer before beam 1's first suppressed repeat reads
       ``CONTROL``, whose address bits [4:2] are those of ``BEAM[1]``.
       A tail on beams 5 to 7 leaves two candidates behind while the frame
       time steps by 8,192 units three times (still ranked under
       ``MAX_AGE`` 0xFFFF, age about 24,600) and a fourth time (expired,
       where a 16-bit age reads as negative), then leaves one behind across
       a step of 40,000 units under ``MAX_AGE`` 16. Frames of every beam are
       then held open across a step while other beams start theirs, and a
       last frame held open across a step is the eighth write of a pass (the
       run is built twice to place it), whose ages must count from the
       port's frame time.
     - 91,000
   * - ``reset_core``
     - ``core_rst_n`` for 200 and 40 cycles in mid-traffic with a word in the
       FIFO, transfers before, during and across both edges, a write and
       read-back once the core is out of reset, memories kept, and a pending
       mark that survives the reset and holds a beam unready until the set is
       finished.
     - 16,000
   * - ``reset_steer``
     - Ten ``steer_rst_n`` pulses of 16 to 100 ns, from 12 ns before a FIFO
       write to 16 ns after it, each followed by a write and read-back and a
       check of ``STEER_WORDS_LOST``. Then ``steer_clk`` runs below its
       rated frequency, at 7.9, 9.7 and 16 ns. At each period 40 pulses of
       six periods, each against its own FIFO write, fall 200 ps after a
       ``steer_clk`` edge and then at every eighth of a period, from one
       period before the first edge after the write to four periods after
       it, and ``STEER_WORDS_LOST`` is checked after each. At 7.9 ns the
       count must be exact. At 9.7 and 16 ns it may also take in each word
       delivered on the first or second ``steer_clk`` edge of a reset
       (specification, Resets), and the design does count some of them. A
       design that counts the held words three cycles earlier fails the
       7.9 ns section (operation 166 at core cycle 19,737). The bench has no
       crossing transit, so at 7.9 ns it still passes a count that is exact
       only up to about 7 ns with the 1.0 ns transit.
     - 96,200
   * - ``reset_ahb``
     - Eight ``ahb_hresetn`` pulses at points through a transfer and its
       handshake, each followed by a write and read-back in the first cycle
       after the release, with the beams running. A ninth pulse falls while
       a candidate row read waits for a ranker pass, and the read issued at
       the release must get its own data.
     - 11,600
   * - ``reset_minimum``
     - All three resets at their minimum length from the start, 29
       ``steer_rst_n`` pulses at 800 ps steps across a FIFO transfer, 11
       ``ahb_hresetn`` pulses at 4.3 ns steps through a transfer, 17
       ``core_rst_n`` pulses from three cycles before a FIFO write to 13
       after it with a transfer in flight, five of all three together, and a
       read-back of registers and memories at the end.
     - 21,600
   * - ``phases_a``, ``phases_b``
     - One idle cycle per frame period walks W through every residue modulo
       16, so the FIFO pointer meets the ``steer_clk`` edge at every 200 ps
       step. Run ``phases_a`` (phase 199 ps) includes the worst case, with the
       pointer moving 1 ps after an edge, and ``phases_b`` (phase 1601 ps)
       the best, 1 ps before.
     - 7,600 each

The model tests in ``tests/test_model.py`` check the pilot chip window at every
even ``LANES`` from 12 to 20 and every start offset (and that one word fewer
misses chips at offsets 14 and 15 of a word at ``LANES`` = 20), the
arithmetic corner cases (symmetric clamp, L(x), the monopulse shifts for m
below 4, the loop and ephemeris rails, measurement clamps, lane ties, ranker
ties), the strays next to a reset release, the ephemeris request buffer, the
landing edge of a register write placed to the edge, the size field of
``ahb.hex``, that the generator rewrites every case file byte for byte, and
the workload's steering words against a separate, plain reading of the
specification.

Lane ties
~~~~~~~~~

Beam 5 of the ``bursts`` run serves candidate 13, whose pilot is one constant
chip and whose ephemeris has no Doppler, so every segment is derotated by the
angle 0. Each burst carries one triple, and every lane then holds the same
sums. The peak is lane 0 by the tie rule, and the measurement reads a delay
residual of -8. The first measured frame puts both coherent sums of every lane
at 16,000, where a lane 0 sum one unit lower moves the peak to lane 1. The
second puts them at 16,015, where any lane one unit higher takes the peak. Each
measurement is read from the candidate row before the next one is written.


Case files
----------

Every file is plain hex, one value a line, after a first comment line naming
the generator. The testbench reads them with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - file
     - width
     - contents
   * - ``counts.hex``
     - 32
     - 0 to 4: lines of core, ahb, steer, handover and resets files. 5:
       ``steer_clk`` phase in ps after core edge 0. 6: watchdog in core
       cycles. 7: bit 0 marks the workload run. 8, 9: first and last core
       cycle of the figure window. 10 to 15: up to three changes of the
       ``steer_clk`` period, each a core edge and a period in ps. From its
       first rising edge at or after that core edge ``steer_clk`` runs at
       that period (0, 0: no change, and the rated 3.2 ns holds).
   * - ``core.hex``
     - 128
     - One line per core cycle c, driven after edge c and registered at edge
       c+1: [127] ``core_rst_n``, [126] ``beam_valid``, [125] ``beam_first``,
       [124:122] ``beam_index``, [121:98] ``beam_sigma``, [97:74]
       ``beam_delta_az``, [73:50] ``beam_delta_el``, [47:0]
       ``demod_timestamp``. After the last line the timestamp goes on counting.
   * - ``ahb.hex``
     - 96
     - One operation a line: [95:88] code, [87:76] address, [75:44] write or
       expected read data, [43:0] argument. In a transfer, [43:40] is 0 for
       a word and 8 + ``ahb_hsize`` for any other size.
   * - ``steer.hex``
     - 128
     - Expected steering words in order: [100] may be lost, [95:64] edge E of
       the frame's last triple, [34:32] beam, [31:16] azimuth, [15:0]
       elevation.
   * - ``handover.hex``
     - 32
     - Expected handover requests in order: [7:5] beam, [4:0] candidate.
   * - ``resets.hex``
     - 64
     - Reset pin events in time order: [63:60] pin (1 ``steer_rst_n``, 2
       ``ahb_hresetn``), [59] level, [47:0] time in ps after core edge 0.

.. list-table:: AHB operation codes
   :header-rows: 1
   :widths: 10 90

   * - code
     - operation
   * - 0x01, 0x02
     - write, read, expecting OKAY (and the read data)
   * - 0x03, 0x04
     - write, read, expecting ERROR
   * - 0x05
     - IDLE for argument[31:0] ``hclk`` cycles, ``ahb_hsel`` = argument[40]
   * - 0x06
     - wait until the core edge count reaches the argument, bus idle
   * - 0x07
     - read, OKAY, data not checked
   * - 0x08
     - one BUSY transfer, then IDLE
   * - 0x09
     - read of ``STEER_WORDS_LOST``, expecting the testbench's count of
       may-be-lost words that did not arrive, or up to one more for each
       word delivered on the first or second edge of a steering reset while
       ``steer_clk`` runs slower than 7.9 ns
   * - 0x0A
     - write (argument bit 0 set) or read whose outcome a reset edge may
       decide


Keeping the clock crossings deterministic
-----------------------------------------

The model runs on ``core_clk`` edges, and core edge c lies at c ns after core
edge 0, as in the testbench. In the chip ``hclk`` has no fixed phase against
it, so the model gives every AHB transfer a window of core edges in which it
may act, and the generator places transfers so that no window meets an engine
event that reads or writes the same state. The bounds below are wide of the
handshake of the specification (a transfer takes about 30 ns back to back):

.. list-table::
   :header-rows: 1

   * - item
     - core cycles
   * - start after a WAIT is met
     - 0 to 8
   * - one transfer through the handshake, upper bound
     - 64
   * - one ERROR decided in the address phase, upper bound
     - 16
   * - any transfer, lower bound
     - 8
   * - gap kept between a window and an engine access of the same state
     - 6

The model applies a transfer at the end of its window. Each register field,
memory word, flag and counter is a separate item, so a write of an unchanged
value meets nothing, and a failed check names the transfer and the engine
event that meet.

Resets are placed the same way. ``core_rst_n`` low on lines a to b-1 resets
the engine from edge a+2 to edge b+3, so a triple is taken from line b+2. The
generator keeps triples off lines b-2 to b+6, except for the two strays of the
``bursts`` run on lines b+1 and b+2 of the initial reset, and keeps measurement
writes and pass ends three cycles before to six after edge a+2. A steering
word written into the FIFO from 20 cycles before edge a+2 to nine after it is
marked may-be-lost. A transfer whose window lies in lines a+28 to b+2 expects
ERROR, one clear of lines a-4 to b+24 expects OKAY, and any other becomes code
0x0A. A steering word written into the FIFO from 14 ns before a ``steer_rst_n``
pulse to 14 ns after it is marked may-be-lost (at a slower ``steer_clk`` both
margins grow in proportion to the period), and ``STEER_WORDS_LOST`` is
then checked through code 0x09, or not at all once a core reset has marked a
word. A transfer in flight when ``ahb_hresetn`` falls becomes code 0x0A, and
those that follow wait for the release, which the testbench aligns to the
next ``hclk`` edge plus 100 ps.

A write that a reset may or may not let through must leave the same state
either way, so it writes a value the target already holds (or, near a core
reset, the register's reset value). A read latch or staging register that a
reset may have touched is treated as unknown until it is loaded again.

A window is too wide for a write that must land within the wait of a buffered
ephemeris request, which is at most 15 cycles. Such a write is placed to the
edge instead, from the testbench's fixed clock phases at the 1 ns ``core_clk``
period, with ``hclk`` rising half-way between core edges 4k + 1 and 4k + 2. A
register write issued at a WAIT for edge W on an idle bus goes out on the
``hclk`` edge after the first core edge 4k + 1 not below W, and the register
takes its value on core edge 4k + 13. The ``bursts`` run places its two
``CONTROL`` writes this way, 9 and 8 edges after the request that must not see
them, and the generator checks that each lands after the request and at least
two edges before the buffered evaluation starts.


Model conventions
-----------------

Where the specification leaves a detail open, the model takes the reading
below, and the cases avoid depending on it where they can.

* The age clear of a pass applies whether or not the candidate is enabled.
* Pending marks are unknown until row ``4c + 3`` is written, and ``PENDING``
  is only checked once all 32 are known.
* A transfer to an address in 0x050 to 0x05C answers ERROR.
* The model ends a pass on edge M+34 and sends its requests from M+35, where
  the design copies ``BEST`` on M+38 and sends the first request on M+51
  (specification, Ranker). The testbench checks each request's beam,
  candidate and order, not its edge, and the model's windows for
  ``HYSTERESIS``, the serving registers and the last request end before the
  design's. A case that wrote one of them between the two ends could pass
  the model's timing check and still disagree with the design. This gap is
  open.
* The ``reset_ahb`` run is built twice. The first build finds the ranker pass
  that the ninth pulse is placed against, and the traffic is the same in both.
