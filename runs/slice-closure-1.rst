Slice against the budget file, second pass (slice-closure-1)
===========================================================

``make-signoff-4`` rebuilt the slice against the budget file and failed its
sign-off on loops and fighting drivers at the four ``scan_out`` ports, setup
-31.5 ps inside the lookup pipeline, output hold -1.8 ps on ``miss_line``,
shift-mode hold -23.7 ps on ``fill_data[289]`` and clock slew 63.6 ps on 7
pins at TT. This record follows the causes on a new machine with an empty
build folder, on main above 49f2cfa, with the slice flow at 8 threads, in
four builds: A (``slice-closure-try1``) forced 0 ps input hold into the
flow, B (``slice-closure-v1``) is the flow of 49f2cfa with the fixed ECO,
C (``slice-closure-v2``) adds the flow's slew margins and tighter clock
clusters, and D (``slice-closure-v3``) buffers the long clock wires.

Loops on the scan outputs
-------------------------

The flow's repair had buffered every ``scan_out`` net before the ECO
(``max_cap4808``, ``wire4767``, ``wire4769`` and ``wire4770``, all
``BUFx16f``, each driving its port directly). The ECO then moved the port
onto a new net behind a buffer of its own and left the old net, which kept
the name ``scan_out[0]``, on the chain's side. The database is consistent,
but the written netlist names both the same::

  BUFx16f_ASAP7_75t_R max_cap4808 ( ... .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(scan_out[0]), .Y(scan_out_port_0));
  assign scan_out[0] = scan_out_port_0;

so a reader joins the two nets into a loop through the new buffer with two
drivers, which is what sign-off's structure, equivalence and RTL checks
reported. The ECO now keeps the port on its own net and moves the chain's
side to a new one, and where the flow already put a buffer before the port
it moves that buffer beside the pin instead of adding one. A check at the
start and end of the ECO (``eco_check_scan_out``) stops the run when a net
carries a port's name without the port, or when a ``scan_out`` does not reach
a flop through single-driver buffers. On the old edit it fails as it
should::

  [ERROR FLW-7099] Net scan_out[0] carries the name of a port that is not on it.

and on the unedited database it passes.

Shift-mode hold
---------------

The functional budgets give the slice's inputs minimum delays of 0 to 55 ps
(``fill_data`` 30 ps), while shift mode kept 0 ps on every port, so the
flow, which repairs hold in functional mode, left ``fill_data[289]`` short
in shift. Forcing 0 ps into the flow's constraints instead put 148 ps
``HB4xp67`` cells on the lookup inputs, whose setup budget is 830 ps, and
the placed slice missed setup by 0.8 ps there (first try of this record,
build discarded). Shift now keeps the functional hold budgets (section
Restating the budgets of the slice port budgets document).

Clock slew
----------

Build B read, at TT on its routed parasitics, 19
register clock pins over sign-off's 60 ps, all in the order buffer's gated
trees (worst 73.1 ps, ``u_order_buffer.g_entry[7].stored_hdr[4]``). The
leaf buffer drives 11 flops with 17 ps of slew, and the leaf wire adds 24 ps
of delay and brings the slew to 75 ps at SS. The SRAM clock pins of build A read
80 ps at SS behind a ``BUFx4``, which is now a ``BUFx8``.

Holding the tree builder's leaf clusters within 30 um (build C) did
not help: 26 pins over 60 ps, worst 73.5 ps, which sign-off's whole run on
that slice confirmed (``signoff-slice-v2``: 73.283 ps, 26 of 5,248 pins).
Each entry's gated tree has about 100 sinks spread over the whole band, and
the leaf ``clknet_3_2__leaf_u_order_buffer.g_entry[5].gated_clk`` was routed
on 86.8 um, 58.4 um of it on M3, while placement's estimate read under
50 ps on every pin. The clustering setting went back to the default, and
after the tree ``repair_clock_nets -max_wire_length 30`` buffers every
clock wire longer than 30 um (128 buffers in 79 nets). Build D reads 41.5 ps at worst at TT, and no pin over 60 ps.

Setup inside the lookup pipeline
--------------------------------

The path of ``make-signoff-4``, ``u_lookup.l1_way`` to ``u_lookup.l2_dpage``,
met by 111.6 ps on build A before its ECO, and setup over the whole
slice was +48.7 ps on build B, so the miss came
from the earlier ECO's netlist and is not repeated here.

The ECO's repairs and the router
--------------------------------

On build B the ECO's first round found 56 slew misses, since it
repairs with 20% margin and the flow with none, and put repeaters of up to
``BUFx24`` into nets of 30 to 58 loads near the input ports. The router then
stopped at 555 violations (331 shorts and 175 end-of-line keep-outs on M2
to M4) for 60 iterations in round 1 and again in round 2. The flow now
repairs slew and capacitance with the ECO's margins before it routes, so the
ECO has only the misses that extraction finds.

Extraction and the router in one session
----------------------------------------

