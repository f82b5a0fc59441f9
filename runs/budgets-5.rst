Budgets on the top after its ECO (budgets-5, budgets-6)
=======================================================

The rebuild of release 1.0 from a clean clone of 9046cd8 (``base10``) had
stopped in the top's ECO. The ECO was run again on the saved ``6_final`` of
the same top, with ``make signoff-top-eco SIGNOFF_THREADS=8`` in the same
clone, and ended with exit 0 after 2 hours 56 minutes (other runs shared the
machine). Its ``6_final.odb`` has MD5 ``cb40933b960c63aabec854b0b461dab6``.

Flat timing on it (``flat-timing-15``) gives exactly the figures of
release 1.0 (``make-signoff-3``), so the top read here is the released one:

::

    func   ss     setup         9.2  u_error_merge.g_receive[7].u_fifo.read_slot$_SDFFE_PN0P_/CLK -> ...
    func   ff     hold          5.9  walk_rsp_data[4] -> u_walker.response_data[4]$_DFF_P_/D
    shift  ff     hold          6.0  u_slice_5/u_maint.port_write$_SDFF_PN1_/CLK -> ...
    FLAT-TIMING PASS

The worst crossing of a slice boundary at SS is ``u_slice_3/lookup_ready``
into the ingress (10.9 ps), and at FF ``u_slice_4/error_hdr[4]`` into the
error merge (19.2 ps).

Clock offsets
-------------

Mean clock arrival at each copy's 5,252 registers against the top's 8,505,
midway between early and late, from ``flat-timing-15``:

=========  ==============  ==============
copy       SS (ps)         FF (ps)
=========  ==============  ==============
top        0 (699.2)       0 (456.2)
u_slice_0  -45.6           -10.0
u_slice_1  -28.7           -14.1
u_slice_2  -80.9           -44.3
u_slice_3  -84.7           -40.4
u_slice_4  -50.1           -13.5
u_slice_5  -67.8           -20.3
u_slice_6  -73.4           -34.5
u_slice_7  -81.5           -51.5
=========  ==============  ==============

The ECO moved the top's mean 9.2 ps later at SS than before it
(``flat-timing-14``), so every copy is about 9 ps further ahead of the top.

budgets-5: the planned budgets
------------------------------

``make budgets`` on the top after its ECO, with the slice's planned
constraints of release 1.0 (4 fF on every output, a ``BUFx4`` on every
input), fails as R38 expects:

::

    budgets: 7184 pins at SS and 7184 at FF written to .../budgets-5-table.rst and .../groups.csv
    BUDGETS FAIL: table: 3206 slacks below zero on the top's or the slice's side

Worst of each group at setup (SS), in ps, from ``runs/budgets-5-groups.csv``:

==================  =======  ========  ==========  =========  =================
group               planned  top side  slice side  worst sum  range
==================  =======  ========  ==========  =========  =================
``lookup0_valid``   650      78.8      24.4        103.2      571.2 to 674.4
``lookup0_hdr``     650      -191.4    275.6       166.8      841.4 to 925.6
``lookup1_valid``   650      123.1     193.1       316.2      526.9 to 843.1
``lookup1_hdr``     650      -226.4    189.0       33.1       none
``lookup_ready``    650      -375.5    390.8       15.3       1025.5 to 1040.8
``xlat``            400      -141.3    663.3       552.7      541.3 to 1063.3
``xlat_ready``      250      -90.6     702.4       611.8      340.6 to 952.4
``error``           650      159.3     420.2       607.9      490.7 to 1070.2
``error_ready``     650      18.2      295.4       313.6      631.8 to 945.4
``miss``            650      61.0      379.6       506.8      589.0 to 1029.6
``miss_ready``      650      195.8     297.3       493.1      454.2 to 947.3
``fill_control``    500      -218.9    269.2       137.1      718.9 to 769.2
``fill_data``       500      -375.2    394.2       66.5       875.2 to 894.2
``fill_ready``      650      174.6     393.4       568.0      475.4 to 1043.4
``sweep``           450      -300.5    475.0       217.4      750.5 to 925.0
``sweep_status``    450      -343.8    575.0       292.4      793.8 to 1025.0
``rst_n``           450      -57.9     76.2        18.3       507.9 to 526.2
``scan_in``         850      -71.6     111.6       59.2       921.6 to 961.6
``scan_out``        900      623.5     61.1        717.7      276.5 to 961.1
==================  =======  ========  ==========  =========  =================

At hold (FF) every budget is 0 ps. The top misses on the six output groups
again, by 24.0 to 59.9 ps (``error``, ``xlat``, ``fill_ready``, ``miss``,
``sweep_status``, ``scan_out``), and the slice keeps 11.2 ps or more. Against
the top before its ECO (``budgets-4``) the ECO gave the top 4.5 to 22.9 ps
at hold on those groups, widened ``lookup_ready`` from 5.1 to 15.3 ps and
``lookup1_hdr`` from 8.7 to 33.1 ps in total, and narrowed ``fill_data``
from 124.6 to 66.5 ps. No single budget suits ``lookup1_hdr`` at setup or
``sweep_status`` at hold.

