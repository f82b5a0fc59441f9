Top rebuilt with the repairs
============================

``make-signoff-6`` routed the repaired top with no overflow and no
violation, and sign-off failed it on slack, clocks, electrical and record
(run record *make signoff from a clean checkout*). Each failure was traced
on that run's ECO database and sign-off parasitics, the fixes were tried
there, and the top was then built again against the slice of
``make-signoff-7``.

Causes in make-signoff-6
------------------------

Slew at two port clock buffers
  The clock stage re-clocks port register groups that sit far from the
  mean from a buffer of their own, fed from the tree branch whose arrival
  fits best. It chose among every branch of the die.
  ``port_clock_buffer_44``, at (604, 131) in the east margin, was fed from
  ``delaybuf_128_clk`` at (237, 172), and ``port_clock_buffer_4``, beside
  station 1, from ``delaybuf_49_clk`` at (481, 161). Each feed is one
  unbuffered wire of 330 to 370 um with about 89 fF::

    port_clock_buffer_44/A                  0.320000    0.976636   -0.656636 (VIOLATED)
    port_clock_buffer_4/A                   0.320000    0.661615   -0.341615 (VIOLATED)

  Feeds now come from branches within 80 um of the group, and the nearest
  branch is always among them (``flow/lib/port_clocks.tcl``).

The last route from the guides
  Round 3's incremental route stopped with ``DRT-1231`` on a pin that the
  round had not touched::

    [ERROR DRT-1231] Pin u_walker.response_data\[294\]$_DFF_P_/SE does not have access point
    [ERROR FLW-7157] ECO round 3: no access point on u_walker.response_data\[294\]$_DFF_P_/SE (net scan_en_tree_band0_6_leaf8_net); the round is routed again from its guides.
    [INFO FLW-7151] ECO round 3: all 54569 routed signal nets taken out; the route starts from the guides.

  Every net was then routed afresh after the ECO's last measurement, and
  pins that round 3 had read under their limits came out over them: 12
  clock pins of the ingress skid at 91.4 ps of slew at TT, four
  table-line registers 130 ps early at SS, and ``net38714`` into
  ``wire1639`` at 0.395 ns. A route that stops so now runs again in a
  session of its own with the named net's wires taken out too, up to three
  times, before the route from the guides (``flow/lib/eco_route.tcl``,
  ``flow/lib/eco_rounds.sh``). ``eco-retry-1`` routed make-signoff-6's round
  3 that way with no violation in 23 minutes.

Crossings without a row near their midpoint
  Round 3 splits a pass-through crossing over 85% of the slew limit with a
  repeater in a row within 30 um of its midpoint, and left crossings of
  slice 0 whose midpoint lies 30 to 45 um from the north margin or the
  spine (``u_pt_station_1.out_data[451]`` at 0.340 ns). A wire's delay grows
  with the square of its length, so a repeater up to 45 um off the straight
  line still splits a 150 um crossing into two of about 120 um at most. The
  reach is now 45 um.

Setup on the table-line inputs
  ``walk_rsp_data[504]`` missed setup by 8.6 ps behind four HB4 hold cells
  (0.50 ns at SS). On the database of ``fix-round-1`` the same path held by
  74.5 ps at FF, so most of those cells were not needed.

Fourth round on sign-off's extraction
-------------------------------------

