Channel ECO on the bench (eco-bench-1)
======================================

Release 1.2 sends a translation to the channel given by device page bits
[1:0] XOR bits [9:8]. The frozen RTL, model and testbench stay as they are,
and ``make eco-sources`` copies them to ``build/eco/src`` and applies the
three patches in ``eco/``. The RTL patch adds a 2-bit fold of each column
head in front of the egress crossbar's select compare, eight XOR gates in
the RTL (what the routed top takes is in *Channel ECO, logic edits on the
synthesized top*). Nothing else in the RTL computes the channel, so the
slices are untouched. The model's ``channel_of`` takes the same fold.

The workload already chose its pages by ``channel_of``, so it follows the new
mapping by itself and its hits stay spread over the four channels. The
bench patch only makes the four pages of each slice and channel differ in
device page bits [9:8], so that three in four of the workload's translations
leave on a channel other than the one given by bits [1:0] alone. The other
runs take their device pages from the table hash, where bits [9:8] are
random.

All three runs below were made on 49f2cfa with ``BENCH_JOBS=3``. The base
bench was run again after the ECO files were added, and it still passes.
The patched bench gives the same figures as the base bench::

    FIGURE hit_translations_per_kcycle 2000
    FIGURE hit_latency_cycles 8
    FIGURE passthrough_latency_cycles 2
    RUN workload: 7965 cycles, 6320 requests, 6320 translations, 0 completions, 128 walks

On the frozen RTL, the patched bench fails every run on channel mismatches
and stops at its limit of 20 failed checks. The first mismatch of the
workload run is::

    BENCH FAIL cycle 3779: translation of host 0 page 0x95 write tag 0x22a (port 1,
    accepted in cycle 3721) left on channel 2, expected 0

In every run all 20 failed checks are channel mismatches, out of 20 to 31
translations checked before the stop. ``make eco-bench-old`` passes only on
that outcome, and it fails when the bench cannot build or a run leaves no
log.

==========================  ======  =================  ===============  ===========
run                         RTL     verdict            per 1000 cycles  hit latency
==========================  ======  =================  ===============  ===========
``make bench``              frozen  10 of 10 pass      2000             8 cycles
``make eco-bench``          ECO     10 of 10 pass      2000             8 cycles
``make eco-bench-old``      frozen  10 of 10 caught    not reached      not reached
==========================  ======  =================  ===============  ===========

The old-mapping workload stops at cycle 3876, during its warm-up, so it
prints no figures. The sign-off bench, gate-level runs and mutants on
``designs/ganymede_atu_channel_eco.json`` were not run, because the ECO has
no sign-off configuration yet. The GANYMEDE-ATU interface (Top ports) still
gives the channel as bits [1:0].