The top's environment at the slice pins, over the eight copies (``load_ff``
and ``slew_ps`` in ``runs/budgets-5-pins.csv``): outputs drive 16.4 to
32.2 fF at worst (``miss`` 32.2, ``error`` 31.8, ``sweep_status`` 30.4,
``lookup_ready`` 29.1, ``scan_out`` 26.0, ``xlat`` 17.2, ``fill_ready``
16.4 fF), and the slowest input edge at SS is 44.9 ps (``rst_n``) to
112.2 ps (``lookup0_hdr``).

Giving the slice the top's environment
--------------------------------------

The budget file now carries that environment (``make budget-file``, see
*Slice port budgets*). Three findings shaped it:

* Sign-off's ``sdc`` check wants a ``set_driving_cell`` on every input, for
  both edges and both delays, and OpenSTA ignores ``set_input_transition``
  on a port that has one (a test on the routed slice: the pin's slew stayed
  at 14.1 ps after ``set_input_transition 120``). Without a driving cell on
  the data inputs, sign-off said ``no set_driving_cell for both edges, min
  and max`` (run ``t-sdc``).
* A driver other than the one that sign-off's entry names fails: ``driven by
  INVxp33_ASAP7_75t_R, and the specification has BUFx4_ASAP7_75t_R``
  (``t-sdc2``). With an entry for each timed input group that names the
  ``INVx1`` of the budget file, the ``sdc`` check passes its 20 items
  (``t-sdc3``).
* ``INVxp33`` has 23 fF of output capacitance limit, below some slice input
  nets (``error_ready`` 31.2 fF), so sign-off's ``electrical`` check failed on
  it. ``INVx1`` (46 fF) does not. With an input edge of 320 ps it gives the
  slice's lightest pins 67 to 97 ps, so groups whose top edge is slower
  (``lookup0_hdr``, ``lookup1_hdr``, ``fill_data``, about 105 to 112 ps) are
  timed at a sharper edge than the top gives. This is a listed weakness.

On the routed slice of release 1.0, the new loads take nine output buffers
over the 320 ps slew limit at SS (``output747/Y`` 0.351 ns, ``t-sdc3``); the
slice that is closed against the file sizes them.

budgets-6: the environment with the planned budgets
---------------------------------------------------

Because the slice's own slack on an output falls once it drives the top's
load, the ranges for the split must be measured with that load. ``make
budget-file BUDGET_MODE=keep`` wrote the environment with the planned
budgets, and ``make budgets`` on the same databases (``budgets-6``) gave the
ranges that the split reads (``runs/budgets-6-pins.csv``):

::

    BUDGETS FAIL: table: 3095 slacks below zero on the top's or the slice's side

Each range on an output group moved down by the delay that the slice's
driver now spends on the load (``lookup_ready`` 1025.5 to 1040.8 became
940.1 to 955.4, ``scan_out`` 276.5 to 961.1 became 179.3 to 864.0), and
the sums stayed the same.

Two trials of the slice's flow to the clock tree, on 6 threads, decided the
split:

=================  =============================================  ======================================
trial              budgets                                        after the clock tree's repair
=================  =============================================  ======================================
slice-env-1        environment, ranges measured at 4 fF           setup -121.2 ps (``scan_out[3]``)
slice-env-2        slice's end of each range less a quarter,      setup -39.2 ps (``scan_out[0]``), hold
                   up to 25 ps, on pre-ECO figures                -20.6 ps (``miss_credit`` from
                                                                  ``miss_ready``)
=================  =============================================  ======================================

The second trial gave the slice little on both checks of the same pins, and
the slice's port paths moved by tens of ps in its own rebuild. The split
therefore puts each budget in the middle of its range, and a group whose
worst pins differ is cut into parts, each of which keeps at least 20 ps of
its pins' own ranges. From ``budgets-6`` that gives 54 budgets for the 20
groups. The narrowest are single pins: ``lookup_ready`` 950 ps (range 940.1
to 955.4) and ``rst_n`` 480 ps (469.9 to 488.1). On the slice of release
1.0, the file leaves the slice 5.4 ps on ``lookup_ready`` and 8.1 ps on
``rst_n`` at SS, and its setup has no negative slack.

The two narrow groups, stage by stage
-------------------------------------

``lookup_ready`` of ``u_slice_3`` into ``u_ingress.g_check[1].page[3]``, at
SS after the top's ECO (top's side through the slow view), 28.2 ps of
slack across the pin:

========================================================  =========
stage                                                     ps
========================================================  =========
slice: clock pin to pin, through the view at 24.6 fF      457.1
top: three repeaters along the spine                      200.9
top: ready and stall logic of the ingress, seven gates    325.9
top: enable buffers to 65 page registers                  138.8
top: the page register's input select                     130.2
top: two ``HB4xp67`` hold buffers on the same input       222.8
========================================================  =========

