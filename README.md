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

Both levels are routed. The slice passes its whole sign-off run
(`signoff-slice-8`: SIGNOFF PASS, rebuilt from the committed files). The top
does not yet pass, so the design is **not signed off**. The top's latest
route (`top-route-5`, built by the flow at 21c61cc) with its sixth ECO
(`top-eco-12`, the ECO script at 293f952) is the database that the sign-off
configuration reads. The whole sign-off run on the ECO before it
(`signoff-top-10`, `top-eco-10`) passes 26 groups, DRC on the rules it
judges, LVS, IR drop, routing and clocks among them; on `top-eco-12` the
timing groups and routing were run (`signoff-top-12`). Hold at FF (-5.6 ps
on one walker response register) and slew on the pass-through's crossings
over two slices stay open, each in `signoff/pending` with its figure and
cause. The crossings' slew has missed three attempts and needs a new route.
`make signoff` has not yet run to the end from a clean clone.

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
| slice size | about 22,000 cells | 22,536 synthesized, 24,370 routed | `signoff-slice-8`, `util-slice-1` |
| top's own logic | about 16,000 cells (planned at 27,000, see the design plan) | 26,987 synthesized | unit area script |
| slice outline | 18,196 um² at most (frozen) | 18,196 um² | `signoff-slice-8` |
| slice setup and hold | met at SS and FF | setup +24.6 ps, hold +6.2 ps | `signoff-slice-8` |
| top setup and hold | met at SS and FF | setup +12.7 ps at SS (`signoff-top-10`); hold -5.6 ps at FF on 1 endpoint (`walk_rsp_data[16]` into the walker's response register; 32 endpoints in `signoff-top-10`), met at SS and TT | `signoff-top-12`, `signoff-top-10` |
| top slew and capacitance | 320 ps and the cells' limits | 6 pins over the slew limit at SS, worst 0.357 ns (a repeater's input at the `pt_out` end of the crossing over slice 3) and 0.345 ns (pass-through station 1, after the crossing over slice 0); capacitance met | `signoff-top-12` |
| flat timing | met in func and shift at SS and FF | func SS setup +9.2 ps; func FF hold -5.9 ps (`walk_rsp_data[16]`, as sign-off); shift met; the crossings between the levels meet; every driver annotated | `flat-timing-12` |
| port skew | 62.5 ps at SS (5% of the period) | met on all 2,497 port registers; clock slew met at TT on every register clock pin | `signoff-top-12`, `signoff-top-10` |
| SLVT share | at most 28% at each level | slice 9.9%, top 7.45% | `util-slice-1`, `util-top-4` |
| slice utilization | 54% at RTL freeze | 54.6% routed | `util-slice-1` |
| static IR drop | 1% slice, 2% top | slice 0.32%; top VDD 1.34%, VSS 1.19% with each slice at 23.7 mW | `signoff-slice-8`, `signoff-top-10` |
| DRC | no class of error beyond a stock block's | slice clean; top clean on the rules judged (M9 straps 2 um), 397 of 1,984 windows | `signoff-slice-8`, `signoff-top-10` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` (CI) |
| mutants | none surviving | one survivor at the top, equivalent at the ports (`runs/mutants-top.rst`) | `mutants-top-1` |
| scan shift, routed netlists | every chain shifts | slice 4 chains; top 16 chains with 2 lockup latches at ring-clock skews of -4.5 to +4.5 ns | `scan-top-9` (`make checks` on `top-eco-9`) |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; top open in slack (hold at FF) and electrical (pass-through crossings) | `signoff-slice-8`, `signoff-top-10`, `signoff-top-12` |

The testbench figures come from `signoff run --only bench` in CI. The layout
figures name their run in `runs/runs.csv`, and each run that decided
something has a record in `runs/` (the latest: `runs/top-route-5.rst`). The
top's figures come from the flow at 21c61cc and the ECO scripts at eee6d1a
(`top-eco-10`) and 293f952 (`top-eco-12`).
The SRAM views are typical only, so every timing figure that involves an
SRAM is an estimate.

## Open

- Slew on the pass-through's crossings over slices 0 and 3: 6 pins over the
  limit at SS (worst 0.357 ns, `signoff-top-12`). Each crossing runs 140 to
  150 um where no row can take a repeater; stronger drivers, closed margins
  and wider wires have missed, and a new top route with a place for a
  repeater on each crossing is the next step.
- Hold at FF: -5.6 ps on one walker response register (`signoff-top-12`),
  from a clock move in the ECO's second round that its hold repair does not
  see; 14 ps of hold margin there took 31 of the 32 misses of `top-eco-10`.
- DRC, LVS and IR drop were last run whole on `top-eco-10`, not on
  `top-eco-12`, whose second round added 2,083 hold buffers.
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
