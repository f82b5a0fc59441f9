Design review
=============

The plan was reviewed against the specification before design work began, and
again after the slice pipeline was changed. Each review worked concrete cases
through the plan and kept only the faults that it could show with a failing
case. Every fault below is fixed in the plan, in *GANYMEDE-ATU interface* and
in *Slice pipeline*. The last column names the testbench run, the Murphi model
or the flow run that covers it. The testbench runs are those of *GANYMEDE-ATU
design plan*, section Verification, and the two Murphi models are described in
*Protocol and pipeline models*.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Two misses to one line arrive one cycle apart. The second was matched
       before the first allocated its miss entry, so it allocates another entry
       and walks again, and its page can leave out of order. A request one
       cycle behind the last replay of an entry likewise parks behind the entry
       just freed and is never replayed.
     - L1 corrects the matches registered in L0 with the allocation, park and
       free made at the edge before.
     - Pipeline model. ``+test=misses`` (back-to-back misses to one page and
       to one line, a request at every offset around the last replay of an
       entry in every slice).
   * - DR-2
     - high
     - A host streams requests to one uncached page. The ordering buffer fills
       while more requests are still between the ingress and the decision,
       which then has nowhere to park them. Replays cannot enter L0 behind
       them and the slice hangs, then both request ports.
     - L0 takes a new request only with an entry free in the ordering buffer,
       the miss table and both output queues beyond what the request in L1 may
       take. The eight-entry input queue holds the requests in flight, so the
       whole ``OB_DEPTH`` can be used. This replaces the first fix, a ready
       reserve of about five, after SR-2.
     - Pipeline model at full tables. ``+test=misses`` (a full ordering buffer,
       a full miss table, replays in age order across the ordering buffer).
   * - DR-3
     - high
     - The kit's SRAM model ORs each write into the row and reads unwritten
       rows as unknown. The init sweep then leaves tags unknown, and a fifth
       line into a set merges two tags and two entries.
     - Every simulation uses the project's model
       ``tb/models/fakeram_256x128.v``, which replaces the row. It is named
       under ``[[macro]]`` at both levels.
     - ``+test=replace``. The four-state simulation.
   * - DR-4
     - medium
     - Page P misses, and page P + 1 of the same line is in the SRAM but parks
       behind P's walk. Other pages of a line in flight do not hit under the
       miss and wait far beyond the hit latency.
     - A request parks only behind a parked request to its page, or on a line
       in flight when it also misses in the SRAMs and the line buffer.
     - ``+test=misses`` (a hit to another page of a line in flight, with its
       latency checked). Pipeline model.
   * - DR-5
     - high
     - With a toggle handshake between the ring and the core, a core reset
       alone replays the last write and re-enables a host with reset values.
       A ring reset alone writes cleared data into a live register.
     - A four-phase handshake, each side reset to idle by its own reset. After
       a core reset, a raised request is acknowledged without being applied. A
       write that spans either reset is applied once and whole or dropped.
     - ``+test=core_reset`` and ``+test=ring_reset`` (a configuration write
       across each reset, the first access after it). Message model.
   * - DR-6
     - high
     - A walk for host 5 is outstanding while host 5 is disabled, rewritten
       and enabled again. The old line returns after the sweep has passed its
       set, installs an entry of the old table, and old lines stay in the line
       buffer.
     - A host becomes disabled only when no request, miss entry or walk of it
       remains, and the sweep also clears its line-buffer slots.
     - ``+test=config`` (a reconfiguration with a slow walk outstanding, and
       two hosts given new tables and enabled back to back). Message model.
   * - DR-7
     - high
     - Miss requests that wait in the output path block replays, the replays
       hold both line-buffer slots, the walker holds lines that the slices
       refuse, and nothing ever frees.
     - The miss table presents its oldest unissued entry on ``miss_*``
       directly, so a miss request never waits behind translations.
     - Message model (deadlock). ``+test=misses`` (many misses with slow walk
       answers).
   * - DR-8
     - medium
     - The pass-through has no ready. With its valid on the core reset, beats
       offered during a core reset alone are dropped.
     - The stations have no reset and keep flowing through a core reset.
     - ``+test=core_reset`` (every beat checked through the reset).
   * - DR-9
     - high
     - The spine cut west of column 3 carried about 1,310 bits, the line
       broadcast included, against about 1,490 usable M4 and M6 tracks before
       any local wiring.
     - The line broadcast runs on M6 over the south row with M7 drops. The
       worst cut now carries about 840 bits (plan, section Spine tracks).
     - The routed top keeps the broadcast in the spine, and DR-9 is closed
       on its figures instead (R18): at the review's cut M4 and M6 carry 982
       wires against 1,776 tracks, and every broadcast segment meets setup
       (``top-route-2``, *GANYMEDE-ATU bus plan*).
   * - DR-10
     - medium
     - About 955 channel, walk and table-line pins fell in the 50 um east
       spine segment, which has about 911 pin slots.
     - The table-line pins and their input register move to the east edge
       over the south row, which leaves 434 pins in the spine segment.
     - The floorplan check's pin sides and the top global route. Not covered
       yet.
   * - DR-11
     - medium
     - When both ports send to one slice, port 1 waits a cycle. With hits
       spread evenly over eight slices this happens one cycle in eight and
       caps the unit at 1.875 translations a cycle.
     - Each slice takes a request from both ports in the same cycle into its
       input queue. Output queues of four entries absorb contention at the
       column merge.
     - ``+test=workload`` (hit throughput, at least 2,000 translations per
       1,000 cycles).
   * - SR-1
     - high
     - A fill can overwrite a line-buffer slot between a request's match in
       L0 and its use in L1, and the request then takes an entry of another
       line.
     - The 32-bit entry is selected in L0 and registered with the match.
     - Pipeline model (a fill into the slot at the edge of the match).
       ``+test=misses`` (a lookup of a page that only the line buffer holds,
       swept over the cycles around a fill of the same host into its slot,
       in both slots).
   * - SR-2
     - high
     - Replays entered L0 without regard to output-queue space, and the ready
       reserve of about five could never be met by output queues of four
       entries.
     - A new request or a replay enters L0 only with room in both output
       queues for it and for what is ahead of it. The input queue of eight
       absorbs the arrivals over the ready delay.
     - Pipeline model. ``+test=misses`` (full tables) and
       ``+test=backpressure`` (every channel held while hits to one slice,
       and then replays, meet full output queues).
   * - SR-3
     - high
     - Table lines requested before a core reset return after it. They pin
       line-buffer slots forever, or answer a reused walk ID with the wrong
       line.
     - The DRAM controller cancels outstanding walks on a core reset, which
       is an integration requirement. The walker also drops a response with
       no walk outstanding.
     - ``+test=core_reset`` (walks outstanding across the reset, a stale
       answer after it). Message model, with and without the cancellation.
   * - SR-4
     - high
     - The limit was checked per page, while one walk fetches a line of 16
       pages. With a limit of 20, a request for page 17 fetches pages 16 to
       31, and a later request for page 25 hits that line and is translated
       from memory beyond the table.
     - A line wholly beyond the limit gets an error line and is never read. In
       a line that the limit cuts, the walker zeroes the entries beyond it
       before the broadcast, so they end with status INVALID.
     - ``+test=errors`` (a limit inside a line, pages on both sides, in both
       orders).
   * - SR-5
     - medium
     - A host could be declared disabled while one of its requests still
       waited in the ingress or between the ingress and its slice.
     - The enable is sampled when a request is accepted, the drain condition
       includes every ingress register, and it must hold for four consecutive
       cycles.
     - ``+test=config`` (a disable while a request is held before a slice by
       a low ``lookup_ready``). ``+test=backpressure`` (a disable while only a
       miss entry or a queued completion of the host is left in a slice).
       Message model.

