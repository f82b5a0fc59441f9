run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
slice-place-1,atu_slice,3_place,33.4,0.0,-4.8,,,3386,slice-compare-fences.rst
slice-place-2,atu_slice,3_4_place_resized,,,,,,,slice-fence-legalization.rst
slice-place-3,atu_slice,3_place,51.4,0.0,-4.8,0,,3639,slice-compare-fences.rst
slice-cts-1,atu_slice,4_cts,,,,,,,slice-clock-tree.rst
slice-cts-2,atu_slice,4_cts,12.6,0.0,-5.2,,,4165,slice-clock-tree.rst
slice-cts-3,atu_slice,4_1_cts failed,,,,,,,slice-clock-tree.rst
slice-cts-4,atu_slice,4_cts,35.2,0.0,5.7,,,4285,slice-clock-tree.rst
top-place-1,ganymede_atu,3_3_place_gp stopped,,,,,,,top-place.rst
top-place-2,ganymede_atu,3_place,111.9,0.0,-1.2,,,5848,top-place.rst
top-place-3,ganymede_atu,3_place,80.4,0.0,-1.3,,,5682,top-place.rst
top-place-4,ganymede_atu,3_place,82.5,0.0,-1.2,1599,,5682,top-place.rst
top-place-5,ganymede_atu,3_place,81.8,0.0,-2.0,1924,,5653,top-place.rst
slice-route-1,atu_slice,5_1_grt stopped in hold repair,-4.5,,-29.2,0,,,slice-route-1.rst
slice-place-4,atu_slice,3_place,,,,,,,slice-clock-tree-2.rst
slice-cts-5,atu_slice,4_cts SRAMs on the port net,,,-161.2,,,,slice-clock-tree-2.rst
slice-cts-6,atu_slice,4_1_cts stopped,,,,,,,slice-clock-tree-2.rst
slice-cts-7,atu_slice,4_cts,92.5,0.0,6.0,,,3963,slice-clock-tree-2.rst
slice-route-2,atu_slice,5_1_grt failed GRT-0229,,,,,,,slice-clock-tree-2.rst
slice-cts-8,atu_slice,4_cts,,,,,,,slice-clock-tree-2.rst
top-place-6,ganymede_atu,3_place,,,,,,,top-congestion.rst
top-congestion-1,ganymede_atu,3_place global route,101.0,,-1.2,2042,,,top-congestion.rst
top-congestion-2,ganymede_atu,3_place global route,,,,1,,,top-congestion.rst
top-place-7,ganymede_atu,3_place,82.0,0.0,-1.3,,,5663,top-clock-tree.rst
slice-route-3,atu_slice,6_final,-1.2,-1.2,2.8,0,0,3995,slice-route-3.rst
signoff-slice-1,atu_slice,signoff run (whole),-8.2,-86.3,2.4,,0,3995,slice-route-3.rst
slice-eco-1,atu_slice,eco 6_final,,,,,,,slice-route-3.rst
signoff-slice-2,atu_slice,signoff run stopped (slew),,,,,,,slice-route-3.rst
top-cts-1,ganymede_atu,4_1_cts stopped,,,,,,,top-clock-tree.rst
top-cts-2,ganymede_atu,4_1_cts stopped,,,,,,,top-clock-tree.rst
top-cts-3,ganymede_atu,4_1_cts stopped,,,,,,,top-clock-tree.rst
top-place-8,ganymede_atu,3_place,,,,,,,top-clock-tree.rst
top-cts-4,ganymede_atu,4_cts,0.4,0.0,5.1,,,6839,top-clock-tree.rst
slice-eco-2,atu_slice,eco 6_final,,,,,0,3999,slice-route-3.rst
signoff-slice-3,atu_slice,signoff run (whole),24.3,0.0,6.2,,0,3999,slice-route-3.rst
slice-eco-3,atu_slice,eco 6_final (two rounds),,,,,0,3999,slice-route-3.rst
signoff-slice-4,atu_slice,signoff run (whole),25.6,0.0,6.2,,0,3999,slice-route-3.rst
top-route-1,ganymede_atu,6_final,,,,0,0,6992,top-route-1.rst
clock-skew-top-1,ganymede_atu,clock insertion at port registers,,,,,,,top-route-1.rst
signoff-top-1,ganymede_atu,signoff run stopped (views being written),,,,,,,top-route-1.rst
signoff-top-2,ganymede_atu,signoff run (whole),-33.1,-563.4,-17.1,,,6992,top-route-1.rst
flat-timing-1,both,flat timing func and shift,32.5,,-480.9,,,,top-route-1.rst
flat-timing-2,both,flat timing func (shift stopped),32.5,,-82.1,,,,top-route-1.rst
flat-timing-3,both,flat timing func and shift,32.5,,-273.5,,,,top-route-1.rst
four-state-1,ganymede_atu,make four-state (and four-state-fault),,,,,,,top-route-1.rst
util-slice-1,atu_slice,make slice-util on the ECO slice: 54.59% utilization and SLVT 9.88%,,,,,,3999,slice-route-3.rst
util-top-1,ganymede_atu,make top-util: SLVT 7.25%,,,,,,6992,top-route-1.rst
signoff-slice-5,atu_slice,signoff run stopped (stale pending row),,,,,,,slice-route-3.rst
signoff-slice-6,atu_slice,signoff run (whole) SIGNOFF PASS,24.6,0.0,6.2,,0,3999,slice-route-3.rst
make-signoff-1,both,make signoff from a clean clone (stopped by the session end),,,,,,,make-signoff.rst
signoff-slice-7,atu_slice,signoff run (whole) SIGNOFF PASS with the outline goal,24.6,0.0,6.2,,0,3999,slice-route-3.rst
top-route-2,ganymede_atu,5_route (detailed route),6.3,0.0,6.0,0,0,,top-route-2.rst
signoff-top-3,ganymede_atu,signoff run --only (all but DRC and LVS) on top-route-2 before its ECO,-76.8,,-46.0,,,,top-route-2.rst
flat-timing-4,both,flat timing with the top's reference (old SPEF join),14.3,,-51.6,,,,top-route-1.rst
flat-timing-5,both,flat timing on top-route-2 and the ECO slice,-130.7,,-46.0,,,,top-route-2.rst
budgets-2,both,make budgets on top-route-2,,,,,,,top-route-2.rst
clock-skew-top-2,ganymede_atu,make clock-skew on top-route-2,,,,,,,top-route-2.rst
view-check-1,atu_slice,make view-check on the ECO slice,,,,,,,view-check-1.rst
mutants-top-1,ganymede_atu,signoff run --only mutants: ring_ack mutant caught; gate-clock mutant survives (equivalent at the ports),,,,,,,mutants-top.rst
mutants-top-2,ganymede_atu,signoff run --only mutants with checks bound inside the design: no survivor (checks taken out; sign-off forbids them),,,,,,,mutants-top.rst
top-eco-1,ganymede_atu,make top-eco stopped (DRT-1231 in round 1),,,,,,,top-eco.rst
top-eco-2,ganymede_atu,make top-eco stopped (DPL-0033 on a moved latch),,,,,,,top-eco.rst
handoff-1,both,make handoff on top-route-1 (a trial of the target: 24 files and the manifest),,,,,,,handoff-1.rst
ir-variants-1,ganymede_atu,IR of 14 grid variants on top-route-2's placement with sign-off's own script: chosen grid VDD 1.25% VSS 1.28%,,,,,,,top-ir-2.rst
top-eco-3,ganymede_atu,make top-eco: round 1 left 430 DRC violations in the spine; round 2 stopped on DRT-0291,,,,,430,,top-eco.rst
top-route-3,ganymede_atu,6_final (flow's report before the ECO),-18.8,-222.7,-28.0,0,0,,top-route-3.rst
signoff-top-4,ganymede_atu,signoff run --only (all but DRC and LVS) on top-route-3 before its ECO,-18.8,,-28.0,,,,top-route-3.rst
top-eco-4,ganymede_atu,make top-eco on top-route-3 (lost with the machine during its ECO route),,,,,,,top-route-3.rst
view-check-2,atu_slice,make view-check at FF and SS on the rebuilt ECO slice,,,,,,,view-check-2.rst
slice-route-4,atu_slice,6_final and its ECO rebuilt on a new machine (4_1_cts checksum e825cdd140dd0c7319ea as before),,,,,0,3999,top-route-4.rst
signoff-slice-8,atu_slice,signoff run (whole) SIGNOFF PASS on the rebuilt ECO slice,24.6,0.0,6.2,,0,3999,top-route-4.rst
top-route-4,ganymede_atu,6_final (flow's report before the ECO),-26.7,-464.6,-19.6,0,0,,top-route-4.rst
top-eco-5,ganymede_atu,make top-eco on top-route-4: two rounds and 748 cells with no routing violation,,,,,0,,top-route-4.rst
signoff-top-5,ganymede_atu,signoff run (whole) on top-eco-5: FAIL (ir stale row; drc M9.W.5); open slack clocks electrical record,-203.8,,-2.7,,49,,top-route-4.rst
flat-timing-6,both,flat timing on top-eco-5 and the ECO slice,-204.3,,-2.8,,,,top-route-4.rst
top-eco-6,ganymede_atu,make top-eco (variant eco2) with the delay cells barred outside hold repair: two rounds and 738 cells with no routing violation,,,,,0,,top-route-4.rst
signoff-top-6,ganymede_atu,signoff run --only (layout and timing groups) on top-eco-6: open slack clocks electrical,-25.5,,,,,,top-route-4.rst
flat-timing-7,both,flat timing on top-eco-6 and the ECO slice,-25.8,,2.7,,,,top-route-4.rst
util-top-3,ganymede_atu,make top-util on top-eco-6: utilization 79.6% and SLVT 7.6%,,,,,,,top-route-4.rst
top-route-5-grt,ganymede_atu,5_1_grt (make top-report on global route's parasitics; margins closed to the cell layers),-20.5,-20.5,4.5,0,,,top-route-5.rst
top-route-5,ganymede_atu,6_final (flow's report before the ECO; M9 straps 2 um),-9.7,-27.8,-13.6,0,0,,top-route-5.rst
top-eco-7,ganymede_atu,make top-eco at 2927ab4 (port clock moves up the tree): two rounds with no routing violation,,,,,0,,top-route-5.rst
signoff-top-7,ganymede_atu,signoff run (whole) on top-eco-7: FAIL (drc stale row only; M9.W.5 met); ir 1.34%/1.19%; open slack clocks electrical record,-11.1,,-125.7,,0,,top-route-5.rst
top-eco-8,ganymede_atu,make top-eco at 54ac7fd (variant eco8; no moves up the tree): two rounds with no routing violation,,,,,0,,top-route-5.rst
signoff-top-8,ganymede_atu,signoff run --only (layout and timing groups) on top-eco-8: open slack clocks electrical,-32.2,,-2.1,,,,top-route-5.rst
flat-timing-8,both,flat timing on top-eco-8 and the ECO slice,-32.6,,-2.4,,,,top-route-5.rst
top-eco-9,ganymede_atu,make top-eco at 21ee056 (nearest-pin prediction; parasitics source set to placement; station 1 nets widened on M6 and M7): two rounds with no routing violation,,,,,0,,top-route-5.rst
signoff-top-9,ganymede_atu,signoff run (whole; stopped in drc) on top-eco-9: slack met (stale pending row); open clocks (one clock slew pin) electrical (9 pins) routing (24 spacing on widened nets),14.0,,1.7,,,,top-route-5.rst
flat-timing-9,both,flat timing on top-eco-9 and the ECO slice: FLAT-TIMING PASS,12.3,,2.9,,,,top-route-5.rst
scan-top-9,both,make checks SCAN_STAGE=6_final on top-eco-9 and the ECO slice: SCAN-SHIFT PASS (4 and 16 chains),,,,,,,top-route-5.rst
util-top-4,ganymede_atu,make top-util on top-eco-9: utilization 79.63% and SLVT 7.45%,,,,,,8247,top-route-5.rst
top-eco-10,ganymede_atu,make top-eco at eee6d1a (variant eco10; no widened nets; a BUFx4 beside a lone slow clock pin): two rounds with no routing violation,,,,,0,,top-route-5.rst
signoff-top-10,ganymede_atu,signoff run (whole) on top-eco-10: FAIL (clocks stale row only); drc lvs ir routing pass; open slack (hold FF) electrical record,12.7,,-5.7,,0,8246,top-route-5.rst
flat-timing-10,both,flat timing on top-eco-10 and the ECO slice: FLAT-TIMING FAIL (func FF hold),10.8,,-5.8,,,,top-route-5.rst
top-eco-12,ganymede_atu,make top-eco at 293f952 (variant eco12; round 2 hold margin 14 ps; 2083 hold buffers): two rounds with no routing violation,,,,,0,,top-route-5.rst
signoff-top-12,ganymede_atu,signoff run --only (timing groups and routing) on top-eco-12: clocks and routing pass; open slack (hold FF on 1 endpoint) electrical (6 pins),,,-5.6,,0,,top-route-5.rst
flat-timing-12,both,flat timing on top-eco-12 and the ECO slice: FLAT-TIMING FAIL (func FF hold),9.2,,-5.9,,,,top-route-5.rst
top-eco-13,ganymede_atu,make top-eco at 3df4a8a (variant eco13; round 3: 28 crossing repeaters and 9 hold buffers on its own extraction): three rounds with no routing violation in 84 minutes,,,,,0,,top-route-5.rst
signoff-top-13,ganymede_atu,signoff run --only (timing groups and routing) on top-eco-13: slack electrical clocks routing met (slack and electrical failed only on their stale pending rows),10.0,,6.3,,0,,top-route-5.rst
flat-timing-13,both,flat timing on top-eco-13 and the ECO slice: FLAT-TIMING PASS,9.2,,5.9,,,,top-route-5.rst
signoff-top-14,ganymede_atu,signoff run --record (whole) on top-eco-13: SIGNOFF PASS (29 passed),10.0,,6.3,,0,8480,top-route-5.rst
scan-top-13,both,make checks SCAN_STAGE=6_final on top-eco-13 and the ECO slice: SCAN-SHIFT PASS (4 and 16 chains),,,,,,,top-route-5.rst
util-top-5,ganymede_atu,make top-util on top-eco-13: utilization 79.75% and SLVT 7.12%,,,,,,8480,top-route-5.rst
make-signoff-2,both,make signoff from a clean clone of bd2c11f on a new machine: the slice's steps and its whole sign-off ended (SIGNOFF PASS with the figures of signoff-slice-8); the top's flow was running at landing,24.6,0.0,6.2,,0,3999,make-signoff.rst
make-signoff-3,both,make signoff from a clean clone of 88bf762 to its end (4 h 20 min): SIGNOFF PASS at both levels; flat timing scan four-state and utilization pass; top figures equal signoff-top-14,10.0,,6.3,,0,8480,make-signoff.rst
handoff-2,both,make handoff on make-signoff-3's clone: 24 files and the manifest (commit 88bf762 run make-signoff-3),,,,,,,handoff-2.rst
budgets-3,both,make budgets on make-signoff-3: every pin closes in total (setup sum 15.4 ps or more at SS and hold sum 22.8 ps or more at FF),,,,,,,make-signoff.rst
clock-skew-top-3,ganymede_atu,make clock-skew on make-signoff-3's top,,,,,,,make-signoff.rst
bus-plan-3,ganymede_atu,make bus-plan on make-signoff-3's top: 11 buses and 82 segments; every segment meets setup and hold,,,,,,,make-signoff.rst
release-slice-1,atu_slice,signoff run --release (whole) on make-signoff-3's slice: SIGNOFF PASS (28 passed),24.6,0.0,6.2,,0,3999,make-signoff.rst
release-top-1,ganymede_atu,signoff run --release (whole) on make-signoff-3's top: SIGNOFF PASS (29 passed),10.0,,6.3,,0,8480,make-signoff.rst
base10-slice,atu_slice,make signoff on a clean clone of 9046cd8 (slice steps and slice sign-off): SIGNOFF PASS (28 passed),24.6,0.0,6.2,,0,3999,budgets-4.rst
budgets-4,both,make budgets on base10's ECO slice and its top before the ECO: BUDGETS FAIL (3215 slacks below zero),,,,,,,budgets-4.rst
flat-timing-14,ganymede_atu,make flat-timing on the same databases: FAIL (func SS -10.2 setup and -12.6 hold; FF -9.4 hold) and the copies' clock offsets,-10.2,,-12.6,,,,budgets-4.rst
top-pin-buffers-1,ganymede_atu,top flow with a BUFx4 at 950 slice outputs; stopped after the clock tree; lookup_ready path 44.8 to 28.3 ps at placement,,,,,,,budgets-4.rst
budgets-fault-2,both,make budgets-fault on budgets-4's databases: both bad inputs fail with their own reason,,,,,,,budgets-4.rst
base10-top-eco,ganymede_atu,make signoff-top-eco in base10 (release 1.0 rebuild) restarted on its saved 6_final: exit 0 in 2 h 56 min,,,,,,,budgets-5.rst
flat-timing-15,ganymede_atu,make flat-timing on base10 after the top ECO: FLAT-TIMING PASS (same figures as make-signoff-3) and the copies' clock offsets,9.2,,5.9,,,,budgets-5.rst
budgets-pre,both,make budgets on budgets-4's databases with the new columns: BUDGETS FAIL (3215 slacks below zero; same as budgets-4),,,,,,,budgets-5.rst
budgets-5,both,make budgets on base10 after the top ECO with the planned slice constraints: BUDGETS FAIL (3206 slacks below zero),,,,,,,budgets-5.rst
budgets-6,both,make budgets on the same databases with the top's environment in the slice's constraints: BUDGETS FAIL (3095); the ranges that the 54 budgets are split from,,,,,,,budgets-5.rst
t-sdc,atu_slice,signoff --only sdc with set_input_transition in place of drivers: FAIL (no set_driving_cell for both edges),,,,,,,budgets-5.rst
t-sdc2,atu_slice,signoff --only sdc electrical with INVxp33 drivers: FAIL (driver differs from the entry; 23 fF limit below slice input nets),,,,,,,budgets-5.rst
t-sdc3,atu_slice,signoff --only sdc electrical with INVx1 drivers and their entries: sdc PASS; electrical FAIL on release 1.0's output buffers at the new loads,,,,,,,budgets-5.rst
slice-env-1,atu_slice,slice flow to 4_cts on 6 threads with the environment and ranges taken at 4 fF (trial),-121.2,,,,,,budgets-5.rst
slice-env-2,atu_slice,slice flow to 4_cts on 6 threads with the slice given a quarter of each range (trial),-39.2,,-20.6,,,,budgets-5.rst
budgets-bv,both,make budgets through budget views of the slice on base10: slice side through the view -25.9 to +25.9 ps (SS) instead of 0,,,,,,,budgets-5.rst
ci7,both,.ci/run on a clean clone of b64e313 with an empty HOME,,,,,,,budgets-5.rst
make-signoff-4,both,make signoff on a clean clone of b64e313: slice SIGNOFF FAIL; top flow done; top ECO running at landing,,,,,,,make-signoff.rst
hold-moves-1,ganymede_atu,eco_hold_moves on base10 after the top ECO (one session without routing): lookup_ready 28.2 to 60.1 ps; hold 6.2 ps after repair,10.0,,6.2,,,,budgets-5.rst
budgets-7,both,make budgets on make-signoff-4's slice with release 1.0's top after its ECO: BUDGETS FAIL (25 slacks below zero),,,-6.6,,,,make-signoff.rst
make-signoff-4-slice,atu_slice,signoff run (whole) on make-signoff-4's slice: SIGNOFF FAIL (loops on scan_out; setup -31.5 ps; hold -23.7 ps in shift),-31.5,,-23.7,,0,,make-signoff.rst
ci8,both,.ci/run on a clean clone of c678bc7 with an empty HOME: CI EXIT 0,,,,,,,budgets-5.rst
eco-bench-1,ganymede_atu,make eco-bench on the three eco/ patches: 10 of 10 runs pass; 2000 translations per 1000 cycles; hit latency 8 cycles,,,,,,,eco-bench-1.rst
eco-bench-old-1,ganymede_atu,make eco-bench-old: patched bench and model on the frozen RTL; every run fails on channel mismatches (ECO-BENCH-OLD PASS),,,,,,,eco-bench-1.rst
eco-channel-logic-1,ganymede_atu,channel ECO logic edits on the synthesized top: equiv 8666 of 8666 registers against the patched RTL; unedited netlist 712 differ,,,,,,,eco-channel-logic-1.rst
slice-closure-try1,atu_slice,build A: 6_final with 0 ps input hold forced into the flow (discarded): setup -0.8 ps; SRAM clock pins 80 ps at SS,-0.8,,,,0,,slice-closure-1.rst
slice-closure-v1,atu_slice,build B: 6_final and ECO on 49f2cfa's flow against the budget file; ECO router 555 violations left after a DRT-1231 retry; script error after round 2,48.7,,-1.0,,555,,slice-closure-1.rst
slice-closure-v2,atu_slice,build C: 6_final and ECO against the budget file (leaf clusters 30 um); ECO router 0 violations,51.1,,3.0,,0,,slice-closure-1.rst
signoff-slice-v2,atu_slice,signoff run (whole) on slice-closure-v2: SIGNOFF FAIL (clock slew 73.3 ps at TT; scan_in[0] unbuffered; shift hold -2.6 ps),59.2,,-2.6,,0,,slice-closure-1.rst
slice-closure-v3,atu_slice,build D: 6_final and ECO with clock wires buffered every 30 um and scan_in buffers; clock slew 41.5 ps at TT,,,6.8,,0,4049.2,slice-closure-1.rst
signoff-slice-v3,atu_slice,signoff run (whole) --record on slice-closure-v3: SIGNOFF PASS,12.2,,6.6,,0,4049.2,slice-closure-1.rst
r42-slice-1,atu_slice,new session on the slice ECO database; one net rerouted: 0 violations; after an in-session extraction 1074702,,,,,,,slice-closure-1.rst
util-slice-v3,atu_slice,make slice-util on slice-closure-v3's ECO database: 54.87%; SLVT 10.30%; UTIL PASS,,,,,,4049.2,slice-closure-1.rst
ci9,both,.ci/run on a clean clone of 4b815ce with an empty HOME: CI EXIT 0 in 13.5 minutes,,,,,,,slice-closure-1.rst
top-route-6,ganymede_atu,6_final on main against build B's views before its ECO (6 threads; 2 hours 5 minutes); detailed route 0 violations,,,,,0,,slice-closure-1.rst
budgets-8,both,make budgets on top-route-6 before its ECO with slice-closure-v3: BUDGETS FAIL (17 slacks below zero; all on the top's side),-114.7,,-6.5,,,,slice-closure-1.rst
top-eco-16,ganymede_atu,top ECO on top-route-6 with slice-closure-v3's views and hold moves: round 1 router 274 violations left after a DRT-1231 retry; still in round 2 at landing,,,,,274,,slice-closure-1.rst
top-route-7,ganymede_atu,make signoff-top-final on 7afeac4 against slice-closure-v3's views (8 threads; 1 hour 52 minutes); detailed route 0 violations,,,,,0,,top-eco-18.rst
top-eco-17,ganymede_atu,ECO trial on a copy of top-route-6 with each round's route in a session of its own (6 threads): DRT-1231 twice on untouched flop pins; round 1 routed from its guides with 0 violations in 40 minutes; database lost; discarded,,,,,,,top-eco-18.rst
top-eco-18,ganymede_atu,make signoff-top-eco on top-route-7 in sessions of its own per round: every incremental route 0 violations; 2 hours 8 minutes,,,,,0,,top-eco-18.rst
flat-timing-18,both,make flat-timing on top-eco-18 with slice-closure-v3: FLAT-TIMING PASS (func SS setup +11.7 ps; func FF hold +3.6 ps),11.7,,3.6,,,,top-eco-18.rst
budgets-9,both,make budgets on top-eco-18 with slice-closure-v3: BUDGETS FAIL (283 slacks below zero; all on the top's side; every worst sum above zero),-141.4,,-25.0,,,,top-eco-18.rst
reopen-base-1,ganymede_atu,make top-reopen-check on top-route-7's 6_final.odb: REOPEN PASS (0 violations),,,,,0,,top-eco-18.rst
reopen-fault-1,ganymede_atu,make top-reopen-check-fault on top-route-7: 2650327 violations after extraction in the session then a segmentation fault (fault caught),,,,,,,top-eco-18.rst
reopen-eco-1,ganymede_atu,make top-reopen-check on top-eco-18's 6_final.odb: REOPEN PASS (0 violations),,,,,0,,top-eco-18.rst
signoff-top-18,ganymede_atu,signoff run (whole) on top-eco-18 with slice-closure-v3; stopped at landing before DRC ended: slack passes; electrical fails (slew 0.3457 ns at SS on 4 pins); clocks fail (clock slew 127.92 ps at TT on 3 pins),,,,,,,top-eco-18.rst
drain-before-1,ganymede_atu,make bench test=drain on 109bdb0's RTL: BENCH FAIL (12 checks; a host reads disabled while its result waits behind 8 of another),,,,,,,repair-tests-1.rst
drain-after-1,ganymede_atu,make bench test=drain on 745da79: BENCH PASS (0.37 s),,,,,,,repair-tests-1.rst
state-crossing-before-1,ganymede_atu,make state-crossing on 109bdb0's RTL: BENCH FAIL (2 checks; host 1 reads sweeping around a core reset),,,,,,,repair-tests-1.rst
state-crossing-after-1,ganymede_atu,make state-crossing on 745da79: BENCH PASS (1.5 s),,,,,,,repair-tests-1.rst
handoff-sdc-fault-1,both,make handoff-sdc-check-fault: the view that holds scan_en constant is refused (fault caught),,,,,,,repair-tests-1.rst
make-signoff-5,both,make signoff on 89f916a (slice budgets from budgets-9): slice SIGNOFF FAIL (setup -43.3 ps; output hold -12.1 ps; port skew 78.5 ps); top global route GRT-0116 with 966 overflow,-43.3,,-12.1,966,,,make-signoff.rst
exp-cts-1,ganymede_atu,clock tree stage and global route again on make-signoff-5's placed top with the pt_in crossings dont_touch during hold repair: 18 hold cells on the crossings (531 before); global route overflow 0,,,,0,,,make-signoff.rst
slice-repair-1,atu_slice,slice flow and ECO on 17db258 (budgets-6 file; 6 threads); signoff-slice-r1: SIGNOFF FAIL (setup -7.8 ps; output hold -1.7 ps; port skew 71.0 ps),-7.8,,-1.7,,,,slice-repair.rst
slice-repair-2,atu_slice,slice ECO again on slice-repair-1's route with constraints read after the parasitics (1533138); signoff-slice-r2: SIGNOFF FAIL on clocks (port skew 71.1 ps) and record; slack passes,5.8,,6.2,,,,slice-repair.rst
slice-repair-3,atu_slice,slice flow from the clock tree with port registers re-clocked (99f589e); signoff-slice-r3: SIGNOFF FAIL (output hold -9.3 ps on sweep_busy; port skew 93.7 ps; clock slew 67.7 ps at TT); re-clocking withdrawn,,,-9.3,,,,slice-repair.rst
top-route-8,ganymede_atu,top flow on d83c035 against slice-repair-1's views (8 threads; 1 hour 56 minutes): global route overflow 0; detailed route 0 violations; ECO not finished,,,,0,0,,make-signoff.rst
slice-repair-4,atu_slice,trial (not committed): the top ECO's re-clocking in round 1 of the slice ECO on slice-repair-2's route; 22 of 25 port clock groups moved; the setup repair after it stopped with GRT-0703,,,,,,,slice-repair.rst
slice-repair-5,atu_slice,clock stage with the long-wire repair's buffers taken off the upper clock nets (a565e60) on the same netlist (4 threads): estimated register clock arrival at SS 95th percentile 373 to 335 ps; a trial without one tree delay buffer stopped in its ECO round 2 with RSZ-0074,,,,,,,slice-repair.rst
signoff-slice-m6,atu_slice,make-signoff-6's slice sign-off (3aec0c2): SIGNOFF FAIL on hold in shift at FF (-0.9 ps); clock slew 66.1 ps at TT; record; port skew 49.3 ps met,14.8,,-0.9,,0,4024,make-signoff.rst
slice-repair-6,atu_slice,slice from the clock stage on make-signoff-6's placement with abf8ed4 (4 threads); signoff-slice-r6: SIGNOFF FAIL on record alone; port skew 40.5 ps; clock slew 49.0 ps at TT,6.2,,5.1,,0,4008,slice-repair.rst
signoff-slice-r6-record,atu_slice,signoff run (whole) --record on slice-repair-6: SIGNOFF PASS; runs/signoff.csv's slice figures written from it,6.2,,5.1,,0,4008,slice-repair.rst
ci13,both,.ci/run on a clean clone of a128964 with an empty HOME: passed in 13 min 36 s,,,,,,,make-signoff.rst
make-signoff-7-slice,atu_slice,make signoff on a128964 (8 threads): slice SIGNOFF PASS with record; port skew 40.5 ps; clock slew 49.0 ps at TT; top stopped in routing for 5282e50,6.2,,5.1,,0,4008,make-signoff.rst
make-signoff-6,both,make signoff on a565e60 then 3aec0c2: slice SIGNOFF FAIL (hold in shift -0.9 ps; clock slew 66.1 ps); top routed (overflow 0; 0 violations); top SIGNOFF FAIL (slew 0.977 ns; setup -8.6 ps; port skew 130.4 ps; clock slew 91.4 ps; levels; record); DRC and LVS passed; flat timing -11.2 ps; four-state did not compile; scan shift passed by hand,-8.6,,-0.9,0,,,make-signoff.rst
ci14,both,.ci/run on a clean clone of 5282e50 with an empty HOME: passed in 12 min 48 s,,,,,,,make-signoff.rst
eco-retry-1,ganymede_atu,make-signoff-6's ECO round 3 routed again (0db7ed1's eco_route.tcl; 6 threads) with the net of its DRT-1231 (scan_en_tree_band0_6_leaf8_net) taken out as well: 0 violations in 23 minutes,,,,,0,,top-repair.rst
fix-round-1,ganymede_atu,round 4 on make-signoff-6's ECO database with its sign-off parasitics (0db7ed1; 4 threads): 22 crossings repeated and none left; 8 clock pins and 5 port clock groups moved; route 0 violations,,,,,0,,top-repair.rst
signoff-fix-1,ganymede_atu,signoff run --only parasitics slack clocks electrical on fix-round-1: setup -15.0 ps (walk_rsp_data[491]); port skew passes at SS and is 64.2 ps at FF; clock slew 86.2 ps at TT on 4 fill station pins; slew fails only at the two port clock buffers of make-signoff-6's clock stage,-15.0,,4.0,,,,top-repair.rst
slice-signoff-r10,atu_slice,signoff run (whole) on make-signoff-7's slice databases copied into the top-repair-1 clone (96aa817): SIGNOFF PASS with record,6.2,,5.1,,0,4008,top-repair.rst
top-cts-mean-1,ganymede_atu,clock stage again on top-repair-1's placement with 7353080's port_clocks.tcl (6 threads): mean of 8562 registers 739.1 ps at SS; 70 port clock groups over 40 ps; 1386 ungated port registers at 781.9 ps mean,,,,,,,top-repair.rst
top-cts-buf-1,ganymede_atu,clock stage again with -distance_between_buffers 80 added to CTS_ARGS (trial; not committed): the long-wire buffers on the station and ingress links remain; 702 port registers over 62.5 ps by placement estimate,,,,,,,top-repair.rst
top-cts-scan-1,ganymede_atu,clock stage again on top-repair-1's placement with the scan chain 4 fix (3 threads): scan_lockup_1 launched from u_ring_reset_sync.sync_rst_n instead of its first stage,,,,,,,top-repair.rst
fix-round-2,ganymede_atu,round 4 again on top-repair-1's final database with signoff-top-r1's parasitics: stopped on a taken cell name (eco_crossing_4_0); with free names (d17a534) it ran through (1 crossing repeated; 23 clock pins or cells moved; 7 hold cells out) and routed with 0 violations,,,,,,,top-repair.rst
top-repair-1,ganymede_atu,top flow from the clock stage (0db7ed1's port_clocks.tcl) against make-signoff-7's slice; ECO rounds 1 to 3 (da4fdb3 then ec7cf80) and round 4 on sign-off's extraction (8 threads): global route overflow 0; every route 0 violations; 1 h 47 min from the clock stage to the routed top; 1 h 33 min of ECO and 32 min of round 4,-35.9,,2.9,0,0,8777.9,top-repair.rst
signoff-top-r1,ganymede_atu,signoff run (whole; --record figures not kept) on top-repair-1: SIGNOFF FAIL on crossings (scan chain 4 from u_ring_reset_sync.first_stage into a lockup latch); setup -35.9 ps on 15 input ports; port skew 70.8 ps at SS (3 registers) to 76.4 ps at FF; slew 0.437 ns at eco_crossing_3_17/A; DRC; LVS; IR and the rest pass,-35.9,,2.9,,0,8777.9,top-repair.rst
ci15,both,.ci/run on a clean clone of 877d7bf with an empty HOME: passed in 16 min 50 s beside the top's ECO,,,,,,,top-repair.rst
ci16,both,.ci/run on a clean clone of ff5ef00 with an empty HOME: passed in 13 min 33 s,,,,,,,top-repair.rst
ci17,both,.ci/run on a clean clone of ff30d97 with an empty HOME: passed in 12 min 22 s,,,,,,,top-repair.rst
signoff-fix2,ganymede_atu,signoff run --only parasitics slack clocks electrical on fix-round-2 routed (d17a534's round 4 on top-repair-1's final database with signoff-top-r1's parasitics; 6 threads; route 0 violations): setup -18.8 ps on 8 endpoints; port skew 71.6 ps at SS and 77.0 ps at FF on 7 registers; slew 0.351 ns at eco_crossing_3_17/A; hold +4.4 ps,-18.8,,4.4,,0,,top-repair.rst
top-cts-tap-1,ganymede_atu,4_cts (577706d's clock stage with taps for the stations and the table-line register on top-cts-scan-1's placement; 4 threads): 14 port clock groups over 40 ps off the mean against 70; largest port register offset 42.3 ps at SS by the placement estimate; 4475 hold buffers,,,6.0,,,,top-clock-taps.rst
top-grt-tap-1,ganymede_atu,5_1_grt after top-cts-tap-1 (6 threads): overflow 0; setup -36.7 ps at u_slice_0/scan_in[0] against -80.5 in top-repair-1; 792 hold buffers; largest port register offset 34.4 ps at SS,-36.7,-36.7,6.0,0,,,top-clock-taps.rst
ci18,both,.ci/run on a clean clone of 73ad587 with an empty HOME: passed in 11 min 10 s beside make-signoff-9's top route,,,,,,,top-clock-taps.rst
make-signoff-9-slice,atu_slice,make signoff on a clean clone (first call at a5ada9b stopped in the slice's final report; second call at 577706d; 8 threads): slice SIGNOFF PASS with record 17 of 17; setup +6.2 ps at SS; hold +5.1 ps,6.2,,5.1,,0,4008,make-signoff.rst
make-signoff-9-top,ganymede_atu,make signoff at 577706d (clock taps; 8 threads): top SIGNOFF FAIL on slack (hold -2.5 ps at FF on 3 endpoints: a scan hop in the ingress and pt_in_data[371] and [467]) and record (285 excepted endpoints against 237); port skew 50.3 ps at SS; clock slew 46.1 ps at TT; setup +17.5 ps; DRC; LVS; crossings; IR 1.29%; mutants pass,17.5,,-2.5,0,0,8628.3,make-signoff.rst
make-signoff-9-flat,both,flat timing of make-signoff-9: FAIL on hold -2.5 ps at FF (func and shift) on the same scan hop; slice crossings hold +18.0 ps at FF; scan shift on the routed netlists PASS (16 chains),,,-2.5,,,,make-signoff.rst
fix-round-3,ganymede_atu,a second round 4 by hand (577706d's scripts; 6 threads) on make-signoff-9's final database with its sign-off parasitics: 3 port clock groups and 26 clock pins moved; 7 hold cells; route 0 violations,,,,,0,,make-signoff.rst
signoff-fix3,ganymede_atu,signoff run (whole; --record figures not kept) on fix-round-3: SIGNOFF FAIL on slack (hold -0.3 ps at FF on pt_in_data[237] into station 1; 1 endpoint) and levels (run folder not beside the slice's sign-off); setup +17.3 ps; DRC; LVS; clocks; electrical and the rest pass,17.3,,-0.3,,0,8629.4,make-signoff.rst
fix-round-4,ganymede_atu,f205d1e's second pass of round 4 (no clock moves; 6 threads) on fix-round-3's database and signoff-fix3's parasitics: 0 clock pins moved; 8 hold cells; route 0 violations; signoff-fix4 (--only parasitics and slack): slack 30 of 30 pass; setup +17.3 ps; hold +4.7 ps,17.3,,4.7,,0,,make-signoff.rst
ci19,both,.ci/run on a clean clone of eabda4e with an empty HOME: passed in 11 min 2 s,,,,,,,make-signoff.rst
