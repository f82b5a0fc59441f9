make signoff from a clean checkout
==================================

``make signoff`` rebuilds every level from a clean checkout to GDS, writes
the slice's views from its ECO database, runs ``signoff`` in full at both
levels and then the project's own checks (flat timing, scan shift on the
routed netlists, four-state, utilization and SLVT share). Each step's start
and end go to ``build/signoff_run/stages.txt``.

It was started once (``make-signoff-1``), on a fresh clone of commit
4d9dab5 with ``SIGNOFF_THREADS=4``, beside the session's other runs, and the
session ended before it did. What it had reached:

At 01:56 UTC, 33 minutes in, it was in the slice's detailed route, its first
step (``slice-final``). Stage times so far, 4 threads::

  1_2_yosys 43 s, 1_synth 18 s, 2_1_floorplan 41 s, 2_2 to 2_4 61 s,
  3_3_place_gp 155 s, 3_4_place_resized 79 s, 3_5_place_dp 78 s,
  4_1_cts 147 s, 5_1_grt 467 s, 5_2_route running

The databases it wrote through the clock tree carry the same checksums as
this session's own runs (for example 4_1_cts ``e825cdd140dd0c7319ea``), so the
committed files rebuild them exactly. Its global route differs from this
session's, which ran on 8 threads: routing repeats only at the same thread
count, so ``make signoff`` pins it with ``SIGNOFF_THREADS`` (8 by default, as
this session's routes).

The stage times of the same steps run by hand in this session, on 8 threads,
are in the run records *Slice routed to GDS, and its first whole sign-off
run* (31 minutes to the slice's GDS, 27 minutes for its whole sign-off run)
and *Top routed to GDS, its first whole sign-off run and flat timing* (86
minutes to the top's GDS, 79 minutes for its whole sign-off run, 15 minutes
of flat timing). Run back to back on 8 threads, that is about five hours.

A second session started no ``make signoff``. Its top routes and ECO
attempts, on the same 15 cores, left no five-hour window that would end
before the session, and the top's port-clock step, lockup-latch placement and
ECO changed after ``top-route-2`` and have not run through a whole flow. The
steps now include the top's ECO (``top-eco``) between ``top-final`` and the
sign-off runs, and the top's sign-off reads the ECO variant. Stage times of
this session on 8 threads, for the plan of the next run: the top from
synthesis to detailed route took about 95 minutes (``top-route-2``: clock
tree 5 minutes, global route 39, detailed route 42), a partial top sign-off
without DRC and LVS 26 minutes, and flat timing 14 minutes.

Second run (``make-signoff-2``)
-------------------------------

``make signoff`` now runs its steps in three phases (``flow/signoff_run.sh``,
commit bd2c11f): the slice's flow, ECO and views first; then the top's flow
and ECO on 8 threads with the slice's whole sign-off run beside them on 6
(``SIGNOFF_SIDE_THREADS``); then the top's whole sign-off run with flat
timing and the scan checks beside it, and utilization last. Serially the
steps took about six hours in the hand-built runs; the phases save the
slice's sign-off and flat timing from the critical path.

It was started on a fresh clone of bd2c11f, on a machine that had been
replaced (no build folder, nothing cached), with ``make signoff
SIGNOFF_THREADS=8``, at 11:39 UTC. That was 105 minutes after the session's
start, so it could not reach the top's sign-off before the session had to
land; the steps it ended, from ``build/signoff_run/stages.txt``::

  slice-final        11:39:13 to 12:28:13   49 min   exit 0
  slice-eco          12:28:13 to 12:51:34   23 min   exit 0
  slice-views-final  12:51:34 to 12:53:29    2 min   exit 0
  slice-signoff      12:53:29 to 13:16:36   23 min   exit 0   (beside top-final)
  top-final          12:53:29 to ...                          (running at landing)

Slice stage times in ``slice-final``, 8 threads (the whole sign-off run on 6
threads ran beside none of them)::

  1_2_yosys 1.4 min, floorplan 2.5, 3_3_place_gp 3.6, 3_4_place_resized 1.7,
  3_5_place_dp 1.5, 4_1_cts 3.2, 5_1_grt 8.1, 5_2_route 21.7,
  fill and report 3.2; the ECO's report 2.9

Top stage times in ``top-final`` so far, 8 threads, the first 23 minutes
beside the slice's sign-off on 6::

  1_2_yosys 1.0 min, 1_synth 0.5, floorplan 2.1, 3_3_place_gp 5.0,
  3_4_place_resized 0.9, 3_5_place_dp 1.1, 4_1_cts 5.1,
  5_1_grt started 13:10 (62 minutes in top-route-5)

Verdict of the slice's whole sign-off run from the clean clone
(``build/signoff_run/atu_slice``)::

  SIGNOFF PASS atu_slice: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults
  setup_slack_ns=0.024586 hold_slack_ns=0.006152 cell_area_um2=3999.4
  wire_length_um=2.1342e+05 power_mw=23.674 timed_endpoints=22476

These are the figures of ``signoff-slice-8`` and of ``runs/signoff.csv``
(setup +24.6 ps, hold +6.2 ps, 3,999.43 um² of cells, 213,418 um of wire), so
the committed files rebuild the slice exactly on a new machine at 8 threads;
power reads 23.674 mW against 23.6774 mW recorded, and the record group
passes all 17 items. The slice's ECO database has md5 f12c26b78181a7b9dff8
and its GDS a6f357ca4101e825cef4.

What is open: the top's flow, ECO and sign-off, flat timing, the scan
checks and utilization from this clean clone. From the stage times above and
``top-route-5``/``top-eco-13``, ``make signoff`` needs about 5 hours 20
minutes from its start (slice 75 minutes, top flow 129, top ECO 84, top
sign-off 45); a session that starts it in its first 20 minutes lands it.

Third run (``make-signoff-3``)
------------------------------

``make signoff SIGNOFF_THREADS=8`` was started on a fresh clone of 88bf762,
on a machine with an empty build folder, at 16:04 UTC, and ran to its end
with every step's exit code 0 (``build/signoff_run/stages.txt``)::

  slice-final        16:04:28 to 16:28:26    24 min   exit 0
  slice-eco          16:28:26 to 16:39:37    11 min   exit 0
  slice-views-final  16:39:37 to 16:40:48     1 min   exit 0
  top-final          16:40:48 to 18:22:24   102 min   exit 0
  slice-signoff      16:40:48 to 16:53:49    13 min   exit 0   (beside top-final)
  top-eco            18:22:24 to 19:45:32    83 min   exit 0
  top-signoff        19:45:32 to 20:24:34    39 min   exit 0
  flat-timing        19:45:32 to 19:52:31     7 min   exit 0   (beside top-signoff)
  scan-shift-final   19:45:32 to 19:47:20     2 min   exit 0   (beside top-signoff)
  utilization        20:24:34 to 20:24:37     0 min   exit 0

The whole run took 4 hours 20 minutes. This machine ran the slice's steps
about twice as fast as the one of ``make-signoff-2`` (the slice's detailed
route 10.2 minutes against 21.7), while the top's global route, whose hold
repair runs on one thread, took 53 minutes against 62. Top stage times in
``top-final``, 8 threads, in seconds::

  1_synth 15, floorplan 69, 3_3_place_gp 134, 3_4_place_resized 26,
  3_5_place_dp 41, 4_1_cts 155, 5_1_grt 3,180, 5_2_route 2,036,
  fill 26, 6_report 291

The slice rebuilt exactly once more: its clock tree database carries the
checksum of ``make-signoff-1`` (4_1_cts ``e825cdd140dd0c7319ea``) and its ECO
database the md5 of ``make-signoff-2`` (``f12c26b78181a7b9dff8``). The top's
ECO made the same changes as the hand-built ``top-eco-13`` (round 1 moved 12
of 17 port clock groups, round 3 repeated 28 crossings, left 6 slow ones and
added 9 hold buffers), and every sign-off figure below is the one recorded
from ``signoff-top-14``.

Verdicts:

========================  ==========================================================
step                      result
========================  ==========================================================
slice sign-off (whole)    SIGNOFF PASS atu_slice, 28 passed; setup +24.6 ps, hold
                          +6.2 ps, 3,999.4 um² of cells, IR 0.32%, record 17 of 17
top sign-off (whole)      SIGNOFF PASS ganymede_atu, 29 passed; setup +10.0 ps at SS,
                          hold +6.3 ps at FF, worst slew 0.306 ns at SS (limit
                          0.32), port skew 47.8 ps (limit 62.5), clock slew 52.0 ps
                          at TT, IR VDD 1.37% and VSS 1.19%, DRC on the rules judged
                          and LVS pass, record 18 of 18
flat timing               FLAT-TIMING PASS; func setup +9.2 ps at SS, hold +5.9 ps
                          at FF; shift hold +6.0 ps at FF
scan and four-state       SCAN-SHIFT PASS, slice 4 chains, top 16 chains at ring
                          skews of -4.5 to +4.5 ns; FOUR-STATE PASS
utilization               slice 54.59% and SLVT 9.88%, top 79.75% and SLVT 7.12%;
                          UTIL PASS at both levels
========================  ==========================================================

Not applicable in both sign-off runs: frozen, antenna, rebuilt and faults,
and lock, because the clone lies where no locked limits are at hand. The
lock was compared on the working copy of the same commit (``signoff lock``:
LOCK PASS, no locked file missing or changed). Lines from the top's run::

  PASS  drc          3 of 3 items passed, 2336 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=8479.9 wire_length_um=1.4722e+06 power_mw=220.12
    period_ns=1.25 setup_slack_ns=0.010003 hold_slack_ns=0.006262
    timed_endpoints=48180 exceptions=12 excepted_endpoints=237
  SIGNOFF PASS ganymede_atu: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

On the same clone and databases, after ``make signoff``: ``make handoff``
(run record *Hand-off views of make-signoff-3*), ``make budgets``
(``budgets-3``), ``make bus-plan`` (``bus-plan-3``, whose table names the database's run) and ``make clock-skew
LEVEL=ganymede_atu`` (``clock-skew-top-3``), with the tables written outside
the clone so that the manifest names the commit without local changes.

Release runs on the same databases, in the clean clone after ``make
signoff`` (``signoff run signoff/NAME.toml --release``)::

  atu_slice     -j 6, 16:54 to 17:07 UTC (beside top-final)
    SIGNOFF PASS atu_slice: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
  ganymede_atu  -j 8, 20:25 to 21:09 UTC
    PASS  drc          3 of 3 items passed, 2675 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ganymede_atu: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

Both reports mark the run as a release run with nothing left out, and
``signoff/pending`` holds no row, so nothing was open. The figures are those
of the whole runs above.

Fourth run (``make-signoff-4``)
-------------------------------

``make signoff`` keeps its stage log between calls now: a step that ended
with exit 0 is kept as long as no step before it ran again in the same call,
and each call is marked in the log with its start and commit. A run that a
session's end cuts off therefore goes on with the same command in the same
clone and build folder.

It was started on a fresh clone of b64e313, the first commit whose slice
constraints come from the generated budget file, with ``make signoff`` (8
threads, the slice's sign-off on 6), at 21:25 UTC. The steps that had ended
when this record was written, from ``build/signoff_run/stages.txt``::

  slice-final        21:25 to 22:16   51 min   exit 0
  slice-eco          22:16 to 22:47   31 min   exit 0
  slice-views-final  22:47 to 22:50    2 min   exit 0
  slice-signoff      22:50 to 23:15   26 min   exit 2 (SIGNOFF FAIL)
  top-final          22:50 to 01:57  187 min   exit 0
  top-eco            01:57 to ...                       (running at landing)

The slice's whole sign-off run failed:

::

  FAIL  structure  fail loop: 4 combinational loops ... (scan_out_buffer_1), (scan_out_buffer_2), (scan_out_buffer_3)
                   fail drivers: 4 nets with drivers that can fight ...: scan_out[0] ... scan_out[3]
  FAIL  slack      fail setup/func/SS: -0.031473 ns, u_lookup.l1_way[1]$_DFF_P_/QN to u_lookup.l2_dpage[3]$_DFF_P_/D
                   fail output_hold/func/FF: -0.001829 ns, u_miss_table.miss_line[20]$_DFFE_PP_/QN to miss_line[20]
                   fail hold/shift/SS: -0.023657 ns, fill_data[289] to u_line_buffer.g_slot[0].stored_data[289]$_DFF_P_/D
  FAIL  clocks     fail slew/func/TT: 63.628 ps (at most 60); 7 of 5248 pins over
  FAIL  electrical fail slew/func/SS: 6 pins over; worst _33003_/A2 0.5088 ns
  SIGNOFF FAIL atu_slice (not signed off): 21 passed; failed: equiv, rtl, structure, slack, clocks, electrical, record

The loops and fighting drivers are on the scan outputs: the slice's ECO puts
a buffer at each ``scan_out`` port, and on this rebuild the port nets already
carried the flow's repair buffers for the heavier load of the budget file;
the equivalence and RTL failures name the same loops. The hold figures agree
with ``make budgets`` on the rebuilt slice against release 1.0's top
(``budgets-7``: 25 slacks below zero, ``lookup_ready`` -1.5 ps on the top's
side, ``miss_line`` and ``scan_out[1]`` -1.8 and -6.6 ps on the slice's), which
also shows that the scan outputs' hold parts follow the old chain ends:
``scan_out[1]`` now leaves from ``u_lookup.l2_hdr[71]``. The slice's ECO
repairs hold only on wire-load estimates, before its own extraction.

These need fixing before the next ``make signoff``: the ECO's port buffer
step on nets that already have one, hold repair after the slice ECO's
extraction, one hold budget for the scan ports, and the lookup pipeline's
setup.

Fifth run (``make-signoff-5``)
------------------------------

It was started on a fresh clone of 89f916a, the commit with the three
repairs (the output queue's host report, the host state code and the
``scan_en`` views), with ``make signoff SIGNOFF_THREADS=8
SIGNOFF_SIDE_THREADS=4`` at 22:58 UTC; the top ECO's round 3 change of
fb068eb was pulled into the clone before the top's steps began. The slice
was built against the budget file restated from ``budgets-9``::

  slice-final        22:58 to 23:26   28 min   exit 0
  slice-eco          23:26 to 23:43   16 min   exit 0
  slice-views-final  23:43 to 23:44    1 min   exit 0
  slice-signoff      23:44 to 00:03   19 min   exit 2 (SIGNOFF FAIL)
  top-final          23:44 to 00:31   47 min   exit 2 (GRT-0116)

The steps after ``top-final`` ran on nothing and failed at once.

The slice's sign-off failed on slack, clocks and record::

  fail setup/func/SS: -0.043296 ns, u_order_buffer.replay_select[8]$_SDFF_PN0_/QN to u_lookup.l1_lb_entry[10]$_DFF_P_/D; 6 of 11078 endpoints miss
  fail output_hold/func/FF: -0.012096 ns, u_xlat_queue.out_data[50]$_DFFE_PP_/QN to xlat_hdr[50]; 31 of 160 endpoints miss
  fail port_skew/func/SS/clk: 0.078524 ns (at most 0.0625), u_input_queue.lookup_ready$_SDFF_PN0_/CLK at 0.3696, mean 0.2911
  SIGNOFF FAIL atu_slice (not signed off): 26 passed; failed: slack, clocks, record

The setup path carries four hold cells of the slice's ECO (``HB4xp67``, 87
to 119 ps each) between the order buffer's replay select and the lookup's
line-buffer match, and its capture clock is 64 ps earlier than its launch.
The slice built against the file of ``budgets-6`` on main's slice flow
(``signoff-slice-v3``) passed, so the budget file went back to that one
(17db258). Closing the slice against the ``budgets-9`` figures is left to
the budget work.

The top's first global route ended with 966 overflow, all of it in the
margin north of slice 0 and the spine below it::

  M5    ...   0 /  7 / 261
  M6    ...   6 /  0 / 380
  M7    ...   0 /  7 / 206
  Total       10 / 17 / 966
  [ERROR GRT-0116] Global routing finished with congestion.

Of the 6,436 hold cells that the clock tree stage had inserted, 531 sat on
the crossings from the ``pt_in`` drivers over slice 0 to station 1 (226 in
the north margin at x = 60 to 100 um, 287 in the spine), since that slice
has no rows. Station 1's leaves are 42 to 79 ps after the port registers'
mean at SS (``FLW-7057``: no branch nearer), so every input bit needs hold
delay, which repair put partly before the driver and partly on the crossing.
``top-route-7`` had passed global route with the same flow, so this was a
route at the edge, moved over it by the slice's new views and the RTL
change. The fix (d83c035) makes the crossing nets dont_touch during the
stage's hold repair. ``exp-cts-1`` repeated the clock tree stage and the
global route on this run's placed database with the fix:

============================  ==========  ==========
figure                        before      after
============================  ==========  ==========
hold cells on the crossings   531         18
hold cells before the driver  1,028       1,256
global route overflow         966         0
============================  ==========  ==========

``top-route-8`` is the top's flow on d83c035 against ``slice-repair-1``'s
views (8 threads, 01:13 to 03:09 UTC): no global route overflow and 0
detailed route violations, 1 hour 56 minutes, picture in
``runs/top_route_8.png``. Its ECO was stopped in round 1, in its first
detailed route, to free the cores for the slice trials.

Sixth run (``make-signoff-6``)
------------------------------

A first ``make signoff`` of this session, on a fresh clone of 0cc23e6, was
stopped 19 minutes in, in the slice's clock stage, once the cause of the
slice's port skew was found (``runs/slice-repair.rst``). ``make-signoff-6``
then ran on a fresh clone of a565e60 with the clock stage's fix, in three
calls on one stage log. The first call stopped in the slice ECO
(``RSZ-0074`` in round 3, after a hold miss on ``scan_in[2]`` that round 2
left), and the steps after it ran on nothing. The clone was brought to
3aec0c2, which fixes that ECO step, and called again. The second call was
stopped by hand 8 seconds in, by a command meant for another run, and the
third went on from the same log::

  slice-final        04:06 to 04:33   27 min   exit 0 (a565e60)
  slice-eco          04:47 to 04:59   11 min   exit 0 (3aec0c2)
  slice-views-final  04:59 to 05:00    1 min   exit 0
  slice-signoff      05:00 to 05:11   12 min   exit 2 (SIGNOFF FAIL)
  top-final          05:00 to ...

The slice's sign-off passed port skew (49.3 ps) and failed hold in shift
by 0.9 ps, clock slew at TT on one pin (66.1 ps) and record; the fixes are
in abf8ed4 and ``slice-repair-6`` passed with them on this run's placement
(``runs/slice-repair.rst``). The top's flow and ECO in this run are built
against this run's slice, without abf8ed4::

  top-final          05:00 to 06:41  101 min   exit 0
  top-eco            06:41 to 08:30  109 min   exit 0
  scan-shift-final   08:30             0 min   exit 2 (four-state did not compile)
  flat-timing        08:30 to 08:38    8 min   exit 2 (func SS setup -11.2 ps)
  top-signoff        08:30 to ...

The top's global route ended with no overflow and its detailed route with
0 violations (32 minutes). In the ECO, round 3's route stopped on a pin
with no access point (``FLW-7157`` on ``u_walker.response_data[294]/SE``,
net ``scan_en_tree_band0_6_leaf``) and was routed again from the guides, as
``flow/lib/eco_rounds.sh`` provides. Round 3 left 10 pass-through crossings
over the limit without a row within 30 um of their midpoint (up to 0.454 ns
at ``u_pt_station_1.out_data[410]/D``), and every round read the slice
clock pins at 118 to 232 ps of slew (``u_slice_4/clk`` the worst), which it
leaves to the tree.

The four-state check did not run: Icarus refused a bit select of a
variable-indexed element of the packed ``state_code`` array in
``atu_config.sv``, which the host state repair had added (19 elaboration
errors). Verilator, Yosys and sign-off's own simulators had taken it. The
logic now goes through two functions of the whole code (5282e50); ``make
four-state`` passes on it and ``make four-state-fault`` still fails. The
scan shift simulation, run by hand afterwards on this run's routed
netlists (``make scan-shift SCAN_STAGE=6_final``), passed all 16 chains at
``ring_clk`` offsets of -4.5, -0.3, 0, +0.3 and +4.5 ns.

The top's sign-off (``signoff-top-m6``, 08:30 to 09:25, DRC 42 minutes)
ended in SIGNOFF FAIL on slack, clocks, electrical, levels (the slice's
report says FAIL) and record; DRC, LVS, IR drop, mutants, gate-level
simulation and equivalence passed::

  fail slew/func/SS: 6 pins over; worst port_clock_buffer_44/A 0.9766 ns (at most 0.32), port_clock_buffer_4/A 0.6616 ns (at most 0.32)
  fail setup/func/SS: -0.008601 ns (at least 0), walk_rsp_data[504] to u_walker.response_data[504]$_DFF_P_/D; 6 of 23245 endpoints miss, by 0.02913 ns in all
  fail port_skew/func/SS/clk: 0.1304 ns (at most 0.0625), u_walker.response_id[1]$_DFF_P_/CLK at 0.7101, mean 0.8405; 4 of 2496 port registers over
  fail slew/func/TT: 91.432 ps (at most 60), u_ingress.g_skid[0].skid_stored[37]$_DFF_P_/CLK; 12 of 8748 pins over
  fail cell_area_um2: 8740.5, recorded as 8479.9 (within 170)
  fail excepted_endpoints: 285, recorded as 237 (within 0.02)
  SIGNOFF FAIL ganymede_atu (not signed off): 25 passed; failed: slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The record's excepted endpoints grew from 237 to 285; which exception
covers the 48 more was not looked at.

The two ``scan_en`` views of ``make handoff`` were written by hand from
this run's routed databases, with the two ``handoff_sdc.tcl`` commands of
``make -n handoff`` (40 seconds), and the hand-off's check passed on both::

  HANDOFF-SDC PASS: .../atu_slice/atu_slice_scan_en.sdc carries the scan_en timing (2 commands)
  HANDOFF-SDC PASS: .../ganymede_atu/ganymede_atu_scan_en.sdc carries the scan_en timing (3 commands)

The rest of ``make handoff`` did not run.

Flat timing failed on the same kind of path (func SS setup -11.2 ps). The
worst slews are at the inputs of the port clock buffers that the clock
stage adds when it re-clocks port register groups (``FLW-7056``, in
``flow/lib/port_clocks.tcl``). The walker's response registers arrive
130 ps before the port registers' mean at SS; their cause was not traced.
These are the top's open items for the next run; none of them was
worked on in this session.

Seventh run (``make-signoff-7``)
--------------------------------

``make-signoff-7`` runs on a fresh clone of a128964, with the defaults
(``SIGNOFF_THREADS=8``, ``SIGNOFF_SIDE_THREADS=6``), from 06:53 UTC. CI
(``.ci/run`` with an empty HOME) passed on another clone of the same commit
in 13 minutes 36 seconds (``ci13``). The slice's steps::

  slice-final        06:53 to 07:22   29 min   exit 0
  slice-eco          07:22 to 07:35   13 min   exit 0
  slice-views-final  07:35 to 07:36    1 min   exit 0
  slice-signoff      07:36 to 07:48   12 min   exit 0 (SIGNOFF PASS)
  top-final          07:36 to ...

The slice's ECO matched ``slice-repair-6`` step for step (the same
``HB2xp67`` at -14.1 ps on ``scan_in[2]``, 6.0 ps of hold in round 3), and
its sign-off figures match that run's to the fourth digit::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  setup +6.2 ps (SS), hold +5.1 ps, port skew 40.5 ps (SS), clock slew
  49.0 ps (TT), wire length 230,014 um, IR drop 0.35%, 24,300 placed cells

This is the first ``make signoff`` run since release 1.0 whose slice passes
sign-off, and it carries the three repairs. Its top was stopped at 08:42,
in the detailed route, once ``make-signoff-6`` had shown that the
four-state check did not compile on the top's RTL; the fix (5282e50)
changes the top's RTL and not the slice's.

``make-signoff-8`` was started on a fresh clone of 5282e50 at 08:54 UTC,
with the defaults. CI passed on another clone of 5282e50 in 12 minutes 48
seconds (``ci14``). Its ``slice-final`` step ended at 09:20 with exit 0, and
the end of the session stopped it in ``slice-eco``. The next session began
on a new checkout without that clone, so it was not resumed; the top was
rebuilt by hand against ``make-signoff-7``'s slice instead (run record *Top
rebuilt with the repairs*).

Ninth run (``make-signoff-9``)
------------------------------

``make-signoff-9`` ran on a fresh clone with ``SIGNOFF_THREADS=8`` and
``SIGNOFF_SIDE_THREADS=4``. Its first call started at a5ada9b at 16:10 UTC
and was stopped 24 minutes later, in the slice's final report, once the clock
taps had been judged at the clock stage; the second call, at 577706d (the
clock taps), kept the slice's routed database and ran every later step::

  slice-final        16:10 to 16:35   25 min   exit 0 (two calls)
  slice-eco          16:35 to 16:47   13 min   exit 0
  slice-views-final  16:47 to 16:48    1 min   exit 0
  slice-signoff      16:48 to 17:07   19 min   exit 0 (SIGNOFF PASS)
  top-final          16:48 to 18:25   97 min   exit 0
  top-eco            18:25 to 19:46   81 min   exit 0
  top-eco-fix        19:46 to 20:12   27 min   exit 0
  scan-shift-final   20:12 to 20:14    2 min   exit 0 (four-state and scan shift PASS)
  flat-timing        20:12 to 20:19    7 min   exit 2 (hold -2.5 ps at FF)
  top-signoff        20:12 to 20:50   38 min   exit 2 (SIGNOFF FAIL: slack, record)
  utilization        20:50 to 20:50    0 min   exit 0 (UTIL PASS at both levels)

The slice's sign-off matched ``make-signoff-7`` to the fourth digit (setup
+6.2 ps, hold +5.1 ps, record 17 of 17). The top's clock stage and global
route repeated ``top-cts-tap-1`` and ``top-grt-tap-1`` exactly (14 port
clock groups over 40 ps, overflow 0, setup -36.7 ps on one endpoint, 792
hold buffers), and detailed routing ended with no violation in 35 minutes.

The ECO's rounds::

  round 1  10 of 10 port clock groups moved (the station 1 leaves, 40 to 46 ps early); 114 hold cells; one DRT-1231 retry, then 0 violations
  round 2  1 of 1 group moved; 2,359 hold cells; 0 violations
  round 3  37 crossings repeated, 1 left (0.304 ns); 9 hold cells; 0 violations
  round 4  on sign-off's extraction: setup +17.1 ps at the start; 4 of 4 groups over 45 ps moved; 1 crossing repeated; 8 clock pins moved for slew; 2 hold cells; 0 violations

Sign-off of the top read::

  FAIL  slack        28 of 30 items passed
        fail hold/func/FF: -0.002518 ns (at least 0), u_ingress.g_check[0].page[30]$_DFFE_PP_/QN to u_ingress.g_check[0].page[33]$_DFFE_PP_/SI; 3 of 23192 endpoints miss, by 0.004824 ns in all
        fail hold/shift/FF: (the same path)
  PASS  clocks       16 of 16 items passed
  FAIL  record       17 of 18 items passed
        fail excepted_endpoints: 285, recorded as 237 (within 0.02)
  SIGNOFF FAIL ganymede_atu (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

  setup +17.5 ps (SS, scan_in[1] into u_slice_0/scan_in[2]); port skew 50.3 ps
  at SS, 37.7 at TT, 30.0 at FF; clock slew 46.1 ps at TT; worst slew 0.304 ns
  (the crossing of pt_in_data[294]); IR drop 1.29% (VDD) and 1.20% (VSS);
  cell area 8,628.3 um2; DRC (258 rules), LVS, crossings and mutants pass

Every check that failed in ``top-repair-1`` now passes: crossings, port
skew at all three corners, setup and slew. What is left is hold at FF on
three endpoints, by 2.5 ps at most: the scan hop from
``u_ingress.g_check[0].page[30]`` into ``page[33]`` and the ``pt_in_data``
bits 371 and 467 into station 1. Flat timing failed on the same scan hop
with the same figure (func and shift, FF), and held everywhere else, with
18.0 ps of hold on the slice crossings at FF. The scripts beside them
passed::

  FOUR-STATE PASS: every control output known in 590 core and 70 ring cycles
  SCAN-SHIFT PASS: 4 chains, 2688 shifts, 5504 output bits checked
  SCAN-SHIFT PASS: 16 chains, 6768 shifts, 57558 output bits checked, ring_clk skew -4.500 ns
  (and at -0.3, 0, +0.3 and +4.5 ns)
  slice utilization 54.64%, SLVT 10.57%; top SLVT 6.87%; UTIL PASS at both levels

This is the first ``make signoff`` run to run the four-state check on the
repairs' RTL.

The record's one miss was traced this time. Sign-off's list of the paths
between ``clk`` and ``ring_clk`` (its timing audit, func at SS) holds 93
endpoints, the same 93 in shift: 48 first stages of the host state
synchronizers (16 hosts, three bits each), 41 ring write registers in the
core (``write_data``, ``write_host``, ``write_field``), the request and
acknowledge synchronizers and two scan hops. With the two reset
synchronizers' first stages that is 95, and 285 is 3 x 95. With two bits a
host the same count gives 3 x 79 = 237, the recorded figure, so the 48 more
excepted endpoints are the third bit's 16 synchronizer first stages, and
the 12 exceptions themselves are unchanged. The list of release 1.0 was not
read, and which three counts the figure adds up was not looked into.

Second pass of round 4 (``fix-round-3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 4 judges hold on sign-off's extraction of round 3's database, and
its own edits are then routed again, so what it repairs to 6 ps can end
below zero. ``fix-round-3`` ran round 4 once more, by hand with
577706d's scripts on 6 threads (variant ``fix2``), on the final database
of ``make-signoff-9`` and the parasitics of its sign-off run. It moved 3
port clock groups and 26 clock pins for slew (all in station 1, whose
new leaf nets from the first pass read 57 ps of slew), added 7 hold cells
and routed with no violation, in 33 minutes with its final report and
GDS. Sign-off's whole run on it
(``signoff-fix3``, with ``--record``) read::

  FAIL  slack        28 of 30 items passed
        fail hold/func/FF: -0.000341 ns (at least 0), pt_in_data[237] to u_pt_station_1.out_data[237]$_DFF_P_/D; 1 of 23192 endpoints miss, by 0.000341 ns in all
        fail hold/shift/FF: (the same path)
  FAIL  levels       0 of 1 items passed
        fail atu_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL ganymede_atu (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

  setup +17.3 ps; cell area 8,629.4 um2; DRC, LVS, clocks, electrical and
  the rest pass

The levels check failed because this run's folder was not the one beside
the slice's own sign-off run, which it looks for; the slice's run of
``make-signoff-9`` passed on the same GDS. The figures that ``--record``
wrote were not kept.

The three misses of the first pass were mended, and a new one appeared on
``pt_in_data[237]``, whose station 1 clock pin the pass had moved for
slew. Its hold repair had judged that pin on an estimated wire. The second
pass of ``make top-eco-fix`` therefore moves no clock (f205d1e): it repairs
slew, setup and hold only, on sign-off's extraction of the first pass's
result, where every clock wire is the router's. Run on ``fix-round-3``'s
database and parasitics, that round step (``fix-round-4``) moved no clock
and added 8 hold cells, and its route ended with no violation. Sign-off's
slack check alone on the result (``signoff-fix4``, ``--only
parasitics,slack``, with the final report's copy of the database) passed
30 of 30 items: setup +17.3 ps, hold +4.7 ps. The whole sign-off run did
not run on it, and the two-pass ``make top-eco-fix`` has not run inside a
``make signoff``.

The pictures of the routed slice and top in ``runs/`` are now
``make-signoff-9``'s (``make pictures-final``).
