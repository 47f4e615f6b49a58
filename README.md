# Chukar-BFN

Chukar-BFN is the feed-cluster multibeam combiner of a mobile-satellite payload
processor, built as one flat hard macro (`chukar_bfn`) on IHP SG13G2 at
137.5 MHz. For every subchannel time slot it takes a frame of 64 complex feed
samples, forms one 16-bit I/Q beam sample for each feed cluster of the active
weight list in four complex multiply lanes, and sends the beams on a
valid/ready stream. Eight SRAM macros hold sixteen frames of feed samples and
two banks of weight lists. The payload processor carries two instances, one
per sub-band.

![Routed layout of chukar_bfn, release 1.0 with the macro gap](doc/images/chukar_bfn_macro_gap_routed.png)

The routed block of release 1.0 in the current flow, 3,191.04 x 714.42 um
(`make pictures`, build of `runs/macro_gap.rst`): SRAM rows along the north
and south edges (weight macros at the ends, feed macros 1.92 um from them
beside the centre channels), the logic band between them. The layouts of
the other levels and of the earlier releases are in their records.

**Status: on staged builds of the current flow, release 1.0 and revisions
1.1 to 1.4 sign off and derivative W512 is open on its total power goal;
no release record yet for these layouts.** Every level places the feed
SRAMs of each row 1.92 um from the weight SRAMs and puts antenna diodes at
the SRAM pins (`runs/macro_gap.rst`); the layouts of the earlier release
records abut the SRAMs, which breaks the kit's rule M3.a, so those records
are superseded. The closure round on these layouts (`runs/gap_closure.rst`)
gave 1.1 a metal ECO that routes its nets with every other net held, the
closing ECO round of 1.2 to W512 drive-2 registers and a trim of the
register clock spread, 1.3 diodes at its input ports and a recheck of pins
near the antenna limit, and W512 tree settings of its own. Each level was
built from the stage that its change reached, in a clone of its own with a
copy of the macro-gap build, at `THREADS=8`, and signed off there:
`SIGNOFF PASS` for 1.1, 1.2, 1.3 and 1.4, and `SIGNOFF OPEN
chukar_bfn_w512: 31 passed; open: goals` (78.93 mW against 70.0 mW, the
one row of `signoff/pending`). Release 1.0 is unchanged and keeps its
`SIGNOFF PASS` of the macro-gap build. The macro checks pass on every
level. One uninterrupted `make signoff` of a clean checkout has not been
run on these layouts. 1.2 and 1.3
carry the 1.1 function in the outline, ports, pins and pin order of 1.0,
so the LEF of either drops into the place of 1.1. 1.4 keeps the ports,
their order and the x positions of the feed and beam pins in an outline
83.16 um lower.

Revision 1.2 is a new implementation of the 1.1 function with a designed
clock tree, built by its own script from the floorplan (specification,
section 7.2): a feeder from the west pin to the band centre, equal-arm
trunks for the free registers and for each clock gate whose registers span
the band, and column trees of fanout 8 at most, with the SRAM clock pins
leading the registers by tap position. Clock power fell from 12.7 to
7.6 mW, total power from 66.0 to 61.0 mW, and the mean register clock
arrival at slow from 2.91 to 2.09 ns, so the chip must rebalance
(integration notes, section 11). The two registers that 1.1 built from
spare flip-flops are scan flip-flops again.

Revision 1.3 runs the same netlist at 6.666 ns behind the tree of 1.2, with
setup repair at placement and larger repair margins added to the shared
flow (specification, section 7.3; `runs/r1_3.rst`). Setup at slow is
+0.073 ns, power 66.87 mW and clock power 8.31 mW. Its LEF drops into the
place of 1.2. The integration notes (section 12) give its timing model
changes and its power at 150 MHz and at 137.5 MHz; sign-off judged it at
150 MHz only.

Revision 1.4 places the 1.2 netlist at 137.5 MHz in an outline 83.16 um
lower, 3,191.04 x 631.26 um (2,014,376 um2, 11.6 % less than 1.0), for a chip
that needs the channelizer and the beam router closer together
(specification, section 7.4; `runs/r1_4.rst`). The feed and beam pins keep
their x positions and widths, the north pins move down with the edge and the
west pins into the lower band in their order. Its LEF does not drop into
the place of 1.2, since the outline and the north and west pin heights
differ (integration notes, section 13).

