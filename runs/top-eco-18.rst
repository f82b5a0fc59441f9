Top after its ECO against the signed-off slice (top-eco-18, budgets-9)
=====================================================================

This record follows ``slice-closure-1``. It rebuilds the top on main against
the views of the slice that passes sign-off (build D, ``signoff-slice-v3``),
runs its ECO in sessions of its own per round, and reads the port budgets,
flat timing and the reopened database (R42) on the result. Every run here
used the working build folder of one machine at 8 threads unless said
otherwise.

Runs
----

``top-route-7``
  ``make signoff-top-final`` on 7afeac4, against build D's views: synthesis to
  ``6_final`` in 1 hour 52 minutes. Global route took 58 minutes, 34 of them
  in ``repair_design`` (1,706 slew misses at a 35% margin, 2,399 buffers).
  Detailed route ended with 0 violations in 40 minutes.

``top-eco-17``
  A trial of the ECO on a copy of ``top-route-6`` (6 threads), with the same
  edits as ``top-eco-16``. Discarded; see below.

``top-eco-18``
  ``make signoff-top-eco`` on ``top-route-7``, with the ECO of the commit that
  lands this record: 2 hours 8 minutes to GDS. Every round's incremental
  route ended with 0 violations, so no round was routed from its guides.

  ========  ===============================================  ==============
  round     edits                                            nets routed
  ========  ===============================================  ==============
  1         11 of 12 port clock groups moved, 221 slew       709
            buffers, 70 hold buffers, hold cells moved off
            the ready paths
  2         2 clock groups moved, 38 slew buffers, 2,379     2,464
            hold buffers at 14 ps margin
  3         47 crossings repeated, 13 left with no row near  50
  ========  ===============================================  ==============

