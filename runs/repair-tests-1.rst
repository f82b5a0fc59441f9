Tests of the three repairs: output queue hosts, host state code, scan_en view
=============================================================================

Each repair came with a test that was run on the RTL of 109bdb0, before the
repair, and on the repaired RTL of 745da79. The runs used Verilator 5.046
with the bench's own build (`make bench`), in a build folder outside the
repository.

Output queue hosts
------------------

The loop that reports the hosts waiting in a slice output queue compared
``3'(2'(i - int'(read_pointer)))`` with ``count``. The size casts keep the
signedness of ``int``, so the two-bit distance was sign-extended, and the
entries two and three places behind the head read 6 and 7, never below
``count``. The module serves the xlat and the error queue, so a host whose
only result sat there read disabled while it drained.

``test=drain`` puts one host's hit (or error) behind 8 or 9 hits (6 or 7
errors) of another host in one slice, with every channel (or ``cpl_ready``)
held low. The egress holds six translations for one channel and the error
merge four completions, so the second host's result waits two or three
places behind the slice's queue head. The host is disabled and must read
draining three times while ready is low, then disabled once ready returns,
with every beat delivered.

==============  =======================================================
RTL             result
==============  =======================================================
109bdb0         BENCH FAIL, 12 checks (all four rounds)
745da79         BENCH PASS, 0.37 s
==============  =======================================================

First failing line before the repair::

  BENCH FAIL cycle 2360: drain: host 1 reads as disabled while its translation waits behind 8 of host 0

The existing held-completion test had put a completion in each of the four
queue entries, but always at the queue head, which is why it passed.

Host state code
---------------

``tests/state_crossing`` forces the first stage of bit 0 of every host's
state synchronizer in the ring node to the value it held one ``ring_clk``
edge earlier, as a slow wire or a late-resolving first stage would. Three
hosts are enabled and 12 core resets (``rst_n`` alone) are applied, stepped
over every ring-cycle offset of a status frame at two core phases, while
status reads run back to back. Only 3 or 0 is accepted, a host may not read
3 after reading 0, and each must end at 0.

==============  =======================================================
RTL             result
==============  =======================================================
109bdb0         BENCH FAIL, 2 checks (resets 2 and 7)
745da79         BENCH PASS, 1.5 s
==============  =======================================================

First failing line before the repair::

  BENCH FAIL cycle 7280: reset 2: host 1 reads as sweeping around a core reset, expected enabled or disabled

With the glitch exactly one ring cycle long, the old RTL is caught at one
reset offset in each group of six. The bench reaches inside the design, so
it is run by ``make bench`` and ``make ci`` and not by sign-off's bench.

Whole bench on 745da79: every run of ``make bench`` passes, 11.2 s.

Hand-off scan_en view
---------------------

``make handoff-sdc-check-fault`` runs the hand-off view check on
``tests/cases/handoff_scan_en_held.sdc``, a view that holds ``scan_en`` at 0
as the functional view does. The check fails, as it must::

  HANDOFF-SDC FAIL: .../handoff_scan_en_held.sdc lacks: set_multicycle_path -setup -from [get_ports {scan_en}] 8
  HANDOFF-SDC FAIL: .../handoff_scan_en_held.sdc holds scan_en constant: set_case_analysis 0 [get_ports {scan_en}]
  handoff-sdc-check-fault: the view without scan_en timing is detected

The same check passed on a view written by OpenSTA's ``write_sdc`` from the
top's ``scan_en`` exceptions on a two-flop netlist. It has not yet run on
the hand-off of a routed database.