Findings from the first full pass
---------------------------------

Reading the first placed and clock-tree runs of both levels gave seven more
findings. Each row names the run that shows the fix, or the figure that is
still open. The run records in ``runs/`` hold the details.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - finding
     - fix
     - shown by
   * - R1
     - The top's global route left 1,924 overflows in bands over the north
       row, charged to M2 and M4 over the slices.
     - Over a slice M6 is the only horizontal layer left to the top, and the
       platform's 25% reserve left it three tracks a gcell, which the
       pass-through's 577 bits nearly fill. The grid was ruled out (no via
       stack from M8 to M5, 5.3% of M6 in straps). M6 and M7 keep their
       whole capacity in the top's global route.
     - ``top-congestion-2``: overflow 2,042 to 1 (run record *Top global
       route: the north-row bands*). ``top-route-1``: no overflow and no
       detailed-route violation.
   * - R2
     - The slice's clock tree added 2,973 hold cells on scan hops.
     - Chains are stitched again after the tree, leaf by leaf.
     - ``slice-cts-7``: 821 hold cells in all, 208 of them on SI pins
       (run record *Slice clock tree: chains by leaf and SRAM clocks ahead of
       their inputs*).
   * - R3
     - Top chain 4 passed from ``clk`` flops into ``ring_clk`` flops with no
       lockup latch, and shift cut hold between the clocks.
     - A lockup latch at the change of clock; in shift both clocks are one
       synchronous pair with no exception between them; the scan shift
       simulation runs ``ring_clk`` skewed by up to half a period.
     - ``scan-shift-top`` passes at skews of -4.5 to +4.5 ns on the placed
       and on the routed netlists, and fails at +300 ps without the latch
       (``scan-shift-skew-fault``). Timing the pair in shift also timed the
       functional ring-to-core crossings into D pins, which missed hold by up
       to 458 ps (``signoff-top-2``); hold on those D-pin paths is now cut in
       shift, and is not yet run again.
   * - R4
     - The flow's constraints left ``scan_en`` free at 1.25 ns, and that tree
       was the worst placed path at both levels.
     - The flow's own constraints give ``scan_en`` the shift mode's 10 ns of
       setup, hold kept, with a testbench assertion on its timing; planned
       ``scan_en`` trees (slice 8 bands, top 4 x 8 regions, leaves of 32).
     - ``top-place-7``: placed setup WNS +82.0 ps in the flow's constraints,
       which are now the functional ones for every other path. The
       exceptions live in the flow's own constraint files, where sign-off's
       modes do not see them (``signoff-slice-3``: exceptions pass).
   * - R5
     - The top's own logic was 26,983 cells against an estimate of 16,000.
     - Area per unit and every buffer depth derived from its loop (design
       plan, *Area of the top units*; *Slice port budgets*). No depth can go,
       so the top is planned at 27,000 cells.
     - ``flow/ganymede_atu/unit_area.tcl``: 26,987 cells; workload 2,000
       translations per 1,000 cycles.
   * - R6
     - The SRAM write data missed hold by 73 ps at FF after global route.
     - Each SRAM gets its own clock buffer fed from the branch that brings
       its clock 20 ps ahead of its inputs' hold.
     - ``slice-cts-7``: SRAM input hold +21.3 to +73.4 ps, no hold cell on
       SRAM inputs. Routed (``slice-route-3``): 990 hold cells, none on SRAM
       inputs.
   * - R7
     - One slice M5 strap lay across an SRAM edge and lost 109 vias.
     - The straps are offset so that every SRAM edge is 0.9 um clear.
     - ``slice-place-4``: no PDN-0110 warning.

