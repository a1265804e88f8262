ir-1: a power grid for the measured 65 mW
=========================================

Route-1's sign-off read a static drop of 5.12% on VDD and 4.41% on VSS
against the 2.5% limit, worst on the segment store of slice 0
(``g_slice[0].u_segment_store.u_sram.u_macro`` at 131.2, 73.6 µm). The grid
had been sized for the planned 35 mW, and the block draws 65 mW, 39.4 mW of
it in the macros. Each segment store's 6.4 mA came up through M5 straps to
two M6 straps that crossed the macro, and from there sideways to the nearest
M7 strap outside it. M8 was on a 21.6 µm pitch, so the top 14 µm of the
strip, where the macros stand, had no M8 at all, and the cells between the
macros drooped by 20 to 34 mV as well.

The new grid in ``flow/grid.tcl`` puts M6 and M7 straps over every macro
(2.16 and 4.32 µm pitch, with V7 arrays to M8), halves the pitch of M8 to
10.8 µm and of M9 to 5.4 µm, and halves M5 to 5.4 µm. The first trial kept
M5 at 10.8 µm and read 3.08% on VDD, all of it in 38 rail nodes west of
slice 0's segment store, where a row ends 9.6 µm past its last M2 to M5
stack among the macro clock's delay buffers. A trial with M7 at 10.8 µm as
well read 1.30% and 1.60%, but took 12% of the M7 tracks, so M7 stays at
21.6 µm outside the macros. The specification's section on power gives the
grid and its derivation.

Method
------

No flow was run. The grid was rebuilt on a copy of route-1's routed database
(``build/bte/6_1_final.odb``): the special wires and pins of VDD and VSS were
removed, ``flow/grid.tcl`` was run on the copy, the DEF was written and
``scripts/bump_sources.py`` made the feed points from it. OpenROAD's
``analyze_power_grid`` then ran on each net, with the feed points as the
net's only pins, the platform's ``setRC.tcl`` values, ``set_layer_rc`` of
8.4e-3 and 8.9e-3 on M8 and M9, and the power of every instance from
route-1's sign-off (its Liberty power on the workload's activity, with
1.5 mW added per macro), 65.2 mW in all. Old and new grid used the same
power. ``scripts/ir_map.py`` drew the maps from the voltage files.

Results
-------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - VDD average
     - worst node
     - feed points (VDD, VSS)
   * - route-1, its sign-off
     - 5.12% (35.9 mV)
     - 4.41% (30.8 mV)
     - 9.7 mV
     - segment store of slice 0
     - 91, 91
   * - route-1, this method
     - 5.29% (37.0 mV)
     - 4.58% (32.1 mV)
     - 9.4 mV
     - segment store of slice 0, 131.2, 73.6
     - 91, 91
   * - new grid, this method
     - 1.81% (12.7 mV)
     - 1.94% (13.6 mV)
     - 2.9 mV
     - clock buffers of slices 3 (VDD, 270.9, 87.8) and 4 (VSS, 299.1, 87.5)
     - 189, 175

This method reads route-1's grid 0.17 points above its sign-off, so the new
grid should sign off near 1.8% and 1.9%. Rebuilding route-1's own grid on the
stripped copy gave the same feed points and the same 5.29% and 4.58%, so the
rebuild itself changes nothing. On the new grid no node is over 17.5 mV,
where 77,495 VDD nodes were before, and the worst macro pin is at 10.6 mV.

.. code-block:: text

   Net              : VDD
   Total power      : 6.52e-02 W
   Average IR drop  : 2.92e-03 V
   Worstcase IR drop: 1.27e-02 V
   Percentage drop  : 1.81 %
   Net              : VSS
   Average IR drop  : 2.65e-03 V
   Worstcase IR drop: 1.36e-02 V
   Percentage drop  : 1.94 %

.. figure:: ir-1-before.png

   Route-1's grid: VDD above, VSS below, blue at no drop, red at 2.5% and
   magenta at 5%. Macros are grey.

.. figure:: ir-1-after.png

   The new grid on the same scale.

Routing room and rules
----------------------

The straps take this share of the track length in the core, counting a track
as taken where it passes within a wire's half width and spacing of a strap:

.. list-table::
   :header-rows: 1

   * - layer
     - route-1
     - new grid
   * - M5
     - 4.4%
     - 7.0%
   * - M6
     - 6.9%
     - 8.3%
   * - M7
     - 5.1%
     - 6.8%

pdngen gave no warning, and ``check_power_grid`` finds every shape of VDD
and VSS connected, with ``-floorplanning`` in the grid stage and with the
cells on the routed copy. The via arrays keep route-1's cut spacings (V5
34 nm, V6 46 nm, V7 46 nm, V8 74 nm), and the new V6 arrays over the
macros stand 308 by 48 nm apart.

Not checked
-----------

The grid has not been through routing, so the cost of the extra straps to
detailed routing and timing is not known, and neither DRC nor LVS has seen
it. ``signoff/bte.sources.toml`` still holds route-1's feed points and must
be written again from the next final DEF, since the new M9 pitch gives twice
as many. A sign-off run of ``ir`` alone on the rebuilt database starts from gate
simulation for the activity and extraction, and was stopped after 12 minutes
in the simulator's build without a figure. It would in any case read the old
feed points, which lie on a subset of the new straps.
