synth-3: ABC's delay script against its speed script
====================================================

Route-3 showed that repair at placement cannot close the logic: every unit
sits within 30 ps of -160 ps after it, and the worst paths are plain carry
chains (runs/route-3.rst). Synth-3 asks whether the technology mapping is
the cause. It synthesises the frozen RTL with the reset change of 986cf67
and the array mapping of 4e0eb3b in two ways and places each, at eight
threads, with timing-driven global placement.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells (sign-off ``size``, buffers and ties aside)
     - cell area
     - WNS, TNS at placement before repair
     - after setup repair
   * - the flow's speed script (``ABC_AREA`` = 0, as committed)
     - 129,178
     - 18,865 µm²
     - -379 ps, -296 ns (route-3, same mapping)
     - -166 ps, -155 ns
   * - the flow's area script (``ABC_AREA`` = 1)
     - 175,033 (169,060)
     - 22,851 µm²
     - -1.9 ps, -1.9 ps
     - -2.9 ps, -2.9 ps (one endpoint)

The area script maps with ABC's ``map``, which takes the fastest cover and
recovers area only off the critical paths. The speed script maps with
``&nf``, which covers for area, and leaves the long chains that route-3
found. With the area script the logic fits the cycle at placement with room
for the tree, but sign-off's ``size`` check fails (169,060 cells against at
most 150,000), so it cannot be taken as it is.

Neither script uses the clock period that the flow passes to ABC: neither
holds the ``{D}`` placeholder through which Yosys hands ABC its delay
target. Synthesis clocks of 750, 800, 1,000, 1,400 and 2,000 ps gave
netlists identical bit for bit, with either script. A mapping that recovers
area up to a delay target therefore needs a script of the project's own
with that placeholder, which the flow's synthesis step does not yet take.

The first placement of the area-script netlist ran before the floorplan was
tied to the frozen outline (commit 411041d), so its die was 479.952 by
97.740 µm and its utilisation 53%. It was placed again in the frozen outline
(436.320 by 89.370 µm), where its 21,336 µm² of cells after scan fill 64.2%
of the core outside the macros' keepouts:

.. list-table::
   :header-rows: 1

   * - step
     - WNS
     - TNS
   * - global placement (timing driven)
     - +23.8 ps
     - 0
   * - slew and load repair
     - -4.9 ps
     - -8.3 ps
   * - detailed placement
     - -8.3 ps
     - -45.5 ps
   * - setup repair
     - +5.3 ps
     - 0

So the logic fits the cycle in the frozen outline too, with cell area
24,101 µm² after repair. Routability at 64% and the tree's 20 to 40 ps were
not tried.
