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
