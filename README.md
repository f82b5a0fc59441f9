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
(`signoff-slice-8`: SIGNOFF PASS, rebuilt from the committed files). The
top's latest route (`top-route-5`, built by the flow at 21c61cc) with its
seventh ECO (`top-eco-13`, the ECO scripts at 3df4a8a, whose third round
repeats the pass-through's long crossings and repairs hold on its own
extraction) is the database that the sign-off configuration reads. Its
whole sign-off run is `signoff-top-14`: SIGNOFF PASS, with 29 groups
passing (DRC on the rules it judges, LVS, IR drop, slack, electrical and
clocks among them) and frozen, antenna, rebuilt, faults and record not
applicable; its figures are recorded in `runs/signoff.csv`. Flat timing across
both levels passes (`flat-timing-13`). `make signoff` has not yet run to the
end from a clean clone: its second run (`make-signoff-2`, on a new machine
from a clone of bd2c11f) rebuilt the slice and passed the slice's whole
sign-off run with the figures of `signoff-slice-8`, and was in the top's
flow when the session landed (`runs/make-signoff.rst`). The hand-off views
have not been built from it.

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
| top setup and hold | met at SS and FF | setup +10.0 ps at SS, hold +6.3 ps at FF (`walk_rsp_data[4]` into the walker's response register), +21.8 ps at SS | `signoff-top-14` |
| top slew and capacitance | 320 ps and the cells' limits | met at every corner: worst slew 0.306 ns at SS (pass-through station 2, bit 308), 0.280 ns at FF; capacitance met | `signoff-top-14` |
| flat timing | met in func and shift at SS and FF | func SS setup +9.2 ps; func FF hold +5.9 ps; shift met (hold +6.0 ps at FF); the crossings between the levels meet; every driver annotated | `flat-timing-13` |
| port skew | 62.5 ps at SS (5% of the period) | 47.8 ps at SS on 2,497 port registers; clock slew 52.0 ps at TT (limit 60) on every register clock pin | `signoff-top-14` |
| SLVT share | at most 28% at each level | slice 9.88%, top 7.12% | `util-slice-1`, `util-top-5` |
| slice utilization | 54% at RTL freeze | 54.59% routed | `util-slice-1` |
| static IR drop | 1% slice, 2% top | slice 0.32%; top VDD 1.37%, VSS 1.19% with each slice at 23.7 mW | `signoff-slice-8`, `signoff-top-14` |
| DRC | no class of error beyond a stock block's | slice clean; top clean on the rules judged (M9 straps 2 um), 397 of 1,984 windows | `signoff-slice-8`, `signoff-top-14` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` (CI) |
| mutants | none surviving | one survivor at the top, equivalent at the ports (`runs/mutants-top.rst`) | `mutants-top-1` |
| scan shift, routed netlists | every chain shifts | slice 4 chains; top 16 chains with 2 lockup latches at ring-clock skews of -4.5 to +4.5 ns | `scan-top-13` (`make checks` on `top-eco-13`) |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; top SIGNOFF PASS | `signoff-slice-8`, `signoff-top-14` |

The testbench figures come from `signoff run --only bench` in CI. The layout
figures name their run in `runs/runs.csv`, and each run that decided
something has a record in `runs/` (the latest: `runs/top-route-5.rst`). The
top's figures come from the flow at 21c61cc and the ECO scripts at 3df4a8a
(`top-eco-13`).
The SRAM views are typical only, so every timing figure that involves an
SRAM is an estimate.

## Open

- `make signoff` from a clean clone has not run to its end (the top's
  flow, ECO and sign-off, flat timing, scan and utilization are open in
  `make-signoff-2`); `make handoff` on its databases and `signoff run
  --release` at both levels have not run. Release 1.0 waits for them; the
  whole run needs about 5 hours 20 minutes on 8 threads.
- Six pass-through crossings that round 3 of the top ECO found with no row
  within 30 um of their midpoint read 0.283 to 0.306 ns at SS against the
  0.32 ns limit (`top-eco-13`'s own extraction; sign-off's worst is 0.306
  ns). A top route with a row for each crossing would leave more margin.
- The budgets table and the bus plan in `doc/` still give the figures of
  `top-route-2`.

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
