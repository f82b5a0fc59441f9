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

Planned budgets
---------------

These were the budgets of release 1.0. They are restated from measured
figures below (section Restated budgets). Functional mode, in ps, with the
slice's share being 1,210 ps less the budget:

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

Every minimum delay was 0 ps, so that each level held its own port registers
without help from the other. Inputs were driven by a ``BUFx4_ASAP7_75t_R`` and
outputs carried 4 fF, the same as the top's ordinary pins, since the plan
expected a repeater next to each slice pin in the top.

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
constraints, with the drivers and loads of its budget file. It is the same
in every copy. The top's side is the pin's slack in the top's run, which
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

Until release 1.0 the slice's side was taken from the timing view inside the
top. That gave the slice -31.4 ps on ``scan_*`` in ``budgets-3`` while the
slice's own sign-off passed. The cause is the load on the slice's outputs.
The slice was closed against 4 fF on every output, but the routed top has no
repeater beside a slice pin, so a slice output drives the top's wire
directly, 16 to 32 fF at worst on the output groups. The view's
clock-to-output arc at that load is 31 to 106 ps slower than the slice's own
path at 4 fF. A ``BUFx4`` beside each far-loaded slice output in the top cost
the worst path through ``lookup_ready`` 16.5 ps at placement, because the
repeater's own delay outweighs what it saves on the slice's driver, so the
load is given to the slice instead (section The slice's environment).

The slice's side is now its own slack, and ``make budget-agreement`` holds
it to the slice's sign-off: every slice port on sign-off's setup (SS) and
hold (FF) path lists must agree within 5 ps. On the slice of release 1.0 the
one such port, ``lookup0_valid``, reads 24.4 ps against sign-off's 24.6 ps
(run record *Budgets on the top after its ECO*).

The slice's environment
~~~~~~~~~~~~~~~~~~~~~~~

``make budgets`` also records, at each slice pin of each copy, the load that
the top puts on an output and the transition that it gives an input, the
largest at SS and the smallest at FF. The budget file carries them:

* Each output group gets the heaviest load over the eight copies with 20%
  added, rounded up to a whole fF, as its maximum load, and the plan's 4 fF
  as its minimum. The margin covers a rebuilt top, whose slice wires move by
  a few um.
* Each timed input group is driven by an ``INVx1_ASAP7_75t_R``. At setup its
  input transition is set so that the slice's lightest pins see the top's
  slowest edge with 10% added, as far as a 320 ps edge at its input can; at
  hold its input edge is sharp.

Sign-off wants a driving cell on every input, and OpenSTA ignores
``set_input_transition`` on a port that has one, so the edge is made by a
weak driver. Sign-off also holds each input to the driver that its entry
names, so the budget file writes an entry with the ``INVx1`` for each timed
input group. An ``INVx1`` into a 1 fF pin gives at most about 70 ps, so
``lookup0_hdr``, ``lookup1_hdr`` and ``fill_data``, whose slowest edge in the
top is 105 to 112 ps, are timed in the slice at a sharper edge than the top
gives on their lightest pins. The weaker ``INVxp33`` would reach it, but its
23 fF limit is below some slice input nets.

Restating the budgets
~~~~~~~~~~~~~~~~~~~~~

The budgets are restated in two passes, since the slice's own slack on an
output falls once it drives the top's load. First ``make budget-file
BUDGET_MODE=keep`` writes the environment from a budgets run with the
budgets unchanged. A second ``make budgets`` then measures every pin's range
under that environment, and ``make budget-file`` splits it.

For each pin the range over the eight copies runs from what the top needs to
what the slice leaves (at hold the slice's end is the low one). A group
keeps one budget where its pins' ranges overlap by 20 ps or more. Otherwise
it is cut into parts: pins are taken in the order of their high ends, and
each part takes every pin that leaves at least 20 ps of its own range below
the first high end, or its whole range where that is narrower. The budget of
a group or part is the middle of the range that its pins share, on a
multiple of 5 ps, so that a rebuilt slice and a rebuilt top each keep half
of the spare time. The largest part keeps the group's port patterns and the
others name their ports. A pin whose own range is empty stops the file, and
``make budget-file-fault`` shows that it does.

The scan groups are not split. Their chains are cut anew on every build of
either level, so the flop at ``scan_out[1]`` in one slice is not the one in
the next (``u_lookup.l2_hdr[71]`` after the rebuild of ``make-signoff-4``),
and a part named by pin would follow the old chain ends. Each of
``scan_in`` and ``scan_out`` keeps one budget at setup and one at hold: the
middle of the range that all its pins share, but at least 10 ps inside the
top's end on every pin, which is the low end at setup and the high end at
hold. The slice then closes its own side against that budget. From
``budgets-6`` this gives ``scan_in`` 875 ps at setup, 10 ps above the top's
864.6 ps, where the slice had left 848.5 ps on its tightest pin, and
``scan_out`` -70 ps at hold, 10 ps inside the top's -59.9 ps.

In mode ``shift`` the ports keep these hold budgets, and their setup
budgets are the plan's 4.5 ns. The top launches and captures every slice
pin from the same registers on the same clock tree in both modes, and shift
only holds ``scan_en`` and ``test_mode``, which can take paths away but adds
none, so the functional hold figures bound the shift ones. Until
``make-signoff-4`` the shift mode kept a minimum delay of 0 ps on every
port, and the rebuilt slice, whose flow repairs hold against the functional
budgets, missed shift hold by 23.7 ps on ``fill_data[289]``, whose
functional budget is 30 ps. ``make budget-file`` writes the shift hold
budgets (``constraints/atu_slice_shift_budgets.sdc``) and their sign-off
entries beside the functional ones.

We tried giving the slice only a quarter of each range, up to 25 ps, at its
end, since its sign-off holds its own side while the top is closed only
across the pin. The slice's flow then missed setup on ``scan_out`` by 39 ps
and hold on ``miss_ready`` by 21 ps after its clock tree, because its port
paths move by tens of ps between rebuilds, so the middle stands.

Restated budgets
~~~~~~~~~~~~~~~~

The figures come from the top and slice of release 1.0 after both ECOs
(``budgets-6``, which ran with the environment and the planned budgets). The
ranges are in ps, setup first and hold second, and the parts of a split
group are listed in order:

==================  ============  ============================  ============
group               planned       range                         budget
==================  ============  ============================  ============
``lookup0_valid``   650 / 0       519.6 to 622.7 / -22.8 to     570 / 25
                                  72.8
``lookup0_hdr``     650 / 0       796.9 to 867.8 / -13.9 to     830 / 20
                                  52.2
``lookup1_valid``   650 / 0       411.2 to 727.4 / -46.6 to     570 / 0
                                  46.5
``lookup1_hdr``     650 / 0       785.0 to 806.5, 831.8 to      795, 840, 870
                                  852.5, 840.1 to 901.5 /       / 30
                                  -25.6 to 82.5
``lookup_ready``    650 / 0       940.1 to 955.4 / -65.0 to     950 / -15
                                  32.1
``xlat``            400 / 0       494.8 to 1017.9 / -44.3 to    755 / -35,
                                  -24.2, -49.4 to -29.3, -41.0  -40, -30
                                  to -18.7
``xlat_ready``      250 / 0       310.6 to 922.4 / -45.9 to     615 / 15
                                  78.0
``error``           650 / 0       394.0 to 973.4 / -45.0 to     685 / -35,
                                  -24.0, -40.3 to -9.6          -25
``error_ready``     650 / 0       589.8 to 903.5 / -48.4 to     745 / 5
                                  55.7
``miss``            650 / 0       491.9 to 932.9 / -56.4 to     710 / -45,
                                  -35.7, -47.0 to -25.5, -41.8  -35, -30
                                  to -18.9
``miss_ready``      650 / 0       420.1 to 913.2 / -52.2 to     665 / 10
                                  68.5
``fill_control``    500 / 0       627.8 to 654.4, 634.6 to      640, 705 /
                                  771.6 / -44.5 to 78.1         15
``fill_data``       500 / 0       828.2 to 860.2, 840.7 to      845, 900 /
                                  956.8 / -11.2 to 74.0         30
``fill_ready``      650 / 0       434.5 to 1002.5 / -65.9 to    720 / -50
                                  -34.5
``sweep``           450 / 0       718.9 to 832.8 / -26.4 to     775 / 25
                                  77.2
``sweep_status``    450 / 0       703.5 to 933.9 / four parts   820 / -30,
                                  from -39.1 to -19.1 to -37.9  -35, -60,
                                  to -8.9                       -25
``rst_n``           450 / 0       469.9 to 488.1 / -68.6 to     480 / 55
                                  177.5
``scan_in``         850 / 0       91.1 to 848.5, 864.6 to       875 / 15
                                  895.7 / -25.4 to 58.7
``scan_out``        900 / 0       179.3 to 864.0 / -93.1 to     520 / -70
                                  -59.9, -60.0 to 47.3
==================  ============  ============================  ============

``scan_en`` and ``test_mode`` are held by case analysis in mode ``func``, so
they keep their planned 850 and 0 ps. Why the budgets changed:

* Most setup budgets rose, because the routed top takes more than planned on
  its long wires (``fill_data`` needs 828 ps where 500 were planned), and the
  slice needs much less than the plan gave it on its registered ports.
  ``xlat`` went from 400 to 755 ps for the same reason. ``scan_out`` fell
  from 900 to 520 ps, since the top needs only 179 ps of it and the middle
  of the range leaves the slice's last chain flop 344 ps to drive the top's
  26 fF.
* The output groups' hold budgets went negative, by 5 to 75 ps. The top's
  capture registers are clocked 29 to 85 ps after the copies' (section Clock
  offsets across the boundary), so the slice must hold its outputs that long
  after its own clock, which it does with its clock-to-output delay alone.
* The input groups' hold budgets rose to 0 to 55 ps, which the top's long
  wires give at FF. The slice no longer delays those inputs by itself;
  ``rst_n`` loses a 155 ps hold buffer that stood on its setup path.

Narrow groups
~~~~~~~~~~~~~

Two single pins keep less than 20 ps between the two levels at setup,
``lookup_ready`` (15.3 ps) and ``rst_n`` (18.2 ps). Their worst paths are in
the run record *Budgets on the top after its ECO*, stage by stage. On
``lookup_ready`` the top spends 200.9 ps on three repeaters along the spine,
326 ps on the ingress' ready and stall logic, 139 ps on the enable buffers of
65 page registers, and 223 ps on two hold buffers at the page register's
input, which serve a short path from the skid register into the same input.
The slice spends 123.5 ps of its side on a ``BUFx2`` output buffer that now
drives 35 fF, which the slice's rebuild sizes up. On ``rst_n`` the top's
reset synchronizer is clocked 103 ps after the top's mean, and the slice
spends 155 ps on a hold buffer that the new hold budget removes. Moving the
hold buffers onto the skid register's branch and clocking the synchronizer
earlier would give the top its time back at the cause; neither has been
done.

The hold buffers have since been moved by the top's ECO. On the top rebuilt
against the signed-off slice and after its ECO (``budgets-9``, run record
*Top after its ECO against the signed-off slice*), ``lookup_ready`` keeps
24.8 ps on the top's side and its range is 925.2 to 1000.5 ps; the top's
ready path from ``u_slice_7`` no longer passes a hold cell. ``rst_n`` misses
by 133.2 ps on the top's side at the budget of 480 ps, but its range over
the eight copies is 613.2 to 690.8 ps, so it is a budget to move and not a
path to mend; the synchronizer's clock has not been moved.

Restated from the top after its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``budgets-9`` read every slice-side slack at or above zero and every sum of
the two sides above zero, and 283 top-side slacks below zero. ``make
budget-file BUDGET_FIGURES=runs/budgets-9-pins.csv`` writes 47 budgets in 20
groups from it, 43 of them changed, with the top's loads and edges of the
same run. Four groups have no single figure that every copy keeps, and are
split by pin: ``fill_control`` (the top needs 781.4 ps on
``u_slice_4/fill_err``, where other pins of the group leave no more than
687.0 ps), ``fill_data`` (952.7 against 921.7), ``lookup0_hdr`` (874.0
against 871.3) and ``scan_in``, which is not split and takes 960 ps.

The slice built against that file failed its sign-off (``make-signoff-5``):
setup by 43.3 ps inside the slice, output hold by 12.1 ps on ``xlat_hdr``
and port skew at 78.5 ps. The committed budget file is therefore still the
one split from ``budgets-6``, against which the slice last passed, and the
table above lists its figures.

Clock offsets across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the top after its ECO (``flat-timing-15``) gives the mean
clock arrival at the top's own 8,505 registers and at each copy's 5,252,
midway between early and late. Each copy's registers are clocked earlier
than the top's:

=========  ===================  ===================
copy       offset at SS (ps)    offset at FF (ps)
=========  ===================  ===================
top        0 (699.2)            0 (456.2)
u_slice_0  -45.6                -10.0
u_slice_1  -28.7                -14.1
u_slice_2  -80.9                -44.3
u_slice_3  -84.7                -40.4
u_slice_4  -50.1                -13.5
u_slice_5  -67.8                -20.3
u_slice_6  -73.4                -34.5
u_slice_7  -81.5                -51.5
=========  ===================  ===================

The plan allowed 50 ps for both offsets together. The top therefore launches
up to 85 ps late into a slice, which costs the slice inputs that much at
setup, and captures up to 85 ps late from it, which costs the outputs at
hold. The offsets are counted in the measured ranges, and the output groups'
negative hold budgets carry them. Balancing the top's tree to the slices'
arrival would move time from the outputs' setup, where ``lookup_ready`` has
15.3 ps in total, to the inputs', so it was not tried.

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

The rates come from two translations a cycle with hits spread at random over
the slices and channels. A slice then carries 0.25 translations a cycle on
average, and a column and a channel each carry 0.5. A buffer needs a rate
above its mean, or its queue grows without bound when requests bunch. A
column can be offered up to 0.8 a cycle, which is the 0.4 a cycle that each of
its two slices can send on two credits. The throughput target holds for hits
spread evenly (one per slice every four cycles). With hits spread at random,
requests bunch now and then and a port refuses a request in a few cycles of
every thousand, so the rate stays just under two.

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
