Top clock tree on taps
======================

The top's port skew failed sign-off in ``top-repair-1`` (70.8 ps at SS, 76.4
ps at FF, against 62.5) because the pass-through stations and the ingress
were clocked 40 to 90 ps after the mean of all registers (run record *Top
rebuilt with the repairs*). Tracing the clock path of
``u_pt_station_1.out_data[490]`` on ``top-cts-scan-1``'s tree showed why the
links to the stations were long in the first place::

  clkbuf_leaf_34_clk_regs    (153.9,295.1) out 789.3
  clkbuf_3_2_0_clk_regs      (154.8,233.3) out 679.6
  wire30565                  (221.6,156.9) out 593.0
  wire30566                  (259.8,136.6) out 559.0
  clkbuf_2_1_0_clk_regs      (302.9, 64.5) out 510.6
  clkbuf_1_0_2_clk_regs      (302.9, 85.9) out 477.9
  clkbuf_1_0_0_clk_regs      (300.8,177.7) out 405.5
  clkbuf_0_clk_regs          (307.0,204.1) out 369.1

The register tree's sinks reached from y = 23 um (the table-line register in
the east margin) to 313 um (the stations, 557 flops each in a column of the
north-row channels), so the tree builder split the box north and south
first. Its level-2 nodes stood at y = 57 to 78 um, in the south row's centre
channel, 70 um below the spine, and every spine leaf and both stations came
back up from there. The ingress leaves took the same detour.

Fix
---

Before the tree is built, the clock stage now hangs every group of registers
outside the spine on a tap buffer at the spine's edge
(``flow/ganymede_atu/clock.tcl``): one for each station's 577 registers at
the mouth of its channel, and one for the nine table-line input registers
south of the spine that no clock gate drives. The register tree then spans
the spine alone, and the tree builder builds each tap's tree and balances it
with delay buffers in front of the tap.

Results
-------

``top-cts-tap-1`` ran the clock stage of 577706d on ``top-cts-scan-1``'s
placement (4 threads), and ``top-grt-tap-1`` global routing after it (6
threads). Arrivals are the latest at SS, read by a query of every
register's clock pin on the stage's parasitics estimate, after the clock
stage's own port clock step:

============================================  ===============  ==============
                                              top-cts-scan-1   top-cts-tap-1
============================================  ===============  ==============
port clock groups over 40 ps off the mean     70               14
groups re-clocked by the clock stage          17               12
largest port register offset from the mean    87.0 ps          42.3 ps
port registers over 62.5 ps off               3                0
station 1 leaf (``out_data[490]``)            789.3 ps         700.2 ps
hold buffers of the clock stage               4,805            4,475
============================================  ===============  ==============

The spine tree now runs east and west along the spine (level-1 nodes at
y = 158 um), and the register tree's root comes at 471 ps, behind eight
delay buffers that balance it against the slices, with the mean register
at 731 ps. ``top-grt-tap-1`` routed globally with no overflow; setup after
its repair was -36.7 ps on one endpoint (``u_slice_0/scan_in[0]``), against
-80.5 ps on the same placement in ``top-repair-1``, and hold repair added 792
buffers. On the global route the largest port register offset was 34.4 ps
(``u_pt_station_2.out_valid``), with none over 40 ps.

Sign-off
--------

``make-signoff-9`` built the top with the taps from a clean clone of
577706d, and sign-off's port skew on its routed database read 50.3 ps at
SS, 37.7 at TT and 30.0 at FF (at most 62.5), against 70.8, 73.8 and 76.4
in ``top-repair-1``. The input ports' setup misses and the slow crossing of
that run are gone too: setup held by 17.5 ps and the worst slew was
0.304 ns. What the top still missed is hold at FF by up to 2.5 ps (run
record *make signoff from a clean checkout*, ninth run).

.. figure:: top_clock_taps.png

   The core clock tree of ``make-signoff-9``'s routed top before its ECO
   (the flow's clock picture of ``6_final``, reduced): the trunk rises from
   the south edge to the spine and runs east and west along it, and the
   stations' trees climb the north-row channels from their taps.
