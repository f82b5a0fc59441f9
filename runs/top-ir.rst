Top static IR drop: the spine's outermost VSS rails
===================================================

The top's grid is an M8/M9 mesh fed by bumps every 50 um, stepped down
through M7 and M6 to the slices' M5 straps and, in the spine, to the core M5
straps and the M1/M2 rails of the top's own cells. The whole run
``signoff-top-2`` failed VSS and passed VDD with the same bump map::

  Net              : VSS
  Worstcase IR drop: 1.54e-01 V
  Percentage drop  : 21.94 %
  OPEN  ir           drop/VSS: 21.94 % (at most 2), 154 mV at wire19729 (74.088, 182.52)

  Net              : VDD
  Worstcase IR drop: 9.98e-03 V
  Percentage drop  : 1.43 %

Drop maps
---------

The maps show the worst node in each 2 um square of that run's node
voltages, on one colour scale from 0 (blue) to 154 mV (red). The slices are
grey, because only the top's own pins are nodes. Rows are drawn one bin
wider each way, so that a single rail shows.

.. figure:: top_ir_vss_before.png

   VSS in ``signoff-top-2``

.. figure:: top_ir_vdd_before.png

   VDD in ``signoff-top-2``

The drop does not cover the spine. Every one of the 1,428 nodes above 20 mV
is an M1 pin on one of two rails, 948 on the rail at y = 182.52 um and 480
on the rail at y = 136.62 um. The rest of the spine stays at 5 to 6 mV, as
VDD does. Worst drop by 10 um band of y, in mV:

==============  ======  ======  ======  ======  ======  ======
rail            120     130     140     170     180     190
==============  ======  ======  ======  ======  ======  ======
VSS             6.5     55.3    5.5     5.9     153.6   8.0
VDD             6.8     6.5     6.2     5.8     6.8     9.1
==============  ======  ======  ======  ======  ======  ======

Diagnosis
---------

``check_power_grid`` finds both nets whole on the routed database, so the
grid has no island::

  [INFO PSM-0040] All shapes on net VSS are connected.
  [INFO PSM-0040] All shapes on net VDD are connected.

All 288 feed points of each rail in the ``[power]`` table land on M9 of
their own net, none on the other rail and none off metal.

The spine has 170 rows between the halos of the two slice rows, so its
first and last rails (y = 136.62 and 182.52 um) are both VSS. Counting the
M2 to M5 via stacks rail by rail shows what the totals hid:

========================  =========  ====================
VSS rail (y, um)          stacks     where
========================  =========  ====================
136.62 (south edge)       8          margins and channels
137.16                    113        every core M5 strap
181.98                    113        every core M5 strap
182.52 (north edge)       11         margins and channels
========================  =========  ====================

The core M5 straps in the spine ran from y = 137.137 to 182.003 um on VSS
and from 136.867 to 182.273 um on VDD, so each stopped at the last rail
inside it and never reached the two VSS edge rails. Those rails were fed
only where a strap crosses the whole die (the west and east margins and the
10 um channels), about 146 um apart, over 18 nm M1 and M2 lines. The worst
node at x = 74.1 um sits halfway along slice 0, between the margin at
x = 6.7 um and the channel at 152.5 um.

The whole-die totals still matched (13,873 VSS stacks against 13,861 VDD)
because the rows hold a few more VSS rails than VDD rails, which made up for
the 207 missing stacks.

Cause and fix
-------------

The slice grid's halo in ``flow/ganymede_atu/pdn.tcl`` was 2 um, the same as
the rows' macro halo. pdngen cuts the core straps at the halo edge
(y = 136.6 and 182.6 um), which falls right on the outermost rails. A stack
on the south edge rail needs M5 down to 136.597 um, 3 nm inside the halo,
and pdngen placed none on the north edge rail either, where the stack's M5
reaches 182.543 um, 57 nm short of the halo edge.

The slice grid's halo is now 1 um. Its straps then reach every rail of the
spine, and after trimming they end at 136.597 and 182.543 um, still 2 um
from the slices. Pitch, widths and the M5 to M6 connection of the slices
are unchanged, and so are the M9 straps, so ``make top-bumps`` on the new
floorplan gives exactly the ``[power]`` table that sign-off already reads.

Results
-------

The top was rebuilt to its floorplan with the new grid (synthesis 21 s,
PDN 19 s), and the same checks were run on its ``2_floorplan.odb``. For
the drop, the routed database's grid was removed, together with its signal
wires, and the grid was generated again on the routed placement with the old
and with the new script. Each was analysed with ``analyze_power_grid``
using the sign-off run's instance powers, layer resistances and feed points.
The old script reproduces the sign-off run (VSS 21.94% at the same node,
VDD 9.97 mV against 9.98 mV).

=================================  ===========  ===========
figure                             2 um halo    1 um halo
=================================  ===========  ===========
stacks on VSS rail 182.52          11           113
stacks on VSS rail 136.62          8            113
VSS M2 to M5 stacks, whole die     13,873       14,080
VDD M2 to M5 stacks, whole die     13,861       13,861
check_power_grid VSS, VDD          connected    connected
feed points on own M9              288, 288     288, 288
VSS worst drop                     153.6 mV     9.3 mV
VSS drop                           21.94 %      1.33 %
VDD drop                           1.42 %       1.42 %
=================================  ===========  ===========

The new VSS worst node is clkload26 at (458.3, 300.8) um, in the channel
between slices 2 and 3, beside the VDD worst node.

.. figure:: top_ir_vss_after.png

   VSS on the new grid, same placement and powers

The smaller halo also drops one short VDD M6 strap below the south row
(y = 1.8 um, 25 V6 vias). The margin's VDD rails keep 113 M5 to M6 vias to
the next VDD strap, the same as VSS, and the VDD drop does not change.

Not checked
-----------

The top has not been placed or routed again on the new grid, so routing
near the slices' M5 pins, DRC and the sign-off ``ir`` check itself are still
to run. The new drop figures come from a grid generated on a database
without signal wires, and the flow's own grid may differ where signal
routing would block a via. The pending item stays open until the next whole
run of the top.
