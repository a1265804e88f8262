eco-1: why route-4's ECO could not route
========================================

Route-4's ECO stage extracted the routed database with OpenRCX and then, in
the same session, repaired and routed the changed nets again. Its first
attempt stopped in the router on a connectivity break in the net of
``ahb_hwdata[22]``, which the ECO had not touched, and its second reported
1,473,699 violations half way through the first pass, where the full route
had 29,028 after its first pass.

``extract_parasitics`` orders every net's wires again before it extracts,
and that rewrite does not keep their geometry (the OpenROAD issue titled
"extract_parasitics corrupts the routing it measures" reports a clean route
turned into 599 shorts and spacing faults). We tried the same
ECO both ways on the flow's example design ``gcd`` on ASAP7, routed by the
stock flow at four threads: hold repair with a 12 ps margin added 14
buffers, 28 nets lost their wires, and the incremental global route and
``detailed_route`` followed.

.. list-table::
   :header-rows: 1

   * - parasitics for the repair
     - first routing pass
     - end
   * - extracted in the ECO's own session
     - 5,623 violations at 100%
     - ``DRT-0206 checkConnectivity error``
   * - extracted by a separate ``openroad`` run, read as SPEF
     - 4 violations
     - 0 violations after the third pass, no antenna violation

The ECO stage now runs ``flow/extract.tcl`` as a separate ``openroad``
process that writes the SPEF and never the database, and reads that SPEF
into its own session (commit 3f905fc). The same commit opens the
incremental global route before the skew-plan trim, whose buffers route-4
inserted outside it, and drops the dont_touch on the port nets that
route-4's second attempt had tried. The harness of this probe (a setup for
``gcd`` and the two variants) was not committed, since it works on the
flow's example design and not on this block.
