GANYMEDE-ATU design plan
========================

GANYMEDE-ATU is the host address translation unit of the CXL memory-expansion
controller. Every CXL.mem request header that enters from the link layer
carries a host page number, and we replace it with a device page and check that
the requesting host owns the page and may read or write it. A request that
fails a check is answered with an error completion and never reaches DRAM. Up
to 16 hosts share the unit, each with its own remap table in device DRAM.

The table is cached on chip in eight identical slices, each with two four-way
banks of SRAM, and the logic that the slices share sits in a spine between two
rows of four slices. Requests enter at the west edge and leave at the east edge
on one of four DRAM channel ports, and the unit sustains two translations a
cycle when hits are spread over the slices. A miss is sent to the walker, which
reads the 64-byte table line from DRAM and broadcasts it back to its slice,
while other pages keep hitting.

The unit is built in ASAP7 at 800 MHz, about 190,000 cells and 32 SRAMs. A
576-bit write-data bus of the data path also crosses our outline from west to
east, and we carry it through two pipeline stations.

Levels and names
----------------

=============  ================  ======================  ==============  ========================
level          module            instances               planned cells   memories
=============  ================  ======================  ==============  ========================
slice          ``atu_slice``     ``u_slice_0`` to ``7``  22,000 each     four ``fakeram_256x128``
top            ``ganymede_atu``  one                     27,000 own      none
=============  ================  ======================  ==============  ========================

The slice is a hardened partition, built once and placed eight times. Slices 0
to 3 form the north row and slices 4 to 7 the south row, both numbered from
west to east, so column *c* holds slices *c* and *c* + 4. The slice has no
instance-specific parameter or strap. Its one sizing parameter is the
ordering-buffer depth ``OB_DEPTH``, planned at 16 and accepted from 8 to 20,
and set once to the depth that brings the slice nearest 22,000 cells. The
first mapped synthesis (Yosys with ABC against the ASAP7 LVT SS libraries)
gave 15,636, 17,858 and 18,928 cells at depths 8, 16 and 20, all below the
plan, so ``OB_DEPTH`` is 20.

Widths, field positions and hash functions are in ``rtl/atu_pkg.sv``. The
sign-off configurations are ``signoff/atu_slice.toml`` and
``signoff/ganymede_atu.toml``.

Function
--------

The translation keeps the page offset and the header's other fields, and
replaces the host page (address bits 47:12) with the 24-bit device page of the
table entry. The entry is checked for table range, parity, valid bit, owner and
permission in that order, and the first check that fails gives the status of
the error completion. Requests to one page of one host leave in the order in
which they were accepted, and no other order is kept, so a hit can pass an
older miss to another page. The channel of a translation is device page bits
1:0.

The header and entry formats, the checks and their status codes, the ordering
rules, the configuration ring and the host states are given port by port in
*GANYMEDE-ATU interface*. That page also gives the outcome wherever two
requests meet on one page or resource, and it is the reference for the
testbench.

Hit pipeline
------------

A hit passes eight registers between the west and east pins, one fewer than the
nine that the specification allows. We hold the spare cycle back for timing
closure.

========  ====================  ===============================================
register  place                 what it holds
========  ====================  ===============================================
I0        ingress, west end     the request port register, a two-entry skid
                                so that ``req*_ready`` is a register
I1        ingress, west end     the request after the enable check, the range
                                check and the slice number, driven along the
                                spine to all slices
IQ        slice                 the input queue, which is the slice's input
                                register
L0        slice                 the chosen request with its line-buffer,
                                miss-table and ordering-buffer matches. The
                                SRAMs take the address at the same edge.
L2        slice                 the decision: a translation, an error or a park
L3        slice                 the output register of the xlat queue
E0        column merge          the receive FIFO of the slice's translations
E1        crossbar, east end    the channel port register
========  ====================  ===============================================

The L1 decision is the critical step of the slice. It resolves the way compare,
the line-buffer and miss-table matches, the owner and permission checks and the
output mux in one cycle from the SRAM data, which arrives about 240 ps after
the clock. Everything that does not need the SRAM data is therefore computed in
L0 and registered with the request. The stages, tables, bypasses and stalls of
the slice are in *Slice pipeline*.

Two hops of the pipeline are long wires. I1 drives the lookup buses from the
west end to every column, and E0 drives the column bus from the column to the
east end. Each has a register at both ends and little logic between, and the
per-slice budgets for these hops are derived in *Slice port budgets*.

