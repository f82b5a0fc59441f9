Protocol and pipeline models
============================

We check the slice protocol with two small Murphi models before the slice RTL
is final. The message model (``model/murphi/atu_messages.m``) follows the
messages between the slices, the walker, the DRAM controller and the
configuration, and treats any message that arrives in a state that does not
expect it as an error. The pipeline model (``model/murphi/atu_pipeline.m``)
runs one slice cycle by cycle with all its tables, and with the stalls and
bypasses of *Slice pipeline* and nothing else. Both are checked by ``rumur``
(Debian package ``rumur`` 2025.02.02), and ``make model`` runs them outside
CI.

Both models work at the smallest sizes at which requests meet on one line,
one miss entry, one line-buffer slot or one output queue. Data is abstract.
Every copy of a table line or entry carries the host and line (and page) that
it was read from, and the message model also carries a flag that is set when
the host's table is rewritten, so a wrong line or an old table shows up as
wrong data at the point of use. Idle fields are undefined to keep the state
count down.

Message model
-------------

Requests are tokens that pass the ingress enable check, travel to their slice
and then hit, park on a miss entry or allocate one. A slice's input queue and
pipeline are one step here, because order is the pipeline model's job. Miss
entries send their walk request to the walker against the single miss credit.
The walker takes it into a line register, issues the DRAM read with the id
{slice, entry}, and sends the line to the slice when it holds a fill credit.
The slice writes the line into an unpinned line-buffer slot, pins it, writes
the requested entry into its cache and replays the parked requests. The last
replay frees the entry, unpins the slot and returns the fill credit.

The configuration side has the four host states, the drain check, the sweeps
(the 256-row init sweep after a core reset and the host sweep, each ending
with a ``sweep_done`` pulse), and the four-phase handshake between the ring
node and the core with its synchronizer on the core side. A core reset alone
and a ring reset alone can happen at any step, as often as the checker likes.

==================================  ==========================================
property                            how it is checked
==================================  ==========================================
no unexpected message               an assertion in every receiving step (fill
                                    for an entry that is not waiting, fill
                                    with every slot pinned, a credit returned
                                    twice, ``sweep_valid`` to a busy slice,
                                    ``sweep_done`` with no sweep running)
disabled only when drained          when a host leaves draining, none of its
                                    requests (in the ingress past the enable
                                    check, on the way to a slice or in a
                                    slice), miss entries, walks or DRAM reads
                                    remain
no old table after a sweep          every use of a cached entry, a line-buffer
                                    slot or a replayed line checks its host,
                                    line and old flag
configuration write at most once,   the core asserts, when it applies a write,
never in part                       that this write was not applied before and
                                    that the ring still holds its data
no deadlock                         from every state, once resets stop, a
                                    state is reachable in which every request
                                    has left, every miss entry is free, every
                                    credit is home, no host is draining or
                                    sweeping and the handshake is idle
==================================  ==========================================

The last row is a ``liveness`` property. A ghost flag turns resets off for
good, and the property asks for it to be off, so that a reset that throws the
work away cannot satisfy it.

=====================  ===================================================
size                   value
=====================  ===================================================
hosts                  2
lines per host         2, one page each
slices                 2, line L of host H in slice (H + L) mod 2
miss entries           2 per slice
line-buffer slots      1 per slice, so a second fill waits for its credit
walker line registers  1, shared by both slices
DRAM reads held        2
requests in flight     2
=====================  ===================================================

Pipeline model
--------------

One clock rule moves the whole slice by one edge. Its parameters are what the
outside does in that cycle: a lookup or none, a credit from each receiver, and
a fill of a taken miss entry, good or an error line. The state holds the input
queue, ``lookup_ready`` and the ingress's registered copy of it, L1 with its
registered matches and selected line-buffer entry, the L2 result, the record
of the table changes made at the last edge (for the bypasses), the ordering
buffer in arrival order, the miss table with its parked-page masks, parked
counts and allocation order, the line-buffer slots with pins and their age
order, the fill register, the queued SRAM jobs of fills, one SRAM way, and
both output queues with their credits.

Each request carries its position, the number of older requests to its page
still in the slice. When a request leaves L1 with a result, its position must
be 0, its data must come from its own line and page (or its line must be an
error line, for TABLE), and every younger request to its page moves up by
one. A request that leaves twice drives a position below zero.

