Top global route: the north-row bands
=====================================

Global route of the placed top (``top-place-5``) left 1,924 overflows in a
few bands over the north row, charged mostly to M2 and M4, which the slice
abstract blocks. Run ``top-place-6`` repeats that placement on this session's
machine (same RTL, slice views from ``slice-place-4``, the lockup latch of
finding R3 in chain 4), and ``top-congestion-1`` is its global route with the
flow's settings (five rounds of rip-up, 4 threads)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1467323        563469           38.40%             1 /  0 / 1694
  M4             1399530        543124           38.81%             1 /  0 / 243
  M6             2098002        658618           31.39%             1 /  0 / 105
  M7             3397364         36542            1.08%             0 /  0 /  0
  Total         11553875       2464632           21.33%             3 /  0 / 2042

Cause
-----

The congestion report lists every overflowing gcell (0.57 um square) with its
nets. All 2,042 are horizontal, each short by one track, in gcell rows over
the north-row slices, for example::

  srcs: net:pt_in_data[394] net:pt_in_data[389] net:net19920 net:net19952
  comment: capacity:3 usage:4 overflow:1
  bbox = (102.6000, 271.8900) - (103.1700, 272.4600) on Layer -

Over a slice the abstract blocks M1 to M5, so M6 is the only horizontal layer
left to the top, and a gcell row there had a capacity of three. The
pass-through's pins are 0.222 um apart, 2.6 bits to a gcell row, and its bits
run straight along M6 to the stations, so a row that also carries one other
net overflows. The M2 and M4 figures are where the router's layer assignment
put the excess, not wires it could route there. The layer table shows where
the capacity went: the platform reserves 25% of every layer for pin access
(``set_global_routing_layer_adjustment`` in its ``fastroute.tcl``), which the
router itself flagged::

  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%

We compared the bands with the power grid first, as the finding suggested.
The top's M6 straps (0.288 um pairs every 10.8 um) and M8 straps (every 25 um)
do not line up with the bands at y near 217, 241, 272 and 290 um, and the
grid has no via stack from M8 to M5: pdngen connects adjacent layers only
(M5 to M6, M6 to M7, M7 to M8, M8 to M9). A count of the supply shapes over a
120 x 120 um window of slice 0 found 760 um² of M6 straps (5.3%) and 726 vias
of all levels. The grid is not the cause.

The router's own table does show M6 at 2,938,440 tracks-gcells before any
reserve, 55% of what the 0.064 um pitch would give over the die. We have not
found what removes the rest, so the bus plan counts M6 tracks from the pitch
and marks this as open.

Fix
---

The top's routing layers over the slices carry only long straight bus runs,
which need no pin-access reserve, so ``flow/ganymede_atu/fastroute.tcl``
keeps the platform's 25% on M2 to M5 and none on M6 and M7.
``top-congestion-2`` is the same database and command with that file::

  M2             1467323        455614           31.05%             0 /  0 /  0
  M4             1399530        461905           33.00%             0 /  0 /  0
  M6             2938440        847436           28.84%             1 /  0 /  1
  M7             5044535         36629            0.73%             0 /  0 /  0
  Total         14041484       2365371           16.85%             1 /  0 /  1

====================  =====================  =====================
figure                ``top-congestion-1``   ``top-congestion-2``
====================  =====================  =====================
M6/M7 reserve         25%                    0%
overflow, total       2,042                  1
overflow on M2        1,694                  0
overflow on M4        243                    0
overflow on M6        105                    1
M6 usage              31.4%                  28.8%
setup WNS, SS         +101.0 ps              not read
====================  =====================  =====================

The one remaining overflow is left to the flow's global route, which runs 30
rounds of rip-up instead of five. M7 carries under 1% of the demand, so the
vertical drops to the slices and the stations have room to spare.

Not run here: detailed routing, which waits for the top's clock tree.
