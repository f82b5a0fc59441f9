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

Both levels are routed to GDS and each has had whole sign-off runs. The
slice passes (`signoff-slice-6`: SIGNOFF PASS); the top does not yet, so the
design is **not signed off**. Every open sign-off item stands in
`signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen as it stands at the commit that declares
the freeze ("RTL freeze" in its message); no RTL file has changed since
173338c. The slice's standard cells take 3,963 um² after the clock tree
(`slice-cts-7`, 24,067 cells), so the starting outline of 140.4 x 129.6 um
(core 138.24 x 127.44 um) gives 54.4% utilization of standard cells and
SRAMs over the core, and 54.6% routed. That outline is kept as the frozen
one. The top's channels between slices are 10 um; the slice's 20 um channels
between tag and data SRAMs hold each bank's compare logic and are not plain
channels.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | at least 2,000 translations per 1,000 cycles | 2,000 | `+test=workload` |
| hit latency, west to east pins | at most 9 cycles | 8 | `+test=workload` |
| pass-through latency | 2 cycles | 2 | `+test=workload` |
| slice size | about 22,000 cells | 22,536 synthesized, 24,370 routed | `signoff-slice-6`, `util-slice-1` |
| top's own logic | about 16,000 cells (planned at 27,000, see the design plan) | 26,987 synthesized, 43,382 after the clock tree | unit area script, `top-cts-4` |
| slice setup and hold | met at SS and FF | setup +24.6 ps, hold +6.2 ps | `signoff-slice-6` |
| top setup and hold | met at SS and FF | setup -33.1 ps (68 endpoints), hold -17.1 ps in func; shift hold -458 ps before the last shift constraints | `signoff-top-2` |
| flat timing | met in func and shift at SS and FF | func: setup +32.5 ps, hold -81.1 ps (pass-through input), -45.0 ps on slice-to-walker crossings; shift: hold -273.5 ps at `scan_out[4]` | `flat-timing-3` |
| SLVT share | at most 28% at each level | slice 9.9%, top 7.3% | `make slice-util`, `make top-util` |
| slice utilization | 54% at RTL freeze | 54.6% routed | `make slice-util` on the ECO slice |
| static IR drop | 1% slice, 2% top | slice 0.32%, top VDD within 2%, VSS 21.9% | `signoff-slice-6`, `signoff-top-2` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` (CI) |
| scan shift, routed netlists | every chain shifts | passes: slice 4 chains, top 16 chains at ring-clock skews of -4.5 to +4.5 ns | `make checks SCAN_STAGE=6_final` |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS, top SIGNOFF FAIL (8 groups open) | `signoff-slice-6`, `signoff-top-2` |

The testbench figures come from `signoff run --only bench` in CI. The layout
figures name their run in `runs/runs.csv`, and each run that decided
something has a record in `runs/`. They come from databases built in this
session from committed files: the slice's route from the flow at 3755172 and
its last ECO round at 4d9dab5 (three rounds on its routed database,
`make slice-eco`, as the flow variant `eco`), the top's route at 4894d2a with
its GDS merged at ca187a6. The SRAM views are typical only, so every timing
figure that involves an SRAM is an estimate.

## Open

- Top (`signoff-top-2`): 252 slew pins over at SS, worst 0.503 ns on the
  pass-through's 300 um hop between its stations; setup -33.1 ps on 68
  endpoints and hold -17.1 ps on 72; the `scan_out` ports read as having two
  drivers in the written netlist, because the chains are stitched after the
  port buffers exist; VSS drops 21.9% across the spine against 2% while VDD
  passes, with matching strap and via counts (cause not found); port skew 84.6 ps against 62.5 at the
  walker's gated registers and 113 ps of clock slew at the reset
  synchronizer. DRC, LVS, equivalence and gate-level simulation pass.
- Shift at the top: the functional ring-to-core crossings into D pins
  missed hold by up to 458 ps once both clocks became one synchronous pair;
  the shift constraints now cut hold on those D-pin paths only (the scan hop
  through the lockup latch stays timed), and `scan_out[4]`'s crossing and the
  latch are listed with reasons. Not run again at the top yet.
- Flat timing (`flat-timing-2`, func): hold misses by 81.1 ps on the pass-through inputs and by 45 ps on the slices' miss outputs into the walker, which the top's own run reads 28 ps better, so the slice view hides part of it; in shift, hold misses by 273.5 ps at `scan_out[4]`; 32 `scan_out` nets have no full parasitics.
- The top's clock tree added 5,324 hold cells, most on scan hops; its chains
  are not yet stitched again by clock leaf, as the slice's are.
- The line broadcast does not yet run over the south row as the bus plan
  intends (*Top-level bus plan*); its table is generated from the routed top
  (`top-route-1`), with the routed slack of every segment.
- Hand-off, budgets per slice copy and integration notes are not updated
  for the routed design yet.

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
| `make slice-final`, `make slice-eco`, `make top-final` | the flow of each level to GDS, and the slice's ECO on its routed database |
| `make flat-timing`, `make clock-skew LEVEL=...` | flat timing across both levels, clock insertion at port registers |
| `make bus-plan`, `make slice-util`, `make top-util` | the bus plan table, utilization and SLVT share |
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
