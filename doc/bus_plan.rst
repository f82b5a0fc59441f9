Top-level bus plan
==================

The top's long buses run in the spine between the two rows of slices and, where
they must cross a slice, over it. A slice's abstract blocks M1 to M5 over its
whole outline, so over a slice the top has only M6 for horizontal wires and M7
for vertical ones. In the spine and the channels every layer from M2 to M7 is
open to it. Each hop of a bus starts and ends at a register, and a station is a
register placed in the middle of a hop that would not fit in one cycle.

The table at the end of this page is generated from the top's database. It
gives every bus its width, its stations, its route and wire length by layer,
the M6 and M7 tracks it takes over the slices, and the worst setup and hold
slack of every segment. It also gives the routing use of the spine on each
layer and the tracks left across the spine where it is most crowded.

Buses
-----

**Pass-through.** The data path's 577-bit bus (576 data bits and a valid)
enters at the west edge over the north row and leaves at the east edge, with no
register at either edge. The specification fixes exactly two core-clock
stations inside our outline. We put them in the north-row channels between
slices 0 and 1 and between slices 2 and 3, which cuts the 611 um crossing into
hops of about 155, 300 and 155 um. The outer hops also carry the 550 ps outside
the block. Each station flop is placed in the channel row nearest its own pin,
so every bit runs straight along M6 at its pin's height.

**Line broadcast.** The walker at the east end sends each table line with its
miss entry, error flag and one valid per slice. A station (``u_fill_station``)
registers it once more and drives the ``fill_*`` pins of all eight slices. The
plan put the station in the middle of the spine, to halve the hop from the east
end to column 0, and ran the broadcast on M6 over the south row. The routed top
has the station at the east end and the broadcast in the spine (section The
line broadcast in the spine).

**Ingress fanout.** Register I1 at the west end drives the two lookup buses
(96 header bits and a valid per slice each) straight to every slice, and each
slice returns ``lookup_ready``. The hop has no station, because a station
would add a cycle to every hit. It runs along the spine on M4 and M6.

**Egress.** Each slice's ``xlat_*`` bus goes to the column merge beside its
column (E0), the four column buses go to the crossbar at the east end (E1),
and the crossbar drives the channel ports. The column merges halve the number
of 98-bit buses that run east along the spine.

**Miss requests and error merge.** The ``miss_*`` buses (33 bits a slice) run
straight to the walker at the east end, and the ``error_*`` buses (21 bits a
slice) to the error merge at the west end. Neither has a station. Both are
registered at the slice and at the receiving end, and the placed table shows
them with slack to spare.

**Scan, ring, reset and sweep.** These are narrow. ``scan_in`` enters at the
south centre and goes straight to the head of each slice's chains, and the
slices' chain outputs run through the top's own flops to ``scan_out``.
The ring passes one register stage in the ring node between ``ring_in`` (south)
and ``ring_out`` (north) on ``ring_clk``. ``rst_n`` goes through the two-flop
synchronizer in the middle of the spine to every slice. The configuration
drives ``sweep_valid`` and ``sweep_host`` to every slice and collects
``sweep_done`` and ``sweep_busy``.

M6 over the rows
----------------

A slice is 129.6 um tall, and at the 0.064 um M6 pitch that gives 2,025 M6
tracks across a row. Counting a fifth as lost to power, as *GANYMEDE-ATU design
plan*, section Over the rows does, leaves about 1,620. The pass-through takes
577 of them over the north row (36%), one every 0.222 um at its pin pitch. The
table counts each bus's wires where they cross the middle of each slice, which
is the track use that matters.

Over the north row the router's reserve, not the pitch, set the limit. With the
platform's 25% capacity reserve on every layer, the top's global route left
2,042 overflows in bands over the north row (run ``top-congestion-1``),
because over a slice only M6 carries horizontal wires, and the pass-through's
577 bits at 0.222 um nearly fill what the reserve leaves. With the reserve
removed on M6 and M7 only (``flow/ganymede_atu/fastroute.tcl``), the overflow
fell to 1 (run ``top-congestion-2``). The cause and the figures are in the run
record *Top global route: the north-row bands*.

Over the south row the buses take only 16 M6 tracks at the busiest slice,
because the line broadcast stayed in the spine.

The line broadcast in the spine
-------------------------------

The design review counted about 1,310 bits across a cut of the spine west of
column 3, against about 1,490 usable M4 and M6 tracks (*Design review*, DR-9).
Its fix was to take the line broadcast out of the spine, on M6 over the south
row with an M7 drop at each column, and the plan put the broadcast's station in
the middle of the spine.

