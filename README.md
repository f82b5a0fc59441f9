# GANYMEDE-ATU

GANYMEDE-ATU is the host address translation unit of a CXL memory-expansion
controller. It replaces the host page of every CXL.mem request header with a
device page for up to 16 hosts, and checks owner and read/write permission on
the way. The remap table lives in device DRAM and is cached in eight hardened
slices (`atu_slice`, four 256x128 SRAMs each) around a spine of shared logic
(ingress, walker, egress, configuration ring), in ASAP7 at 800 MHz. The design
is described in `doc/` (start with *GANYMEDE-ATU design plan*).

![Routed top level](runs/top_final.png)

## Status

The last commit signed off at both levels is 9046cd8 (release 1.0). Since
then the slice has passed sign-off in `make signoff` runs again
(`make-signoff-7`, a128964, and `make-signoff-9`, 577706d, SIGNOFF PASS with
its record), with the three repairs below; the top has not, so the design is
not signed off. In `make-signoff-9` the top, built on a clock tree with taps
for the pass-through stations and the table-line register (577706d,
`runs/top-clock-taps.rst`), failed only on hold at FF (-2.5 ps on three
endpoints) and on its record; flat timing failed on the same hold path, and
the four-state, scan shift and utilization scripts passed. A second round 4
on that database (`fix-round-3`) mended those three and left one endpoint at
-0.3 ps, whose clock pin it had moved. `make top-eco-fix` now runs round 4
twice, the second pass without clock moves (f205d1e); that has not run
through a `make signoff`.

Main carries three repairs, each with a test that fails on the RTL before
it (`runs/repair-tests-1.rst`):

| repair | where | test |
|---|---|---|
| a slice's `sweep_busy` reports every host with a result in its xlat or error queue, not only the first two places behind the head | `rtl/slice/atu_slice_out_queue.sv` | `+test=drain` |
| the ring node reads each host's state through a three-bit code in which every change, a core reset included, moves one bit | `rtl/top/atu_config.sv`, `rtl/top/atu_ring_node.sv` | `tests/state_crossing` (`make bench`, `make ci`) |
| each level's hand-off has a `scan_en` view with the `scan_en` timing the flow closed it to, and `make handoff` checks it | `constraints/*_scan_en.sdc`, `flow/handoff.mk` | `make handoff-sdc-check-fault` |

The databases that carry the repairs are these (`runs/make-signoff.rst`,
`runs/slice-repair.rst`, `runs/top-repair.rst`):