Derivative W512 carries the 1.1 function with weight lists of up to 512
words, for payloads with larger feed clusters (64 beams of 32-feed
clusters, for example), in four RM_IHPSG13_1P_512x64_c2_bm_bist macros
(specification, section 7.5; interface, section 9; `runs/w512.rst`). It
keeps the outline, ports, pin shapes and pin order of 1.0, so its LEF takes
the place of 1.2 on the same chip. The west half of both macro rows stands
24 um east of the core edge, which leaves a corridor of rows for the clock
and scan input wires beside the taller north-west macro. Its RTL, model,
cases and bench are made from the 1.1 sources by the patches in `w512/`.
W512 is not signed off and not released: its total power goal is open
(below). One uninterrupted `make signoff THREADS=8` of all six levels side
by side, in a clean clone of commit 8cf3f7b with an empty build folder,
printed `SIGNOFF PASS` for the five released levels, with every GDS view
equal to its release record byte for byte, and `SIGNOFF OPEN
chukar_bfn_w512: 31 passed; open: goals`, in 5 hours 28 minutes at a peak of
23.9 GB (`runs/release_w512.rst`).

The run records are `runs/gap_closure.rst` and `runs/macro_gap.rst` (the current layouts of every level), `runs/r1_2.rst`, `runs/r1_3.rst`, `runs/r1_4.rst` and `runs/w512.rst`; the release
records are `runs/release_w512.rst` (the build of all six levels), `runs/release_1_4.rst`, `runs/release_1_3.rst`, `runs/release_1_2.rst`,
`runs/release_1_1.rst` and `runs/release.rst`.

## Targets and results

Table rows below give the figures of each level from its staged sign-off
(`runs/gap_closure.rst`; 1.0 from the macro-gap build), on `6_2_eco` for
1.0, `7_metal_eco` for 1.1, `6_3_eco` for 1.2, 1.3 and W512 and `6_4_eco`
for 1.4. Setup is functional at slow (1.3 at 6.666 ns), hold the worst of
every mode and corner, power at the workload at typical, and arrival the
mean and spread of the register clock arrival at slow with an
`sg13g2_buf_4` at the clock pin (targets for 1.2 and 1.4 at most 2.3 and
0.40 ns, for W512 1.986 to 2.186 and 0.40 ns).

| Level | Sign-off | Setup | Shift setup | Hold | Power | Clock power | Arrival | Placed cells | Macro checks |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | PASS | +0.054 ns | +2.222 ns | +0.047 ns | 65.67 mW | 12.43 mW | | 32,058 | pass |
| 1.1 | PASS | +0.054 ns | +2.222 ns | +0.048 ns | 65.67 mW | 12.42 mW | | 32,058 | pass |
| 1.2 | PASS | +0.176 ns | +2.290 ns | +0.050 ns | 60.88 mW | 7.61 mW | 2.071 / 0.366 ns | 31,495 | pass |
| 1.3 | PASS | +0.155 ns | +2.083 ns | +0.038 ns | 66.80 mW | 8.24 mW | | 32,025 | pass |
| 1.4 | PASS | +0.164 ns | +2.852 ns | +0.048 ns | 61.56 mW | 7.47 mW | 2.024 / 0.300 ns | 31,467 | pass |
| W512 | OPEN, total power | +0.184 ns | +3.143 ns | +0.051 ns | 78.93 mW | 8.29 mW | 2.083 / 0.332 ns | 31,147 | pass |

The tables that follow give the specification's targets with the figures
of the release records of the earlier layouts, in which the SRAMs abutted.
They show what each revision gained against the one before; the layouts
that they describe are superseded.

Table rows give the specification's targets with the figures of release 1.0
(the clean-checkout release run of commit bdffb62, `runs/release.rst`), of
revision 1.1 (`runs/release_1_1.rst`) and of revision 1.2 (the sign-off of
the build of commit 33c8922, which the clean build matched byte for byte,
`runs/release_1_2.rst`). Sign-off judged `6_2_eco` for 1.0, `7_metal_eco`
for 1.1 and `6_3_eco` for 1.2.