Findings from the first routed top
----------------------------------

Reading the first routed top and its whole sign-off run (``signoff-top-2``)
gave eleven more findings. Each row names the run that shows the fix, or the
figure that is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - finding
     - fix
     - shown by
   * - R8
     - VSS dropped 21.9% over the spine while VDD passed with equal strap and
       via totals.
     - The spine's outermost rails are both VSS, and with a slice grid halo
       of 2 um the core M5 straps stopped short of them, so they were fed only
       from the channels, 146 um apart. The halo is now 1 um.
     - ``top-ir.rst``: 8 and 11 via stacks on the two edge rails became 113
       each; a grid-only analysis with sign-off's powers read 1.33%.
       ``signoff-top-3`` no longer shows the spine, but now counts each
       slice's own 23.7 mW and reads VDD 5.43% and VSS 5.25% at the slices'
       pins; open, see ``top-ir-2.rst``. ``make-signoff-3``: VDD 1.37%,
       VSS 1.19% (limit 2%).
   * - R9
     - 252 pins over the slew limit on the 300 um pass-through hop.
     - A placed repeater bank, one ``BUFx6f`` per bit at its bit's row in the
       channel between slices 1 and 2, and the top ECO's slew repair with
       20% margin on the flow's extraction.
     - ``signoff-top-3`` on ``top-route-2``: the hop is clean. Open: 317
       pins at SS, worst 0.716 ns on the segment from the ``pt_in`` pins to
       station 1, and the lockup latch's clock pin. ``make-signoff-3``: no
       pin over the limit, worst 0.306 ns at SS.
   * - R10
     - Setup -33.1 ps from ``u_slice_7/lookup_ready``, which flat timing read
       33 ps better.
     - The slice's views were written from the routed ECO slice with its SPEF,
       one corner a session, without a clock driver. The view's
       clock-to-output lies 18 to 28 ps under the routed slice's, the 5% late
       derate that the top then applies, so the view hides no delay. The
       ingress logic was not changed.
     - ``view-check-1``; in ``signoff-top-3`` the path no longer misses.
   * - R11
     - Flat timing counted the slices' registers in the mean clock arrival
       that the port budgets start from; hold misses on ``pt_in_*`` and on
       the slices' miss outputs.
     - The flat script stops the clock at each slice's clock pin while the
       constraints pick their reference. The SPEF join kept only the first
       node of a coupling capacitor and lost half of the top's capacitance;
       it now keeps the net's own node.
     - ``flat-timing-4`` (reference); ``flat-timing-5`` on the final top.
   * - R12
     - Each ``scan_out`` port had two drivers in the written top netlist.
     - Each chain ends on a buffer of its own beside its port, and the
       slice-side net that carried the port's name is renamed. The slice's
       netlist had no such fault.
     - ``signoff-top-3``: structure passes on ``top-route-2``'s netlist.
   * - R13
     - The top's tree took 5,324 hold buffers, most on scan hops.
     - The top's chains are stitched again by clock-tree leaf after the tree.
     - ``top-route-2``: 2,407 hold buffers at the tree, 1,461 more at global
       route (1,320 before).
   * - R14
     - Chain 4 ended on a ``ring_clk`` flop, so ``scan_out[4]`` came from the
       ring domain.
     - The ring flops sit in the middle of chain 4 between two lockup latches;
       every chain begins and ends on ``clk`` flops.
     - Scan shift on ``top-route-2``'s chains passes at ring skews of -4.5 to
       +4.5 ns with 2 lockup latches; the ``[[crossing]]`` entry is removed.
   * - R15
     - Port skew 84.6 ps at the walker's response registers; 113 ps clock
       slew at the reset synchronizer, placed on the south edge.
     - The synchronizers are moved to the middle of the spine before the
       tree. After the tree, port registers more than 40 ps off the mean are
       re-clocked, a group at a time, from the leaf that brings them nearest.
     - ``top-route-2``: 29 of 60 groups moved. ``signoff-top-3``: 2 of 2,496
       port registers over (96.1 ps), was 8 (84.6 ps); the synchronizer's
       clock slew is within the limit. Table-line group skew 144.9 to 46.9 ps
       (``clock-skew-top-2``). ``make-signoff-3``: 0 of 2,497 over, worst
       47.8 ps.
   * - R16
     - The shift constraints' hold cut and the lockup latch were not run
       again at the top.
     - Shift timing at SS and FF on the routed top.
     - ``signoff-top-3``: shift hold at SS passes; at FF only the lockup
       latch misses (-46.0 ps, open). ``flat-timing-5``: shift hold -8.0 ps
       at FF on one slice-to-top crossing (open). ``make-signoff-3``: shift
       hold +6.3 ps at FF in sign-off and +6.0 ps in flat timing.
   * - R17
     - Two top mutants survived: the clock of one gated FIFO entry inverted,
       and the configuration's ``ring_ack`` stuck at 0.
     - A write that lands at the end of a sweep must be judged once (rule
       added to the interface), and ``+test=config`` checks it. The inverted
       gate clock loads the FIFO's entry 0 half a cycle early, and the credit
       loop keeps that entry from being read then, so no port can show it:
       it is an equivalent mutant, with the proof in the run record. Checks
       bound inside the design killed it (``mutants-top-2``), but sign-off
       allows the bench no reach inside the design, so they were taken out.
     - ``ring_ack``: killed (``mutants-top-1``). The gate clock: survives as
       an equivalent mutant, ``runs/mutants-top.rst``.
   * - R18
     - The line broadcast runs through the spine, not over the south row as
       DR-9 planned.
     - DR-9 is closed on the routed figures: the spine's use per layer and
       at its busiest cuts, and the broadcast's routed slack per segment.
     - *GANYMEDE-ATU bus plan*, section The line broadcast in the spine.

