Top static IR drop with the slices' own power (ir-variants-1)
=============================================================

Once every slice instance carries its own sign-off power (23.7 mW), the
``--only ir`` run on the routed top of ``top-route-2`` fails both rails at the
supply pins of ``u_slice_0``::

  Net              : VDD
  Worstcase IR drop: 3.80e-02 V
  Percentage drop  : 5.43 %

  Net              : VSS
  Worstcase IR drop: 3.67e-02 V
  Percentage drop  : 5.25 %

The top's share of the limit is 2%. The solver takes each slice's current in
on its M5 pin straps at the slice's middle row (y = 249.4 um for slice 0).
From there it flows along the slices' 0.12 um M5 straps to the top's M6,
then through M7, M8 and M9 to the bumps.

Method
------

Every figure here comes from sign-off's own ``VDD.tcl`` and ``VSS.tcl`` of
that run, copied with only the database path changed. On
``r2/6_final.odb`` the copies give the same result as sign-off (38.0 and
36.7 mV). For the variants the routed database's grid, its supply pins and
its signal wires were removed and the grid was generated again on the routed
placement from a modified copy of ``flow/ganymede_atu/pdn.tcl``. With the
script unchanged this gives the same straps and vias over slice 0 as the
routed database, and the same drop. Where a variant moves the M9 straps, the
feed points were generated again by ``flow/lib/bumps.tcl`` on that database,
as ``make top-bumps`` would, and replace the ``[power]`` sources in the
copied script.

Where the drop is spent
-----------------------

The split was taken by running the VDD script again with one layer's
resistance set to 0.0001 ohm. The savings overlap, so they add up to more
than the 38 mV.

=======  ===================  ==========
layer    worst VDD drop, mV   saving, mV
=======  ===================  ==========
none     38.0
M5       20.1                 17.9
V5       37.8                 0.2
M6       34.1                 3.9
V6       36.4                 1.6
M7       26.2                 11.8
V7       37.7                 0.3
M8       33.6                 4.4
V8       37.4                 0.6
M9       29.1                 8.9
=======  ===================  ==========

The drop is spent in the metal and hardly in the cuts. Each VDD M5 strap of
slice 0 takes in 1.1 to 1.7 mA at y = 249.4 um, and the M6 straps of the old
grid sit 2.46 um above that row and 8.34 um below it. From the current file,
for the strap at x = 29.0 um::

  M5,29.0040,241.0640,M5,29.0040,249.4000,5.232e-04
  M5,29.0040,249.4000,M5,29.0040,251.8640,9.836e-04

From the M6 straps the current of a whole slice goes to six M7 straps, which
carry it 11 to 14 um to the M8 straps every 25 um. M9 carries it to a bump
on every second strap. More cuts at each M5 to M6 crossing can save at most
0.2 mV, so no variant was built for them.

Variants
--------

The technology LEF limits the widths. M6 and M7 take only the widths of
their width tables (0.032, 0.16, 0.288, 0.416 and 0.544 um), so a 0.576 um
M6 is not legal and was tried at 0.544 um, and M7 is already at its widest.
M8 has a maximum width of 2 um, so the 4 to 8 um straps cannot go on M8.
M9 has no maximum width, and its 8 um straps with 4.5 um spacing fill the
25 um pitch of a VDD and VSS pair. Wide M8 and M9 need the 1 um spacing of
the LEF's spacing table, which every variant keeps.

"Slice M6" means M6 straps of the slice grid. They replace the core's M6
over each slice (its outline and 1 um halo), so the spine keeps the core's
10.8 um M6. Tracks are those of slice 0 on which a minimum-width wire would
break the 0.072 um spacing to a grid shape.