Deadlock is checked with a drain mode. At any state the ingress can stop
sending, and from then on until the slice is idle the receivers return every
credit at once and the walker sends every fill as soon as it may. The checker runs with stuttering
deadlock detection, so a draining slice that stops in a state other than
idle is an error. A livelock, a loop of states that are not idle, would not be
caught.

================================  ============================================
property                          how it is checked
================================  ============================================
leaves once, with its own data    data check and position at the decision
page order                        position 0 at the decision
replay never lost                 invariant: every parked request has a live
                                  miss entry, and each entry's parked count
                                  equals its requests in the ordering buffer
                                  and in L1
one miss entry per line           invariant
no overflow                       assertions on the input queue, ordering
                                  buffer, miss table, both output queues and
                                  the fill's slot
fill credits                      invariant: credits held by the walker, in
                                  the fill register and pinned slots add up
                                  to the slots
no deadlock                       drain mode, as above
================================  ============================================

=========================  ==================================================
size                       value
=========================  ==================================================
hosts                      1
lines                      2 of 2 pages
SRAM                       1 bank, 1 set, 1 way
lookup ports               1, with an input queue of 2 and a reserve of 2
ordering buffer            2
miss entries               2, miss credit 1
line-buffer slots          2, fill credits 2
output queues              2 each, 1 credit each
requests in the slice      4
=========================  ==================================================

Results
-------

``make model`` builds every verifier with ``gcc -O2 -mcx16 -pthread`` into
``build/model`` and runs each with 4 threads and a limit of 300 s. It fails
if a model fails or runs too long, and also if one of the three copies below,
each with one rule taken out, stops failing. The figures are from the last
run on the project machine, shared with other jobs. The message model took
116 s in an earlier run.

===============================  ===========  =====  =============================
run                              states       time   result
===============================  ===========  =====  =============================
message model                    4,828,804    140 s  no error
pipeline model                   6,439,528     85 s  no error
message, DRAM keeps reads          516,526      4 s  fails, as expected
message, overlapping sweeps            613      0 s  fails, as expected
pipeline, room without L2           15,928      1 s  fails, as expected
===============================  ===========  =====  =============================

Building the five verifiers took about three minutes in series, and ``make
-j4 model`` builds them side by side. With several threads the checker may
report a different first trace for a failing copy, so the state counts of
those runs vary from run to run.

Faults found
------------

Host sweeps can overlap
~~~~~~~~~~~~~~~~~~~~~~~

*GANYMEDE-ATU interface*, section Host states, starts a host's sweep when the
enable write arrives, and a host becomes enabled when all slices report done.
It does not say what happens when a second sweep starts before the first ends,
and ``sweep_done`` carries no host. The model finds two cases:

1. A core reset, then a control write that enables host 0 and reaches the core
   during the 256-cycle init sweep. The slices get ``sweep_valid`` while they
   are still in the init sweep, and the init sweep's ``sweep_done`` pulses
   look like the end of host 0's sweep.
2. Enables of host 0 and then host 1, two writes apart. A write frame takes
   18 ring cycles with the two idle frames (144 core cycles), and a sweep
   about 520 cycles, so the slices get host 1's ``sweep_valid`` in the middle
   of host 0's sweep.

We propose this rule, and the model follows it (``ONE_SWEEP``): the top runs
one host sweep at a time and starts none until every slice has reported the
end of its init sweep. A host enabled meanwhile stays sweeping, and its
requests are refused with DISABLED, until its own sweep has run. So after a
core reset the first ``sweep_done`` of each slice ends the init sweep, and
every later one belongs to the one host sweep that is running.

Output room does not count L2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Slice pipeline*, section Stalls, lets L0 take a request when both output
queues have a free entry beyond what the request in L1 may take. The result
in L2 enters its queue one edge later and is not counted, so a queue whose
credits have run out receives one result more than it has room for. With the
queue depth of 4 and 2 credits, and ``xlat_ready`` held low:

=====  =====  =====  =====  =====================================
cycle  queue  L1     L2     L0
=====  =====  =====  =====  =====================================
0      0      empty  empty  takes X1
1      0      X1     empty  takes X2
2      0      X2     X1     takes X3, X1 leaves on a credit
3      0      X3     X2     takes X4, X2 leaves on the last credit
4      0      X4     X3     takes X5
5      1      X5     X4     takes X6
6      2      X6     X5     takes X7
7      3      X7     X6     stalls
8      4      empty  X7     X7 has no queue entry
=====  =====  =====  =====  =====================================

