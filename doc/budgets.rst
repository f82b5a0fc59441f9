Slice port budgets
==================

The slice is hardened once and placed eight times, so each of its ports gets
one budget that holds at the worst of the eight places. A budget is the delay
allowed outside the slice, counted from the mean clock arrival at the slice's
registers, and the slice's constraints apply it as the port's input or output
delay. The slice keeps the rest of the 1,250 ps cycle, less the 40 ps setup
uncertainty.

Every slice port is registered inside the slice, and the top registers each
slice bus at its far end. A path across the boundary therefore has one register
in each level and a long wire between them, with little logic on the way. The
far ends are fixed by the floorplan in *GANYMEDE-ATU design plan*:

=====================================  ==========================================
slice ports                            top register
=====================================  ==========================================
``lookup0_*``, ``lookup1_*``,          ingress I1, west end of the spine
``lookup_ready``
``xlat_*``                             column merge E0, in the spine at the column
``error_*``                            error merge, west end
``miss_*``, ``fill_ready``             walker, east end
``fill_valid``, ``fill_entry``,        line broadcast station, middle of the spine
``fill_err``, ``fill_data``
``sweep_*``, ``rst_n``                 configuration and reset synchronizer,
                                       middle of the spine
``scan_en``, ``test_mode``,            top pins in the south centre channel, or
``scan_in``, ``scan_out``              the slice's next chain
=====================================  ==========================================

Distances
---------

The spine is about 600 um long, and the slices' pin edges face it. A bus from
one end of the spine reaches the far edge of the farthest column after about
590 um, which we round to 600 um. From the middle, the far column is about
290 um along the spine. The line broadcast also drops from M6 over the south
row and crosses the spine to the north row, so we count 400 um for it and
350 um for the sweep and reset wires. The test pins sit on the south edge in
the centre channel, 150 um below the spine and 290 um from the far column, so
their wires are about 450 um long. The column merge is less than 100 um from
both slices of its column.

Planning figures
----------------

We measured a repeated wire in OpenSTA at the slow corner (SS, 0.63 V, 100 C)
with the kit's LVT cells. A ``DFFHQNx2`` drove a chain of ``BUFx12f`` repeaters
over 600 um of wire into a second flop, with the platform's resistance and
capacitance per micron.

=======================================================  ========
case                                                     delay
=======================================================  ========
flop clock to output, driving the first repeater         55 ps
then 600 um, 5 repeaters, platform average RC            400 ps
then 600 um, 3 repeaters, M6 RC                          280 ps
=======================================================  ========

The flow times placed designs with the average RC, so we plan with 0.7 ps/um,
which covers the placement estimate and leaves routed M6 (0.46 ps/um) some
room. The other terms are:

* 60 ps clock to output for a top register that launches, and 30 ps setup for
  one that captures,
* 50 ps for the clock offsets of the two registers from their levels' mean
  arrivals,
* 150 ps for the write select of the column merge's receive FIFO (E0), the
  only logic that the top places between a slice pin and its register,
* the 5% late derate on all of it.

For an input of the slice the estimate is 1.05 x (60 + 0.7 *d* + 50), and for
an output it is 1.05 x (0.7 *d* + logic + 30 + 50). The budget adds about 20%
to the estimate and is rounded to 50 ps, so the top keeps its margin on the long
wires, where its placement is least certain. For example, the lookup bus over
600 um comes to 1.05 x 530 = 557 ps, and we give it 650 ps, which leaves the
slice 560 ps from its pin to the input queue.

Budgets
-------

Functional mode, in ps, with the slice's share being 1,210 ps less the budget:

================================================  ===  ========  ========  ======  =====
ports                                             dir  distance  estimate  budget  slice
================================================  ===  ========  ========  ======  =====
``lookup0_*``, ``lookup1_*``                      in   600 um    557       650     560
``lookup_ready``                                  out  600 um    525       650     560
``xlat_valid``, ``xlat_hdr``                      out  100 um    315       400     810
``xlat_ready``                                    in   100 um    189       250     960
``error_valid``, ``error_hdr``                    out  600 um    525       650     560
``error_ready``                                   in   600 um    557       650     560
``miss_valid``, ``miss_entry``, ``miss_host``,    out  600 um    525       650     560
``miss_line``
``miss_ready``                                    in   600 um    557       650     560
``fill_valid``, ``fill_entry``, ``fill_err``,     in   400 um    410       500     710
``fill_data``
``fill_ready``                                    out  600 um    525       650     560
``sweep_valid``, ``sweep_host``, ``rst_n``        in   350 um    373       450     760
``sweep_done``, ``sweep_busy``                    out  350 um    341       450     760
``scan_en``, ``test_mode``, ``scan_in``           in   450 um    883       850     360
``scan_out``                                      out  450 um    883       900     310
================================================  ===  ========  ========  ======  =====

