route-1: the first full pass to GDS and sign-off
================================================

The first pass takes the ``LANES`` = 12 RTL of commit e2140f6 from synthesis
to GDS on this machine at eight threads: ``make synth`` (11 minutes, 125,922
cells, 18,624 µm²), then the stages of ``flow/`` with plain global placement,
scan chains stitched after it, no timing repair at placement, the stock clock
tree of run clock-1 (trial b), repair after the tree, global and detailed
routing, fill and the KLayout stream. The tree stage ran before the skew plan
and the hand trunk were added to it (commits f7cb6df and later), and the last
stage and the stream were run by hand with the commands of the Makefile,
because the changed tree script would have made ``make`` rebuild from the
tree. ``signoff run signoff/bte.toml`` then ran whole on the result (about
35 minutes at ``-j 12``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - notes
   * - detailed placement
     - -253
     - -90
     - 
     - ideal clocks, no repair
   * - clock tree
     - -392
     - -408
     - -149
     - insertion 528 ps, flop skew 134 ps
   * - repair after the tree
     - -330 (``core_clk``)
     - -304
     - +7.6
     - 438 buffers, 5,072 resized, 14,642 hold buffers
   * - global route
     - -355
     - -410
     - -9.7
     - no overflow, no repair (miss over 100 ps)
   * - detailed route
     - 
     - 
     - 
     - 0 violations after 5 iterations, 695 mm of signal wire, 1.41 million
       vias, 58 minutes, 19 GB
   * - sign-off (SS, extracted)
     - -331
     - -338
     - -2.3 (FF -8.9)
     - 2,852 of 28,510 endpoints miss setup

The setup misses come from the tree. After repair the worst path runs from a
free flop of slice 2 to a gated derotator flop whose clock is 150 ps earlier
(run clock-1), and the sign-off's worst is the ``demod_timestamp`` input into
the beam unit, whose register sits far from the demodulator pins. Hold repair
had to cover the same skew and added 14,642 buffers (5.6% of the cell area,
within the 8% limit).

The project's own checks on the final database:

.. code-block:: text

   Cells: 145712 placed standard cells, 18984.3 um2 (left out: 461 tie, 4781 tap)
   Hold buffers: 14642 cells, 1067.4 um2, 5.62% of the standard-cell area (limit 8%)
   Flavours: LVT 16865, RVT 102441, SLVT 26406 cells; SLVT 18.12% of the cells (limit 35%)
   core_clk: 13707 flops, insertion 517.3 ps (limit 350), skew 144.8 ps (limit 80)   [SS, sign-off SPEF]
   core_clk: 13707 flops, insertion 354.8 ps (limit 350), skew 123.9 ps (limit 80)   [FF, sign-off SPEF]
   Scan chains: 13850 of 13850 scan flops in 16 chains
   SCAN SHIFT PASS
   XPROP PASS

The skew plan is missed too: the macro clock pins sit between 72 ps early and
22 ps late against the flop mean at SS, where 85 ps early is planned.