``flat-timing-18``
  ``make flat-timing`` on ``top-eco-18`` with build D: FLAT-TIMING PASS.
  Func SS setup +11.7 ps (egress skid to a channel port register), func FF
  hold +3.6 ps (``walk_rsp_data[3]`` into the walker's response register),
  shift hold +7.3 ps at FF. The tightest crossing at setup is
  ``u_slice_4/fill_data[474]`` (+30.7 ps).

``budgets-9``
  ``make budgets`` on the same pair: BUDGETS FAIL, 283 slacks below zero,
  every one on the top's side; every slice-side slack is at or above zero
  and every worst sum of the two sides is above zero
  (``runs/budgets-9-groups.csv``, ``runs/budgets-9-pins.csv``).

The ECO's routes
----------------

``top-eco-16`` stopped in round 1 with DRT-1231 (a pin without an access
point) at the start of the router's third iteration, and the same session's
second route stayed at 274 violations for 60 iterations. The trial
``top-eco-17`` repeated the edits and routed each round in a session of its
own, from the round's written database:

* The first route read 22,219 violations after its first iteration and 678
  after its second, then stopped with DRT-1231 on
  ``g_column[0].u_column_merge.g_receive[0].u_fifo.entry_1[84]/D``, as in
  ``top-eco-16``. That net (``net36364``) was not touched by the edits; its
  driver is a hold buffer of the flow, and the flop stands 0.54 um from one
  of round 1's new slew buffers. Taking the wires of every cell within
  0.5 um of a changed cell out as well (3,427 more nets) did not reach this
  flop.
* A second route with ``net36364`` taken out passed that pin and stopped at
  the same point on another untouched flop pin
  (``u_egress_xbar.g_channel[2].u_port.hold_data[69]/D``).
* A route of the whole round from its guides, every signal wire taken out,
  read 19,159 violations after its first iteration and 0 after its sixth, in
  40 minutes at 6 threads.

The ECO now routes each round in a session of its own, and where the
incremental route stops or leaves violations it routes the round again from
its guides (``flow/lib/eco_rounds.sh``, ``flow/lib/eco_route.tcl``). The
extraction that the next round reads also runs in a session of its own
(``flow/lib/eco_extract.tcl``). The neighbour rule was dropped, since it did
not prevent the stop. ``top-eco-17``'s routed database was lost, because its
route script was edited while the run read it; the trial was not continued.
On ``top-route-7``, whose flow and ECO read the same slice views, the ECO's
edits were smaller (709 nets in round 1, against 716 plus 312 hold buffers
in ``top-eco-16``) and every incremental route ended clean, so the fallback
has not yet run inside ``make``.

R42: reopening the database
---------------------------

``make top-reopen-check`` opens a routed top database in a new session,
takes one two-pin net's wires out and routes it again; it fails on any
router error or violation. ``make top-reopen-check-fault`` does the same
after ``extract_parasitics`` in that session.

======================  ====================  ===============================
run                     database              result
======================  ====================  ===============================
``reopen-base-1``       ``top-route-7``       REOPEN PASS, 0 violations
``reopen-fault-1``      ``top-route-7``       2,650,327 violations after the
                                              first iteration, then a
                                              segmentation fault (the fault
                                              target passes)
``reopen-eco-1``        ``top-eco-18``        REOPEN PASS, 0 violations
======================  ====================  ===============================

The fault reproduces R42 (2.8 million violations and a crash on the ECO's
written database of release 1.0): extraction in a session rewrites the
routed wires without the router's patches, and a later route in that
session reads every net as broken. The ECO no longer extracts in a session
that routes. On ``top-eco-18``'s own database the check passes too
(``reopen-eco-1``: 4 violations after the router's first iteration, 0 at
its end).

Restating the budgets once more
-------------------------------

``budgets-9`` is the top after its ECO. Against it, the top's side misses
at setup on ``fill_control`` (-141.4 ps, ``u_slice_4/fill_err``),
``rst_n`` (-133.2 ps), ``fill_data`` (-107.7 ps), ``scan_in`` (-72.8 ps),
``lookup0_hdr`` (-44.0 ps) and ``lookup0_valid`` (-5.6 ps), and at hold on
the outputs ``xlat`` (-25.0 ps), ``error`` (-20.5 ps), ``miss`` (-14.7 ps)
and ``sweep_status`` (-7.7 ps). ``lookup_ready``, which missed by 114.7 ps
before the ECO on ``top-route-6`` and by 50.0 ps on ``top-route-7``
(``budgets-9pre``, not committed), now keeps 24.8 ps: the ECO moved the two
hold cells (109 and 116 ps) that the flow had put behind the ingress's
header mux, where the ready path from ``u_slice_7`` ran, onto the port
branch that needed them. On ``top-route-6`` that path spent 249 ps in four
repeaters from ``u_slice_7`` to the ingress, 226 ps in the departure logic
and 225 ps in the two hold cells.

``make budget-file`` now reads ``runs/budgets-9-pins.csv``: 47 budgets in
20 groups, 43 changed, with the top's loads and edges from the same run.
The slice of build D was closed against the file of ``budgets-6`` and is not
rebuilt against this one yet; the next ``make signoff`` does so.

Sign-off of the top after its ECO
---------------------------------

``signoff-top-18`` is sign-off's whole run on ``top-eco-18`` with build D
(``-j 6``, started with ``--record``). At landing it had not ended: DRC and
a few other groups were still running, and the session's end stops it, so
nothing was recorded. Of the groups that had ended, slack passed (30 of 30
items) and so did equivalence, LVS, IR, routing, structure, crossings,
mutants and the rest, but two failed:

* electrical: slew at SS on 4 pins, worst ``place25658/A`` 0.3457 ns and
  ``hold38210/Y`` 0.3441 ns against 0.32 ns, in both modes;
* clocks: clock slew at TT 127.92 ps on
  ``u_fill_station.out_entry[2]$_DFF_P_/CLK`` (limit 60 ps), 3 of 8,668
  pins over, in both modes.

Neither has been traced yet. The first is a data net that the ECO's own
extraction read under its 20% margin; the second is a clock pin that the
ECO's clock-sink moves leave beyond the 55 ps at which they act.