=====  ===============================================  ======  ======  ========  ========
name   change                                           VDD %   VSS %   M6 trk.   M7 trk.
=====  ===============================================  ======  ======  ========  ========
v0     none (routed grid generated again)               5.43    5.25    7.7%      6.0%
m6p    core M6 pitch 5.4                                4.78    4.63    15.6%     6.0%
m6w    core M6 width 0.544                              5.26    4.96    12.4%     6.0%
s6p    slice M6 pitch 5.4                               4.96    4.90    15.6%     6.0%
m6s    slice M6 pitch 10.8, other offset                5.62    5.67    7.9%      6.0%
m7p    M7 pitch 10.8                                    4.33    4.03    7.7%      13.0%
m8p    M8 pitch 12.5                                    4.16    4.35    7.7%      6.0%
m89    M8 width 2.0, M9 width 8.0 (\*)                  4.25    4.14    7.7%      6.0%
c1     s6p, m7p, M8 2.0 at 12.5, M9 8.0 (\*)            2.03    2.10    15.6%     13.0%
c2     c1 with slice M6 pitch 2.7 (\*)                  1.40    1.62    31.3%     13.0%
d1     c2 without the M9 change                         1.99    2.17    31.3%     13.0%
d3     c2 without the M8 change (\*)                    2.24    2.36    31.3%     13.0%
p2     c2 with slice M6 and M8 moved half a pitch (\*)  1.62    1.53    30.8%     13.0%
c3     c2 with M7 pitch 5.4 (\*)                        1.25    1.28    31.3%     26.4%
p3     c3 with slice M6 and M8 moved half a pitch (\*)  1.29    1.26    30.8%     26.4%
=====  ===============================================  ======  ======  ========  ========

(\*) M9 straps moved, feed points generated again (72 bumps and 288 feed
points on each rail, at the centre of an M9 strap of their own net).

No single change comes near 2%, because the drop is spread over M5, M7, M9
and M8. The M5 part falls only when an M6 strap comes close to the middle
row, which takes a 2.7 um M6 pitch over the slices. The figures also move
with the straps' place against that row (m6s against v0, p2 against c2) by
up to 0.4 of a percentage point, so we take a variant whose shifted copy
also stays under 1.6%.

Choice
------

Variant c3 is now in ``flow/ganymede_atu/pdn.tcl``:

==========  =====================  ==============================
layer       old                    new
==========  =====================  ==============================
M6          0.288 um every 10.8    every 2.7 over the slices only
M7          0.544 um every 21.6    0.544 um every 5.4
M8          1.6 um every 25        2.0 um every 12.5
M9          1.6 um every 25        8.0 um every 25
==========  =====================  ==============================

It reads 8.74 mV (1.25%) on VDD and 8.99 mV (1.28%) on VSS, and 1.29% and
1.26% with its horizontal straps moved half a pitch (p3). The VDD worst
node moves from the slices to the spine's north edge rows under slice 0
(``hold29749``, 6.91e-01 V), and VSS stays at ``u_slice_0`` with the spine
cells at y = 181.98 um 0.06 mV behind. Of the four changes M8 and M9 cost
no routing, since they carry no signals. M7 goes from 6% to 26% of its
tracks, on a layer whose signals use 15 of 2,193 tracks over a slice and
1.3% of them in the spine. M6 over a slice
goes from 7.7% to 31.3% of its 2,025 tracks, which still leaves 1,392 for
the pass-through's 423 over the north row. M6 in the spine, where the
busiest cut uses 78% of its tracks, is unchanged.

The top was built to its floorplan with the new script (synthesis 22 s,
PDN 24 s). The PDN step prints only the grid insertions, and its warnings
are the same as those of ``top-route-2`` (1,001 ODB-0383 for the
do-not-touch pass-through repeaters and 28 STA-1111). Both nets are whole
on ``2_floorplan.odb``::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Over slice 0 the floorplan holds the same straps and vias as variant c3, and
``bumps.tcl`` on it gives the same feed points.

Not checked
-----------

The ``[power]`` table in the top's sign-off configuration still holds the
old feed points, and must be generated again (``make top-bumps``) before the
next sign-off run. The top has not been placed or routed on the new grid, so
congestion with 31% of M6 taken over the slices, routing near the slices'
M5 pins, DRC (including density on M8 and M9) and the sign-off ``ir`` check
itself are still to run. The drop figures come from grids generated on a
database without signal wires. The plan's paragraph on the grid pitches
still describes the old grid.