Findings from the second routed top
-----------------------------------

Reading ``top-route-2``, its partial sign-off (``signoff-top-3``), flat
timing (``flat-timing-5``) and the failed top ECOs gave seven more findings.
``top-route-4`` is the route that carries their fixes, ``top-eco-6`` its ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - finding
     - fix
     - shown by
   * - R19
     - Slew was repaired only in the top ECO, which found 1,036 misses on the
       routed top, added 1,060 cells and left 430 routing violations. The
       segment from the ``pt_in`` pins to station 1 reached 0.716 ns at SS,
       and the slices' views carried no slew limit on their inputs.
     - The flow repairs slew to 65% of the limit and capacitance to 90%
       (``SLEW_MARGIN`` 35, ``CAP_MARGIN`` 10), since the routed wires read
       at least a quarter slower than global route's estimate. A
       ``BUFx12f`` drives each pass-through bit at both ends of its
       crossing. The views limit every data input to 150 ps, and setup
       repair keeps the slew repair's buffers. OpenROAD's global router
       takes one layer range for all signal nets and one for clocks, none
       for a single net, so the pass-through's layers are left to it.
     - ``top-route-4``: 8 pins over the limit at global route and 43 after
       detailed route (17 and 138 in ``top-route-3``, 3,539 at global route
       in ``top-route-2``), no slice input over its limit. After the ECO
       (``signoff-top-6``): 7 pins over at SS, worst 0.372 ns on station
       1's D pins. The crossings closed in the ECO's third round (R35, R37):
       ``signoff-top-14``, no pin over the limit at any corner, worst 0.306
       ns at SS.
   * - R20
     - The dense grid (VDD 1.25%, VSS 1.28% by sign-off's own IR script on
       regenerated grids) had not been placed and routed.
     - The top is placed and routed on it, with the feed points made again
       by ``make top-bumps`` on the run's floorplan (the same 576 points).
     - ``signoff-top-5``: VDD 1.40% and VSS 1.25% against 2%, no overflow
       (M6 28.6% and M7 2.0% at global route), LVS and routing pass. Open:
       the 8 um M9 straps break the deck's 2 um maximum width of M9
       (M9.W.5, 49 markers in the 397 windows that the deck ran).
       ``signoff-top-6`` after the final ECO: VDD 1.37%, VSS 1.25%.
       ``signoff-top-14`` on ``top-eco-13``: VDD 1.37%, VSS 1.19%, and DRC
       passes on the rules it judges (M9 straps 2 um).
   * - R21
     - The lockup latch sat beside its capturing flop: 0.573 ns of clock
       slew, -36.5 ps pulse width and -46.0 ps hold at FF.
     - Each latch is placed beside its launching flop on the same clock
       net. Flat timing reports each latch's clock slew, setup and hold in
       every mode and corner, and sign-off its pulse width.
     - ``flat-timing-7``: clock slew 14 to 21 ps, hold at FF +22.2 ps
       (``scan_lockup_1``) and +28.9 ps (``scan_lockup_0``), at SS +59.0
       and +73.4 ps. ``signoff-top-6`` reports no pulse width miss (the
       -36.5 ps of ``signoff-top-3`` is gone); whether its pulse width
       report covers the latches while the clock-to-clock exceptions are
       set was not checked. ``flat-timing-13``: clock slew 14.2 to 20.6 ps,
       hold at FF +20.1 ps (``scan_lockup_1``) and +30.1 ps
       (``scan_lockup_0``); ``signoff-top-14`` passes its pulse width checks.
   * - R22
     - Two port registers 96.1 ps from the mean clock arrival
       (``u_host_tables.g_host[14].base_value[20]``).
     - That register was the last flop of scan chain 10, which drives
       ``scan_out[10]``, behind host 14's clock gate, and the tree step left
       the chain ends out of its port registers. It now counts them.
     - ``signoff-top-6``: port skew is 76.2 ps at SS on 10 of 2,497 port registers (worst
       ``u_walker.response_id[4]``); 18 of the tree step's groups stayed
       40 to 108 ps off the mean by its estimate, with no branch nearer.
       Whether chain 10's end register is among the 10 was not read. Met
       since the ECO's port clock step (R27, R33): ``signoff-top-14``, 47.8
       ps at SS on 2,497 port registers, none over 62.5 ps.
   * - R23
     - Hold -8.0 ps at FF from ``u_slice_3/xlat_valid`` into the column
       merge in flat timing, unseen by the top's own run.
     - The fast view's clock-to-output is 16 to 24 ps above the routed
       slice's earliest (``view-check-2``). The flow's constraints give the
       slices' arcs an early derate of 0.90, so hold repair works against an
       arc at or below the routed one.
     - ``flat-timing-7``: hold met in both modes at FF, worst crossing
       +8.7 ps (``u_slice_7`` ``xlat_hdr`` into column 3's merge).
       ``signoff-top-6`` meets hold at SS and FF. ``flat-timing-13``: worst
       crossing at FF +19.2 ps (``u_slice_4/error_hdr[4]`` into the error
       merge).
   * - R24
     - Setup -130.7 ps in ``func`` from ``scan_in[8]`` into slice 4's first
       chain flop.
     - Flat timing reads the same constraints as sign-off. The scan flop's
       Liberty has an unconditional setup and hold on ``SI`` besides the
       ones under ``SE``, so the path is timed with ``scan_en`` at 0, and the
       limits give test ports 0.5 ns in ``func``. The wire was fixed: the
       view's 150 ps input limit gives the top's repair a limit at the slice
       pin, and setup repair no longer removes the wire's repeaters.
     - ``flat-timing-7``: the ``scan_in`` wires meet in ``func`` and are not
       among the 20 worst crossings at SS. ``flat-timing-13``: the same, the
       worst ``scan_in`` crossing at FF keeps 334.4 ps.
   * - R25
     - The top ECO repaired slew on a routed spine and did not end clean.
     - Slew is repaired before routing (R19), and the ECO keeps the delay
       cells for hold repair alone.
     - ``top-eco-6``: two rounds, 738 cells, 26 minutes of routing each, no
       routing violation. Open: each round still finds about 290 slew misses
       against its 20% margin. ``top-eco-13``: three rounds, no routing
       violation; round 1 finds 250 slew misses and round 2 92 against the
       20% margin (R32); round 3 finds 34 long crossings over 85% of the
       limit and repeats 28 of them.

Findings from the fourth routed top
-----------------------------------

Reading ``top-route-4``, ``signoff-top-5``, ``signoff-top-6`` and
``flat-timing-7`` gave five more findings, and the ECOs of ``top-route-5``
a sixth. ``top-route-5`` carries their fixes; ``top-eco-7`` and
``top-eco-8`` are its two ECOs (``runs/top-route-5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - finding
     - fix
     - shown by
   * - R26
     - The dense grid's 8 um M9 straps break the 2 um maximum width of M9
       (M9.W.5, 49 markers in ``signoff-top-5``).
     - M9 straps of 2 um alternate between the rails every 3.125 um, with
       the same metal in each 25 um as before; each bump is fed on the three
       straps of its rail under it (864 feed points a rail). Four stripe
       commands a rail, meant as bundles, lost half their straps in a trial
       grid and were not used.
     - ``signoff-top-7``: drc passes (no marker of a rule that stock blocks
       keep, in the 397 of 1,984 windows that the deck ran), so its pending
       row is removed; ir passes at VDD 1.34% and VSS 1.19% against 2%; LVS
       passes.
   * - R27
     - Port skew 76.2 ps against 62.5 (``signoff-top-6``), after the tree
       step had found no branch nearer for 18 groups. The tree step measures
       against the mean of the port registers alone (718.3 ps at SS, against
       sign-off's 694.9 ps over all registers, each midway between early and
       late) and walks 6 cells from the ports (2,282 registers, against
       sign-off's 2,497), on placement estimates.
     - The top ECO moves port register groups on the routed parasitics, with
       sign-off's mean and latencies from its SDC helper and a 60-cell walk
       (which finds the 2,497): a clock gate or up to 8 registers to a
       buffered clock net within 25 um, or an early group behind BUFx2.
     - ``signoff-top-8`` (on ``top-eco-8``): 81.9 ps at SS on 5 of 2,497
       port registers, all on ``net29162``, where the ECO moved 7 late
       registers by a prediction from the net's buffer output (11.3 ps)
       while the net's far end reads 78.7 ps late. Fixed with R33:
       ``signoff-top-9`` and ``signoff-top-10`` meet port skew on all 2,497.
   * - R28
     - Clock slew 150.8 ps at TT against 60 on a register 133 um from its
       leaf buffer (``clkbuf_leaf_73``), and 65 to 76 ps on 16 ingress skid
       registers 57 to 74 um from theirs.
     - The top ECO moves each register clock pin over 55 ps at SS to the
       nearest clock net of the same gate within 25 um that arrives no
       earlier, or gives it a buffer of its own.
     - ``signoff-top-8``: 8 of 8,668 register clock pins over 60 ps at TT,
       all on ``net29162`` (worst 245.5 ps, ``u_walker.response_err``);
       the register of ``clkbuf_leaf_73`` and the skid registers are within
       the limit. ``signoff-top-10``: met on every register (R36).
   * - R29
     - 7 D pins of pass-through station 1 over the slew limit at SS (worst
       0.372 ns): 37 bits from the ``pt_in`` pins ran along the north margin
       on M4 for 142 um, not over slice 0 on M6.
     - The margins over the outer columns get no M2 to M5 capacity at global
       route (a ``PRE_GLOBAL_ROUTE_TCL`` hook; set at floorplan the region
       adjustments did not reach the global route stage).
     - ``top-route-5``: of 313 nets to station 1, 21 still run over 50 um on
       M4 (9 in the margin, 12 along the spine). ``signoff-top-7``: 12 pins
       over at SS, worst 0.347 ns. Open, with its attempts under R35.
   * - R30
     - Setup -25.5 ps at SS on the egress port registers of channels 1 and 3,
       and -4.9 ps flat only from ``u_slice_7/lookup_ready``.
     - The ECO repairs setup with 10 ps to spare (was 4), and its port clock
       step brings early egress gates toward the mean.
     - ``signoff-top-8``: setup -32.2 ps at SS on 4 egress port registers
       (``out_data[62]`` of channels 1 and 3 from column 0's merge queue,
       launched 142 ps after the capture with the derates); the egress
       gates were within 40 ps of the mean in this route and were not
       moved. ``flat-timing-8``: the same -32.6 ps, and the crossings meet
       (setup +7.7 ps from ``u_slice_3/lookup_ready``). Fixed with R32 and
       R34: ``signoff-top-9`` setup +14.0 ps, ``signoff-top-10`` +12.7 ps.
   * - R31
     - Moving a late group one or two levels up the tree, as the first
       version of the ECO's port clock step did, works against the
       prediction: in ``top-eco-7`` groups moved behind a BUFx4 on a trunk
       came out 121 to 143 ps late (10 predicted), registers on a trunk read
       up to 0.34 ns of clock slew, and hold missed by 107 ps at SS.
     - Such moves are no longer made (``top-eco-8``).
     - ``signoff-top-8``: hold met at SS, -2.1 ps at FF on one register
       (``u_walker.response_id[4]``, moved with R27's group); port skew 81.9
       ps against 160.1 ps in ``signoff-top-7``.

Findings from the ECOs of the fifth routed top
----------------------------------------------

Reading ``top-eco-8``, ``signoff-top-8`` and probes on ``top-route-5``'s
database gave four findings, and the ECOs that followed three more. The
changes are in the top ECO (``flow/ganymede_atu/eco.tcl``, ``eco_clocks.tcl`` and
``eco_round3.tcl``); the runs are in ``runs/top-route-5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - finding
     - fix
     - shown by
   * - R32
     - The ECO's repairs read every net that they add or change with no
       wire (EST-0027 in both rounds of ``top-eco-8``): its round 2 ended at
       +12.2 ps setup in the flow's view where sign-off read -32.2 ps, and
       each round found about 250 slew misses again.
     - The ECO reads the extracted parasitics and then sets the source of
       new estimates to placement (a full placement estimate ahead of them
       stopped the first repair with EST-0104).
     - ``top-eco-9``: round 2 starts at +16.2 ps setup in the flow's view
       (-269.0 in ``top-eco-8``) with 77 slew misses (257);
       ``signoff-top-9``: setup +14.0 ps at SS.
   * - R33
     - The port clock step predicted a move to another clock net from that
       net's buffer output (``net29162``: 11.3 ps predicted, 78.7 read), and
       the one late leaf left (``clknet_leaf_119``, 79 ps) hangs behind a
       repair buffer on a long clock wire.
     - Moves are predicted at the target net's pin nearest each moved pin,
       and no pin joins a net whose nearest pin reads over 45 ps of slew; a
       leaf whose registers are all late may move its buffer's input to a
       net within 80 um that drives only buffers and gates.
     - ``signoff-top-9`` and ``signoff-top-10``: port skew met on all 2,497
       port registers (81.9 ps on 5 in ``signoff-top-8``).
   * - R34
     - The egress gates of channels 1 and 3 sat 29.6 and 32.1 ps early, under
       both rounds' thresholds, while their registers missed setup by 32.2
       ps (``signoff-top-8``).
     - An early port group whose registers miss the ECO's 10 ps setup margin
       moves from 20 ps off the mean.
     - ``signoff-top-9``: setup +14.0 ps at SS; ``flat-timing-9``: +12.3 ps.
   * - R35
     - The pass-through crosses slices 0 and 3 (140 to 150 um) where no row
       can take a repeater; station 1's D pins and the repeaters at the
       ``pt_out`` end read up to 0.36 to 0.40 ns at SS. The wires are
       resistive (``u_pt_in_driver_464_net``: 3.8 kOhm and 52.6 fF).
     - Tried: BUFx12f drivers at both ends (``top-route-3``), margins closed
       to the cell layers at global route (``top-route-5``), and the nets
       over 80% of the limit routed again at twice the width and spacing
       (``top-eco-9``; on M4 to M7 the router left 500 violations, on M6 and
       M7 it moved bit 464 onto M4 in the margin and sign-off's routing
       check found 24 spacing violations). The fourth attempt was the one
       that held: a repeater in the nearest row to each crossing's
       midpoint, in the ECO's third round (R37).
     - ``signoff-top-10``, 9 pins over 0.32 ns at SS (worst 0.363 ns at a
       repeater's input at the ``pt_out`` end, 0.360 ns at station 1's bit
       214), 6 at TT and FF; ``signoff-top-12``, 6 at SS (worst 0.357 ns),
       3 at TT, 2 at FF. Fixed by the ECO's third round (R37):
       ``signoff-top-13`` and ``signoff-top-14``, no pin over the limit at
       any corner (worst 0.306 ns at SS).
   * - R36
     - A lone register at the far end of a long clock wire
       (``u_walker.response_err``, 155 um from its buffer once its leaf had
       moved) read 106.2 ps of clock slew at TT (``signoff-top-9``). A
       BUFx4 beside it made it 71.8 ps late (``top-eco-10``), and round 2
       then fed that buffer from the walker response gate's delay chain,
       unseen by that round's hold repair: hold -5.7 ps at FF on 32
       response registers (``signoff-top-10``).
     - The BUFx4 stays beside the register (a repeater halfway along the
       wire made it 100.9 ps late in a stopped start); round 2, whose clock
       moves no extraction measures before the final one, repairs hold with
       14 ps to spare.
     - ``signoff-top-10``: clock slew and port skew met on every register,
       hold -5.7 ps at FF on 32 endpoints. ``signoff-top-12`` (on
       ``top-eco-12``, 2,083 hold buffers in round 2): -5.6 ps at FF on 1
       endpoint (``walk_rsp_data[16]``). Fixed by the ECO's third round
       (R37): ``signoff-top-13``, hold +6.3 ps at FF; ``flat-timing-13``,
       +5.9 ps.
   * - R37
     - Round 2's clock moves and the pass-through crossings were both left
       with no extraction after them: hold at FF (R36) and slew over 140 to
       150 um crossings (R35) stayed open, and rows lay within 30 um of most
       crossings' midpoints (the margin north of the outer columns, the
       channel between the rows), which placement-based repair had not used.
     - A third ECO round (``flow/ganymede_atu/eco_round3.tcl``), in the
       ECO's session: it extracts round 2's result, puts a BUFx12f in the
       nearest row for each long two-pin net over 85% of the slew limit,
       then repairs setup and hold (6 ps margin) on that extraction. As a
       separate stage on the written database, the router started afresh
       read 2.8 million violations and stopped, so it stays in the session.
     - ``top-eco-13``: 28 repeaters, 9 hold buffers, no routing violation.
       ``signoff-top-13``: slack, electrical, clocks and routing pass;
       ``flat-timing-13``: FLAT-TIMING PASS; ``signoff-top-14`` (whole):
       SIGNOFF PASS.
   * - R38
     - The routed top uses more than the slice's share of the cycle on most
       port groups (``budgets-3``: 8 groups at SS, 6 at FF). The pins close
       only because the slice has room on the same pins, so the budgets that
       go to chip integration are not those that either level was closed
       against.
     - Open. The groups are of one direction each, and ``make budgets``
       gives each pin's range of budgets that both sides keep and fails on
       any slack below zero. ``make budget-file`` writes the slice's budget
       file from a budgets run: the top's load and input edge as the slice's
       environment, and each budget in the middle of its range, with a group
       cut into parts where its pins share less than 20 ps. The slice's
       constraints and sign-off entries now come from that file, restated
       from the top after its ECO (*Slice port budgets*, section Restated
       budgets). The slice and the top are to be rebuilt against it and
       measured again.
     - ``budgets-5`` (release 1.0's top after its ECO, planned budgets):
       BUDGETS FAIL with 3,206 slacks below zero; no single budget suits
       ``lookup1_hdr`` at setup or ``sweep_status`` at hold.
       ``budgets-6`` (the same with the slice's new environment) gave the
       54 budgets. ``make-signoff-4`` on b64e313 rebuilt the slice
       against them, and its sign-off fails (loops on the scan outputs
       after the slice's ECO, setup -31.5 ps, shift hold -23.7 ps).
   * - R39
     - ``budgets-3`` gave the slice -31.4 ps on ``scan_*`` while the slice's
       sign-off passed.
     - The slice's side was read through the timing view inside the top,
       where each slice output drives the top's wire (15 to 37 fF) instead
       of the 4 fF that the slice is closed against; the view's arcs are then
       31 to 106 ps slower on every output group. The slice's side is now
       its own slack, timed with its sign-off constraints, and the view's
       excess counts to the top. A repeater at each slice output in the top
       cost the worst path through ``lookup_ready`` 16.5 ps at placement, so
       it was not kept.
     - ``make budget-agreement``: every slice port on sign-off's setup (SS)
       and hold (FF) path lists within 5 ps of the budgets run. On release
       1.0's slice, the one such port (``lookup0_valid``) reads 24.4 ps
       against 24.6 ps (``budgets-pre``, run record *Budgets on the top after
       its ECO*); ``make budget-agreement-fault`` fails as it should. The
       slice closed against the budget file has not been compared yet.
   * - R40
     - The budgets assume 50 ps for the clock offsets of the two registers,
       but the top's mean arrival is 40 to 100 ps later than the copies'
       references, and the project's clock-skew figures were never set
       against sign-off's port skew.
     - Flat timing now writes the mean clock arrival of the top's registers
       and of each copy's, and their offset, at every corner (*Slice port
       budgets*, section Clock offsets across the boundary). The clock-skew
       script measures a different figure from sign-off's port skew, and
       the README says why.
     - ``flat-timing-15`` (release 1.0's top after its ECO): the copies are
       clocked 28.7 to 84.7 ps before the top's registers at SS and 10.0 to
       51.5 ps at FF. The measured ranges and the output groups' negative
       hold budgets carry the offsets. Balancing the top's tree to the
       slices' arrival was not tried.
   * - R41
     - Run history sat in comments of the flow scripts.
     - Moved to *Flow history* under runs/; the scripts keep labels and
       reasons.
     - The scripts' code with comments removed is the same as before.

Findings of release 1.2
-----------------------

Release 1.2 changes the channel of a translation to device page bits [1:0]
XOR bits [9:8], as a functional ECO on the routed top (*GANYMEDE-ATU
interface*, section Top ports). The change and the finding about reopening
an ECO's database were reviewed by working the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - finding
     - fix
     - shown by
   * - R42
     - A new OpenROAD session on the database that the top's ECO wrote read
       2.8 million violations in detailed route and stopped on
       ``scan_in[3]``, so an ECO on a released top could not be routed.
     - ``extract_parasitics`` rewrites the routed wires of its session
       without the router's patches (44,907 ``RECT`` patches before and 904
       after, on the slice). A router that has run in the session writes
       every net back, but one that first starts after the extraction reads
       the stripped wires. The stage that failed began with an extraction.
       The written database itself reopens cleanly. The top's ECO now runs
       each round's edits, detailed route and extraction in sessions of
       their own, so no session that routes has extracted; the slice's ECO
       writes its database before its last extraction, and the channel ECO
       extracts in a process of its own. ``make top-reopen-check`` reopens
       a routed top database and routes one net again.
     - ``slice-closure-1``: a new session on the slice ECO's database, one
       net rerouted, reads 0 violations, and 1,074,702 after an extraction.
       ``top-eco-18``: on the top's routed database the check passes
       (``reopen-base-1``), and with an extraction first it reads 2,650,327
       violations and the router crashes (``reopen-fault-1``). The check on
       the top ECO's own database had not finished at landing.
   * - R43
     - The channel select changes on the routed top: a page whose bits [9:8]
       are not zero must leave on another channel, while the header keeps
       its own bits, and an empty column must match no channel.
     - The select compare reads each channel bit as two nets, one in each
       polarity, that are both 0 while a column is empty, so the fold is an
       AO22 per root that takes the opposite root where the fold bit is set,
       not an XOR. Synthesis had made the port bits [13:12] constants of
       their channel, so each gets a data path again (64 cells in all, in
       the egress crossbar only).
     - ``eco-bench-1``: the patched bench passes on the patched RTL (2,000
       per 1,000 cycles, hit latency 8) and fails every run on the frozen
       RTL on channel mismatches. ``eco-channel-logic-1``: sign-off's
       equivalence on the edited synthesized top, 8,666 of 8,666 registers;
       712 differ without the edit. Not yet run on a routed top.
   * - R44
     - A slice's ``sweep_busy`` left out a host whose only result sat two or
       three places behind the head of the xlat or error queue, so a
       draining host read disabled while its translation or completion was
       still in the slice. The queue's distance from the read pointer was a
       signed two-bit value extended to three bits.
     - The distance is taken unsigned. No other size cast in the RTL widens
       or compares a signed expression.
     - ``+test=drain`` (``runs/repair-tests-1.rst``): fails 12 checks on the
       RTL before the repair, passes after.
   * - R45
     - A core reset cleared an enabled host's two state bits at one edge,
       and the ring node synchronizes each bit on its own, so a status read
       around the reset could return sweeping or draining.
     - The core sends a three-bit code in which every change moves one bit;
       a reset takes an enabled host's code from 011 to 111 or from 100 to
       000, both of which read as disabled.
     - ``tests/state_crossing``, with one bit synchronized a ring cycle late:
       fails on the RTL before the repair, passes after.
