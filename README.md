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

Both levels are routed. The slice passes its whole sign-off run with the
frozen outline as a goal (`signoff-slice-7`: SIGNOFF PASS). The top does not
yet pass, so the design is **not signed off**. Its latest route
(`top-route-2`) passes structure, crossings, placement, grid, routing, power,
parasitics, corners, constraints and exceptions (`signoff-top-3`, a partial
run on that route before its ECO, without DRC and LVS). Static IR drop,
slew, slack and clocks are open, each in `signoff/pending` with its figure
and cause. `make signoff` has not yet run to the end from a clean clone.

**RTL freeze.** The RTL is frozen as it stands at the commit that declares
the freeze ("RTL freeze" in its message); no RTL file has changed since
173338c. The slice's outline of 140.4 x 129.6 um gives 54.4% utilization of
standard cells and SRAMs over the core after the clock tree (`slice-cts-7`)
and 54.6% routed, and is now a goal in the slice's locked limits. The top's
channels between slices are 10 um.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | at least 2,000 translations per 1,000 cycles | 2,000 | `+test=workload` |
| hit latency, west to east pins | at most 9 cycles | 8 | `+test=workload` |
| pass-through latency | 2 cycles | 2 | `+test=workload` |
| slice size | about 22,000 cells | 22,536 synthesized, 24,370 routed | `signoff-slice-7`, `util-slice-1` |
| top's own logic | about 16,000 cells (planned at 27,000, see the design plan) | 26,987 synthesized | unit area script |
| slice outline | 18,196 um² at most (frozen) | 18,196 um² | `signoff-slice-7` |
| slice setup and hold | met at SS and FF | setup +24.6 ps, hold +6.2 ps | `signoff-slice-7` |
| top setup and hold | met at SS and FF | func setup -76.8 ps (60 endpoints, pass-through inputs); hold -46.0 ps at FF into one lockup latch; shift hold at SS met | `signoff-top-3` |
| flat timing | met in func and shift at SS and FF | func SS setup -130.7 ps (`scan_in[8]` into slice 4); hold -46.0 ps (lockup latch), -8.0 ps on one slice-to-top crossing at FF; every driver annotated | `flat-timing-5` |
| port skew | 62.5 ps at SS (5% of the period) | 96.1 ps, 2 of 2,496 port registers over | `signoff-top-3` |
| SLVT share | at most 28% at each level | slice 9.9%, top 7.3% | `util-slice-1`, `util-top-1` |
| slice utilization | 54% at RTL freeze | 54.6% routed | `util-slice-1` |
| static IR drop | 1% slice, 2% top | slice 0.32%; top VDD 5.43%, VSS 5.25% with each slice at 23.7 mW | `signoff-slice-7`, `signoff-top-3` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` (CI) |
| mutants | none surviving | one survivor at the top, equivalent at the ports (`runs/mutants-top.rst`) | `mutants-top-1` |
| scan shift, routed netlists | every chain shifts | slice 4 chains; top 16 chains with 2 lockup latches at ring-clock skews of -4.5 to +4.5 ns | `make checks` on `top-route-2` |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; top open in 4 groups | `signoff-slice-7`, `signoff-top-3` |

The testbench figures come from `signoff run --only bench` in CI. The layout
figures name their run in `runs/runs.csv`, and each run that decided
something has a record in `runs/`. The slice's databases come from its flow
at 3755172 and its ECO at 4d9dab5, unchanged in effect since. The top's
`top-route-2` was built from the flow at 0e75f3f; later commits change the
top's port-clock step, the lockup latches' placement and the top ECO, which
have not yet run through a whole top flow. The SRAM views are typical only,
so every timing figure that involves an SRAM is an estimate.

## Open

- Static IR drop at the top (`signoff-top-3`): with each slice counted at
  its own 23.7 mW, VDD drops 5.43% and VSS 5.25% at the slices' supply pins,
  against 2%. The spine's VSS edge rails, which dropped 21.9% in
  `signoff-top-2`, are fixed (`runs/top-ir.rst`). A denser grid over the
  slices reads 1.25% and 1.28% with sign-off's own IR script on regenerated
  grids (`ir-variants-1`, `runs/top-ir-2.rst`); it is committed in the grid
  script and the bump table, and has not yet been placed and routed.
- Slew and setup on the pass-through inputs (0.716 ns at station 1's D pins,
  setup -76.8 ps), and the clock slew, pulse width and hold of
  `scan_lockup_0`, which the restitch after the tree placed away from its
  launching leaf (the latch now goes beside its launching flop). The top ECO
  (`make top-eco`) stopped twice on tool errors that the script now handles,
  and its third run added 1,060 cells and left 430 routing violations in the
  spine after its first round (`runs/top-eco.rst`): the slew repairs belong
  before routing.
- Port skew: 2 of 2,496 port registers more than 62.5 ps from the mean.
- Flat timing (`flat-timing-5`): `scan_in[8]` into slice 4 misses setup by
  130.7 ps in func, and one slice-to-top crossing misses hold by 8 ps at FF.
- `make signoff` and `make handoff` have not run to the end; release 1.0
  waits for them.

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
| `make bench` | the ten testbench runs on the RTL, under Verilator |
| `make coverage` | sign-off's coverage check at both levels (in CI) |
| `make model` | the Murphi message and pipeline models (outside CI, a few minutes) |
| `make checks` | the four-state reset check and the scan shift simulations (`SCAN_STAGE=6_final` for the routed netlists) |
| `make checks-fault` | the same checks on bad inputs, each of which must fail |
| `make slice-final`, `make slice-eco`, `make top-final`, `make top-eco` | the flow of each level to GDS, and each level's ECO on its routed database |
| `make flat-timing`, `make clock-skew LEVEL=...` | flat timing across both levels, clock insertion at port registers |
| `make bus-plan`, `make budgets`, `make slice-util`, `make top-util` | the bus plan table, the per-slice port budgets, utilization and SLVT share |
| `make view-check` | the slice's timing view against the routed slice |
| `make handoff` | the views for chip integration from the final databases, after `make signoff` |
| `make signoff` | every level from a clean checkout to GDS, sign-off in full and the own checks, with each stage's times |

`make ci` runs, side by side, `signoff run --only lock,design,bench,mutants`
at both levels and the slice flow through global placement with the
project's own floorplan and scan check (`flow/check_floorplan.tcl`), then
`signoff run --early` on the placed slice and on the synthesized top, and
sign-off's coverage check at both levels.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog: `atu_pkg.sv`, wrappers in `common/`, the slice in `slice/`, the top in `top/` |
| `tb/` | the top-level testbench, the project's SRAM and clock-gate models |
| `model/` | the reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow by level and stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `tests/` | the project's own checks and their failing cases |
| `doc/` | plan, interface, slice pipeline, budgets, models, review, integration notes |
| `runs/` | the run table, run records and layout pictures |