| database | built from | result |
|---|---|---|
| `make-signoff-6` | clean clone of a565e60, slice ECO at 3aec0c2 | slice SIGNOFF FAIL: hold in shift at FF -0.9 ps, clock slew 66.1 ps at TT on one pin, record; port skew 49.3 ps met. Top (against that slice): routed with no overflow and 0 violations; sign-off failed slew (0.977 ns at a port clock buffer's input), setup (-8.6 ps, `walk_rsp_data[504]`), port skew (130.4 ps) and clock slew (91.4 ps at TT), and record (cell area, 285 excepted endpoints against 237); DRC and LVS passed; flat timing -11.2 ps; scan shift on the routed netlists passed |
| `slice-repair-6` | abf8ed4's slice scripts from the clock tree stage on `make-signoff-6`'s placed slice, 4 threads | slice SIGNOFF PASS (`signoff-slice-r6-record`, run with `--record`): setup +6.2 ps at SS, hold +5.1 ps, port skew 40.5 ps, clock slew 49.0 ps at TT |
| `make-signoff-7` | clean clone of a128964, 8 threads | slice SIGNOFF PASS, record included: setup +6.2 ps at SS, hold +5.1 ps, port skew 40.5 ps, clock slew 49.0 ps at TT; its top was stopped in routing for the four-state fix (5282e50) |
| `make-signoff-8` | clean clone of 5282e50, 8 threads | stopped by the end of its session in the slice's ECO step; not resumed |
| `make-signoff-9` | clean clone, first call at a5ada9b stopped in the slice's final report, second call at 577706d (the clock taps), 8 threads | slice SIGNOFF PASS, record included (the same figures as `make-signoff-7`). Top SIGNOFF FAIL on slack (hold -2.5 ps at FF on three endpoints: a scan hop in the ingress and two `pt_in_data` bits into station 1) and record (285 excepted endpoints against 237, the third state bit's synchronizers); port skew 50.3 ps at SS, 37.7 at TT, 30.0 at FF; setup +17.5 ps; clock slew 46.1 ps at TT; crossings, electrical, DRC, LVS, IR (1.29%) and mutants pass. Flat timing FAIL on the same hold path; four-state, scan shift and utilization PASS |
| `fix-round-3` | a second round 4 by hand on `make-signoff-9`'s final database with its sign-off parasitics, 577706d's scripts, 6 threads | top SIGNOFF FAIL (`signoff-fix3`, whole run): hold -0.3 ps at FF on `pt_in_data[237]` into station 1 (one endpoint), and levels (the run's folder was not beside the slice's sign-off); setup +17.3 ps, DRC, LVS, clocks, electrical and the rest pass |
| `top-repair-1` | the top's flow, ECO and round 4 by hand on 8 threads in a clone of 96aa817, clock stage from 0db7ed1, ECO scripts of da4fdb3 (round 1) and ec7cf80 (rounds 2 to 4), against `make-signoff-7`'s slice (SIGNOFF PASS again in that clone) | top SIGNOFF FAIL (`signoff-top-r1`): crossings (a scan chain launched a lockup latch from a reset synchronizer's first stage, mended in 6752555), setup -35.9 ps on 15 input ports, port skew 70.8 ps at SS on 3 registers (76.4 ps at FF), slew 0.437 ns on one crossing repeater's input; DRC, LVS, IR, hold (+2.9 ps), clock slew and the rest pass. A second round 4 on that database (`fix-round-2`, d17a534) read setup -18.8 ps, port skew 71.6 ps and that slew 0.351 ns (`signoff-fix2`, slack, clocks and electrical only) |

The slice's port skew came from the clock tree stage's long-wire repair,
which put `BUFx2` and `BUFx4f` cells between the tree's `BUFx24` stages
and made 695 registers 65 ps late; the stage now keeps the repair to the
leaves. `runs/signoff.csv` holds the slice's figures from `slice-repair-6`,
which `make-signoff-7` repeated, and the top's from release 1.0, so the
top's record check fails until a passing top run is recorded.

The channel ECO of release 1.2 (`eco/`, `make eco-sources`, `eco-bench`,
`eco-synth`, `top-channel-eco`, `signoff/ganymede_atu_channel_eco.toml`)
stays outside `make signoff` and CI. Its patches apply to main's RTL, model
and bench; on 745da79's tree `make eco-bench` passed and `make
eco-bench-old` caught the old mapping, runs that are not recorded. It has not run on a
routed top.

**RTL freeze.** The RTL was frozen at the commit that declares the freeze
("RTL freeze" in its message); since then only the two RTL repairs above
(89f916a) have changed it. The slice's outline of 140.4 x 129.6 um gives 54.4% utilization of
standard cells and SRAMs over the core after the clock tree (`slice-cts-7`)
and 54.6% routed, and is now a goal in the slice's locked limits. The top's
channels between slices are 10 um.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | at least 2,000 translations per 1,000 cycles, with hits spread evenly (one per slice every four cycles) | 2,000 | `+test=workload` |
| hit latency, west to east pins | at most 9 cycles | 8 | `+test=workload` |
| pass-through latency | 2 cycles | 2 | `+test=workload` |
| slice size | about 22,000 cells | 22,536 synthesized, 24,370 routed | `make-signoff-3` (88bf762) |
| top's own logic | about 16,000 cells (planned at 27,000, see the design plan) | 26,987 synthesized | unit area script |
| slice outline | 18,196 um² at most (frozen) | 18,196 um² | `make-signoff-3` (88bf762) |
| slice setup and hold | met at SS and FF | setup +24.6 ps, hold +6.2 ps | `make-signoff-3` (88bf762) |
| top setup and hold | met at SS and FF | setup +10.0 ps at SS, hold +6.3 ps at FF (`walk_rsp_data[4]` into the walker's response register), +21.8 ps at SS | `make-signoff-3` (88bf762) |
| top slew and capacitance | 320 ps and the cells' limits | met at every corner: worst slew 0.306 ns at SS (pass-through station 2, bit 308), 0.280 ns at FF; capacitance met | `make-signoff-3` (88bf762) |
| flat timing | met in func and shift at SS and FF | func SS setup +9.2 ps; func FF hold +5.9 ps; shift met (hold +6.0 ps at FF); the crossings between the levels meet; every driver annotated | `make-signoff-3` (88bf762) |
| port skew | 62.5 ps at SS (5% of the period) | 47.8 ps at SS on 2,497 port registers; clock slew 52.0 ps at TT (limit 60) on every register clock pin | `make-signoff-3` (88bf762) |
| SLVT share | at most 28% at each level | slice 9.88%, top 7.12% | `make-signoff-3` (88bf762) |
| slice utilization | 54% at RTL freeze | 54.59% routed | `make-signoff-3` (88bf762) |
| static IR drop | 1% slice, 2% top | slice 0.32%; top VDD 1.37%, VSS 1.19% with each slice at 23.7 mW | `make-signoff-3` (88bf762) |
| DRC | no class of error beyond a stock block's | slice clean; top clean on the rules judged (M9 straps 2 um), 397 of 1,984 windows; slice 39 of 195 | `make-signoff-3` (88bf762) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make-signoff-3` (88bf762); `make coverage` in CI |
| mutants | none surviving | slice 30 of 30 caught; top 29 of 30, the survivor equivalent at the ports (`runs/mutants-top.rst`) | `make-signoff-3` (88bf762), `mutants-top-1` |
| scan shift, routed netlists | every chain shifts | slice 4 chains; top 16 chains with 2 lockup latches at ring-clock skews of -4.5 to +4.5 ns | `make-signoff-3` (88bf762) |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; top SIGNOFF PASS | `make-signoff-3` (88bf762) |
| release | `signoff run --release` passes at every level | slice SIGNOFF PASS; top SIGNOFF PASS; nothing pending | `release-slice-1`, `release-top-1` on `make-signoff-3`'s databases (88bf762) |

The testbench figures come from `signoff run --only bench` in CI and from the
bench group of `make-signoff-3`. The layout figures come from `make-signoff-3`,
which ran the committed flow and ECO scripts of 88bf762 on a clean clone; the
same figures were first measured on the hand-built runs (`signoff-slice-8`,
`signoff-top-14`, `flat-timing-13`, `scan-top-13`, `util-top-5`). Every run
is in `runs/runs.csv`, and each run that decided something has a record in
`runs/`.
The SRAM views are typical only, so every timing figure that involves an
SRAM is an estimate.

## Open

- The top misses sign-off by hold at FF. In `make-signoff-9` its round 4
  left three endpoints at up to -2.5 ps once routed again, and a second
  round 4 (`fix-round-3`) left one at -0.3 ps on a station 1 input whose
  clock pin that pass had moved for slew. The second pass of `make
  top-eco-fix` now moves no clock (f205d1e). Run by hand on
  `fix-round-3`'s database (`fix-round-4`), it left sign-off's slack check
  passing (hold +4.7 ps, setup +17.3 ps, `--only parasitics,slack`); it
  has not run through a whole `make signoff`.
- The top's record check compares with release 1.0's figures, and its
  excepted endpoints read 285 against 237. Sign-off's list of the
  crossing endpoints shows that the 48 more are the 16 synchronizer first
  stages of the host state code's third bit, each counted three times
  (`runs/make-signoff.rst`, ninth run). The record is written again only
  from a run that passes.
- The slice ECO runs its rounds in one session. Two rounds stopped with
  `RSZ-0074` on the global route left by the round before, and rounds 2
  and 3 now route the whole block globally first (abf8ed4); the cause
  inside the router was not found. The top's ECO runs each round's route
  in a session of its own.
- The slice ECO's delay cells in front of output ports found no output
  under 6 ps of hold slack in `slice-repair-6` and `make-signoff-6`, so
  that step has inserted nothing inside a whole ECO.
- The hand-off's `scan_en` view check has passed on both levels' views
  written from `make-signoff-6`'s routed databases, by the two commands of
  `make handoff` that write them; the whole `make handoff` has not run on
  the repairs.
- Pass-through crossings whose midpoint has no row within 45 um stay as
  routed. In `make-signoff-9` round 3 repeated 37 crossings and left one
  (`pt_in_data[294]`, 0.304 ns at SS against the 0.32 ns limit at
  sign-off).
- The port budgets are not yet kept by both levels (`budgets-9`). The
  budget file restated from `budgets-9` made the slice fail its sign-off
  (`make-signoff-5`), so the committed file is the one split from
  `budgets-6` again. The top's reset synchronizer is still clocked about
  100 ps after the top's mean. Budget views of the slice for the top's flow
  are prepared (`make slice-budget-views`) but not used.
- Sign-off wants a driving cell on every input, and OpenSTA then ignores an
  input transition, so the slice's inputs get an `INVx1` driver. It gives
  `lookup0_hdr`, `lookup1_hdr` and `fill_data` a sharper edge on their
  lightest pins (about 70 ps) than the top gives them (105 to 112 ps).
- The project's clock-skew script (`make clock-skew`) reads the same ECO
  database as sign-off, but its figure is the spread of arrivals within each
  interface group on the flow's extraction, while sign-off's port skew is the
  largest distance of any port register from the level's mean on its own
  extraction. The two measure different things and are not compared.
- In the clean clone sign-off has no locked limits at hand, so its lock
  group is not applicable there; the lock was compared on the working copy
  of the same commit (LOCK PASS).
- The GDS files are not repeatable byte for byte between runs, while the
  databases are; the hand-off manifest ties each GDS to its run.
- R42: extraction in a session rewrites its routed wires without the
  router's patches, and a route in that session then reads millions of
  violations and can crash (`reopen-fault-1` on `top-route-7`). The top's
  ECO no longer extracts in a session that routes. The reopen check has
  passed on the flow's routed top (`reopen-base-1`) and on `top-eco-18`'s
  database (`reopen-eco-1`).
- The ECO's route from the guides ran inside `make top-eco` once, in
  `make-signoff-6`'s round 3 (31 minutes), and routed every net again
  after the round's measurements. A route that stops with `DRT-1231` now
  runs again first with the blocked net's wires taken out (`eco-retry-1`:
  0 violations in 23 minutes on that round). In `make-signoff-9` round 1
  stopped so once (`u_fill_station.out_data[409]/SE`) and routed with no
  violation on the retry.