The routed top does otherwise. Every pin of the broadcast is in the spine (the
walker, the station and the ``fill_*`` pins on the slices' spine edges), and
the router kept the wires there too. In the bus plan of the final top (run
``make-signoff-3``, after its ECO) only 5 of the broadcast's 6,587 nets reach
over a slice, and they take no M6 or M7 track over the busiest slice of
either row. Its wire is mostly M4, M5 and M6 (94,106, 93,216 and 93,069 um),
with 3,468 um of M7. Note that the station sits at the east end of the spine,
next to the walker, and not in the middle. The hop from the walker to the
station is therefore short, and the hop from the station to column 0 runs
almost the whole length of the spine.

The spine is 50.0 um tall and 611.6 um long. The generated table gives, for
the horizontal layers, the signal wires that cross a north-south cut against
the tracks that the power straps leave, at the middle of the channel west of
column 3 and at the x where most wires of each layer cross. At the review's
cut, M4 and M6 carry 867 wires, 433 of them the broadcast's, against 1,776
tracks left by power (M4 456 of 1,042, M6 411 of 734). The review had allowed
about a fifth of the tracks for power, but the straps take 48 of the 782 M6
tracks and none of M4. Where M6 is busiest (x = 319.8 um) it is 83.2% used,
which leaves 123 tracks. Over the whole spine M6 is 53.6% used, M4 44.2% and
M2 36.2%, and the vertical layers 16.7% (M3), 24.1% (M5) and 2.3% (M7).

The broadcast's segments on the final top, with extracted parasitics, setup
at SS and hold at FF:

==================================  ==============  =============
segment                             setup, ps       hold, ps
==================================  ==============  =============
``u_walker`` to ``u_fill_station``  808.6           13.0
``u_fill_station`` to a slice       66.5 to 454.0   31.5 to 191.1
==================================  ==============  =============

The worst setup is to ``u_slice_4`` (66.5 ps) and ``u_slice_0`` (70.0 ps),
the two slices of column 0 at the far end of the long hop. The walker's
register into the station, which missed hold by 0.8 ps at FF on the first
routed top (``top-route-2``), holds by 13.0 ps after the top ECO's hold
repair. Every segment meets setup and hold with the station at the east end,
and the spine's tracks hold the broadcast with room, so we close DR-9 on
these figures rather than route the broadcast over the south row. The station
stays where placement put it.

How the table is made
---------------------

``flow/lib/bus_plan.tcl`` runs in OpenROAD on its own (not inside an ORFS
``make run``) and reads the Liberty of each corner itself, the platform's
NLDM SS and FF libraries and the slice's ``atu_slice_slow.lib`` and
``atu_slice_fast.lib``. It finds each bus's width by name patterns on the top
ports or on the pins of one slice. The stations are found from the netlist, by
tracing register stages from one end of the bus to the other through
combinational cells and keeping the registers that lie on the shortest
register path, grouped by the top unit that holds them. A scan chain is traced
through buffers and inverters only, and all its flops count.

Wire length by layer comes from the detailed routing when the database has
it, else from the global route guides, else the table says "not routed".
Before routing, the route and the track use are judged from the box around
each net's pins. Timing uses the top's constraints of functional mode, with
propagated clocks once the database has a clock tree, and the SPEF of the
stage where one exists, else parasitics estimated from placement. The table's
header says which.

The spine is the band between the two rows of slices, taken from the slice
instances, over the whole width of the die. For each layer from M2 to M7 the
table counts the tracks across the spine from the database's track grid (M2
has 7 tracks in each 270 nm row, fewer than its 36 nm pitch would give), and
the capacity is those tracks times the spine's length in the layer's
direction. A power shape takes every track that lies closer to it than the
layer's spacing plus half its width. Only wires in the layer's preferred
direction count, clipped to the spine, from every net except power and ground
(clock nets included). Vias, wrong-way jogs and patches are left out, and a
wire takes one track whatever its width. At a cut the table counts the wires
that cross it, so a net that crosses twice takes two tracks. The use is the
signal wire over what power leaves. From the global route guides each guide
counts as a wire, and before routing the spine's rows read "not routed".

=====================================  =========================================
command                                what it does
=====================================  =========================================
``make bus-plan``                      the table from ``6_final.odb`` and its
                                       SPEF
``make bus-plan BUS_STAGE=5_1_grt``    the table from another stage, here the
                                       global route guides
``make bus-plan-fault``                checks that a missing database, a bus
                                       pattern that matches nothing and a
                                       spine layer that the technology lacks
                                       all fail
=====================================  =========================================

The script fails with a ``BUS-PLAN FAIL`` line when the database or an input
file is missing, a pattern matches nothing, a bus has zero bits, a segment has
no net or no setup path, a spine layer is missing or has no tracks, or a
section of the table is empty, and it then writes no table.

Note that the hold slack from ``rst_n`` to the synchronizer reads "no path",
because the constraints cut hold on the asynchronous reset pins. The scan
segments are timed in functional mode only, and shift timing is sign-off's.

Table
-----

.. include:: bus_plan_table.rst
