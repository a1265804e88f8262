synth-4: an ABC script of our own
==================================

Synth-3 left two mappings, neither of which we can take. The flow's speed
script maps with ``&nf``, whose delay model ignores load, and leaves every
unit about 160 ps short after repair at placement. The flow's area script
maps with ``map``, which meets the cycle at placement, but its netlist has
more cells than sign-off's size limit (150,000) allows.

Synth-4 compares ABC scripts on one netlist. The flow's synthesis was run up
to its ABC call on the current RTL and stopped there, and each script then
mapped that same design in Yosys. Each result was read into OpenSTA at SS
with the synthesis clock, with no wires, after ``repair_design`` had
buffered the high-fanout nets (before that every netlist read -650 ps or
worse on one unbuffered net). The zero-wire slack only ranks the scripts,
since placement takes 290 to 440 ps from it (area script: +315 here, +24 ps
at global placement; speed script: +61 here, -379 ps there).

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - of which buffers
     - ABC's area (µm²)
     - ABC's delay (ps)
     - slack, no wires (ps)
   * - flow's speed script
     - 129,138
     - 8,937
     -
     -
     - +61
   * - flow's area script (``map -B 0.9``)
     - 174,993
     - 5,948
     - 16,288
     - 603
     - +315
   * - ``&nf`` after ``&dch -f`` (Yosys's default flow)
     - 112,681
     - 6,847
     -
     -
     - +124
   * - the same with ``-p -C 32``
     - 112,565
     - 6,877
     - 10,924
     - 789
     - +103
   * - one round of SOP balancing, then ``map -B 0.9``
     - 164,320
     - 6,400
     - 14,554
     - 573
     - +344
   * - two rounds, then ``map -B 0.9``
     - 147,907
     - 6,240
     - 13,011
     - 610
     - +297
   * - four rounds, then ``map -B 0.9``
     - 144,773
     - 6,329
     - 12,711
     - 705
     - +206
   * - ``&nf``, one round, then ``map -B 0.9``
     - 144,249
     - 6,060
     - 12,730
     - 623
     - +289
   * - ``map -B 0.9 -A 0.5``
     - 176,357
     - 5,473
     - 16,152
     - 607
     - +319
   * - ``map -B 0.9 -F 10``
     - 182,003
     - 6,017
     - 16,895
     - 601
     - +327
   * - flow's area script, Booth multipliers (``synth -booth``)
     - 173,466
     - 6,061
     -
     - 
     - +259

A delay target (``map -D``) changed nothing: ``map`` sees the nets before
buffering, where one high-fanout net gives 4.1 ns, so no target between 500
and 1,100 ps could be met and the result was the same netlist every time.
Booth multipliers gave fewer cells and slower paths, because the monopulse
products are the only ``*`` in the RTL and the derotator's Booth steps are
written by hand.

The SOP balancing that the speed script uses (``&syn2``, ``&if -g``,
``&synch2``) takes out about 27,000 cells ahead of ``map`` in two rounds,
and ``map`` then keeps the delay that the area script reaches. Two rounds
are the best of the three tried: four take 3,000 more cells out and 90 ps
more delay in. The script is ``flow/abc_map.script``, and
``flow/synth.tcl`` hands it to the flow's ABC call.

In the flow, the new script gives 147,947 cells and 19,573 µm² (speed
script: 129,178 cells and 18,865 µm²; area script: 175,033 and 22,851).
Placement and the later stages of this netlist are in route-4.
