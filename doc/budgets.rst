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

Run ``budgets-3`` (``make budgets``) holds the final top to these budgets. It
reads the databases of ``make-signoff-3`` (``make signoff`` on a clean clone
of 88bf762), the top after its ECO and the ECO slice, which are also the
databases that sign-off and the hand-off views read. It takes the top's
netlist and extracted parasitics with every slice copy as the slice's timing
view, in mode ``func``, and times setup at SS and hold at FF. Each copy gets
its own reference, the clock arrival at its ``clk`` pin (midway between early
and late) plus the slice's mean clock arrival at its registers counted from
that pin, which is 238.8 ps at SS and 157.6 ps at FF. The slice's timing
views were written without a driver on ``clk``, and the mean is measured the
same way, so the views' arcs and the reference start from the same point.
Because the real edge at the pin is slower than that, the reference comes out
a little early.

At every pin we take the worst transition and split the path at the pin:

======  =====  ===============================================================
pin     check  what the top uses
======  =====  ===============================================================
input   setup  latest arrival at the pin, less the reference
input   hold   earliest arrival at the pin, less the reference
output  setup  the period less the setup uncertainty, plus the reference,
               less the required time at the pin
output  hold   required time at the pin, less the reference and the hold
               uncertainty
======  =====  ===============================================================

The top's slack is the budget less what it uses at setup. At hold, where every
budget is 0 ps, it is what the top uses at an input and the negative of it at
an output. The slice's slack is what the timing view leaves between the budget
and its own check or arc at the pin. The two add up to the pin's slack in the
top's own run, so a group that overruns on one side still closes when the
other side has room. The tables at the end of this page give the top's slack
of every group and copy, and the worst pin of each group with both slacks.

The top's own registers are clocked at 699.2 ps on average at SS (flat timing
of ``make-signoff-3``), while the references of the copies lie between 599.6
ps (``u_slice_3``) and 660.2 ps (``u_slice_1``). The top therefore launches
late into the slices and captures late from them, which costs the inputs
their setup and the outputs their hold.

Setup at SS
~~~~~~~~~~~

The top overruns its share somewhere on eight of the ten groups. Pin by pin,
the top's slack and the slice's slack add up to more than zero on every pin
of every copy, so every group closes in total. The worst sums are below:

==================  ====================  ====================  =============
group               top's worst slack     slice's worst slack   worst sum
==================  ====================  ====================  =============
``fill_*``          -361.4 ps             296.7 ps              66.6 ps
``lookup_ready``    -291.3 ps             301.6 ps              15.4 ps
``sweep_*``         -284.3 ps             464.6 ps              217.4 ps
``lookup1_*``       -220.7 ps             183.9 ps              33.1 ps
``lookup0_*``       -211.7 ps             24.4 ps               103.1 ps
``xlat_*``          -104.5 ps             609.4 ps              552.6 ps
``rst_n``           -65.0 ps              80.5 ps               18.2 ps
``scan_*``          -47.0 ps              -31.4 ps              59.3 ps
==================  ====================  ====================  =============

The tightest pin is ``u_slice_3/lookup_ready``, where the path through the
ingress accept logic to the request check registers takes 941.3 ps of the
650 ps budget and the slice gives back all but 15.4 ps of it. On ``scan_*``
both sides overrun at their worst pins, but never on the same pin.
``error_*`` and ``miss_*`` keep 32.8 ps or more on the top's side in every
copy.

Hold at FF
~~~~~~~~~~

The top's side misses hold on six groups, by up to 52.3 ps on ``scan_*``
(``u_slice_3/scan_out[3]``) and by 10.5 to 21.7 ps on ``xlat_*``,
``error_*``, ``miss_*``, ``fill_*`` and ``sweep_*``. The slice keeps 12.7 ps
or more on its side in every group, and pin by pin the sum is 22.8 ps or more
(``u_slice_4/error_hdr[4]``), so every pin holds in total. The lookup and
reset groups keep 30.8 ps or more on the top's side.

Where the copies differ
~~~~~~~~~~~~~~~~~~~~~~~~

The slices of a column sit mirror to mirror about the spine, and both rows
reach the spine with the same pins, so the north and south copies of one
column read alike when their references agree. In column 0 the references
differ by 1.4 ps (``u_slice_0`` 638.2 ps, ``u_slice_4`` 636.8 ps), and at SS
the pair reads 159.2 and 160.2 ps on ``lookup0_*`` and -361.4 ps on
``fill_*`` in both. Along the spine the copies differ much more, and setup
follows the distance from the top's register at the far end:

* The lookup buses start at the ingress at the west end, so ``lookup0_*``
  keeps 159.2 ps or more in columns 0 and 1 and misses by 23.2 to 211.7 ps in
  columns 2 and 3.
* The line broadcast station sits at the east end, next to the walker, and
  not in the middle of the spine (*Top-level bus plan*). ``fill_*`` misses by
  up to 50.5 ps in columns 2 and 3 (``u_slice_7`` keeps 22.2 ps) and by
  192.6 to 361.4 ps in columns 0 and 1.

Flat timing across both levels (*Flat timing*, the run of
``make-signoff-3``) times the same paths end to end, with every driver
annotated. Its worst setup across a slice boundary is +10.9 ps at SS, from
``u_slice_3/lookup_ready`` into the ingress check registers, the pin with the
smallest sum above, and its worst hold across a boundary is +19.2 ps at FF.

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
