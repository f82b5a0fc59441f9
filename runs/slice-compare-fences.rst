Slice placement: compare fences in the SRAM channels
====================================================

The first placement of the slice RTL (run ``slice-place-1``, 21,169 cells,
4,802 flops, ``OB_DEPTH`` 16) met timing at SS before the clock tree. In the
layout picture the channels between each tag and data SRAM looked thinly
used, and the plan wants each bank's way compare and select there, so that
only the hit, status and device page (26 bits) leave the channel instead of
256 read-data bits. A cell count showed that the placer had in fact already
put 2,611 cells into the two channels, so the picture overstated the gap.

We still fence each bank's compare into its channel (``floorplan.tcl``). The
fence holds the cells that the bank's read data reaches and the other bank's
does not, found with ``get_fanout`` from the SRAM outputs, so it follows the
RTL without naming any of its cells::

  [INFO FLW-7014] Bank 0 compare: 1275 cells fenced into x 19.80 to 35.80 um.
  [INFO FLW-7014] Bank 1 compare: 1300 cells fenced into x 104.60 to 120.60 um.

The first fenced run failed in detailed placement (see *Slice placement:
fences and the detailed placer*). Run ``slice-place-3`` is the fixed one. Its
RTL differs from run 1 (``OB_DEPTH`` went from 16 to 20, 446 more flops), so
the comparison below is not a controlled one.

====================================  ================  ================
figure                                slice-place-1     slice-place-3
====================================  ================  ================
cells (flops)                         21,169 (4,802)    22,514 (5,248)
cell area, utilization                3,386 um², 51.1%  3,639 um², 52.5%
cells in the two channels             2,611             2,459
read-data nets, total HPWL            12,890 um         12,201 um
SS setup WNS, functional mode         +33.4 ps          +51.4 ps
SS setup WNS, scan_en free            +21.6 ps          -27.9 ps
SS setup WNS, register to register    +195.6 ps         +269.6 ps
SS setup WNS, SRAM read to L2         +297.5 ps         +292.9 ps
FF hold WNS (no clock tree yet)       -4.8 ps           -4.8 ps
SLVT share                            9.9%              10.4%
global route overflow                 not run           0 (M3 at 34.9%)
====================================  ================  ================

The fences moved little, because the placer was close already: the read-data
nets became 5% shorter. With ``scan_en`` free, as the flow's SDC leaves it
for hold repair, the worst setup path in both runs is ``scan_en`` to the SE
pins of every flop, a tree of about 330 ps behind the 850 ps input budget.
Sign-off's functional mode holds ``scan_en`` at 0 and shift runs at 10 ns,
so that path exists only in the flow, and the functional figures are the
ones that count. Register-to-register slack rose to +269.6 ps::

  u_order_buffer.g_entry[8].stored_hdr[78]$_DFF_P_/SE  1157.57 1185.46  -27.89 (VIOLATED)
  u_lookup.l1_lb_entry[3]$_DFF_P_/D                    1172.57  902.96  269.61 (MET)

Not checked here: the clock tree, hold repair, routing and the timing views
that the top reads (those were written from run 1's placement).
