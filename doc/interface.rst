Ferberite-BTE interface
=======================

This is what the chip sees of Ferberite-BTE: its ports, its AHB-Lite address
map and registers, and the outcome wherever two requests meet on one address
or resource. The behaviour behind the registers is in the Ferberite-BTE
specification.


Ports
-----

Every ``beam_`` and ``demod_`` input is captured by a register with no logic
ahead of it, and every output comes straight from a register. Budgets count
from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - south
     - ``core_rst_n`` asynchronous
   * - ``beam_valid``, ``beam_first``
     - in
     - 1
     - ``core_clk``
     - south
     - valid 400 ps after the edge
   * - ``beam_index``
     - in
     - 3
     - ``core_clk``
     - south
     - 400 ps
   * - ``beam_sigma``, ``beam_delta_az``, ``beam_delta_el``
     - in
     - 24
     - ``core_clk``
     - south
     - 400 ps; I in [23:12], Q in [11:0], two's complement
   * - ``demod_timestamp``
     - in
     - 48
     - ``core_clk``
     - north
     - 450 ps
   * - ``demod_handover_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 450 ps
   * - ``demod_handover_beam``
     - out
     - 3
     - ``core_clk``
     - north
     - 450 ps
   * - ``demod_handover_candidate``
     - out
     - 5
     - ``core_clk``
     - north
     - 450 ps
   * - ``steer_clk``, ``steer_rst_n``
     - in
     - 1
     - 
     - east
     - ``steer_rst_n`` asynchronous
   * - ``steer_valid``
     - out
     - 1
     - ``steer_clk``
     - east
     - 1.4 ns
   * - ``steer_beam``
     - out
     - 3
     - ``steer_clk``
     - east
     - 1.4 ns
   * - ``steer_azimuth``, ``steer_elevation``
     - out
     - 16
     - ``steer_clk``
     - east
     - 1.4 ns, two's complement
   * - ``hclk``, ``ahb_hresetn``
     - in
     - 1
     - 
     - west
     - ``ahb_hresetn`` released on an ``hclk`` edge, 2.0 ns
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - west
     - 2.0 ns
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - west
     - 2.0 ns
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - west
     - 2.0 ns
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - west
     - 2.0 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - 2.0 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - west
     - 1.8 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - 1.8 ns
   * - ``scan_clk``
     - in
     - 1
     - 
     - north
     - shift mode only
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1
     - 
     - north
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - north
     - 40% of ``scan_clk``
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - north
     - 40% of ``scan_clk``

Port drivers are taken as BUFx2_ASAP7_75t_R and loads as 5 fF.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13 hold
the ``core_clk`` flops, chain 14 the ``hclk`` flops and chain 15 the
``steer_clk`` flops, so in functional mode each chain's two ports are timed
on that clock, at 40% of its period.

Beam port
~~~~~~~~~

A burst is 16 triples of one beam, the first marked by ``beam_first``, at most
one triple per cycle, with idle cycles allowed anywhere. There is no
back-pressure. Framing, short bursts and stray triples are described in the
specification (Burst framing). While ``core_clk`` logic is in reset every
triple is ignored.

Steering port
~~~~~~~~~~~~~

Each steering word is presented for exactly one ``steer_clk`` cycle with
``steer_valid`` high, and words leave in the order in which the loop filter
made them, at most one a cycle. ``steer_azimuth`` and ``steer_elevation`` are
the corrections of the loop filter in the array controller's units. The
outputs are low while ``steer_clk`` logic is in reset (from the second
``steer_clk`` edge after ``steer_rst_n`` falls, or the third if the first
edge takes the fall inside its setup window), and between words
``steer_beam``, ``steer_azimuth`` and ``steer_elevation`` hold the last word.

Handover port
~~~~~~~~~~~~~

``demod_handover_valid`` is high for one ``core_clk`` cycle per request, with
the beam and the candidate to hand over to. Requests of one ranker pass leave
on consecutive cycles in beam order. The beam and candidate outputs are 0
after ``core_rst_n`` and hold the last request between requests.