The ECO's own extraction and sign-off's read different slews on the long
top wires, so the last repairs are made on sign-off's parasitics.
``make top-eco-fix``, a step of ``make signoff`` after ``make top-eco``, runs
``signoff run --only parasitics`` on round 3's database and a fourth round on
its SS and FF SPEF. The round moves port clock groups from 45 ps off the
mean, takes out hold cells that a setup miss can spare (while the path's
hold slack less the cell's delay stays above 10 ps at both corners), and
then runs round 3's crossing repeaters, clock pins, slew, setup and hold.

On make-signoff-6's database and sign-off parasitics (``fix-round-1``), the
round read the same slews as sign-off (0.395 ns at ``wire1639/A``) and
repeated 22 crossings, leaving none. Routed, sign-off's slack, clocks and
electrical checks (``signoff-fix-1``) read::

  fail setup/func/SS: -0.015004 ns (at least 0), walk_rsp_data[491] to u_walker.response_data[491]$_DFF_P_/D; 18 of 23245 endpoints miss
  fail slew/func/TT: 86.208 ps (at most 60), u_fill_station.out_entry[2]$_DFF_P_/CLK; 4 of 8748 pins over
  fail port_skew/func/FF/clk: 0.064192 ns (at most 0.0625), u_pt_station_2.out_data[281]$_DFF_P_/CLK at 0.6042, mean 0.54; 42 of 2496 port registers over
  fail slew/func/SS: 2 pins over; worst port_clock_buffer_44/A 0.9766 ns (at most 0.32), port_clock_buffer_4/A 0.6616 ns (at most 0.32)

Port skew at SS passed there (130.4 ps before), and the crossings' slew
passed. The two port clock buffers are the clock stage's and were left to
the rebuild. Three changes followed, each tried on the same database in an
unrouted round: the hold cell step (15 cells out, worst setup before repair
from -8.6 to +4.6 ps), a local buffer for up to eight far clock pins with
no other net in reach (the fill station's four), and port clock groups
judged at SS and FF (22 groups against 12 at SS alone).

Rebuild against make-signoff-7's slice
--------------------------------------

``top-repair-1`` rebuilt the top on 8 threads in a clone of 96aa817 with
the slice databases of ``make-signoff-7`` (a128964, whose slice sources
equal main's), whose sign-off passed again in the clone
(``slice-signoff-r10``). Its clock stage ran 0db7ed1's ``port_clocks.tcl``,
ECO round 1 the scripts of da4fdb3, and rounds 2 to 4 those of ec7cf80.

=====================  =================================================
stage                  result
=====================  =================================================
clock tree             2 min 37 s; 31 port clock groups over 40 ps, 21 re-clocked
global route           48 min; overflow 0; setup -80.5 ps at ``u_slice_0/scan_in[0]``
detailed route         51 min; 0 violations after 27 iterations
ECO round 1            1,755 nets routed again; 886 hold cells; route 0 violations
ECO round 2            10 of 27 port clock groups moved; 2,500 hold cells; route 0 violations
ECO round 3            50 crossings repeated, 1 left; 39 hold cells; route 0 violations
round 4                on sign-off's extraction of round 3: setup -98.6 ps at the start (``u_pt_station_1.out_data[488]``); 7 of 33 port clock groups moved; 5 crossings repeated, 2 left (0.277 and 0.285 ns); 12 hold cells out; hold repair left -20.3 ps on 143 endpoints (``RSZ-0064``); route 0 violations
=====================  =================================================

The ECO's three rounds took 93 minutes and round 4 took 32, two and a half
of them in sign-off's extraction.

Round 4's hold cell step took every hold cell off four station 1 inputs.
The hold slack that it read on a path rose from one cell to the next
(179.3, 187.8 and 190.4 ps on ``u_pt_station_1.out_data[488]``), so the
timer had not seen the removals. The step now takes one cell a path
(ff5ef00), which has not run on a routed top.

The port registers' clocks
--------------------------

Round 1 of ``top-repair-1`` found 45 port clock groups more than 40 ps off
the mean, nearly all late, and round 2 made the pass-through station 1
leaves later still (84 to 90 ps) by feeding them from upper tree nets that
came out later than predicted.

The clock stage had steered the groups to the mean of the port registers
alone, while sign-off and the port budgets count from the mean of every
register on clk (840.5 ps at SS in sign-off's run on make-signoff-6, the
same as the ECO's figure for all registers). On the clock stage database
of ``top-cts-mean-1`` the port registers' mean is 21.5 ps after that of all
registers, by latest arrival at SS. The stage now takes the mean of every
register on clk (7353080), and then finds 70 groups more than 40 ps off, of
which it can move few. Registers by kind on that tree, latest arrival at
SS on the placement estimate::

  registers (ps)             count   mean    min      max
  ungated, port registers    1,386   781.9   689.4    827.3
  gated, port registers      1,107   735.5   701.8    770.2
  gated, others              4,935   738.1   691.8    780.1
  ungated, others            1,134   700.1   327.3    808.2
  port registers             2,493   761.3   689.4    827.3
  all                        8,562   739.8   327.3    827.3

The ungated port registers are mostly the pass-through stations and the
ingress. Their leaves sit behind long-wire buffers that the tree builder's
own repair adds once the tree is balanced, as in the slice: on both trees of
``top-cts-mean-1`` and ``top-cts-buf-1``, two on the level-2 to level-3 link
to each station's channel (``wire30565`` and ``wire30566`` for station 1)
and one on the level-4 link to the west end's ingress leaves
(``wire30570``). Traced on the latter, the two on the station 1 link take
93 ps with their wires, and ``wire30570`` 64 ps with its wire. Taken out, the links read 430 to 590 ps of slew and the
stations came out later still. Built with ``-distance_between_buffers 80``
(``top-cts-buf-1``), the tree kept the same long-wire buffers, and 702 port
registers stood more than 62.5 ps off the mean. Two BUFx4 in front of every
clock gate (about 70 ps) raised the mean to 789 ps but left 213 port
registers over, since the ungated port registers alone span 138 ps. The
links to the channels and the west end need buffers of their own that the
tree balances, and that is still open.

Sign-off of top-repair-1
------------------------

Sign-off's whole run on round 4's database (``signoff-top-r1``, 12 cores,
with ``--record``, whose figures were not kept) read::

  FAIL  crossings    7 of 8 items passed
        fail reset/ring_rst_n: ring_rst_n to u_ring_reset_sync.first_stage: stage 1 of 2 (u_ring_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1, u_ring_reset_sync.sync_rst_n
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst eco_crossing_3_17/A 0.4368 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.035886 ns (at least 0), pt_in_data[490] to u_pt_station_1.out_data[490]$_DFF_P_/D; 15 of 23245 endpoints miss, by 0.2318 ns in all
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.070779 ns (at most 0.0625), u_egress_xbar.g_channel[0].u_port.hold_valid$_SDFFE_PP0P_/CLK at 0.7656, mean 0.6949; 3 of 2493 port registers over
        fail port_skew/func/TT/clk: 0.073798 ns (at most 0.0625), ... 7 of 2493 port registers over
        fail port_skew/func/FF/clk: 0.076446 ns (at most 0.0625), ... 21 of 2493 port registers over
  SIGNOFF FAIL ganymede_atu (not signed off): 25 passed; failed: crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Everything else passed, DRC and LVS among them. Hold held by 2.9 ps, clock
slew passed at TT, and the cell area was 8,777.9 um2. Against
``make-signoff-6`` the port skew at SS fell from 130.4 to 70.8 ps and the
electrical misses from six pins to one, and the 12 clock pins over the
slew limit are gone. The 15 setup misses are all input ports: three
``pt_in`` bits into station 1 (to -35.9 ps), eight ``req0_hdr`` bits into
the ingress (to -22.1 ps), ``ch0_ready`` into egress channel 0 (-12.1 ps)
and three ``walk_rsp_data`` bits (to -3.0 ps). An input's budget counts
from the mean clock arrival with 5% OCV on a tree about 700 ps deep at SS,
and these paths also carry the hold cells that their late capture clocks
need.

Crossings failed on a scan chain: the stitch had ended the ring domain's
part of chain 4 on ``u_ring_reset_sync.first_stage``, so that the first
stage fed ``scan_lockup_1`` as well as its second stage. In
``make-signoff-6`` the order had ended elsewhere. The stitch now moves the
last flop that is not a first stage to the end of the part before each
lockup latch (6752555); the clock stage run again on this placement
(``top-cts-scan-1``) launched the latch from ``u_ring_reset_sync.sync_rst_n``.

The slow input of ``eco_crossing_3_17`` is the crossing of
``pt_in_data[490]``, which round 4's hold cell step emptied of all three of
its hold cells before the round was routed again.

A second round 4 on this database (``fix-round-2``) stopped at its first
crossing repeater, since the name ``eco_crossing_4_0`` was taken. The ECO's
new cells now take free names (d17a534), and the round then ran through on
the same database with ``signoff-top-r1``'s parasitics, routed with no
violation. Sign-off's slack, clocks and electrical checks on it
(``signoff-fix2``) read::

  fail setup/func/SS: -0.018835 ns (at least 0), req0_hdr[86] to u_ingress.main_hdr[86]$_DFFE_PP_/D; 8 of 23245 endpoints miss
  fail slew/func/SS: 1 pins over; worst eco_crossing_3_17/A 0.3514 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.071614 ns (at most 0.0625), u_egress_xbar.g_channel[0].u_port.hold_valid$_SDFFE_PP0P_/CLK at 0.7656, mean 0.694; 7 of 2493 port registers over
  fail port_skew/func/FF/clk: 0.077041 ns (at most 0.0625), ... 7 of 2493 port registers over

A second round on sign-off's extraction thus halved the setup misses and
took 86 ps off the slow crossing, without closing either, and left the
port skew as it was: the egress channel 0 registers that it could not move
are the latest. Hold held by 4.4 ps.

What is open
------------

The top is not signed off. Three of its four failures come back to the
stations' and the ingress's late clock: the port skew itself, the input
setup behind hold cells, and the crossing whose hold cells round 4 took
out. The next step is the clock tree's links to the channels and the west
end (section *The port registers' clocks*), judged by port skew against the
all-register mean after the clock stage and at global route before a whole
run. The scan chain fix (6752555), the all-register mean (7353080), the one
hold cell a path (ff5ef00) and the free names (d17a534) have not run
through a whole top, and no ``make signoff`` has run since
``make-signoff-7``.
