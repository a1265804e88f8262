synth-1: first synthesis and the choice of LANES
================================================

The first ORFS synthesis of the whole RTL (the tree before commit 14675f4,
taken while the last unit fixes were being committed, so not one commit;
``LANES`` = 16,
``make synth`` with the settings of ``flow/config.mk``: ABC's speed script,
LVT first, RVT and SLVT allowed, CORNER = WC) mapped the design to 148,493
cells and 21,865 µm². A second run at ``LANES`` = 12, identical but for the
parameter, gave 129,768 cells and 18,977 µm². Two lanes (one slice) therefore
cost about 9,400 cells, and the 50,000 placed instances of the plan are out
of reach at every allowed ``LANES``. The nearest is 12, which the RTL now
uses (commit 14675f4).

Cells by unit at ``LANES`` = 16 (``make cells``, a hierarchical Yosys run with
the same mapping):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - derotators (9 slices, 9,160 each)
     - 82,900
     - 28,000
   * - correlators (9 slices)
     - 12,500
     - 5,000
   * - combine (measurement and east-bound chain)
     - 9,878
     - 6,500 with the NCO and derotator control
   * - monopulse and loop filter
     - 18,819
     - 4,000
   * - ephemeris and ranker
     - 16,530
     - 4,000
   * - beam port, pilot, NCO, registers, AHB, steering port, top
     - 17,999
     - 5,000
   * - total (hierarchical count)
     - 159,961
     - 52,500

.. code-block:: text

   LANES = 16   148493 2.19E+04 cells   Chip area for module '\bte_top': 21864.948980
   LANES = 12   129768  1.9E+04 cells   Chip area for module '\bte_top': 18977.214660
                flip-flops 13,865, buffers 8,781 (LANES = 12)

Diagnosis. Every unit is two to four times its plan, and the derotators,
which hold four exact 16 by 12 products per lane in three pipeline stages,
are half of the design. The plan's figure of about 1,550 cells per
derotator assumes one compact multiplier array per lane. The design also
carries about 13,900 flip-flops, where the plan's budget implies about 6,000.

What follows. ``LANES`` = 12 is set. The size target is listed as pending in
the README. The largest savings open before RTL freeze are to share one
complex multiplier between the two lanes of a slice over the 16 cycles that
a frame allows (which moves the coherent sums of the non-prompt slices later
but not the prompt path), to form each complex product from three real
products, and to narrow the pipeline registers of the monopulse, ephemeris
and ranker. None of these was tried in this run.