- On the top after its ECO the top's side misses its budgets at setup on
  `fill_control` (-141.4 ps), `rst_n` (-133.2 ps), `fill_data`
  (-107.7 ps), `scan_in` (-72.8 ps) and `lookup0_hdr` (-44.0 ps), and at
  hold on `xlat`, `error`, `miss` and `sweep_status` (`budgets-9`). The top
  is closed only across each slice pin, against the slice's own views, so
  nothing in its flow holds its side to a budget.
- The slice's scan chains are cut again after the clock tree from the
  `scan_in` ports' own nets, which bypasses the ports' input buffers; the
  slice's ECO puts the buffer back.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, configured in `signoff/atu_slice.toml` and
`signoff/ganymede_atu.toml`, and only SIGNOFF PASS from it is signed off. The
flow uses OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
OpenROAD, Yosys and KLayout. Simulation uses Verilator and Icarus Verilog. The
Murphi models need Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (below) |
| `make bench` | the eleven testbench runs on the RTL and the host state crossing bench (`tests/state_crossing`), under Verilator |
| `make coverage` | sign-off's coverage check at both levels (in CI) |
| `make model` | the Murphi message and pipeline models (outside CI, a few minutes) |
| `make checks` | the four-state reset check and the scan shift simulations (`SCAN_STAGE=6_final` for the routed netlists) |
| `make checks-fault` | the same checks on bad inputs, each of which must fail |
| `make slice-final`, `make slice-eco`, `make top-final`, `make top-eco` | the flow of each level to GDS, and each level's ECO on its routed database |
| `make top-eco-fix` | a fourth round of the top's ECO on sign-off's own extraction of the ECO's database (`signoff run --only parasitics`), a step of `make signoff` |
| `make flat-timing`, `make clock-skew LEVEL=...` | flat timing across both levels, clock insertion at port registers |
| `make bus-plan`, `make budgets`, `make slice-util`, `make top-util` | the bus plan table, the per-slice port budgets, utilization and SLVT share |
| `make budget-file BUDGET_FIGURES=runs/NAME-pins.csv` | the slice's budget file and sign-off entries from a budgets run's pin figures: the top's environment, and budgets split from the measured ranges (`BUDGET_MODE=keep` keeps the run's budgets); refuses a pin that no budget suits |
| `make budget-agreement` | the slice's slack in a budgets run against the slice's sign-off path lists, within 5 ps |
| `make slice-budget-views` | views of the slice whose arcs are its budgets' promises, for a top closed against the budgets (not used by the flow yet) |
| `make view-check` | the slice's timing view against the routed slice |
| `make handoff` | the views for chip integration from the final databases, after `make signoff`, with a check that each level's `scan_en` view carries the `scan_en` timing (`make handoff-sdc-check-fault` shows it refusing a bad view) |
| `make signoff` | every level from a clean checkout to GDS, sign-off in full and the own checks, with each stage's times |
| `make eco-sources`, `make eco-bench`, `make eco-bench-old` | release 1.2's channel ECO: the patches in `eco/` applied to a copy, the bench on the patched RTL, and the patched bench on the frozen RTL, which must fail |
| `make eco-synth`, `make top-channel-eco` | the patched RTL's synthesis for equivalence, and the channel ECO on the routed top (`signoff/ganymede_atu_channel_eco.toml`) |

`make ci` runs, side by side, `signoff run --only lock,design,bench,mutants`
at both levels and the slice flow through global placement with the
project's own floorplan and scan check (`flow/check_floorplan.tcl`), then
`signoff run --early` on the placed slice and on the synthesized top,
sign-off's coverage check at both levels, and the host state crossing bench.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog: `atu_pkg.sv`, wrappers in `common/`, the slice in `slice/`, the top in `top/` |
| `tb/` | the top-level testbench, the project's SRAM and clock-gate models |
| `model/` | the reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`), and each level's `scan_en` timing |
| `flow/` | the Tcl flow by level and stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `eco/` | release 1.2's channel ECO: the RTL, model and bench patches and their make targets |
| `tests/` | the project's own checks and their failing cases |
| `doc/` | plan, interface, slice pipeline, budgets, models, review, integration notes |
| `runs/` | the run table, run records and layout pictures |