X1 to X7 are hits. Replays follow the same rule and overflow the same way. We
propose that a new request enters L0 only when the ordering buffer and the
miss table each have a free entry beyond what the request in L1 may take, and
both output queues a free entry beyond what the requests in L1 and L2 may
take, and that a replay enters L0 only with the same output room. The model
follows this (``ROOM_COUNTS_L2``). Hits still flow one a cycle while credits
return.

Stale lines after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*GANYMEDE-ATU interface*, section Resets, has the DRAM controller cancel its
outstanding reads when ``rst_n`` is asserted. Without that rule
(``DRAM_CANCELS`` false) the model fails in two ways. First, a host whose
walk was outstanding at the reset can be re-enabled and disabled while the
read of its old table is still in the DRAM controller. Second, in a copy
that also leaves out that drain check, the old line comes back as the answer
to a new walk:

1. Host 0 is enabled, a request to its line 0 misses in slice 0, takes miss
   entry 0 and the walk with id {0, 0} is issued.
2. ``rst_n`` is asserted and released. The DRAM controller keeps the read.
3. Host 0 gets a new table and is enabled. Its sweep runs.
4. A request to line 0 of host 0 misses again in slice 0, takes miss entry 0,
   and a walk with id {0, 0} is issued.
5. The DRAM controller answers the read from step 1 with id {0, 0}. The walker
   has a walk outstanding with that id, takes the line and fills it, and the
   request is translated from the old table.

The walker's guard, which drops a line with no walk outstanding for its id,
only drops the answer to step 4 when it arrives. So the rule on the DRAM
controller is needed, and the guard alone is not enough.

Differences from the RTL
------------------------

Two rules of the RTL changed after the models were written, and the models
were not run again with them.

* The slice RTL finds an older parked request to the same page by comparing
  the request with every valid ordering-buffer entry, where the pipeline
  model keeps a parked-page mask for each miss entry that stays set until the
  entry is freed. The RTL therefore parks a request only while an older
  request to its page is still parked, and the model also parks requests
  behind pages whose last parked request has already replayed. Both keep
  per-page order, because a request that the RTL lets through is behind every
  older request to its page in the pipeline.
* The walker RTL has no line registers. It takes a miss only while it holds a
  fill credit for the slice, spends the credit at once, and sends the answer
  straight to the line broadcast. The message model takes the miss into its
  one line register and spends the credit when it sends the line. The RTL
  holds at most two walks for each slice, one for each line-buffer slot, and
  its answer can never wait.

Directed tests
--------------

Each trace above, and the cases that the checks below found, gives a test.
The last column names the testbench run that holds it.

====  ==========================================================================  ==============================
test  sequence and expected outcome                                               run
====  ==========================================================================  ==============================
1     Core reset, then a control write enabling host H that reaches the core      ``core_reset``
      during the init sweep. The host reads back as sweeping until the init
      sweep and then its own sweep are done (about 256 + 520 cycles), its
      requests get DISABLED until then, and no slice sees ``sweep_valid``
      before its init sweep has ended.
2     Enable host A and then host B with two idle frames between the              ``config``
      writes. B stays sweeping until A's sweep is done, then B's sweep runs.
      A is enabled about 520 cycles after its write and B about 1,040.
3     After the two initial xlat credits are used, hold ``xlat_ready`` low        ``backpressure``
      and send seven lookups to one page already in the SRAM, one a cycle.
      Every translation must come out once, in order, when credits return.
      The same with parked requests replaying into a full queue.
4     A walk outstanding at a core reset, a DRAM model that cancels it, the       ``core_reset``
      host reconfigured with a new base and enabled, and the same request
      again (same slice, miss entry 0, so the same ``walk_req_id``). The
      translation comes from the new table.
5     After a core reset, a table line whose ``walk_rsp_id`` has no walk          ``core_reset``
      outstanding. The walker takes it and drops it, and nothing changes.
6     Two lookups to two pages of one uncached line on consecutive cycles         ``misses``
      (or on both ports in one cycle). Exactly one walk for the line, and
      both requests translated after the fill.
7     A request to page P, a miss, and a second request to P that arrives         ``misses``
      while the line is on its way, timed so that it enters L0 the cycle aft      er
      the last replay of the entry. Sweep its arrival over a few cycles
      around the fill, with a good line and with an error line. It leaves
      once, after the first, with the line-buffer entry (or TABLE for an
      error line), and never parks.
