# Chukar-BFN

Chukar-BFN is the feed-cluster multibeam combiner of a mobile-satellite payload
processor, built as one flat hard macro (`chukar_bfn`) on IHP SG13G2 at
137.5 MHz. For every subchannel time slot it takes a frame of 64 complex feed
samples, forms one 16-bit I/Q beam sample for each feed cluster of the active
weight list in four complex multiply lanes, and sends the beams on a
valid/ready stream. Eight SRAM macros hold sixteen frames of feed samples and
two banks of weight lists.

![Routed layout of chukar_bfn](doc/images/chukar_bfn_routed.png)

The routed design, 3,191 x 714 um, from the full flow run of 2026-12-23: SRAM
rows along the north and south edges (weight macros at the ends, feed macros
beside the centre channels), the logic band between them.

**Status: not signed off.** The design has been taken from RTL to GDS and
through a full sign-off run, which passed 26 checks and failed on hold at the
SRAM inputs, one clock leaf's slew and one shift-mode fanout (table below).

## Targets and results

The figures come from the full flow and sign-off run of 2026-12-23 on the
frozen RTL (commit 49543d4), recorded in `runs/signoff_first.rst`, except
where another run is named.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at slow with 5 % OCV | 7.27 ns, slack >= 0 | +0.394 ns (func), +0.048 ns (shift) | met |
| Hold at slow and fast | slack >= 0 | -0.201 ns, weight SRAM data inputs | open |
| Scan shift clock | 20 ns | shift mode timed, setup met | hold open as above |
| Clock slew at typical | <= 150 ps | 175 ps on 4 pins of one gated leaf | open |
| Fanout and capacitance | <= 8, Liberty limits | one scan-enable buffer at 9 in shift mode | open |
| Sustained workload | >= 0.97 groups per cycle | 1.000 | met |
| Starting utilization | 53 % | 53.00 % | met |
| Outline (RTL freeze) | about 4.5 to 1 | core 3,181.44 x 706.86 um, 4.50 | fixed |
| Static IR drop | <= 3 % per rail | 0.06 % (0.74 mV) at 65.9 mW | met |
| Placed cells | about 35,500 (corrected plan) | 35,552 | met |
| DRC and LVS | no marker | 0 (main and extra rules), LVS clean | met |
| Bench, coverage, mutants, gate simulation | all pass | pass; 3 mutants survive, shown equivalent at the ports | met |
| Equivalence and RTL match | proved | pass; 290 of 11,492 points by random cycles | met |

The RTL is frozen. The outline above is final; later RTL changes need a
reason from a report, a review or a failing test. Open items stand with their
figures in `signoff/pending`.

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
