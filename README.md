# GANYMEDE-ATU

GANYMEDE-ATU is the host address translation unit of a CXL memory-expansion
controller. It replaces the host page of every CXL.mem request header with a
device page for up to 16 hosts, and checks owner and read/write permission on
the way. The remap table lives in device DRAM and is cached in eight hardened
slices (`atu_slice`, four 256x128 SRAMs each) around a spine of shared logic
(ingress, walker, egress, configuration ring), in ASAP7 at 800 MHz. The design
is described in `doc/` (start with *GANYMEDE-ATU design plan*).

![Placed top level](runs/top_placed.png)

## Status

The RTL, the reference model, the testbench and the Murphi models are in, and
both levels are synthesized at full size and placed on the designed floorplan.
Nothing is routed yet and no whole sign-off run has been made, so the design is
**not signed off**. Every open sign-off item stands in `signoff/pending`.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | at least 2,000 translations per 1,000 cycles | 2,000 | `+test=workload` |
| hit latency, west to east pins | at most 9 cycles | 8 | `+test=workload` |
| pass-through latency | 2 cycles | 2 | `+test=workload` |
| slice size | about 22,000 cells | 22,540 cells synthesized, `OB_DEPTH` 20 | run record *Slice sizing* |
| top's own logic | about 16,000 cells | 26,983 synthesized, 35,026 placed | CI run at 1f08163, `top-place-5` |
| slice at SS, 1.25 ns | WNS no worse than about -60 ps when placed | +51.4 ps placed, +35.2 ps after the clock tree (functional mode) | `slice-place-3`, `slice-cts-4` |
| top at SS, 1.25 ns | WNS no worse than about -60 ps when placed | +81.8 ps (functional mode), -40.9 ps with `scan_en` free | `top-place-5` |
| SLVT share | at most 28% at each level | slice 10.4%, top 8.6% (placed) | `slice-place-3`, `top-place-5` |
| slice utilization | 54% at RTL freeze | 52.5% placed, 56.2% after the clock tree, on the starting 140.4 x 129.6 um outline | `slice-place-3`, `slice-cts-4` |
| static IR drop | 3% per rail (1% slice, 2% top) | not measured | |
| sign-off | SIGNOFF PASS at every level | not run in full | |

The testbench figures come from `signoff run signoff/ganymede_atu.toml --only
bench` in the CI run on a clean checkout of commit 1f08163. The layout figures
name their run in `runs/runs.csv`, and each run that decided something has a
record in `runs/`. The SRAM views are typical only, so every timing figure
that involves an SRAM is an estimate.

## Open

- The top has no clock tree yet, neither level is routed, and no GDS, no
  whole `signoff run` and no flat timing exist. IR drop, the scan shift on
  routed netlists and the top's budgets after the clock tree follow from
  those runs.
- The top's global route after placement leaves 1,924 overflows in bands
  over the north row, where the pass-through bus runs, mostly charged to M2
  and M4 over the slices (`top-place-5`). The cause is not found yet.
- With `scan_en` left free, as the flow's SDC leaves it for hold repair, the
  worst path at both levels is `scan_en` to every flop's scan enable (-27.9
  ps on the slice, -40.9 ps on the top). Sign-off holds `scan_en` at 0 in
  `func` and runs shift at 10 ns, so it never times that path, but the tree
  needs buffering before the clock tree is built.
- One of the slice's M5 power straps lies across an SRAM edge and loses 109
  vias (PDN-0110).
- The top's own logic is 26,983 cells at synthesis, against the planned
  16,000 and under the locked ceiling. Most of it is the egress (receive
  FIFOs of the column merges and the crossbar's skid buffers), the walker
  and the host tables.
- Scan chain 4 of the top ends in the ring domain's flops, behind flops on
  `clk`. The shift simulation runs both clocks as one, so hold between the
  two trees in shift is not checked yet; a lockup latch at the change of
  clock is the planned fix.
- The slice's clock tree run added 3,841 hold cells, 2,973 of them on scan
  hops between neighbouring flops (`slice-cts-4`).
- The RTL is not frozen, so coverage is not yet held in CI (Verilator's line
  coverage over the ten runs is 100%; sign-off's coverage check has not been
  run on a frozen RTL).
- Sign-off bars synthesized cells at 1.5 times the locked planned size:
  44,000 cells for a slice and 32,000 for the top's own logic.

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
| `make model` | the Murphi message and pipeline models (outside CI, a few minutes) |
| `make checks` | the four-state reset check and the scan shift simulations |
| `make slice-place`, `make top-place` | the flow of each level through placement |

`make ci` runs, side by side, `signoff run --only lock,design,bench,mutants`
at both levels and the slice flow through global placement with the
project's own floorplan and scan check (`flow/check_floorplan.tcl`), then
`signoff run --early` on the placed slice and on the synthesized top.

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