8     A line-buffer slot holding line M unpinned and the oldest, a fill of        ``misses``
      another line N, and a lookup to M timed to enter L0 in the cycle in
      which the fill is written into that slot. The lookup is translated wit      h
      M's entry.
9     A core reset after the core has applied a write but before the ring ha      s  ``core_reset``, ``ring_reset``
      seen the acknowledge, and a ring reset right after a write is raised.
      The write is applied once or not at all.
====  ==========================================================================  ==============================

Checks of the models
--------------------

To see that the properties bite, we ran copies of the models with one rule
taken out each (the pipeline at three requests, one thread per run).

==========================================  ======================================
rule taken out                              result
==========================================  ======================================
bypass of an allocation                     two miss entries for one line
                                            (back-to-back misses, 82 states)
bypass of a free                            request parked behind a free entry
                                            (one cycle behind the last replay)
line-buffer entry selected in L0            a read of a slot that was emptied at
(read in L1 instead)                        the same edge
input queue reserve 1 instead of 2          input queue overflow
output room for replays                     xlat queue overflow
bypass of a park                            not found in 3,518,568 states
ordering buffer or miss table room beyond   not found in 3,518,568 states, nor
L1                                          with 3 entries and a depth of 3
SRAM port stall for fills                   not found in 3,179,048 states
acknowledge without applying after a core   configuration write applied twice
reset (message model)
core samples a request within one ring      configuration write applied in part
cycle (message model)
sweep clears the line-buffer slots          old table used
(message model)
==========================================  ======================================

The park bypass is never needed at these sizes. A request that parks first on
its page is followed by one that saw the same SRAM row and line buffer,
because a fill's SRAM write stalls L0 and a filled entry's replays go first.
The room rules for the ordering buffer and the miss table each hide the other,
because a new request in L1 reserves an entry in both, and with larger
tables three requests are too few to fill them. The SRAM port stall is
a matter of the single-port macro, not of the results, and the model's SRAM
has no port. We keep all three as the plan states.

Decisions where the documents are silent
----------------------------------------

Message model:

* The four quiet cycles of the drain cover a lookup on its way from the
  ingress register into a slice, so the model counts that lookup as
  reported. A translated request in an output queue does not hold the drain.
* The core is eight times faster than the ring and must take a raised request
  and its data within one ring cycle, applying the write in the cycle that it
  sees the request. Without this, a ring reset between the request and the
  core's sample makes the core apply cleared data.
* After a core reset the core decides whether a raised request predates the
  reset only once its synchronizer has refilled.
* Every enable is taken to follow a base or limit write, the worst case for
  old data. The DRAM controller may answer reads in any order.

Pipeline model:

* A decision's table changes (allocate, park, free) take effect at the edge
  that loads L2, and translations and errors enter their queues one edge
  later. "Leaves L2" in *Slice pipeline*, section Miss table, is read as that
  first edge.
* A page's bit in an entry's parked-page mask is set at its first park and
  cleared when the entry is freed. A replay's ordering-buffer entry is freed
  when the replay is taken into L0, and the entry's parked count drops at the
  replay's decision.
* A new request in L1 may take one ordering-buffer entry, one miss entry and
  one entry in each output queue, and a replay one entry in each output
  queue.
* A fill is written into the oldest slot that was unpinned before the edge,
  in the cycle after ``fill_valid``. Its SRAM read and write follow on the
  next two edges, behind those of an earlier fill. So the fill register never
  waits.
* One beat leaves each output port a cycle, a queued beat before the L2
  result. The walker takes a miss request in the cycle after it is sent.
  A slower walker only delays the fill, which the model delays at will anyway.
* The ingress sees ``lookup_ready`` one cycle after the slice registers it.

What the models leave out
-------------------------

The message model leaves out pages within a line, order, replacement in the
cache, error lines and table limits, the output credits (every result is
taken), separate base and limit writes, status reads and the ring frame
format. The pipeline model leaves out the second host, the second bank, sets
and the four ways with their parity, the entry checks other than TABLE, host
and init sweeps, both resets and the second lookup port. Neither model runs
at full size (16 hosts, 8 slices, 8 miss entries, an ordering buffer of
``OB_DEPTH``, queues of 4 with 2 credits).