``extract_parasitics`` rewrites the routed wires of its session. On the
slice's routed database a DEF written before extraction has 44,907
``RECT`` patches in 728,128 lines, and one written after it 904 in 255,533.
A detailed route in the same session keeps its own copy of the wires and
writes every net back (the ECO's database after round 2 has 45,074 patches),
but a router that first starts after the extraction reads the stripped
wires of every net. On the slice such a route read 1,086,673 violations in
its first pass. The ECO therefore writes its database before the last
extraction, and the top's ECO routes after each extraction even when the
round changed nothing.

The same holds for a database that the ECO wrote. In a new session on the
slice ECO's database of build B (``6_1_fill.odb``), with one
two-pin net taken out and routed again, the router read::

  without extraction   Completing 100% with 0 violations.
  after extraction     Completing 100% with 1074702 violations.

in its first pass. So the written database reopens cleanly, and the million
violations come from extracting in the session before its first route. This
is the pattern of R42 on the top, whose third ECO round, when it was tried
as a stage of its own, began with ``extract_parasitics`` on the written
database and then routed (2.8 million violations). The top has not been
rerun this way yet.

Scan inputs without a buffer
----------------------------

The chains are cut again after the clock tree from each ``scan_in`` port's
own net, and the input buffer that placement had put there is then removed
as dangling. Where no hold buffer came after, the port drove a flop's
``SI`` directly. On build C sign-off failed
``port_buffers`` on ``scan_in[0]`` and shift hold by 2.6 ps on
``scan_in[0]`` and ``scan_in[2]``. The ECO now puts a buffer beside each
``scan_in`` pin that drives anything but one buffer (``scan_in[0]`` on
build D). The restitch itself still starts from the port's net.

Results
-------

=====================  ==========  ============  ============  ============
build                  A           B             C             D
=====================  ==========  ============  ============  ============
flow setup, SS         -0.8 ps     +48.7 ps      +51.1 ps      (not read)
ECO router, round 1    not run     555 left      0             0
clock slew, TT         (not read)  73.1 ps       73.3 ps       41.5 ps
sign-off               not run     not run       SIGNOFF FAIL  SIGNOFF PASS
=====================  ==========  ============  ============  ============

Build A was discarded before its ECO. Build B's ECO stopped on a script
error after round 2, with the router's 555 violations, so it had no views
and no sign-off. Sign-off's whole run on build C (``signoff-slice-v2``)
failed clocks, electrical (``scan_in[0]``), slack (shift hold -2.6 ps) and
record, and passed the rest, including structure, equivalence and RTL. On
build D (``signoff-slice-v3``, ``-j 6 --record``)::

  PASS  slack        36 of 36 items passed, 192 s
  PASS  clocks       10 of 10 items passed, 534 s
  PASS  drc          3 of 3 items passed, 732 s
  figures: ... cell_area_um2=4049.2 wire_length_um=2.1783e+05 power_mw=23.767
    period_ns=1.25 setup_slack_ns=0.012241 hold_slack_ns=0.006607
  SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The worst setup path is ``lookup1_valid`` into the input queue's clock gate
(+12.2 ps), and the worst hold ``scan_out[3]`` from the order buffer
(+6.6 ps). Its figures went to ``runs/signoff.csv``. The ECO's third round
was not needed (worst hold 6.8 ps on its own extraction). Not run on this
slice yet: ``make budgets`` with a top built against it, flat timing and the
budget agreement.

A top against this slice
------------------------

The top was rebuilt on main (``top-route-6``, 6 threads, 2 hours 5
minutes) against the views of build B's slice before its ECO,
whose pins and outline are the same, so that it could start while the
slice was closed. Its ECO then runs against build D's views.
``make budgets`` on the top before its ECO, with build D's
slice (``budgets-8``, groups in ``runs/budgets-8-groups.csv``), fails.
Every slack on the
slice's side is above zero, and 17 on the top's side are below it, the
worst at setup on ``lookup_ready`` (-114.7 ps, -64.2 ps across the pin),
``rst_n`` (-70.9 ps), ``scan_in`` (-48.8 ps), ``fill_control`` (-22.4 ps),
``fill_data`` (-12.0 ps) and ``lookup0_hdr`` (-3.5 ps), and at hold on
``sweep`` (-6.5 ps) and ``lookup0_valid`` (-0.8 ps).

The top's ECO on this pair (``top-eco-16``, 8 threads, hold cells moved off
the slices' ready paths) moved 10 pairs of hold cells from ingress
registers onto the short paths of ``lookup_ready`` and added 312 hold
buffers in round 1. Its router then stopped on a pin without an access
point::

  [ERROR DRT-1231] Pin g_column\[0\].u_column_merge.g_receive\[0\].u_fifo.entry_1\[84\]$_DFF_P_/D
    does not have access point

and the ECO's retry routed again from 19,653 violations instead of the
first attempt's 12,001, and stayed at 274 for 60 iterations. ``top-eco-3``
ended the same way after a retry (430), and the slice's ECO of build B,
which also retried once, kept 555 through two rounds. A retry in
the session of a failed route therefore does not converge, and the
DRT-1231 cases need another way out. Round 2 then started on 1,851 nets.
That round's router began from 12,444 violations, the 274 left by round 1
among them, and ``top-eco-16`` was still in round 2 when this record
landed, so ``make budgets`` and flat timing on the top after its ECO have
not been run on this pair.