The top's capture register is clocked 65.8 ps after the copy's reference.
The slice's own side of the same pin (its netlist and the new file): clock to
``QN`` 87.8 ps, an inverter, and a ``BUFx2`` output buffer that takes
123.5 ps into the 35 fF of the file. The hold buffers serve a short path
into the same register input, from ``u_ingress.g_skid[1].skid_stored[15]``,
which holds by 28 ps at FF with them. They delay the ready path too, because
the repair places them at the register's input. The slice's side is given
back in the rebuild, which sizes the output buffer for the load. The hold
buffers would give the top 223 ps if they stood on the skid register's
branch. The ECO step below moves them, but it is off in ``make signoff``.

``rst_n`` of ``u_slice_7`` from ``u_core_reset_sync.sync_rst_n``, at SS,
18.2 ps across the pin:

========================================================  =========
stage                                                     ps
========================================================  =========
top: synchronizer clocked 802.6 ps, 212 ps after the
copy's reference and 103 ps after the top's mean          (clock)
top: clock to output and six buffers to the pin           325.6
slice: the view's setup at the pin                        423.3
========================================================  =========

Inside the slice the reset input passes a ``HB4xp67`` hold buffer (154.9 ps)
before its fanout, because the planned hold budget of 0 ps made the slice
hold its reset input alone. The new hold budget of 55 ps (range -68.6 to
177.5) lets the rebuilt slice do without it. The synchronizer's late clock
is the top's share; hanging it on an earlier clock net was not tried.

R39: the slice's slack against its sign-off
-------------------------------------------

``make budget-agreement`` compares the slice's own slack in a budgets run
with every slice port on sign-off's setup (SS) and hold (FF) path lists.
On the slice of release 1.0 and its planned constraints (``budgets-pre``, the
same databases as ``budgets-4``) it passes on the one port that those lists
hold:

::

    setup lookup0_valid: sign-off 24.6 ps, budgets run 24.4 ps, difference -0.2 ps
    hold at FF: 5 paths in sign-off's report, 0 slice ports on them
    BUDGET-AGREEMENT PASS: 1 slice ports within 5 ps of sign-off

``make budget-agreement-fault`` moves every slack of the report by 20 ps and
fails (``lookup0_valid at setup differs by -20.2 ps``), and ``make
budget-file-fault`` fails on a pin whose range was made empty (``lookup_ready
at setup: the top needs 956.4 ps and the slice leaves 955.4 ps``).

Hold cells off the ready path (prepared, off by default)
--------------------------------------------------------

``flow/ganymede_atu/eco_hold_moves.tcl``, which the top's ECO runs in its
first round where ``TOP_ECO_HOLD_MOVES=1``, takes every ``HB*`` cell that lies
on both a setup path through a ``lookup_ready`` pin (up to 100 ps of slack)
and the short path into the same register input, and puts the same cells in
front of the gate input where the short path joins. It was tried on the top
after its ECO, in one session without routing (parasitics of the changed
nets from placement), with the 60 ps limit of the first version:

=======================================================  ==========  =========
figure                                                   before      after
=======================================================  ==========  =========
worst setup through a ``lookup_ready`` pin (SS)          28.2 ps     60.1 ps
worst setup of the top (SS)                              10.0 ps     10.0 ps
worst hold of the top (FF), before hold repair           6.7 ps      2.4 ps
worst hold after ``repair_timing -hold -hold_margin 6``  6.7 ps      6.2 ps
=======================================================  ==========  =========

It moved 100 cells from 50 register inputs (page and header registers of
the ingress), and hold repair then added 9 cells, none on a ready path. A
first try read every net's parasitics from placement afterwards, which moved
hold on the walker's response registers to -33 ps; that was the estimate,
not the move. The step has not run in a routed ECO, so it stays off in
``make signoff`` until a top is built with it.

Budget views (prepared, not in the flow)
----------------------------------------

The top is closed only across each slice pin, through the slice's own view,
so nothing holds the top's side of a pin to its budget. ``make
slice-budget-views`` writes a view of the slice whose arcs are what the
budgets promise: an input's setup and hold are what the top may take and
must leave, and an output's clock-to-output is the latest promise in the
slow view and the earliest in the fast one, divided by the top's 5% derate.
Timed through these views on the same databases (``budgets-bv``), the
slice's side of every pin should read 0 ps. It reads -25.9 to +25.9 ps on
inputs and -25.9 to -22.1 ps on outputs at SS, and -17.9 to +17.9 ps and
-17.9 to -15.1 ps at FF,
because the top's check takes the early or late clock at the copy's clock
pin with pessimism removal, while the budgets count from the midway arrival.
The top's flow does not use these views yet.

Not done
--------

The slice has not yet been closed against the file, and no top has been
rebuilt against its views: ``make signoff`` on a clean clone of b64e313
(``make-signoff-4``) was started for that. The hold buffers on the
``lookup_ready`` path and the reset synchronizer's clock were left as they
are. The input edges of three groups stay sharper in the slice's timing than
in the top's.