Every minimum delay is 0 ps, so each level holds its own port registers
without help from the other. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs carry 4 fF, the same as the top's ordinary pins, since the top places
a repeater next to each slice pin.

In mode ``shift`` every slice port gets 4.5 ns. That is the top pins' 4 ns and
the 450 um wire from the test pins, and it leaves the slice more than 5 ns.

Test ports
----------

The test inputs are the one group that does not fit with margin. The top's
own pins have 500 ps outside the block, so both levels share 710 ps, and at the
planning rate the top's 450 um take 383 ps of it. We give the slice 360 ps for
its ``scan_en`` tree of about 4,800 scan flops and the clock gates, which is
four buffer levels with room for the wire. The top must then route these wires
on M6 and M7, where 450 um of repeated wire take about 210 ps, and not count
on the placement estimate.

Sign-off's functional mode holds ``scan_en`` and ``test_mode`` low, so there
these two budgets bind only the flow, which leaves them free to repair hold on
the shift paths. ``scan_in`` and ``scan_out`` are timed in both modes.

First check
-----------

We timed the first placed slice (``OB_DEPTH`` 20) against these budgets at SS,
with placement parasitics and an ideal clock. Every group met its budget. The
tightest were:

=================  =========  ==================================================
ports              slack      where the slice spends its share
=================  =========  ==================================================
``scan_en``        22 ps      the tree to the scan enables of every flop
``lookup0_valid``  33 ps      the input-queue count behind the valids
``scan_out``       92 ps      an ordering-buffer flop at the end of a chain
``lookup1_valid``  126 ps     the input-queue count
=================  =========  ==================================================

Every other group had more than 270 ps. Once the clock tree is built, each
port register's offset from the slice's mean arrival comes out of these
slacks.

Check on the routed top
-----------------------

``make budgets`` holds a routed top and slice to these budgets. It takes the
top's netlist and extracted parasitics with every slice copy as the slice's
timing view, in mode ``func``, and times setup at SS and hold at FF. Each
copy gets its own reference, the clock arrival at its ``clk`` pin (midway
between early and late) plus the slice's mean clock arrival at its registers
counted from that pin, which is 238.8 ps at SS and 157.6 ps at FF. The
slice's timing views were written without a driver on ``clk``, and the mean
is measured the same way, so the views' arcs and the reference start from the
same point.

The ports are judged in groups of one direction each, so that a valid or a
ready can have a budget apart from its bus:

==================  ===  ====================================================
group               dir  ports
==================  ===  ====================================================
``lookup0_valid``   in   ``lookup0_valid``
``lookup0_hdr``     in   ``lookup0_hdr``
``lookup1_valid``   in   ``lookup1_valid``
``lookup1_hdr``     in   ``lookup1_hdr``
``lookup_ready``    out  ``lookup_ready``
``xlat``            out  ``xlat_valid``, ``xlat_hdr``
``xlat_ready``      in   ``xlat_ready``
``error``           out  ``error_valid``, ``error_hdr``
``error_ready``     in   ``error_ready``
``miss``            out  ``miss_valid``, ``miss_entry``, ``miss_host``,
                         ``miss_line``
``miss_ready``      in   ``miss_ready``
``fill_control``    in   ``fill_valid``, ``fill_entry``, ``fill_err``
``fill_data``       in   ``fill_data``
``fill_ready``      out  ``fill_ready``
``sweep``           in   ``sweep_valid``, ``sweep_host``
``sweep_status``    out  ``sweep_done``, ``sweep_busy``
``rst_n``           in   ``rst_n``
``test_control``    in   ``scan_en``, ``test_mode``
``scan_in``         in   ``scan_in``
``scan_out``        out  ``scan_out``
==================  ===  ====================================================

The slice's side of a pin is its own slack against the budget, timed as its
sign-off times it: the slice's netlist and parasitics with its functional
constraints, a ``BUFx4`` driving each input and 4 fF on each output. It is the
same in every copy. The top's side is the pin's slack in the top's run, which
goes through the timing view, less the slice's own slack. The two sides
therefore add up to what the top measures across the pin, and whatever the
view adds beyond the slice's constraints counts to the top.

For each group the run also gives the range of budgets that both sides keep
on every pin of every copy. At setup the budget must cover the most that the
top uses and leave the slice what it uses, and at hold the reverse. The
generated table at the end of this page gives, for every group, the worst
pin of each side, the worst sum of the two, that range, and each copy's
reference. ``make budgets`` fails when any slack on either side is below
zero.