| Target | Specification | Release 1.0 | Revision 1.1 | Revision 1.2 | Status |
|---|---|---|---|---|---|
| Core clock, setup at slow with 5 % OCV | 7.27 ns, slack >= 0 | +0.108 ns | +0.108 ns | +0.128 ns | met |
| Scan shift clock, setup at slow | 20 ns, slack >= 0 | +2.758 ns (scan_en from the falling edge) | +2.757 ns | +2.832 ns | met |
| Hold at every corner, both modes | slack >= 0 | +0.019 ns (fast) | +0.019 ns (fast) | +0.050 ns (fast) | met |
| Clock slew at typical | <= 150 ps | 105 ps | 105 ps | 80 ps | met |
| Fanout, capacitance, slew | <= 8 and Liberty limits | no violation | no violation | no violation | met |
| Sustained workload | >= 0.97 groups per cycle | 1.000 | 1.000 | 1.000 | met |
| Starting utilization | 53 % | 53.01 % of the netlist in the frozen core | unchanged | 53.02 % | met |
| Outline (RTL freeze) | die <= 2,279,800 um2 | 3,191.04 x 714.42 um, 2,279,743 um2 | unchanged | unchanged | met |
| Static IR drop | <= 3 % per rail | 0.063 % (0.76 mV) at 66.0 mW | 0.063 % at 66.0 mW | 0.095 % (1.14 mV) at 61.0 mW | met |
| Placed cells | about 31,000 | 31,394 | 31,394 (no cell added) | 30,601 | met |
| DRC and LVS | no marker | 0, LVS clean | 0 (main and extra rules), LVS clean | 0 (main and extra rules), LVS clean | met |
| Bench, coverage, mutants, gate simulation | all pass | pass; 3 mutants survive, argued in the specification, section 6.1 | pass with the patched bench | pass with the patched bench | met |
| Equivalence and RTL match | proved | pass; 289 of 11,492 points by random cycles | pass against the patched RTL | pass; 291 of 11,498 points by random cycles | met |
| Metal-only change (1.1) | cells added, moved, resized 0 | | 0, 0, 0; base layers kept | | met |
| Beat 4 in every status packet (1.1) | bench compares it | | 0 wrong in 327 packets | 0 wrong | met |
| Clock network power at the workload (1.2) | <= 9.0 mW | 12.7 mW | 12.7 mW | 7.58 mW | met |
| Total power at the workload (1.2) | <= 63.0 mW | 66.0 mW | 66.05 mW | 60.99 mW | met |
| Mean register clock arrival at slow, sg13g2_buf_4 drive (1.2) | <= 2.3 ns | 2.910 ns | 2.909 ns | 2.086 ns | met |
| Latest minus earliest register arrival (1.2) | <= 0.40 ns | 0.636 ns | 0.636 ns | 0.385 ns | met |
| Functional setup at slow against 1.1 (1.2) | >= +0.108 ns | | +0.108 ns | +0.128 ns | met |
| Spare flip-flops scanned (1.2) | both registers in chains | | not scanned | both scanned, 3,012 in 8 chains | met |

Revision 1.3 has targets of its own at 6.666 ns. Its figures come from the
release run of the clean build of commit 722f201, equal to those of the
build of commit 59345da, against 1.2's sign-off at 7.27 ns.

| Target of 1.3 | Specification | Revision 1.2 at 7.27 ns | Revision 1.3 at 6.666 ns | Status |
|---|---|---|---|---|
| Core clock, setup at slow with 5 % OCV | 6.666 ns, slack >= 0 | +0.128 ns | +0.073 ns | met |
| Scan shift clock, setup at slow | 20 ns, slack >= 0 | +2.832 ns | +2.476 ns | met |
| Hold at every corner, both modes | slack >= 0 | +0.050 ns | +0.050 ns | met |
| Total power at the workload, typical | <= 69.8 mW | 60.99 mW | 66.87 mW | met |
| Clock network power at the workload, typical | <= 9.0 mW | 7.58 mW | 8.31 mW | met |
| Sustained workload | >= 0.97 groups per cycle | 1.000 | 1.000 | met |
| Static IR drop | <= 3 % per rail | 0.095 % | 0.076 % | met |
| Placed cells | <= 62,000 | 30,601 | 31,022 | met |
| Fanout, capacitance, slew | <= 8 and Liberty limits | no violation | no violation | met |
| DRC and LVS | no marker | 0, LVS clean | 0 (main and extra rules), LVS clean | met |
| Release record from one uninterrupted `make signoff` | at the final commit | pieced from runs at four commits | made at 722f201 | met |

