GANYMEDE-ATU integration notes
==============================

GANYMEDE-ATU is delivered as one hardened block, ``ganymede_atu``, with its
eight slices (``atu_slice``) inside. The link layer abuts its west edge, the
DRAM controllers sit across a channel from its east edge, and the data path's
576-bit write-data bus passes through it from west to east. The ports and
their rules are specified in *GANYMEDE-ATU interface*, and the floorplan and
clocking in *GANYMEDE-ATU design plan*.

Both levels pass sign-off. The figures on this page come from
``make-signoff-3``, which rebuilt both levels from a clean clone of 88bf762,
their ECOs included, and ran sign-off and the project's own checks on them.
The hand-off views are written from the same databases, and each figure names
its run.

Outline and pins
----------------

The die is 611.6 x 319.2 um. Its width takes four slices of 140.4 x 129.6 um,
three 10 um channels and two 10 um margins. Its height takes the south row
(y = 5.0 to 134.6 um), the 50 um spine (134.6 to 184.6 um), the north row
(184.6 to 314.2 um) and two 5 um margins. The centre channel runs from
x = 300.8 to 310.8 um. The north row is placed R0 and the south row mirrored
(MX), so each slice faces the spine with its pins. The slices route on M1 to
M5 and the top on M1 to M7. M8 and M9 carry only power.

The top's pins are placed by ``flow/ganymede_atu/pins.tcl``, each group
spread evenly over a band of one edge.

=========================================  =====================  =====  ====
ports                                      edge, band             layer  pins
=========================================  =====================  =====  ====
``req0_*``, ``req1_*``, ``cpl_*``          west, spine            M4     217
``pt_in_*``                                west, north row        M6     577
``ch0_*`` to ``ch3_*``, ``walk_req_*``     east, spine            M4     434
``walk_rsp_*``                             east, south row        M6     521
``pt_out_*``                               east, north row        M6     577
clocks, resets, ``ring_in``, test ports    south, centre channel  M5     46
``ring_out``                               north, centre channel  M5     8
=========================================  =====================  =====  ====

The slice's pins all lie on its spine-facing edge. ``make handoff`` writes
its pin map (name, direction, layer, centre and edge of each signal pin) as
``atu_slice_pins.csv``.

Supplies and bumps
------------------

VDD and VSS are fed from bumps onto the block's M8/M9 mesh, which steps down
through M7 and M6 to the slices' M5 straps and to the top's straps and rails.

Each rail has 72 bumps, 16 um pads on a 50 um grid in both directions, and
the VSS grid is offset from the VDD grid by 25 um in x. A pad is centred on
the nearest M9 strap of its rail and feeds that strap at four points under
the pad, 2 and 6 um either side of its centre. The first VDD pad, for
example, sits at x = 35.28 um, y = 25 um and feeds the strap at y = 19, 23,
27 and 31 um. ``flow/lib/bumps.tcl`` generates the map from the routed
database. Sign-off reads it as the ``[power]`` sources of the top, and
``make handoff`` writes it as ``ganymede_atu_bumps.toml``.

The specification allows 3% static IR drop per rail. The drops of the two
levels add, so we share the limit out as 1% inside a slice and 2% in the top,
with 2.5 mW for each SRAM. The top's analysis counts each slice copy at the
slice's 23.7 mW.

=====  ======  =====  ===========  =====================
level  rail    limit  static drop  run
=====  ======  =====  ===========  =====================
slice  worst   1%     0.32%        ``make-signoff-3``
top    VDD     2%     1.37%        ``make-signoff-3``
top    VSS     2%     1.19%        ``make-signoff-3``
=====  ======  =====  ===========  =====================

The top's worst VSS node is at the supply pins of ``u_slice_0``, and its
worst VDD node is on a net in the spine at x = 458.5 um. The analysis takes
each slice's current in at one node of its M5 pins.

Clocks
------

``clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz, asynchronous to each
other, and both enter in the centre channel of the south edge. The ``clk``
trunk rises through that channel to the middle of the spine and is spread
along it to the slices' clock pins and the top's registers. ``ring_clk``
drives only the ring node.

Run ``clock-skew-top-3`` (``make clock-skew LEVEL=ganymede_atu`` on the
final top of ``make-signoff-3`` with its extracted parasitics) gives the
insertion delay of each group of port registers, in ps:

================  =====  =====  =====  =====  =====  =====  =====  =====  =====
group             regs   SS     SS     SS     SS     FF     FF     FF     FF
                         min    mean   max    skew   min    mean   max    skew
================  =====  =====  =====  =====  =====  =====  =====  =====  =====
request           421    710.9  746.9  790.3  79.4   468.0  495.0  534.0  65.9
channel           344    728.4  742.1  773.1  44.8   467.9  479.9  514.7  46.9
walk request      44     693.3  698.8  729.0  35.8   449.7  454.6  478.7  29.0
table line        521    702.1  784.1  794.6  92.5   457.9  515.5  524.3  66.4
pass-through      1,154  697.3  715.9  774.0  76.7   452.4  468.4  512.8  60.4
ring (ring_clk)   50     193.8  196.4  200.4  6.6    130.9  133.6  137.4  6.4
slice clock pins  8      382.9  407.8  447.3  64.4   260.5  279.7  298.0  37.5
================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The slice clock pins arrive about 300 ps before the top's registers, because
each slice adds its tree behind the pin. Sign-off's port-skew check holds
each port register within 62.5 ps of the mean of all port registers at SS.
In ``make-signoff-3`` no register of the 2,497 is over, and the worst lies
47.8 ps from the mean of 699.4 ps (``u_walker``'s request port register).
Note that sign-off's register set and mean are its own, while the groups
above come from the project's script with its own grouping, whose weighted
mean is about 739 ps, and the skew column above is the spread from the
earliest to the latest register of a group. The two have not been
reconciled.

Port budgets
------------

Every budget is the delay allowed outside the block, counted from the mean
clock arrival at the top's own port registers (699.4 ps at SS in
``make-signoff-3``). Our insertion delay is therefore inside the block's
share, and the Liberty arcs from the ``clk`` pin include it.

============================================  ============  =======  ===============
ports                                         func          shift    load on outputs
============================================  ============  =======  ===============
``req0_*``, ``req1_*``, ``cpl_*``             500 ps        4 ns     4 fF
``ch0_*`` to ``ch3_*``, ``walk_req_*``,       625 ps        4 ns     10 fF
``walk_rsp_*``
``pt_in_*``, ``pt_out_*``                     550 ps        4 ns     4 fF
``ring_in``, ``ring_out``                     4 ns          4 ns     4 fF
``scan_in``, ``scan_out``                     500 ps        4 ns     4 fF
``scan_en``, ``test_mode``                    section Scan  4 ns
============================================  ============  =======  ===============

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R``. The ring ports
are timed against ``ring_clk`` and all others against ``clk``. Each
valid/ready port is registered next to its pin, and each ``*_ready`` input
drives only the enable of its port register. The slice's budgets are in
*Slice port budgets*.

Pass-through
------------

The write-data bus (``pt_in_valid`` and 576 data bits) enters over the north
row on the west edge and leaves over the north row on the east edge, with no
register at either edge. It passes two stations on ``clk``.
``u_pt_station_1`` sits in the north-row channel between slices 0 and 1 and
takes ``pt_in`` directly. ``u_pt_station_2`` sits in the channel between
slices 2 and 3 and drives ``pt_out`` directly. Between them, a bank of 577
repeaters, one for each bit at its bit's row, stands in the channel between
slices 1 and 2. The wire from a pin to its station counts in the block's
share of the cycle, beside the 550 ps outside.

``pt_out`` is ``pt_in`` two ``clk`` cycles later, every cycle. The bus has no
ready and the stations have no reset, so it keeps flowing through either
reset of the block as long as ``clk`` runs. ``pt_out_valid`` is unknown until
two cycles after ``pt_in_valid`` is known. The routed slack of each segment
is in *Top-level bus plan*, section Table. On the final top the three hops
keep 144.0, 491.5 and 252.0 ps of setup at SS and 31.0 ps or more of hold at
FF (``make-signoff-3``). The bus also carries the design's slowest
transitions, 0.306 ns at SS into ``u_pt_station_2`` against the 0.32 ns
limit, on long crossings that the top ECO could not repeat near their middle.

Resets
------