Why the two runs read the slice differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until now the slice's side was taken from the timing view inside the top.
That gave the slice -31.4 ps on ``scan_*`` in ``budgets-3`` while the slice's
own sign-off passed. The cause is the load on the slice's outputs. The slice
is closed against 4 fF on every output, and the plan expected a repeater
beside each slice pin in the top. The routed top has none there, so a slice
output drives the top's wire directly: 15 to 37 fF on the output groups in
``budgets-4`` (``miss_host[0]`` of ``u_slice_3`` carries 36.8 fF). The view's
clock-to-output arc at that load is up to 106 ps slower than the slice's own
path at 4 fF (``scan_out[3]`` of ``u_slice_7``), and 31 to 96 ps slower on
every output group. On the inputs the two agree within 65 ps either way,
since the view takes its setup arcs at the 150 ps slew limit while the
slice's constraints drive the pin with a ``BUFx4``.

Taking the slice's side from its own timing removes the difference from the
slice's figure. The one group whose worst pin appears in sign-off's reports
is ``lookup0_valid``, the slice's worst setup path: 24.4 ps in ``budgets-4``
against 24.6 ps in the slice's sign-off. Sign-off's reports list only the
five worst paths of each check, so the other groups could not be compared
there.

We tried placing a ``BUFx4`` beside each far-loaded slice output in the top
(950 of the 1,376 outputs, in a trial stopped after the clock tree). With
placement parasitics the worst path through ``lookup_ready`` lost 16.5 ps
(44.8 to 28.3 ps), because the repeater's own delay outweighs what it saves
on the slice's driver. The load is better given to the slice: its
constraints can carry the load that the top presents, measured by ``make
budgets``, so that the slice sizes its output drivers for it.

Measured against the planned budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``budgets-4`` reads a rebuild of release 1.0 from a clean clone of
9046cd8, with the slice after its ECO and the top after detailed routing but
before its ECO, since the top's ECO had not finished when it ran. It fails,
as it must on the planned budgets, with 3,215 slacks below zero. The worst of
each group, with the range of budgets that both sides would keep, are below
(in ps):

==================  =======  ========  ===========  ==========  ===============
group               planned  top side  slice side   worst sum   range
==================  =======  ========  ===========  ==========  ===============
``lookup0_valid``   650      78.4      24.4         102.8       571.6 to 674.4
``lookup0_hdr``     650      -189.3    275.6        152.5       839.3 to 925.6
``lookup1_valid``   650      118.7     193.1        311.8       531.3 to 843.1
``lookup1_hdr``     650      -233.8    189.0        8.7         none
``lookup_ready``    650      -385.7    390.8        5.1         1035.7 to 1040.8
``xlat``            400      -92.5     663.3        601.5       492.5 to 1063.3
``xlat_ready``      250      -89.8     702.4        612.6       339.8 to 952.4
``error``           650      161.6     420.2        610.2       488.4 to 1070.2
``error_ready``     650      -1.9      295.4        293.5       651.9 to 945.4
``miss``            650      117.3     379.6        563.1       532.7 to 1029.6
``miss_ready``      650      205.8     297.3        503.1       444.2 to 947.3
``fill_control``    500      -161.7    269.2        194.6       661.7 to 769.2
``fill_data``       500      -321.7    394.2        124.6       821.7 to 894.2
``fill_ready``      650      169.4     393.4        562.8       480.6 to 1043.4
``sweep``           450      -300.4    475.0        219.1       750.4 to 925.0
``sweep_status``    450      -344.5    575.0        291.7       794.5 to 1025.0
``rst_n``           450      -56.7     76.2         19.5        506.7 to 526.2
``scan_in``         850      -61.0     111.6        69.6        911.0 to 961.6
``scan_out``        900      636.9     61.1         752.2       263.1 to 961.1
==================  =======  ========  ===========  ==========  ===============

At hold every budget is 0 ps. The top misses on six output groups, by 28.5
to 66.0 ps (``error``, ``xlat``, ``fill_ready``, ``sweep_status``, ``miss``
and ``scan_out``), and the slice keeps 11.2 ps or more on every group.

No single budget suits every pin of ``lookup1_hdr`` at setup, nor of
``xlat``, ``miss``, ``sweep_status`` and ``scan_out`` at hold, because the top's worst pin and the slice's
worst pin differ, and at setup ``lookup_ready`` and ``rst_n`` leave only 5.1
and 19.5 ps in total. ``make budget-file`` splits the range of each group
into the slice's budget file and its sign-off entries, and it refuses a group
whose range is empty (it does so on ``budgets-4``). The slice's constraints
therefore still carry the planned budgets. They change once the figures come
from the top after its ECO and the output loads are in the budget file, and
the slice is then closed against them.