The arrival figures of 1.2 come from `scripts/integration_figures.tcl` on
the views of `6_3_eco`, and `make r1-2-clock-figures` writes them with the
tree's power by part, cells by level and wire by layer into
`runs/r1_2_clock_figures.txt`. The flow's slack agrees with sign-off's on
the same database; the table per database, mode and corner for 1.0 is in
`runs/flow_vs_signoff.rst`.

Revision 1.4 has targets of its own in the lower outline (specification,
Table 25). Its figures come from the release run of the clean build of
commit 2357851, equal to those of the build of commit 521d8da.

| Target of 1.4 | Specification | Revision 1.2 | Revision 1.4 | Status |
|---|---|---|---|---|
| Core clock, setup at slow with 5 % OCV | 7.27 ns, slack >= +0.05 ns | +0.128 ns | +0.115 ns | met |
| Setup and hold, both modes, three corners | slack >= 0 | met | met, hold +0.051 ns | met |
| Die area | <= 2,014,400 um2 | 2,279,743 um2 | 2,014,376 um2 | met |
| Starting utilization | 60.0 % within 0.5 | 53.02 % | 60.09 % | met |
| Total power at the workload, typical | <= 62.0 mW | 60.99 mW | 61.74 mW | met |
| Clock network power at the workload, typical | <= 8.0 mW | 7.58 mW | 7.57 mW | met |
| Mean register clock arrival at slow, sg13g2_buf_4 drive | <= 2.3 ns | 2.086 ns | 2.035 ns | met |
| Latest minus earliest register arrival | <= 0.40 ns | 0.385 ns | 0.373 ns | met |
| Static IR drop, with the strap set of the lower die | <= 3 % per rail | 0.095 % | 0.092 % | met |
| Sustained workload | >= 0.97 groups per cycle | 1.000 | 1.000 | met |
| Placed cells | <= 62,000 | 30,601 | 30,761 | met |
| Fanout, capacitance, slew | <= 8 and Liberty limits | no violation | no violation | met |
| DRC and LVS | no marker | 0, LVS clean | 0 (main and extra rules), LVS clean | met |
| Pins against the 1.0 abstract | x, width and order kept | kept | kept (`make r1-4-check-pins`) | met |
| Release record from one uninterrupted `make signoff` | at the final commit | made | made at 2357851 | met |

W512 has targets of its own in the outline of 1.0 (specification, Table
30). Its figures come from the sign-off of the main build of attempt 1
(`runs/w512.rst`), against 1.2's sign-off. On the current layout the clock
network meets its goal at 8.29 mW and the total power goal stays open in
`signoff/pending` at 78.93 mW: it was scaled from 1.2's average over its
whole workload run, and 1.2 itself draws 77.29 mW over the measurement
window of that run, where the sequencer issues in every cycle as it does
in the W512 window.

| Target of W512 | Specification | Revision 1.2 | W512 | Status |
|---|---|---|---|---|
| Core clock, setup at slow with 5 % OCV | 7.27 ns, slack >= +0.05 ns | +0.128 ns | +0.155 ns | met |
| Setup and hold, both modes, three corners | slack >= 0 | met | met, hold +0.050 ns | met |
| Outline, ports, pin shapes and order | those of 1.0 | kept | kept (frozen check) | met |
| Die area | <= 2,279,800 um2 | 2,279,743 um2 | 2,279,743 um2 | met |
| Starting utilization | 63.1 % within 0.5 | 53.02 % | 63.16 % | met |
| Total power at the W512 workload, window, typical | <= 70.0 mW | 77.29 mW in the 1.0 workload's window | 79.75 mW | open |
| Clock network power at the W512 workload | <= 8.5 mW | 8.69 mW in the 1.0 workload's window | 9.00 mW | open |
| Mean register clock arrival at slow, sg13g2_buf_4 drive | 1.986 to 2.186 ns | 2.086 ns | 2.128 ns | met |
| Latest minus earliest register arrival | <= 0.40 ns | 0.385 ns | 0.399 ns | met |
| Static IR drop | <= 3 % per rail | 0.095 % | 0.161 % | met |
| Sustained workload, W512 and 1.0 workloads | >= 0.97 groups per cycle | 1.000 | 1.000 and 1.000 | met |
| Placed cells | <= 62,000 | 30,601 | 30,694 | met |
| Fanout, capacitance, slew | <= 8 and Liberty limits | no violation | no violation | met |
| DRC and LVS | no marker | 0, LVS clean | 0 (main and extra rules), LVS clean | met |
| Release record from one uninterrupted `make signoff` | at the final commit | made | made, W512 open on its power goals | met |

