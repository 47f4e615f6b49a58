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

**Status: signed off.** `signoff run signoff/chukar_bfn.toml` gave
`SIGNOFF PASS chukar_bfn: 30 passed; not applicable: frozen, rebuilt, levels,
faults` on the clean-checkout build of commit 6b8a86f, with the pending list
empty and the figures recorded in `runs/signoff.csv` (run of 2026-12-23,
configuration of commit 75a1d17). The project's own checks (reset simulation,
floorplan check, scan shift simulation on `6_1_eco`) passed on the same build.

## Targets and results

The figures come from `make signoff THREADS=8` on a clean checkout of commit
6b8a86f (2026-12-23), recorded in `runs/signoff_eco.rst`, unless another run
is named. The sign-off command judged the ECO database `6_1_eco`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at slow with 5 % OCV | 7.27 ns, slack >= 0 | +0.455 ns | met |
| Scan shift clock, setup at slow | 20 ns, slack >= 0 | +0.033 ns (scan_en from the falling edge) | met |
| Hold at every corner, both modes | slack >= 0 | +0.017 ns (fast) | met |
| Clock slew at typical | <= 150 ps | met (clocks check) | met |
| Fanout, capacitance, slew | <= 8 and Liberty limits | met (electrical check) | met |
| Sustained workload | >= 0.97 groups per cycle | 1.000 | met |
| Starting utilization | 53 % | 53.00 % | met |
| Outline (RTL freeze) | about 4.5 to 1 | core 3,181.44 x 706.86 um, 4.50 | fixed |
| Static IR drop | <= 3 % per rail | 0.06 % (0.74 mV) at 65.9 mW, feed points at the chip straps | met |
| Placed cells | about 35,500 (corrected plan) | 35,429 without fill | met |
| DRC and LVS | no marker | 0 (main and extra rules), LVS clean | met |
| Bench, coverage, mutants, gate simulation | all pass | pass; 3 mutants survive, shown to change no port | met |
| Equivalence and RTL match | proved | pass; 289 of 11,492 points by random cycles | met |

The RTL is frozen. The outline above is final; later RTL changes need a
reason from a report, a review or a failing test. Nothing is pending.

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
| `signoff/` | sign-off configuration, the specification's limits, the drop feed points |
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
| `make eco-gds` | the hold and setup repair round on the routed database, with extracted parasitics, and its GDS |
| `make views` | LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the whole flow, the project's own checks (reset simulation, floorplan check, scan shift simulation) and a full `signoff run` |

`THREADS` sets the thread count of every tool (default 8).

## Notes

- The Yosys front end (`read_slang`) kept only the first slice of an indexed
  part-select write (`weight_word[32*beat +: 32] <= ...`). The weight word is
  therefore written by a case item per beat, and the bench on the netlist form
  (the mutation and gate-level runs) catches such a loss.
- Sign-off reads Liberty views of the kit's SRAMs at the slow, typical and fast
  corners; the SRAM timing and power figures rest on those views.