Top units
---------

Ingress
~~~~~~~

The ingress sits at the west end of the spine. For each request port it holds
the pin register I0, samples the host's enable as the request is accepted,
checks that page bits 35:28 are zero, and computes the slice. A request moves
on into I1 only in a cycle in which its slice's ``lookup_ready`` is high. Both
ports may send to one slice in the same cycle, and port 0's request is then
the older. A request that fails
the enable or range check goes to the error merge instead. The ingress also
reports which hosts have a request in any of its registers, for the drain
condition below.

Error merge
~~~~~~~~~~~

The error merge, also at the west end, has a two-entry receive FIFO for each
slice and takes the ingress errors beside them. A round-robin arbiter fills the
``cpl`` port register, one completion a cycle.

Walker
~~~~~~

The walker sits at the east end. It holds one miss request from each slice and
picks among the eight in round-robin order. It checks the line against its
host's limit. A line wholly at or beyond the limit is answered with an error
line and never read. A line that the limit cuts is read, and its entries at or
beyond the limit are replaced with zero before the broadcast, so they end with
status INVALID. The walk address is the host's table base plus the line index,
and ``walk_req_id`` is the slice and miss entry.

The walker takes a miss only while it holds a fill credit for the miss's
slice, and spends the credit as it takes the miss. Every answer can then go
straight to the broadcast register, so ``walk_rsp_ready`` never waits on a
slice, and each slice has at most two walks outstanding, one for each of its
line-buffer slots. Answers are matched to their walk by ID, in any order, and
an answer whose ID has no walk outstanding is taken and dropped. The
table-line pins and their input register sit on the east edge over the south
row. The broadcast register feeds a station in the middle of the spine, which
registers the line once more and sends it to all slices with a valid for its
own slice.

The base and limit registers of the 16 hosts sit beside the walker, which
reads them for the host of each miss. The configuration writes them over a
narrow write bus.

Column merge and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

Each column has a merge in the spine between its two slices. It receives each
slice's translations into a two-entry FIFO (E0) and puts one a cycle on the
column bus in round-robin order. At the east end, a crossbar takes the four
column buses, each into a two-entry skid buffer, and routes each header by its
device page bits 1:0 to a channel register (E1) with a round-robin arbiter per
channel. A beat passes the skid buffer when the channel register can take it,
so an uncontended hit spends no cycle there.