## Hand-off views

`make views` writes every view of release 1.0 from `6_2_eco` into
`build/chukar_bfn/views/`, `make eco-views` those of revision 1.1 from
`7_metal_eco` into `build/eco/views/`, and `make r1-2-views` those of
revision 1.2 from `6_3_eco` into `build/r1_2/views/`, and `make r1-3-views`
those of revision 1.3 from its `6_3_eco` into `build/r1_3/views/`, and `make
r1-4-views` those of revision 1.4 from its `6_4_eco` into `build/r1_4/views/`. `make
check-views`, `make eco-check-views` and the checks of `make r1-2-signoff`
`make r1-3-signoff` and `make r1-4-signoff` hold them to their layouts. The text views are kept
in `views/` (1.0), `views/revision_1_1/` (1.1), `views/revision_1_2/` (1.2)
`views/revision_1_3/` (1.3, constraints at 6.666 ns) and
`views/revision_1_4/` (1.4, the lower outline) and `views/w512/` (W512,
from `make w512-views-commit`), and sign-off compares them with each build.

| View | File | Kept in the repository |
|---|---|---|
| GDS, cells and SRAMs merged | `chukar_bfn.gds` | no |
| Abstract LEF with antenna areas | `chukar_bfn.lef` | yes |
| Liberty, func and shift, slow, typical and fast | `chukar_bfn_MODE_CORNER.lib` | yes |
| SDC standing alone, func and shift | `chukar_bfn_MODE.sdc` | yes |
| Netlist, and with supply connections | `chukar_bfn.v`, `chukar_bfn_supply.v` | no |
| SPEF, slow, typical and fast | `chukar_bfn_CORNER.spef` | no |

The integration notes (`doc/integration.rst`) give the pin map, clock, reset,
scan and power figures that the chip needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | generated stimulus and expected results, their generator, and bad inputs for the project's own checks |
| `tests/scan/`, `tests/reset/` | scan shift simulation and four-state reset simulation |
| `constraints/` | one SDC for each mode, `func` and `shift`; the 150 MHz functional SDC in `constraints/r1_3/` |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, make rules, and KLayout scripts |
| `eco/` | revision 1.1: RTL and bench patches, tap list, metal ECO script and its make rules |
| `flow/r1_2/` | revision 1.2: clock tree script and settings, closing ECO round, tree picture |
| `flow/r1_3/` | revision 1.3: the wrapper that runs the shared stage scripts with the grade's settings and constraints, the setup repair after placement |
| `flow/r1_4/` | revision 1.4: the level's wrapper and settings, the floorplan step that sets the pins from the 1.0 abstract, the settings and targets of its checks |
| `w512/`, `flow/w512/` | derivative W512: its RTL and bench patches and design description; the level's wrapper, settings, floorplan script and the settings and targets of its checks |
| `grade/` | the design description of revision 1.3, at 6.666 ns |
| `scripts/` | floorplan, scan and view checks, figure and table generators |
| `signoff/` | sign-off configuration, the specification's limits, the drop feed points |
| `views/` | hand-off views kept for chip integration, those of 1.1 in `views/revision_1_1/` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records |

## Building

