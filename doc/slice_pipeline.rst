Slice pipeline
==============

The slice looks up one request a cycle against its two SRAM banks and its line
buffer, and parks a request that must wait for a table line in the ordering
buffer. This page gives the stages, the tables, and every stall and bypass. The
Murphi pipeline model follows it cycle by cycle.

Tables
------

==================  =========  ===================================================
table               entries    each entry holds
==================  =========  ===================================================
input queue         8          a request header (from either lookup port)
line buffer         2 slots    valid, host, line, error flag, pinned flag, miss
                               entry, 512 data bits
miss table          8          valid, host, line, first page [3:0], issued flag,
                               filled flag, slot, count of its parked requests
ordering buffer     OB_DEPTH   valid, miss entry, request header, arrival order
xlat queue          4          translated header
error queue         4          error completion
==================  =========  ===================================================

Stages
------

=====  =======================================================================
stage  what happens
=====  =======================================================================
IQ     Up to two requests a cycle are written into the input queue straight
       from the lookup ports, port 0 first. The queue is the slice's input
       register.
L0     One request is chosen: the oldest replay if one is ready, else the head
       of the input queue. Its bank and set drive the SRAM address. It is
       matched against the line buffer (host and line of each valid slot, and
       the 32-bit entry at its page is selected from the matching slot),
       against the miss table (host and line) and against the ordering buffer
       (an older parked request to the same host and page, compared with each
       valid ordering-buffer entry). The request, the matches and the selected
       line-buffer entry are registered at the edge at which the SRAM takes
       the address.
L1     The SRAM rows come out of the macro. The decision is made in this one
       cycle from that data and the registered matches, corrected by the
       bypasses below, and registered.
L2     The decision register: a translated header, an error, or a park.
       Translations and errors go to their queues, a park to the ordering
       buffer, and a miss entry is allocated or freed at this edge.
L3     The xlat and error queues. A beat is sent when the queue holds one and
       a credit is left. With an empty queue and a credit, the L2 result goes
       straight to the output register.
=====  =======================================================================

The decision in L1, for a new request:

1. If an older request to the same host and page is parked, park behind the
   same miss entry.
2. Otherwise, on a tag hit in the bank (valid, same host and tag bits, parity
   correct), use the entry from the data row.
3. Otherwise, on a line-buffer match, use the entry selected in L0.
4. Otherwise, if the miss table holds the line, park behind that entry.
5. Otherwise allocate a free miss entry for the line and park behind it.

A replay skips steps 1 to 5: it always finds its line in the slot pinned to its
miss entry, which was selected in L0. At the edge at which the last parked
request of an entry leaves L1 for L2, the entry is freed, its slot unpinned
and its fill credit returned. That is the same edge at which a park or an
allocation by the decision takes effect, so one bypass stage covers all three.

An entry that was used is checked as the interface gives (TABLE for an error
line, then PARITY, INVALID, OWNER and PERMISSION), and L2 holds either the
translated header or the error completion.

Bypasses
--------

Only one request decides in a cycle, and its changes take effect at the edge
at the end of L1. The request behind it was matched in L0 against the tables
as they were before that edge, so L1 corrects its registered matches with the
changes made at that same edge:

* a miss entry allocated for the same host and line: a miss-table match on it;
* a request parked to the same host and page: a same-page match on its entry;
* a miss entry freed: no longer a miss-table or same-page match.

A line-buffer write is not bypassed. The 32-bit entry was selected and
registered in L0, so a fill into that slot at the next edge cannot change what
the request uses. A request whose line has just arrived in the line buffer,
and which missed it in L0, misses in L1 and parks behind the miss entry, which
stays allocated until its last parked request has left. It is replayed with
the others.

Stalls
------

* L0 takes a new request from the input queue only when the ordering buffer
  and the miss table each have a free entry for it beyond what the request
  already in L1 may take, and both output queues have a free entry for it
  beyond what the requests in L1 and L2 may take. The result in L2 enters its
  queue one edge later, so it must be counted too. Every request that enters
  L0 can then park, allocate or leave, and the usable parking depth is
  ``OB_DEPTH``.
* A replay enters L0 only under the same output-queue rule. A replay never
  needs the ordering buffer or the miss table, so replays always drain and
  free their entries.
* A fill, an init sweep row and a host sweep row take the SRAM port of their
  bank ahead of L0. While one of them reads or writes a bank, L0 takes
  nothing. A fill is a read and a write of one row in each of the bank's two
  SRAMs. A sweep row is a read and a write of a tag row.
* ``lookup_ready`` is a register. It is high when the input queue will have
  at least four free entries after the current cycle's arrivals, which covers
  the two requests that each port can still send before the ingress sees it
  fall.

Miss table
----------

The miss table presents its oldest unissued entry on ``miss_*`` while it holds
a miss credit. The walker returns the credit when it has taken the request.
A fill is written into a line-buffer slot that is not pinned, the oldest
first; the slot is pinned to the fill's miss entry, and the entry is marked
filled. Unless it is an error line, the entry that the allocating request asked
for is then written into its bank (a read and a write of the tag and data
rows). Parked requests of a filled entry replay through L0 in arrival order,
ahead of new requests. When the last one leaves L1, the entry is freed, its
slot unpinned, and one fill credit returned. An error line's slot is marked
invalid when it is unpinned.

Sweeps
------

After reset the slice writes zero into every row of its four SRAMs (256
cycles, both banks at once), then pulses ``sweep_done`` and raises
``lookup_ready``. A host sweep reads and rewrites each tag row of both banks,
clearing the valid bit of each way of that host, and clears the host's
line-buffer slots; then it pulses ``sweep_done``. A sweep keeps the
replacement pointers.
