# Chukar-BFN

Chukar-BFN is the feed-cluster multibeam combiner of a mobile-satellite payload
processor, built as one flat hard macro (`chukar_bfn`) on IHP SG13G2 at
137.5 MHz. For every subchannel time slot it takes a frame of 64 complex feed
samples, forms one 16-bit I/Q beam sample for each feed cluster of the active
weight list in four complex multiply lanes, and sends the beams on a
valid/ready stream. Eight SRAM macros hold sixteen frames of feed samples and
two banks of weight lists.

![Routed layout of chukar_bfn](doc/images/chukar_bfn_routed.png)

The routed design, 3,191 x 714 um: SRAM rows along the north and south edges,
logic band between them, channels at the centre (run 2026-12-23 full flow,
commit of this README).

**Status: not signed off.** The design has been taken from RTL to GDS; the
sign-off run's open items are listed in `signoff/pending` and in the table
below.

## Targets and results

Each figure names the run that measured it; the runs are described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5 % | 7.27 ns, setup slack >= 0 | routed WNS -0.050 ns (flow's own timing, before sign-off extraction) | full flow 2026-12-23 |
| Hold, fast corner | slack >= 0 | routed WNS -0.010 ns before repair, +0.028 ns after | full flow 2026-12-23 |
| Scan shift clock | 20 ns | not yet judged by sign-off | |
| Sustained workload | >= 0.97 groups per cycle | 1.000 | bench `+test=workload` |
| Starting utilization | 53 % | 53.00 % | floorplan check |
| Outline, aspect | about 4.5 to 1 | core 3181.44 x 706.86 um, 4.50 | floorplan report |
| Placed cells | about 31,000 (plan estimate) | 35,560 without fill | full flow 2026-12-23 |
| Static IR drop | <= 3 % per rail | not yet judged | |
| Bench | every run passes | 12 of 12 | `make function` |
| Coverage | 90 % lines and branches | passes | `make function` |
| Mutants | 26 of 30, 14 of 20 control | passes, 3 survivors | `make mutants` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | generated stimulus and expected results, their generator, and bad inputs for the project's own checks |
| `tests/scan/`, `tests/reset/` | scan shift simulation and four-state reset simulation |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and KLayout scripts |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run records |

## Building

The tools needed are on the design machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3 with
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, reset simulation, flow to placement, floorplan check, scan shift simulation, early sign-off |
| `make place` | synthesis, floorplan and placement, each a checkpoint under `build/chukar_bfn/` |
| `make gds` | clock tree, routing, finishing and GDS |
| `make views` | LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the whole flow and a full `signoff run` |

`THREADS` sets the thread count of every tool (default 8).