The tools needed are on the design machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout, SBY with Yices
(for the W512 proofs), Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform of the
kit in `$FLOW_HOME` (its standard-cell Liberty and extraction rules), and the
`signoff` command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, reset simulation, flow to placement, floorplan and outline checks, scan shift simulation, early sign-off, the model tests, case check and bench of revision 1.1, the lock and design checks of revisions 1.2, 1.3 and 1.4, the 1.4 placement with its floorplan and pin checks and their bad cases and its early sign-off, the tool check with its bad case, the bad cases of the macro checks, and the bad cases of the arrival check and of a project row in `signoff/pending`; beside them, the W512 model tests, reset simulation, bench, coverage and mutants, its placement with its floorplan check and bad case, its early sign-off, and the proofs of its mutant survivors with their bad case |
| `make place` | synthesis, floorplan and placement, each a checkpoint under `build/chukar_bfn/` |
| `make eco-gds` | clock tree, routing, finishing, two ECO rounds on fresh extraction, and the GDS of `6_2_eco` |
| `make views` | the hand-off views; `make views-commit` copies the text views to `views/` |
| `make check-views` | the views against the layout; `check-views-cases` shows kept bad views failing |
| `make timing-table` | the flow's slacks against sign-off's, after a sign-off run |
| `make eco-metal` | revision 1.1: the patched copy, its synthesis, the changed registers and taps, and the metal ECO on `6_2_eco` |
| `make eco-check` | the routed ECO netlist against the patched synthesis; `eco-check-cases` shows three kept bad inputs failing |
| `make eco-views` | the views of revision 1.1; `make eco-views-commit` copies the text views to `views/revision_1_1/` |
| `make r1-2-views` | revision 1.2: synthesis of the patched copy, the 1.0 stages with the 1.2 tree, three ECO rounds and the views, under `build/r1_2/` |
| `make r1-2-clock-figures` | the tree figures of 1.0 and 1.2 at the tree stage and of the routed 1.1 and 1.2, into `runs/r1_2_clock_figures.txt` |
| `make r1-3-views` | revision 1.3: the 1.2 netlist through the shared stages under the grade's wrapper at 6.666 ns, with the 1.2 tree, three ECO rounds and the views, under `build/r1_3/` |
| `make r1-3-figures` | the integration figures of 1.3 at each corner at 150 and 137.5 MHz and its timing model changes against 1.2, into `runs/r1_3_figures.txt` |
| `make r1-4-views` | revision 1.4: the 1.2 netlist through the shared stages under the level's wrapper in the lower outline, with the 1.2 tree, four ECO rounds and the views, under `build/r1_4/` |
| `make r1-4-maps` | density by column, class slacks and a trial global route of the 1.4 placement, with their pictures; `make r1-4-map-pictures` copies them to `doc/images/` (ImageMagick) |
| `make r1-4-check-pins` | the 1.4 pins against the 1.0 abstract; `r1-4-check-pins-case` shows a pin moved by one track failing |
| `make r1-4-census` | the path census of 1.2 that the 1.4 plan rests on |
| `make r1-4-figures` | the integration figures of 1.4 at each corner and its timing model changes against 1.2, into `runs/r1_4_figures.txt` |
| `make r1-4-shift-power` | shift power of 1.4 at each corner from a simulated scan shift of random data, beside the vectorless estimate; `r1-4-shift-power-case` shows a dump read under the wrong scope failing |
| `make w512-views` | derivative W512: the patched copy with the W512 patches, its synthesis, the shared stages under the level's wrapper with its own floorplan, the 1.2 tree, three ECO rounds and the views, under `build/w512/` |
| `make w512-maps` | density by column, class slacks and a trial global route of the W512 placement; `make w512-map-pictures` copies them to `doc/images/` (ImageMagick) |
| `make w512-check-floorplan` | the W512 placement against its own targets, the west corridor among them; `w512-check-floorplan-case` shows settings without the corridor failing |
| `make w512-proofs` | proofs by k-induction (SBY) that the seven mutant survivors of W512 change no port in functional mode; `w512-proofs-case` shows `feed_in_ready` without reset failing |
| `make w512-census` | the path census of 1.2 that the W512 plan rests on; `make w512-census-final` the same classes on the W512 sign-off |
| `make w512-signoff` | the W512 views, floorplan check, model tests, reset simulation, scan shift simulation and a full `signoff run` of `chukar_bfn_w512` |
| `make w512-figures` | the integration figures of W512 at each corner, its power at the 1.0 workload and its timing model changes against 1.2, into `runs/w512_figures.txt`; `make w512-reference-power` measures 1.2 over the window of its workload run |
| `make macro-checks-LEVEL` | the kit's rules with the SRAM layouts in place on the GDS of a level (`chukar_bfn`, `eco`, `r1_2`, `r1_3`, `r1_4`, `w512`): the main and extra rules at the macro junctions and the strict antenna deck; `macro-checks-cases` shows two abutting SRAMs and an SRAM input on a long wire failing; a failed check is open where `signoff/pending` lists it as `macro-junctions-LEVEL` or `macro-antenna-LEVEL` |
| `make tools` | checks that every tool the build needs is installed; `make signoff` runs it first |
| `make signoff` | every level with its views, the project's own checks, the macro checks on its GDS, the arrival targets of 1.2, 1.4 and W512, and a full `signoff run`: release 1.0 and then revision 1.1 by its ECO, and beside them the builds of revisions 1.2, 1.3 and 1.4 and of W512, whose sign-off follows once 1.0 is signed off; `SIGNOFF_JOBS` (default 3) levels run at once, each at the pinned thread count |