AHB-Lite slave
--------------

The slave takes 32-bit transfers only (``ahb_hsize`` = 2, word-aligned
addresses). A byte, halfword or wider transfer gets ERROR at any address and
writes nothing. SEQ is treated as NONSEQ, and the slave never splits a burst.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - OKAY with no wait state
   * - NONSEQ or SEQ to a mapped, permitted address
     - one or more wait states while the request crosses into ``core_clk``,
       then OKAY (with ``ahb_hrdata`` for a read)
   * - wrong size or alignment, unmapped address (including unlisted
       register addresses), write to ``ID``, ``PENDING``, ``STATUS``,
       ``BEST`` or a candidate row's low word
     - ERROR: one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high,
       then one with both high
   * - any transfer while ``core_clk`` logic is in reset
     - ERROR
   * - a transfer waiting for the core when ``core_clk`` logic enters reset
     - ERROR

The error cases are decoded in the address phase, so an ERROR starts in the
first data-phase cycle. One transfer is in flight at a time. Write data is
taken in the first data-phase cycle. ``ahb_hrdata`` is zero outside read
responses.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x000 to 0x07F
     - registers (below); other addresses below 0x400 are unmapped
   * - 0x400 to 0x7FF
     - ephemeris, 128 rows of 64 bits: row ``r`` low word at 0x400 + 8r,
       high word at 0x404 + 8r
   * - 0x800 to 0xBFF
     - pilot replica, 256 words of 32 bits at 0x800 + 4w
   * - 0xC00 to 0xCFF
     - candidate state, 32 rows of 64 bits: low word (measurement, read only)
       at 0xC00 + 8c, high word at 0xC04 + 8c
   * - 0xD00 to 0xFFF
     - unmapped

64-bit rows
~~~~~~~~~~~

A 64-bit row is read as its low word, which also latches the high half of the
same read into a read latch, and then its high word, which returns the latch.
Reading the two words so never tears, even while the engine writes the row.
A read of a high word returns the latch whatever its address.

An ephemeris row is written as its low word, which is held in a staging
register, and then its high word, which writes both halves to the row that the
high word addresses. The staging register keeps its value, so the order of
low and high writes is the software's responsibility.

A candidate row's high word holds the configuration in ``[31:16]`` (row bits
``[63:48]``) and the frame time of its last measurement in ``[15:0]`` (row
bits ``[47:32]``). A write of the high word updates only the configuration
bits, at once, with no staging, and clears the candidate's measurement valid
flag. A write of the low word is an ERROR.