Configuration and ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` in the middle of the spine. It passes
``ring_in`` to ``ring_out`` through one register, parses frames and answers
status reads. A write crosses into the core domain through a four-phase request
and acknowledge handshake, each side synchronized by two flops and reset to idle
by its own reset. The held write data does not change until it is acknowledged.
The per-host state, table base and limit registers live in the core domain next
to the ring node.

Host states
~~~~~~~~~~~

A host is enabled, draining, disabled or sweeping. Disabling a host moves it to
draining, and it becomes disabled only after four consecutive cycles in which
no ingress register, no slice and no walker holds a request, miss entry or
walk of that host. Enabling it starts a sweep in every
slice that clears the host's tag entries and line-buffer slots, and the host is
enabled when all eight slices report done. The configuration runs one host
sweep at a time and none before the init sweep has ended, so a host enabled
meanwhile waits in the sweeping state, lowest host number first. Base and
limit writes are applied only to a disabled host.

Pass-through stations
~~~~~~~~~~~~~~~~~~~~~

The write-data bus of the data path has 577 bits (valid and 576 data bits) and
no ready. It enters and leaves our outline unregistered and passes two stations
on ``clk``, in the north-row channels between slices 0 and 1 and between slices
2 and 3, so ``pt_out`` follows ``pt_in`` by two cycles. The stations have no
reset, because the bus must keep flowing through a core reset of our unit.

Area of the top units
~~~~~~~~~~~~~~~~~~~~~

The top's own logic comes to 26,987 cells and 8,666 flops at synthesis. The
figures below were measured with ``flow/ganymede_atu/unit_area.tcl`` on the RTL
of this change. The script synthesizes the top with the slice as a black box,
maps it with the steps of the flow's synthesis but to the ASAP7 RVT SS cells
alone, and counts each cell in the unit below ``ganymede_atu`` that it came
from. The flow's own
synthesis of the same RTL counted 26,983 cells (CI run at 1f08163), so the
split agrees with it to within 0.1%.

=========================  ==========  ======  ======================================
unit                       instances   cells   flops and what they hold
=========================  ==========  ======  ======================================
walker                     1           5,889   1,788: table-line input and broadcast
                                               registers, miss registers, walk slots
egress crossbar            1           5,739   1,384: four column skids and four
                                               channel ports of two entries
column merges              4           3,904   1,396: eight E0 FIFOs of two entries
host tables                1           2,887   1,008: base and limit of 16 hosts
ingress                    1           2,370   664: I0 skids, I1, error queue
pass-through stations      2           2,308   1,154: two copies of the 577-bit bus
error merge                1           1,352   392: eight receive FIFOs, ``cpl`` port
line broadcast station     1           1,059   524: the line and its valids
configuration              1           951     193: host states, sweeps, drain
ring node                  1           519     159: frame parser, hold registers,
                                               synchronizers
reset synchronizers        2           8       4
tie cell in the top        1           1
total                                  26,987  8,666
=========================  ==========  ======  ======================================

Every buffer of the top is as deep as its flow-control loop needs (*Slice port
budgets*, section Buffer depths in the top), and none can be made shallower
without losing throughput or changing a slice parameter.

We therefore plan the top's own logic at 27,000 cells instead of the
specification's estimate of 16,000. The register bits set the size. Of the
8,666 flops, about 2,700 register the two wide buses that the floorplan
breaks up (the pass-through twice, the table line three times), about 3,800
are the buffers of the table in *Slice port budgets*, and 1,008 hold the
hosts' base and limit. The mapped logic then adds about two cells per flop.
The kit's flop has only an inverted output, so a flop that drives another
register or a pin directly gets an inverter (4,781 single inverters in all),
and every buffer has its read and select muxes. For example, a pass-through
station maps to 577 flops and 577 inverters. The estimate stays below the
32,000 cells at which sign-off bars the top.

Clocking
--------

The core clock ``clk`` drives every slice, the spine's core logic and the
pass-through stations. The ring clock ``ring_clk`` drives only the ring node.
The two are asynchronous, and every signal between them passes a two-flop
synchronizer. Setup uncertainty is 40 ps on ``clk`` and 300 ps on
``ring_clk``, hold uncertainty is 10 ps, and OCV is 5% early and late. Setup is
closed at SS (0.63 V, 100 C) and hold at SS and FF. The SRAM views are typical
only, so we derate them by 10% and mark every figure that rests on them as an
estimate.

======  ========  ============  ===========================  ==============
mode    ``clk``   ``ring_clk``  ``scan_en``, ``test_mode``   port budgets
======  ========  ============  ===========================  ==============
func    1.25 ns   10 ns         0                            as specified
shift   10 ns     10 ns         1, by case analysis          4 ns
======  ========  ============  ===========================  ==============

The ``clk`` pin is on the south edge in the centre channel of the south row.
The trunk rises through that channel to the middle of the spine and is
distributed east and west along the spine to the eight slice clock pins, the
port registers at both ends and the other register groups of the top. Each
slice builds its own tree, and the top's tree starts each slice's branch
earlier by that slice's insertion delay, which the slice's timing model
carries. The pass-through stations in the north-row channels and the
table-line register in the east margin reach up to 130 um from the spine.
Each such group hangs on a tap buffer at the spine's edge, so the tree is
built over the spine alone, with each group's own tree below its tap. Port
budgets count from the mean clock arrival at the port registers,
so the west and east port registers are balanced against each other as well as
within each group. ``ring_clk`` enters beside ``clk`` and needs only a small
tree at the ring node.

Clock gates are the kit's integrated gate behind the wrapper ``atu_icg``. We
gate only wide register banks that load rarely (line-buffer slots,
ordering-buffer entries, the line broadcast registers, base and limit), each
from an enable that comes from registers or shallow logic. The wrapper's test
enable is ``scan_en``, so every gated register shifts.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each taken into its own
domain by a two-flop synchronizer in the middle of the spine. The synchronized
core reset goes to every slice and every core register.

Each reset is designed to act alone. A core reset clears every core register,
including the configuration, and each slice then clears its SRAMs in a 256-cycle
init sweep. No port takes a transfer until every slice has finished. A ring
reset clears the ring node and leaves the core's configuration and traffic
alone. A configuration write that is crossing when either reset is asserted is
applied once and whole or dropped. The pass-through stations are in neither
reset. The behaviour at the ports is given in *GANYMEDE-ATU interface*, section
Resets, including the DRAM controller's duty to cancel outstanding walks on a
core reset.

DFT
---

Every flop is on a scan chain, the reset synchronizers and the pass-through
stations included. The kit's scan flop has no asynchronous reset, which is why
every register resets synchronously. No chain ends on the first stage of a
synchronizer, so that stage drives nothing but the second.

Each slice has four chains. The top has sixteen, and top chain *k* runs from
``scan_in[k]`` through chains 2(*k* mod 2) and 2(*k* mod 2) + 1 of slice
*k*/2 (rounded down), then through a share of the top's own flops, to
``scan_out[k]``. Flops are swapped for scan flops after the floorplan and the
chains are stitched by location after global placement. Shift runs at 100 MHz
with ``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The die is a wide outline near 2:1. The slices stand in two rows of four,
mirrored about the spine. The north row is placed R0 with its pins on its south
edge, and the south row is the same macro mirrored (MX), so every slice faces
the spine with its pin edge. Channels between slices are 10 um wide and the
spine is 50 um tall.

Inside a slice the four SRAMs stand along the outer edge in two face-to-face
pairs, tag facing data, one pair per bank. The SRAM pins are all on one long
edge, so the bank's way compare and way select sit in the channel between the
two SRAMs of the pair. The request, ordering, miss and output logic fills the
band along the spine-facing edge, next to the slice pins.

=====================================  ==========================================
place                                  holds
=====================================  ==========================================
spine, west end                        ingress, error merge, request and
                                       completion pins
spine, middle                          ring node, configuration, reset
                                       synchronizers, clock entry, line
                                       broadcast station
spine, at each column                  column merge
spine, east end                        walker, base and limit registers,
                                       crossbar, channel and walk-request pins
east margin over the south row         table-line pins and their input register
north-row channels 0/1 and 2/3         pass-through stations 1 and 2
centre channels                        clock trunk, ring wires (in from the south,
                                       out to the north), test ports
=====================================  ==========================================

================  ===========================================================
edge              pins
================  ===========================================================
west, spine       ``req0_*``, ``req1_*``, ``cpl_*``
west, north row   ``pt_in_*``
east, spine       ``ch0_*`` to ``ch3_*``, ``walk_req_*``
east, south row   ``walk_rsp_*``
east, north row   ``pt_out_*``
south, centre     ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
                  ``ring_in``, ``scan_en``, ``test_mode``, ``scan_in``,
                  ``scan_out``
north, centre     ``ring_out``
================  ===========================================================

Slices route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only power.
Over the slices the top has M6 (horizontal) and M7 (vertical), and along the
spine it runs its long buses on M4 and M6.

=================  ===========  ==========================  ========  ===========================
bus                bits         from, to                    stations  layers and route
=================  ===========  ==========================  ========  ===========================
pass-through       577          west pins to east pins      2         M6 over the north row,
                                                                      down into the station
                                                                      channels
table line in      521          east pins to the input      none      M6 in the east margin
                                register
line broadcast     516, and 2   walker to the middle        1         M6 over the south row, M7
                   a slice      station, then to every                drops at each column
                                slice                                 through the spine to both
                                                                      slices
ingress fanout     2 x 96, and  I1 to every slice           none      M4 and M6 along the spine
                   3 a slice
column buses       4 x 98       E0 to the crossbar          none      M4 and M6 along the spine
miss requests      8 x 33       slices to the walker        none      M4 and M6 along the spine
error merge        8 x 21       slices to the error merge   none      M4 and M6 along the spine
=================  ===========  ==========================  ========  ===========================

The routed slack of each segment of these buses comes from the top's routed
timing, which has not been run yet.

Power comes down from an M8/M9 mesh fed by bumps. Over the slices the mesh
lands on the slices' M5 straps, and over the spine and channels it reaches the
standard-cell rails through straps of the top. M9 runs 8 um straps every
25 um and M8 2 um straps every 12.5 um, and below them M7 runs every 5.4 um.
M6 runs every 2.7 um over the slices and every 10.8 um over the spine, and M5
every 5.4 um. The denser straps over the slices carry each slice's 23.7 mW
(about 34 mA a rail) from the middle of its M5 straps, where the top's
sign-off feeds it in; with the first grid (M7 every 21.6 um, 1.6 um M8 and M9
every 25 um, M6 every 10.8 um) that read 5.4% against the top's 2%
(``top-ir-2.rst``).

The static IR drop limit of 3% per rail is split into 1% inside a slice and 2%
in the top, since the two drops add. At the typical corner's 0.70 V these are
7 mV and 14 mV. Each SRAM is assumed to draw 2.5 mW, which is 80 mW for the
32.

LVT cells are unrestricted. SLVT cells are at most 28% of the cells at each
level.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

The slice utilization is fixed at 54%, counted as standard cells and SRAMs over
the slice core. The cell area rests on the planned 22,000 cells until the
flow's synthesized count replaces it at RTL freeze. We split the cells into
register bits, counted from the tables of *Slice pipeline* at ``OB_DEPTH`` 20,
and other cells. A generic Yosys synthesis of the slice RTL has 5,248 flops,
close to the count below.

============================================  ===========
registers                                     bits
============================================  ===========
input queue (8 x 96)                          768
line buffer (2 x 546)                         1,092
ordering buffer (20 x about 105)              2,100
miss table (8 x about 41)                     328
xlat and error queues and output registers    580
L0 and L2 registers                           275
miss, sweep and credit registers              82
total                                         about 5,200
============================================  ===========

=================================================  ==============
item                                               area
=================================================  ==============
5,200 scan flops at 0.365 um² (SDFHx1)             1,900 um²
16,800 other cells at about 0.08 um²               1,360 um²
four SRAMs at 16.72 x 84 um                        5,620 um²
total                                              8,880 um²
slice core at 54%                                  16,450 um²
=================================================  ==============

The average of 0.08 um² for the other cells is a cell about 0.30 um wide on the
0.27 um row, between a NAND2xp5 and an AO22x1. We give the slice a width 17.5
um greater than its height so that the die below comes out at 2:1, which makes
the slice core 137 x 120 um. The SRAMs take 84 um of that height, which leaves
a 36 um band for the pipeline logic along the spine-facing edge, and the two
SRAM pairs take about 87 um of the width with their compare channels. The first
floorplans use 140 x 130 um, above the estimate, and the outline is set from
the synthesized cell count at RTL freeze.

Die
~~~

=========================================  ===========
item                                       size
=========================================  ===========
four slices and three 10 um channels       579 um
west and east margins, 10 um each          20 um
die width                                  599 um
two slices and the 50 um spine             290 um
north and south margins, 5 um each         10 um
die height                                 300 um
=========================================  ===========

The east margin holds the table-line input register (521 flops) over the south
row, and the west margin gives the ``pt_in`` pins room to turn onto M6.

Channels
~~~~~~~~

A plain channel carries only the top's power straps and, in the centre
channels, the clock trunk, ring and test wires, about 50 signals in all. At
10 um each channel has 208 M5 tracks, so its width is set by the slices' halos
rather than by wiring, and it stays within the specification's 12 um.

The two station channels carry 577 flops of the pass-through each. At 0.365 um²
a flop they need 210 um², and the 8 um between the slices' halos over a height
of 120 um gives 960 um², so a station fills about a fifth of its channel and
still fits in 10 um. The bus itself passes over the station on M6.

Spine tracks
~~~~~~~~~~~~

The spine's horizontal layers for long buses are M4 (48 nm pitch) and M6 (64 nm
pitch). In 50 um they give 1,042 and 781 tracks. The M6 straps take about 7%
of the M6 tracks, and the via stacks from the M5 straps down to the rails block
M4 tracks at every strap, so we count a fifth of both as lost to power. That
leaves about 1,460 tracks.

The buses that run along the spine change from column to column, so we count
each cut between columns. The pass-through and the line broadcast run over the
rows and only cross the spine, so they take no horizontal spine track.

=====================================  ======  =====  =====  =====  =====
bus (bits each)                        west    0/1    1/2    2/3    east
                                       of 0                         of 3
=====================================  ======  =====  =====  =====  =====
ingress fanout (2 x 96, and 3 a slice  216     210    204    198    0
east of the cut)
error merge (21 a slice east)          168     126    84     42     0
column buses (98 a column west)        0       98     196    294    392
miss requests (33 a slice west)        0       66     132    198    264
fill valid and credit (2 a slice)      0       4      8      12     16
sweep and busy (17 a slice, and 5)     0       39     73     39     0
configuration to ingress and walker    32      32     58     58     58
total                                  416     575    755    841    730
=====================================  ======  =====  =====  =====  =====

The worst cut is between columns 2 and 3, with 841 bits against 1,460 tracks,
or 58%. The rest is left for the spine's own logic and for detours around the
column merges. A spine of 40 um would put the same cut at 72%, which we judge
too close for the local wiring, and 50 um is the height we keep.

The configuration row counts the 42-bit write bus to the base and limit
registers beside the walker and the walker's 16-bit report of hosts with walks
outstanding. Placing those registers in the middle instead would put their
67-bit read path in the east half of the spine.

Over the rows
~~~~~~~~~~~~~

Over a row of 120 um, M6 has 1,875 tracks, and we again count a fifth as lost
to the power vias from M8 down to the slices' M5 straps, which leaves 1,500.
The pass-through takes 577 of them over the north row (38%). Over the
south row the line broadcast runs twice in the east half, once from the walker
to the middle station and once from the station to columns 2 and 3, so it
takes 1,032 tracks there (69%) and 516 in the west half. The east half of the
south row is therefore the densest M6 region of the top, and the place to
watch in the top's global route.

Pins
~~~~

Pins on the west and east edges use M4 and M6, and those on the north and south
edges M5 and M7, each on every second track. That gives 18.2 slots per um on
every edge.

==================  =======  ======  =====  ==========
edge segment        length   slots   pins   share
==================  =======  ======  =====  ==========
west, spine         50 um    911     217    24%
west, north row     120 um   2,190   577    26%
east, spine         50 um    911     434    48%
east, south row     120 um   2,190   521    24%
east, north row     120 um   2,190   577    26%
south, centre       10 um    182     46     25%
north, centre       10 um    182     8      4%
==================  =======  ======  =====  ==========

The east spine segment is the fullest, with the four channel ports (98 pins
each) and the walk request (42). Moving the 521 table-line pins to the south
row keeps it under half. Each slice has 899 pins on its 137 um spine-facing
edge. M5 alone gives 1,430 slots there, so 63% are used, and M3 remains if the
fill pins need room under the broadcast's drop.

Parking depth and input queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request that the ordering buffer must hold has already passed L0, and L0
takes a new request only when the ordering buffer, the miss table and both
output queues each have an entry for it beyond what the request in L1 may take.
Nothing between the ingress and L0 can claim an entry, so no entries are kept
in reserve and the usable parking depth is the whole ``OB_DEPTH``. A replay
enters L0 only with room in both output queues, and it never needs the ordering
buffer or the miss table, so replays always drain.

The requests already on their way when L0 stops are held in the input queue
instead. ``lookup_ready`` is a register in the slice, and the ingress reads it
when it loads I1, one register before the input queue. When the slice sets
ready at an edge, the requests loaded into I1 at that same edge were decided on
the old value and are not yet counted, and the ingress can load two more at the
next edge on the new value. That is two requests from each of two ports over
two cycles, so ready is high only while the queue will have four free entries
after the current cycle's arrivals. An input queue of eight then leaves four
entries for bursts, while the slice takes one a cycle.

Credits
~~~~~~~

Every slice port is registered at both ends, and a slice also registers each
credit pulse before its counter takes it. A credit spent at one edge is
therefore usable for a new beat five edges later. The beat is taken into the
receiver's FIFO at the first edge, it leaves the FIFO and the credit pulse is
registered at the second, the slice takes the pulse at the third, its counter
at the fourth, and the next beat is sent at the fifth. With *N* credits a slice
port carries *N*/5 beats a cycle.

============================  =======  =============  ====================================
boundary                      credits  beats a cycle  rate needed
============================  =======  =============  ====================================
``xlat``, slice to E0         2        0.4            0.25 a slice for two translations a
                                                      cycle over eight slices
``error``, slice to merge     2        0.4            far less, since ``cpl`` carries one
                                                      a cycle for the whole unit
``miss``, slice to walker     1        0.2            at most one a cycle for all eight
                                                      slices, which the walker takes
column bus, E0 to crossbar    2        1              one a cycle, the bus's full rate
``fill``, walker to slice     2        none           one a line-buffer slot, spent
                                                      when the walker takes the miss
============================  =======  =============  ====================================

The column bus loop is two edges, because the merge drives the bus straight
from its FIFO head and the crossbar returns a credit in the cycle that the beat
leaves the skid buffer or passes it. The fill credits count line-buffer slots
rather than cover a round trip, since a slot stays pinned until the parked
requests of its miss entry have replayed. The lookup port uses the level ready
above instead of credits.

Misses are limited further by the fill credits, which allow two walks
outstanding for each slice. With a DRAM read latency of *L* cycles, a slice
sustains 2/*L* walks a cycle and the unit 16/*L*.

Hit latency
~~~~~~~~~~~

A request accepted at the west pins in cycle 0 is in I0 in cycle 1 and in each
following register one cycle later, so its translated header is valid at the
east pins in cycle 8. The specification allows 9. Any contention adds cycles in
the queues. The testbench measures the figure with single requests on an idle
unit.

The pass-through latency is two cycles, one for each station.

Verification
------------

The testbench ``tb/ganymede_atu_tb.sv`` is written from *GANYMEDE-ATU
interface* and *Slice pipeline*, independently of the RTL. It
checks every beat at the east and west ports against the reference model
``model/atu_ref_pkg.sv``, with scoreboards that hold each page to its order and
allow every other reordering. It configures hosts with real ring frames and
waits for them by status reads. Each run ends in ``BENCH PASS`` or
``BENCH FAIL``, and ``make bench`` builds the testbench with Verilator and
runs all of them.

========================  ====================================================
run                       what it covers
========================  ====================================================
``+test=workload``        both ports every cycle, hits spread over all slices
                          and channels after a warm-up. It prints the hit
                          throughput, the uncontended hit latency and the
                          pass-through latency.
``+test=misses``          back-to-back misses to one page and to one line, a
                          request one cycle behind the last replay, hit under
                          miss on the same line, a full ordering buffer, a
                          full miss table, slow walks
``+test=errors``          every status, a limit inside a line with pages on
                          both sides, reads and writes
``+test=config``          disable under traffic, dropped base and limit writes,
                          re-enable with a sweep while other hosts run, a
                          reconfiguration with a slow walk outstanding, a
                          disable write taken 3 to 6 ``ring_clk`` cycles
                          before its host's sweep ends, which is dropped
``+test=core_reset``      a core reset alone in mid-traffic with walks
                          outstanding and beats held at the ports, a stale
                          walk answer taken in the first ``walk_rsp_ready``
                          cycle after it, a configuration write across it,
                          the pass-through through it, an access in the first
                          cycle after it, an enable taken at the first
                          ``ring_clk`` edge after it, a status read during it
                          and a dropped enable raised inside it
``+test=ring_reset``      a ring reset alone in mid-traffic and during a write,
                          with requests, translations and walks going on, the
                          first ring access after it, a write and a status
                          read sent during it, which are ignored
``+test=backpressure``    random ready on every output with misses and errors
                          mixed in
``+test=replace``         more than four lines into one set of one bank, read
                          back
``+test=random +seed=1``  random traffic, faults, ready and DRAM latency, with
and ``+seed=2``           hosts disabled, rewritten and enabled again under it
========================  ====================================================

The slice's message protocol and its pipeline are model-checked in Murphi
before the slice RTL is final. One model covers the messages between slices,
walker and DRAM controller with host states, sweeps, credits and both resets.
The other follows one slice cycle by cycle with all its tables, bypasses and
stalls. Their sizes, what they leave out and their results are in *Murphi
models*, and ``make model`` runs them outside CI.

The project's own scripts cover what ``signoff`` does not measure:

===================  ==========================================================
script               check
===================  ==========================================================
scan shift           a simulation that shifts a pattern through every chain of
                     the final netlist at both levels
four-state           ``tests/four_state/four_state_tb.sv``: a short Icarus
                     simulation in which no control output is unknown after
                     reset
flat timing          setup and hold of the flat netlist of both levels with
                     their extracted parasitics, in both modes
IR drop              the slice's drop and the top's drop at the slice straps
                     together within 3%
utilization          each slice at 54%
SLVT share           at most 28% SLVT cells at each level
floorplan            ``flow/check_floorplan.tcl``: utilization, keep-outs, pin
                     sides, macro orientation, chains and routing layers of
                     the placed design
===================  ==========================================================

``signoff`` judges each level with its own configuration: the testbench on RTL
and netlists, coverage and mutants, equivalence, crossings, timing in both
modes at SS and FF with 5% OCV, port budgets, layout, power grid, IR drop, DRC
and LVS. The design is signed off when one ``make signoff`` run from a clean
checkout gives SIGNOFF PASS at both levels and the scripts above pass. Until
then every miss stands in ``signoff/pending`` with its figure.