``rst_n`` (core, ``clk``) and ``ring_rst_n`` (ring, ``ring_clk``) are
asynchronous inputs, each synchronized inside the block, and either may be
asserted alone. The behaviour below is given in full in *GANYMEDE-ATU
interface*, section Resets.

A core reset clears all core registers, including the configuration, so
all hosts come back disabled with base and limit at zero. Each slice then
clears its tags in a 256-cycle init sweep. ``req0_ready``, ``req1_ready``,
``walk_rsp_ready``, ``cpl_valid`` and all ``chN_valid`` fall at the third
``clk`` edge after ``rst_n`` is asserted and stay low until the sweep has
ended, and ``walk_req_valid`` stays low until a slice misses. The DRAM
controller must cancel all outstanding table-line reads when ``rst_n`` is
asserted. The ring node is not in this reset and keeps running, and the
pass-through keeps flowing.

A ring reset clears only the ring node and the write in flight. ``ring_out``
is zero while the ring is in reset, and the core keeps its configuration and
its traffic. A configuration write that spans either reset is applied once
and whole, or dropped.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chain *k* runs through chains 2(*k* mod 2) and 2(*k* mod 2) + 1 of slice
*k*/2 (rounded down) and then through a share of the top's own flops, about
531 of them. Chain 5, for example, passes chains 2 and 3 of ``u_slice_2``.
Chain 4 also carries the 162 ``ring_clk`` flops in its middle, between two
lockup latches, so every chain begins and ends on ``clk`` flops. A buffer
drives each ``scan_out`` port.

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and both must
be 0 in functional operation. The tester drives ``clk`` and ``ring_clk`` as
one synchronous pair. ``scan_en`` may change only while both clocks run at
the 10 ns shift rate, and it must be settled 10 ns (eight core periods)
before the next rising edge of ``clk`` and ``ring_clk``. The block is closed
to this rule, which the ``scan_en`` views of the hand-off carry (section
Hand-off views). The scan shift simulation on the routed chains of
``make-signoff-3`` passes with ``ring_clk`` offset from ``clk`` by -4.5, -0.3,
0, +0.3 and +4.5 ns.

Hand-off views
--------------

All views are rebuilt with make from a clean checkout. ``make signoff``
builds both levels to GDS, their ECOs included, and runs sign-off and the
project's own checks. ``make handoff`` then writes the views of the two
final databases into ``build/handoff/<level>/``, with ``<level>`` being
``atu_slice`` or ``ganymede_atu``.

========  ===========================================  ==================================
view      files                                        content
========  ===========================================  ==================================
GDS       ``<level>.gds``                              the routed level, slices merged in
LEF       ``<level>.lef``                              the abstract
Liberty   ``<level>_<corner>.lib``                     timing, one corner a session
netlist   ``<level>.v``                                Verilog, scan chains stitched
SPEF      ``<level>_<corner>.spef``                    the extracted parasitics
SDC       ``<level>_func.sdc``, ``<level>_shift.sdc``  each mode on the routed clock tree
SDC       ``<level>_scan_en.sdc``                      functional, with the ``scan_en``
                                                       timing below
bump map  ``ganymede_atu_bumps.toml``                  feed points of both rails
pin map   ``atu_slice_pins.csv``                       the slice's pins
manifest  ``build/handoff/MANIFEST.txt``               size and SHA-256 of each file,
                                                       the commit and the run
========  ===========================================  ==================================

The corners are ``slow``, ``typ`` and ``fast`` (SS, TT and FF). The kit has
one set of extraction rules, so a level's three SPEF files are the same.

A ``scan_en`` view takes the level's functional constraints with ``scan_en``
left free and adds the exceptions in ``constraints/atu_slice_scan_en.sdc``
or ``constraints/ganymede_atu_scan_en.sdc``. They are a multicycle setup of
8 and hold of 7 from ``scan_en``, and at the top a 10 ns maximum delay from
``scan_en`` to the ``ring_clk`` flops. ``make handoff`` checks that each
view carries them.

The release views were written by ``make handoff HANDOFF_RUN=make-signoff-3``
on the clean clone that ``make-signoff-3`` built, at commit 88bf762. Their
manifest, 24 files with the size and SHA-256 of each, is kept in the run
record *Hand-off views of make-signoff-3*.
