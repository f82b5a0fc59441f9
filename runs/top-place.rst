Top placement with the eight slices
===================================

The top reads the slice as a hard macro through its abstract LEF and one
Liberty view for each corner. Its own logic (about 28,000 cells after
synthesis) goes into the spine, the channels and the margins. The stations
and the table-line input register are fenced where the plan puts them:
``u_pt_station_1`` and ``u_pt_station_2`` in the north-row channels 0/1 and
2/3, and ``u_walker.response_*`` in the east margin over the south row. All
runs use 4 threads.

Run ``top-place-1`` used the placer's routability mode, as the slice does.
After 22 minutes global placement had inflated the top's 4,594 um² of cells
to 20,531 um², gone back to its snapshot several times, and stood at
iteration 4,090 with an overflow of 0.5 to 0.7 in every region. We stopped it and
turned the mode off for the top (``GPL_ROUTABILITY_DRIVEN = 0``). Congestion
is judged by global route instead.

Run ``top-place-2`` placed in 22 minutes, and ``make top-check`` then failed::

  FAIL 403 pins off their edge or band, such as ch0_hdr[74] at (611.59, 134.41), ...

``place_pin`` had drawn every east and west pin 0.192 um along the edge
instead of across it. Pins 0.111 to 0.222 um apart then clashed, and the
pin placer moved each one a track further than the last::

  [INFO PPL-0070] Pin pt_in_data[0] placed at (0.02um, 185.87um) instead of (0.00um, 185.81um). ...

By the end of a row the pins had moved up to 19.8 um, past their band and
for ``pt_in_data[575]`` past the die, which global route refused
(``GRT-0209``). ``place_pin_row`` now draws the pin across the edge on east
and west.

In ``top-place-3`` every pin was in place, and the check failed on a chain::

  FAIL chain 4 ends on the synchronizer stage u_ring_node.g_state\[15\].g_bit\[0\].u_sync.first_stage$_DFF_P_

The ring domain's flops close chain 4, and the ring node's 32 synchronizers
stand together in location order. The rule then swapped the last flop with
the one before it, which was another first stage. The last flop that is not
a first stage now moves to the end of the chain. ``top-place-4`` is the same
placement from global placement on, and passes the check.

===================================  ==============  ==============
figure                               top-place-2     top-place-4
===================================  ==============  ==============
top's own cells (flops)              35,600 (9,050)  35,058 (8,666)
cell area                            5,848 um²       5,682 um²
utilization, slices included         78.4%           78.3%
SS setup WNS, functional mode        +111.9 ps       +82.5 ps
SS setup WNS, scan_en free           -65.5 ps        -25.7 ps
FF hold WNS (no clock tree yet)      -1.2 ps         -1.2 ps
SLVT share                           10.2%           8.6%
floorplan check                      pins fail       passes
===================================  ==============  ==============

The RTL changed between the two runs (384 fewer flops), so the timing
figures are not a comparison of the fixes. The worst functional path of
``top-place-4`` is in the egress skid buffer of column 0::

  u_egress_xbar.g_column[0].u_skid.read_slot$_SDFFE_PN0P_/D  1174.40 1091.91  82.49 (MET)

Global route of ``top-place-4`` (``make top-congestion``, five rip-up
rounds, 5 minutes) left 1,599 overflows, and 1,272 of them were horizontal
over the north row, where the 577-bit pass-through crosses to and between
the stations. The placer had bunched each station in part of its channel,
so run ``top-place-5`` places the station flops itself (``stations.tcl``,
after tap cells): bit b stands in the channel row nearest to the pin of
bit b, two flops to a row, so each wire runs straight along M6::

  [INFO FLW-7071] u_pt_station_1: 577 flops placed beside their pins.
  [INFO FLW-7071] u_pt_station_2: 577 flops placed beside their pins.

That did not help. The overflow rose to 1,924, all of it horizontal in the
north row:

=================  ==============  ==============
layer              top-place-4     top-place-5
=================  ==============  ==============
M2                 728             1,212
M3                 88              0
M4                 499             484
M5                 61              0
M6                 113             228
M7                 110             0
total              1,599           1,924
north row, horiz.  1,272           1,924
setup WNS (func)   +82.5 ps        +81.8 ps
=================  ==============  ==============

The overflow sits in a few bands of the north row (y near 215, 240, 275 and
290 um) along its whole length, three times denser over slices 0 and 2 than
over slices 1 and 3, and the layer table charges most of it to M2 and M4,
which the slices' abstract blocks on all but a 1.08 um rim. We have not
found the cause yet. The capacity that the router gives each layer over a
slice, the M6 straps of the top's grid (0.288 um every 10.8 um) and the
slice rim are the first things to look at before the bus plan relies on
these routes.

Stage times for ``top-place-5``, 4 threads: synthesis about 1.5 minutes,
floorplan 3, global placement 7, repair 3.6, detailed placement 4.5. Synthesis and floorplan took about 4.5 minutes in
``top-place-3``. The slice views behind these runs were written from the
slice's clock tree database (``slice-cts-4``), so the slice arcs include its
own insertion delay of about 280 ps at SS, while the top's clocks are still
ideal. Not run yet: the top's clock tree, which has to allow for that delay.