`THREADS` sets the thread count of every tool (default 8); runs repeat
exactly at a fixed count. A stage runs again only when the content of its
inputs changes.

## Notes

- The Yosys front end (`read_slang`) kept only the first slice of an indexed
  part-select write (`weight_word[32*beat +: 32] <= ...`). The weight word is
  therefore written by a case item per beat, and the bench on the netlist form
  (the mutation and gate-level runs) catches such a loss.
- Sign-off reads the kit's Liberty views of the SRAMs at the slow, typical and
  fast corners; DRC and LVS treat the SRAMs as black boxes, and the density
  rules are not run in the block (the chip runs them after fill).
- Sign-off's DRC does not judge one SRAM's shapes against its neighbour's,
  and its antenna check sees an SRAM only through its LEF. `make
  macro-checks-LEVEL` stands in for both (`scripts/macro_checks.py`): the
  kit's main and extra rules on windows cut around each pair of neighbouring
  SRAMs with their layouts in place, and a copy of the kit's antenna deck,
  made strict at run time so that a driver or diode counts only from the
  metal that joins it, on the whole GDS. `make signoff` runs both on every
  level; `macro-checks-cases` shows each failing on a bad case.
- Gate-level netlists are build outputs and are not kept in the repository.
- The two flip-flops of revision 1.1 are spare flip-flops without scan, so
  they join no chain (specification, section 3.4). Revision 1.2 scans them.
- The trunk of the 1.2 tree has no non-default rule: after an ECO round the
  detailed router could not reload such wires (DRT-0206, `runs/r1_2.rst`).
- The 1.2 tree is judged at its stage on the flow's wire estimate, which
  reads the arrival spread about 0.1 to 0.2 ns below the extracted figure.
  The closing ECO round measures the spread on the extracted block and
  resizes branch buffers at both ends where it passes 0.38 ns, and `make
  signoff` checks the arrival targets of 1.2, 1.4 and W512 on the views
  (`scripts/check_arrival.py`).
- In revision 1.4 the closing ECO round of 1.2 stopped once on a repair
  tool error (RSZ-0074, `runs/r1_4.rst`). The level now repairs to a
  0.05 ns margin before that round and runs the round twice. A scratch
  trial with parasitics from the incremental global routes in place of the
  extracted SPEF ran the round clean, which points to global routes that
  the repair does not update while it reads extracted parasitics; the
  mechanism was not confirmed.
- In W512 the same repair error stopped the closing round of a trial with
  the 1.4 settings (repair margin 0.05 ns), while the flow of 1.2 left the
  round nothing to repair and ran clean (`runs/w512.rst`).
- `make signoff` builds the levels side by side, up to three at 8 threads
  each, which asks for more threads than the machine's 15 cores while
  three routers overlap. From an empty build folder it took 5 hours 28 minutes at a
  peak of 23.9 GB (`runs/release_w512.rst`); the release records of 1.2,
  1.3 and 1.4 came from the earlier form, one level after another.
- The function check of the ECO (`scripts/netlist_function.py`) compares
  netlists on random patterns; the proof is sign-off's equivalence check.
