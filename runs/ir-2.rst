ir-2: static IR drop with the bump array moved
==============================================

The IR figures of the sign-off run rest on the bump alignment that the
specification states (section on power): each rail's bumps on a 50 µm
square grid with 16 µm pads, the VSS grid half a pitch from the VDD grid in
both directions, and the block's horizontal centre line midway between a VDD
row and a VSS row. Design review X4 asked what the drop is when the chip
places the array otherwise. With the array 12.5 µm off in y, one rail's
middle row falls on the centre line and its other two rows lie almost off
the 89.4 µm high core, so that rail is fed from one row of pads.

Method
------

``scripts/ir_offset.py`` moves both rails' pad grids together by DX and DY,
finds the feed points under the moved pads as ``scripts/bump_sources.py``
does (every 4 µm along each M9 strap of the pad's own net under the pad),
and writes a copy of ``signoff/bte.toml`` that includes these feed points
in place of ``signoff/bte.sources.toml``. Sign-off's own IR check then ran
on that copy (``signoff run COPY --only ir``, which runs the workload
simulation and the power analysis ahead of it). These are the commands that
``make ir-offsets`` issues. With no offset the script gives the committed
feed points exactly.

Every run judged route-6's final database, which is the signed-off one:
power 62.4 mW at TT on the workload, as in the sign-off run. Each took
29 minutes on seven cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - bump array moved by
     - feed points (VDD, VSS)
     - VDD worst
     - VSS worst
     - worst node
   * - none (route-6's sign-off)
     - 216, 200
     - 1.24% (8.69 mV)
     - 1.42% (9.96 mV)
     - VDD at a ``core_clk`` leaf buffer (271.5, 73.2), VSS at
       ``g_slice[4].leaf_last`` (299.5, 85.9)
   * - 0, +12.5 µm
     - 108, 200
     - 1.82% (12.7 mV)
     - 1.32% (9.25 mV)
     - slice 4's macro clock gate (299.1, 86.1)
   * - 0, -12.5 µm
     - 216, 100
     - 1.16% (8.13 mV)
     - 1.69% (11.8 mV)
     - ``g_slice[4].leaf_last`` (299.5, 85.9)
   * - +25, +12.5 µm
     - 96, 208
     - 1.90% (13.3 mV)
     - 1.37% (9.62 mV)
     - slice 4's macro clock gate (299.1, 86.1)

Every case passes the 2.5% limit on both rails; the worst, 1.90% on VDD,
leaves 0.6 points. Feeding a rail from its one middle row costs about 0.6
points of drop on that rail and half a pitch in x about 0.1 more, while the
other rail, whose two rows then sit a quarter pitch nearer the core's
edges, drops about 0.1 points less. The worst node of the fed-from-one-row rail lies in
slice 4 near the top edge of the core (299 µm, 86 µm), 41 µm from the one
row of pads, beside the macros whose current comes down through the straps
over them.

``scripts/ir_map.py`` drew ``ir-2-y+12.5.png`` from the voltage files of
the run with the array 12.5 µm up (VDD above, VSS below; blue no drop,
green, yellow, red at the 2.5% limit).

.. image:: ir-2-y+12.5.png

Not checked
-----------

Offsets in x were tried only at half a pitch, with y at +12.5 µm. The
feed-point counts change little with x (192 to 216 on VDD for any x offset
from 0 to 25 µm at y 0), since the M9 straps lie 5.4 µm apart under 16 µm
pads. A bump map with both rails on one 50 µm array, which the integration
notes name as the worse model, was not run.