Clock offsets across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the same rebuild (``flat-timing-14``, top before its ECO)
gives the mean clock arrival at the top's own 8,505 registers and at each
copy's 5,252, midway between early and late. Each copy's registers are
clocked earlier than the top's:

=========  ===================  ===================
copy       offset at SS (ps)    offset at FF (ps)
=========  ===================  ===================
top        0 (690.0)            0 (451.8)
u_slice_0  -36.8                -5.9
u_slice_1  -20.9                -10.8
u_slice_2  -71.7                -40.0
u_slice_3  -76.0                -36.4
u_slice_4  -41.0                -9.2
u_slice_5  -58.6                -15.9
u_slice_6  -64.4                -30.3
u_slice_7  -72.3                -47.1
=========  ===================  ===================

The plan allowed 50 ps for both offsets together. The top therefore launches
up to 76 ps late into a slice, which costs the slice inputs that much at
setup, and captures up to 76 ps late from it, which costs the outputs at
hold. Balancing the top's tree to the slices' arrival would give that time to
the inputs at setup and take it from the outputs, where ``lookup_ready`` has
only 5.1 ps in total, so it was not tried. The offsets are counted in the measured
ranges above instead.

The project's clock-skew script (``make clock-skew``) reads the same ECO
database as sign-off, but it reports the spread of clock arrivals within each
interface group, on the flow's own extraction. Sign-off's port skew is the
largest distance of a port register from the level's mean arrival, over every
register that a port reaches, on its own extraction. The two figures measure
different things, so they are not expected to agree.

Buffer depths in the top
------------------------

Every buffer in the top sits behind a flow-control loop, and its depth follows
from the length of that loop and the rate that the buffer must carry. A loop
of *L* edges is counted from the edge at which a beat takes an entry to the
first edge at which another beat can take the same entry. With *N* entries
the buffer then carries at most *N*/*L* beats a cycle. A registered ready next
to its receiver gives *L* = 2, since the space freed at one edge is seen by
the sender only after the next. The credit loops between a slice and the top
are five edges long (*GANYMEDE-ATU design plan*, section Credits), and the
column bus loop is two edges, because the credit is registered at the crossbar
and counted at the merge.

The rates come from the two translations a cycle that the unit must sustain
with hits spread at random over the slices and channels. A slice then carries
0.25 translations a cycle on average, and a column and a channel each carry
0.5. A buffer needs a rate above its mean, or its queue grows without bound
when requests bunch. A column can be offered up to 0.8 a cycle, which is the
0.4 a cycle that each of its two slices can send on two credits.

=============================  ====  ================  ======  ======  ======
buffer                         *L*   rate needed       needed  before  after
=============================  ====  ================  ======  ======  ======
request skid I0, per port      2     1                 2       2       2
ingress error queue            2     1 (c)             2       2       2
error receive FIFO, per slice  5     none stated       2 (a)   2       2
``cpl`` port and hold          2     1                 2       2       2
xlat receive FIFO E0           5     above 0.25        2       2       2
column skid, per column        2     above 0.5         2       2       2
channel port E1 and hold       2     above 0.5         2       2       2
miss register, per slice       5     none stated       1 (a)   1       1
walk request port and hold     2     0.4 (b)           2       2       2
=============================  ====  ================  ======  ======  ======

(a) The receiver must hold every beat for which the slice holds a credit, so
these depths are the slice's ``ERROR_CREDITS`` and ``MISS_CREDITS``. Neither
port has a rate target. One error credit would carry 0.2 completions a cycle
for each slice, more than a slice's share of the one a cycle on ``cpl``, but
the count is a slice parameter and stays at 2.

(b) The walker lets at most two walks be on their way between its arbiter and
the ``walk_req`` pin, and each holds its place for five edges, from the edge
that takes the miss to the edge at which the pin takes the walk. That caps
walks at 0.4 a cycle. The fill credits allow 16/*L* walks a cycle with a DRAM
read latency of *L* cycles, so the cap binds only when the DRAM answers in
fewer than 40 cycles.

(c) Both ports can refuse a request in the same cycle, and ``cpl`` carries one
completion a cycle.

Two depths are set by loops without a ready. The walker has 16 walk slots,
one for each fill credit, because every answer must find its slot however long
the DRAM takes. The table line passes three registers (the input register in
the east margin, the broadcast register and the middle station), but these
carry no ready at all, since every answer goes straight to the broadcast, so
they are pipeline stages and not buffers.

Every buffer in the RTL already has the depth that its loop needs, so the
depths before and after are the same. Note that the testbench's workload sends each column and each channel exactly one
translation every two cycles. That pattern is carried by a single column
credit, and by a channel port without its hold register, so the workload alone
cannot tell those depths from 2. The depths in the table are set for requests
spread at random.

Generated tables
----------------

.. include:: budgets_table.rst