.. list-table:: Candidate row
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 63
     - enable: rank this candidate
     - AHB
   * - 62:48
     - score bias, signed
     - AHB
   * - 47:32
     - frame time of the measurement (``timestamp[25:10]``)
     - engine
   * - 31:16
     - Doppler residual, signed
     - engine
   * - 15:8
     - delay residual in chips, signed
     - engine
   * - 7:0
     - SINR metric in 1/8 of a binary logarithm, signed
     - engine

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4254_0C01 at ``LANES`` = 12
     - [31:16] 0x4254, [15:8] ``LANES``, [7:0] version 1
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [7:0] handover enable per beam, [15:8] probe per beam
   * - 0x008
     - ``POWER_THRESHOLD``
     - RW
     - 0x0000_0100
     - [31:0] least |Σ|² (16-bit prompt sum) that closes the loop
   * - 0x00C
     - ``RANK_CONFIG``
     - RW
     - 0
     - [15:0] ``HYSTERESIS`` (unsigned), [19:16] dop_shift, [23:20]
       delay_weight
   * - 0x010
     - ``MAX_AGE``
     - RW
     - 0x0000_0010
     - [15:0] oldest measurement ranked (unsigned), in units of 1,024
       cycles. A measurement is expired at the latest 32,768 units after
       its segment 0, and can be from 24,577 units on, even if this value
       is larger
   * - 0x014
     - ``PENDING``
     - RO
     - unknown at power-up, kept by ``core_rst_n``
     - [31:0] ephemeris set pending, per candidate
   * - 0x018
     - ``MEAS_VALID``
     - RO, write 1 to clear
     - 0
     - [31:0] measurement valid, per candidate
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - [15:0] frames read by the combine, [31:16] ranker passes, both
       wrapping
   * - 0x020 + 4b
     - ``BEAM[b]``, b = 0 to 7
     - RW
     - serving = b, gains 0
     - [4:0] serving candidate, [15:8] ``kp``, [23:16] ``ki``
   * - 0x040
     - ``SHORT_BURSTS``
     - RO, any write clears
     - 0
     - [15:0] saturating count
   * - 0x044
     - ``STRAY_TRIPLES``
     - RO, any write clears
     - 0
     - [15:0] saturating count
   * - 0x048
     - ``FRAMES_DROPPED``
     - RO, any write clears
     - 0
     - [15:0] saturating count
   * - 0x04C
     - ``STEER_WORDS_LOST``
     - RO, any write clears
     - 0
     - [15:0] saturating count. The count is exact for a ``steer_clk``
       period up to 7.9 ns. Above it, a word delivered on the edge that
       registers a steering reset can be counted as well (specification,
       Resets).
   * - 0x060 + 4i
     - ``BEST[i]``, i = 0 to 7
     - RO
     - 0
     - [4:0] candidate, [7] entry valid, [25:8] score, signed. An entry
       beyond the list reads as 0.

Every register except ``PENDING`` returns to its reset value with
``core_rst_n``. Only the AHB front end is reset by ``ahb_hresetn``.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - pilot replica port
     - engine read against AHB read or write
     - the engine goes first, AHB waits for a free cycle; an AHB write
       is seen by the first burst whose pilot read comes after it
   * - ephemeris port
     - evaluation read against AHB read or write
     - the engine goes first; a set is protected by its pending mark
   * - candidate state write port
     - measurement write against AHB configuration write
     - the measurement goes first; the two write disjoint bits, so the
       order is free
   * - candidate state read port
     - ranker read against AHB read
     - the ranker goes first, AHB waits
   * - candidate state, one row
     - read against write in the same cycle
     - the read returns the new data
   * - candidate state, one row
     - AHB low-word read against a measurement write between the low and
       the high read
     - the high read returns the latched half, so the row never tears
   * - candidate state, one row
     - a pass's age clear against a measurement written after the pass read
       the row
     - the new measurement keeps its valid flag
   * - segment store, one entry
     - combine read against a spill write
     - never in the same cycle; a write to the beam under readout makes
       that frame invalid
   * - ``BEAM[b]``
     - AHB write against frame start
     - the serving candidate is read by the ephemeris request at segment
       0, so a write takes effect from the second frame after it
   * - ``BEAM[b]``
     - AHB write against a pass end
     - a write during the checks may miss the serving read but forgets the
       last request, so the pass can raise a request for the candidate that
       the write named
   * - ``CONTROL`` probe bit
     - AHB write against frame start
     - latched at segment 0 with the frame context
   * - gains and thresholds
     - AHB write against use
     - used as they stand when the frame reaches the monopulse unit and
       loop filter
   * - ``RANK_CONFIG``, ``MAX_AGE``
     - AHB write against a pass
     - ``MAX_AGE``, dop_shift and delay_weight are used as each row is
       scored, and ``HYSTERESIS`` as each beam is checked, so a write during
       a pass can apply to part of it
   * - counters
     - AHB clear against increment in the same cycle
     - the clear wins
   * - ``MEAS_VALID`` or configuration write
     - AHB clear against a measurement of the same candidate, in the same
       cycle or still in the pipeline
     - the clear wins: the measurement is discarded and the flag stays
       clear
   * - steering FIFO
     - loop filter write with the FIFO full
     - the word is dropped and counted in ``STEER_WORDS_LOST``
