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
route (`top-route-5`, built by the flow at 21c61cc) has 2 um M9 straps; its
first ECO's whole sign-off run (`signoff-top-7`) passes DRC on the rules it
judges (the M9 width is met), LVS and IR drop. Its second ECO (`top-eco-8`,
the ECO script at 54ac7fd) is the database that the sign-off configuration
reads; `signoff-top-8`, a run of the layout and timing groups on it, passes
15 groups and leaves setup, hold at FF, slew, port skew and clock slew open,
each in `signoff/pending` with its figure and cause. `make signoff` has not
yet run to the end from a clean clone.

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
| top setup and hold | met at SS and FF | func setup -32.2 ps at SS (4 endpoints, egress port registers); hold -2.1 ps at FF on one register, met at SS and TT | `signoff-top-8` |
| top slew and capacitance | 320 ps and the cells' limits | 8 pins over the slew limit at SS, worst 0.388 ns (a repeater's input) and 0.347 ns (pass-through station 1); capacitance met | `signoff-top-8` |
| flat timing | met in func and shift at SS and FF | func SS setup -32.6 ps (egress port registers), func FF hold -2.4 ps (`walk_rsp_id[4]`); the crossings between the levels meet (setup +7.7 ps, hold +13.7 ps at FF); every driver annotated | `flat-timing-8` |
| port skew | 62.5 ps at SS (5% of the period) | 81.9 ps, 5 of 2,497 port registers over; clock slew at TT up to 245.5 ps against 60 on 8 of 8,668 clock pins, all on one net that the ECO made | `signoff-top-8` |
| SLVT share | at most 28% at each level | slice 9.9%, top 7.6% | `util-slice-1`, `util-top-3` |
| slice utilization | 54% at RTL freeze | 54.6% routed | `util-slice-1` |
| static IR drop | 1% slice, 2% top | slice 0.32%; top VDD 1.34%, VSS 1.19% with each slice at 23.7 mW | `signoff-slice-8`, `signoff-top-7` |
| DRC | no class of error beyond a stock block's | slice clean; top clean on the rules judged (M9 straps 2 um), 397 of 1,984 windows | `signoff-slice-8`, `signoff-top-7` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` (CI) |
| mutants | none surviving | one survivor at the top, equivalent at the ports (`runs/mutants-top.rst`) | `mutants-top-1` |
| scan shift, routed netlists | every chain shifts | slice 4 chains; top 16 chains with 2 lockup latches at ring-clock skews of -4.5 to +4.5 ns | `make checks` on `top-eco-5` |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; top open in slack, electrical and clocks | `signoff-slice-8`, `signoff-top-7`, `signoff-top-8` |

The testbench figures come from `signoff run --only bench` in CI. The layout
figures name their run in `runs/runs.csv`, and each run that decided
something has a record in `runs/` (the latest: `runs/top-route-5.rst`). The
top's figures come from the flow at 21c61cc and the ECO script at 54ac7fd.
The SRAM views are typical only, so every timing figure that involves an
SRAM is an estimate.

## Open

- Setup at SS in `func`: the egress port registers of channels 1 and 3 miss
  by 32.2 ps (`signoff-top-8`, 32.6 ps flat), launched from column 0's merge
  queue 142 ps after their capture with the derates.
- Hold at FF: one register, `u_walker.response_id[4]`, by 2.1 ps; its clock
  is the late net below.
- Clocks: port skew 81.9 ps on 5 port registers and clock slew up to 245.5
  ps on 8 register pins, all on `net29162`, onto which the ECO's port clock
  step moved 7 late registers by a prediction from the net's buffer output
  (11.3 ps) where the net's far end reads 78.7 ps late.
- Slew: 8 pins over the limit at SS, station 1's D pins among them (worst
  0.347 ns): 9 pass-through bits still take the north margin on M4.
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
