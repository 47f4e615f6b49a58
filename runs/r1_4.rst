=========================================
Revision 1.4, the lower outline
=========================================

Revision 1.4 places the 1.2 netlist in a strip of the same length and
83.16 um lower, with the designed tree and the closing ECO round of 1.2.
It was built in ``build/r1_4/`` by the shared stage scripts under the
level's wrapper (``flow/r1_4/level.tcl``), which reads
``flow/r1_4/settings.tcl`` after each shared settings file and runs the
level's floorplan step after the shared floorplan stage. Synthesis runs
without the wrapper, and ``make r1-4-synth`` checks that its netlist equals
that of 1.2 byte for byte. The plan, the outline, the path census and the
targets are in the Chukar-BFN Specification, section 7.4. The plan was
written while the first floorplan, placement and routed run went, from the
1.2 sign-off and the measured floorplan, and committed before the second
routed run.

1. Floorplan
============

The first floorplan measured 60.09 % starting utilization, 434,469 um2 of
standard cells and 757,789 um2 of macros in a core of 3,181.44 x 623.70 um
(165 rows, aspect ratio 5.10) and a die of 3,191.04 x 631.26 um,
2,014,376 um2. The macros keep the x positions of 1.0 and sit flush with
the north and south core edges (``make r1-4-check-floorplan``, every item
passed). The standard cells fill 36.6 % of the free rows, against 29.9 %
in 1.0 and 1.2.

Every pin is set from the 1.0 abstract. The placer's own pin assignment
already put every north and south pin at its 1.0 x, and the step moved
none in x. The north pins moved down with the edge by 83.16 um, ``clk`` and
``scan_in[*]`` by 83.16 um to keep their distance to the north end of the
band, and the other west pins by 41.58 um to keep theirs to the band's
centre line. ``make r1-4-check-pins`` compares the placed database with the
1.0 abstract::

    ok    north: 36 of 36 pins at the reference x and width to 0.001 um, touching the edge at y 631.260
    ok    south: 42 of 42 pins at the reference x and width to 0.001 um, touching the edge at y 0.000
    ok    west order: 20 pins in the reference order by y
    ok    west: 20 of 20 pins touching x 0.000 within y 126.340 to 504.920 um (122.560 to 501.140 above the core edge at 3.780)
    ok    largest x move: 0.000 um

The check fails on ``tests/cases/pins_moved.txt``, which moves
``feed_in_data[12]`` one Metal4 track east (``make r1-4-check-pins-case``).
The floorplan check with the targets of 1.4 fails on the 1.0 settings
(``make r1-4-check-floorplan-case``). The first version of that case passed
because the targets file read the 1.4 settings back over the 1.0 ones, and
the targets now sit in a file of their own.

2. Attempts
===========

Table 1 gives each attempt with its setup slack at the slow corner, on the
flow's estimate at placement, the tree stage and global routing, and on the
flow's extraction after routing, with hold at the worse of the fast and
slow corners. The 1.2 column repeats the figures of the 1.2 build of commit
33c8922 from its logs. The figures of attempts 3 and 4 come from the build
of commit 521d8da, which is the build that sign-off judged.

Table 1. Attempts of revision 1.4, slow corner, setup WNS and hold in ns.

=============================  =================  =================  =================  =================
Stage                          1.2                Attempt 1          Attempt 2          Attempts 3 and 4
=============================  =================  =================  =================  =================
Change                         1.0 outline        1.2 flow in the    Lanes held to      3: tree gate span
                                                  lower outline      regions            700 um, repair
                                                                                        margin 0.05 ns;
                                                                                        4: closing round
                                                                                        run twice
Placement, ideal clocks        +0.007             +0.135             -0.433             +0.135
Lane partial products          +0.035             +0.135             -0.433             +0.135
``beam_out_ready``             +0.340             +0.464             +0.288             +0.464
Peak column density            46.7 %             47.5 %             49.4 %             47.5 %
Trial global route overflow    0                  0                  0                  0
Tree, after repair             +0.002, hold       +0.033, hold       not run            +0.051, hold
                               +0.050             +0.056                                +0.054
Global route, before repair    -0.778             -0.423             not run            -0.430
Global route, after repair     -0.007, hold       -0.060, hold       not run            +0.037, hold
                               +0.050             +0.041                                +0.051
``6_final``, extracted         -0.378, hold       -0.205, hold       not run            -0.222, hold
                               +0.014             -0.006                                +0.019
``6_1_eco``, extracted         +0.023, hold       -0.002, hold       not run            -0.038, hold
                               +0.050             +0.050                                +0.047
``6_2_eco``, extracted         +0.023, hold       +0.006, hold       not run            -0.016, hold
                               +0.050             +0.050                                +0.051
``6_3_eco``, sign-off          +0.128, hold       stopped            not run            -0.007, hold
                               +0.050             (RSZ-0074)                            +0.051
``6_4_eco``, sign-off          none               none               none               +0.115, hold
                                                                                        +0.051
=============================  =================  =================  =================  =================

Attempt 1 ran the flow of 1.2 unchanged in the new outline. The global
placer's density cap of 0.50 spread the band by itself: the end columns
rose from 7 % to 32 and 37 %, the peak column stayed at 47.5 %, and the
lanes moved outward (register centroids of lanes 0 to 3 at x = 439, 902,
1,880 and 2,661 um against 650, 1,036, 1,811 and 2,480 um in 1.2). The
lane partial products gained 0.10 ns at placement and ``beam_out_ready``
0.12 ns, and the trial global route had no overflow, Metal2 the fullest at
47.7 %. The run failed twice after routing. The feeder's end drove ten
loads against the fanout limit of 8, because five output FIFO entry gates,
whose registers now spread over 607 to 654 um, had become root gates with
trunks of their own (1.2: at most 500 um, four root gates). The closing
round then stopped on an error of the repair tool::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'g_lane\[2\].multiply_lane.sample_q_held\[8\]_reg/Q' ... found route to 1 pins, expected 2

It came while the round took a dozen lane endpoints from +0.006 ns towards
its 0.15 ns margin. The same error stopped the round with rebuffering and
cloning left out, with pin swapping left out, with every cell of that net
held, and after a fresh global route of the whole block ahead of the
incremental one, and the round segfaulted with placement estimates in
place of the incremental global route. Those trials ran in scratch folders
and none is part of the flow. A later trial, also in a scratch folder and
after the sign-off of 1.4, ran the same round on the same ``6_2_eco`` with
one change: the parasitics came from the incremental global routes
(``estimate_parasitics -global_routing``) in place of the extracted SPEF.
The repair then ran to its end (setup +0.050 ns on that estimate, 42
buffers, 48 cells resized, 21 pin swaps) with no RSZ-0074 and no RSZ-0075
warning. That points to the mix of extracted parasitics and incremental
global routes: with SPEF loaded, the global routes of nets changed by
earlier moves are not brought up to date before the rebuffering builds its
trees from them. The round of the flow still reads the SPEF, because its
repair is judged on extracted figures.

Attempt 2 tried the plan's regions on the placement of attempt 1. Each
lane's registers and the logic cone that ends only at them (about 3,900
cells and 45,000 um2 each) were held to a region of 310 um across the band
between the feed macros less 20 um at each row (lane 0 at x = 250 to
560 um, lane 1 at 640 to 950, lane 2 at 2,230 to 2,540, lane 3 at 2,620 to
2,930), 48 % full. The lane products fell to -0.433 ns and
``beam_out_ready`` to +0.288 ns, and the peak column rose to 49.4 %. Held
at the placer's cap, the multipliers' decode nets came out longer: the
first stages of the worst path carried 0.078 pF where attempt 1 had
0.040 pF, and took 0.95 ns more (``place_timing.rpt`` of each run)::

    attempt 1  sample_q_held[1]_reg/Q  fanout 4  0.031 pF  0.517
               _34540_/Y (inv_1)       fanout 5  0.040 pF  0.368
               _34541_/Y (nor2_1)      fanout 6  0.049 pF  0.632
               slack at partial_iq[19]                    +0.135
    attempt 2  sample_q_held[1]_reg/Q  fanout 2  0.049 pF  0.593
               _27339_/Y (inv_1)       fanout 8  0.078 pF  0.570
               _27511_/Y (nor2_1)      fanout 8  0.056 pF  0.797
               slack at partial_qq[23]                    -0.433

The regions were therefore left out, and so were the partial blockages
between the lanes and the tree: the placer had already kept the centre
below its cap and moved the lanes outward. The region step stays in the
level's floorplan script with an empty list in the settings.

Attempt 3 keeps the placement of attempt 1 and changes two settings of the
level. The tree gate span of 700 um keeps the FIFO entry gates as column
gates, so the feeder's end drives five loads as in 1.2. Repair after the
tree, at global routing and in the two ECO rounds of 1.0 keeps a margin of
0.05 ns, as 1.3 does, so that the closing round starts closer to its
margin. Global routing then ended at +0.037 ns with no overflow, and the
closing round took ``6_2_eco`` from -0.016 to +0.092 ns on its own
figures, by sizing six cells up, with 22 nets rerouted and no error.
Sign-off of that ``6_3_eco`` read -0.007 ns, one lane 2 endpoint short of
zero and 0.057 ns short of the target::

    fail setup/func/slow_1p08V_125C: -0.007267 ns (at least 0),
         g_lane[2].multiply_lane.sample_i_held[6]_reg/Q to g_lane[2].multiply_lane.partial_qi[22]_reg/D

The round's repair times the nets it changes without their extracted
parasitics, so its own +0.092 ns was 0.10 ns high. The flow's timing of
the extracted ``6_3_eco`` read -0.007 ns, equal to sign-off, with four
endpoints below the round's margin of 0.15 ns. Attempt 4 runs the same
closing round once more on that extraction, as a stage of its own
(``6_4_eco``). It sized one cell and swapped pins on three, rerouted 11
nets, and sign-off read +0.115 ns, now on the tree's path from ``term`` to
``addend``, with the lanes above it.

3. Sign-off
===========

``make r1-4-signoff THREADS=8`` on the build of commit 521d8da (attempt 4)
ran the floorplan and pin checks, the scan shift simulation of all eight
chains and ``signoff run signoff/chukar_bfn_r1_4.toml``, which printed
``SIGNOFF PASS chukar_bfn_r1_4: 32 passed; not applicable: levels,
faults``, with DRC (the kit's main and extra rules) at 0 markers and LVS
clean. The first run of that build passed every check but the committed
views and the recorded figures, which did not exist yet. The views were
then committed with ``make r1-4-views-commit`` and the figures added to
``runs/signoff.csv``, and the full run was repeated.

A clean clone of commit 3fc7404 (empty build folder, only the 1.0
``6_2_eco.odb`` copied in for the frozen check, empty HOME) ran
``make r1-4-signoff THREADS=8`` from synthesis: ``SIGNOFF PASS
chukar_bfn_r1_4: 31 passed; not applicable: lock, levels, faults`` (the
clone has no lock to compare). Its views' GDS (SHA-256 3cc4e82e...) and slow
SPEF (866204bd...) equal those of the main build byte for byte, and so do
its placed and final DEF and the generated figures below their header
line. This is not the release record, which needs one uninterrupted
``make signoff`` of all five levels. That record is
``runs/release_1_4.rst``.

Table 3 gives the worst slack of each mode and corner, as sign-off
reported it for 1.2 (build of commit 33c8922) and for 1.4.

Table 3. Worst slack of revisions 1.2 and 1.4, ns.

=====  =======  ================  ================  ================  ================
Mode   Corner   1.2 setup         1.4 setup         1.2 hold          1.4 hold
=====  =======  ================  ================  ================  ================
func   slow     +0.128            +0.115            +0.151            +0.220
func   typical  +1.475            +1.493            +0.090            +0.116
func   fast     +1.927            +1.923            +0.050            +0.051
shift  slow     +2.832            +2.933            +0.151            +0.220
shift  typical  +4.776            +4.832            +0.090            +0.116
shift  fast     +5.869            +5.933            +0.050            +0.051
=====  =======  ================  ================  ================  ================

The worst functional path at slow runs through the adder tree, from
``beam_accumulator.g_tree[0].term[76]`` to ``g_accumulate[0].addend``. The
lane partial products, the thinnest class of 1.2, and ``beam_out_ready``
stand above it. Hold at fast is set by the scan link from ``scan_in[1]``
into ``weight_seq.delay3_weight_q[4]``, at the repair margin.

Table 4 gives the power at the typical corner on the sustained workload by
group, from the same sign-off runs.

Table 4. Power of revisions 1.2 and 1.4, typical corner, workload, mW.

=====================  =======  =======
Group                  1.2      1.4
=====================  =======  =======
Total                  60.99    61.74
Internal               45.42    45.49
Switching              15.56    16.25
Clock network          7.58     7.57
Sequential             17.25    17.28
Combinational          12.92    13.66
Macros                 23.24    23.24
=====================  =======  =======

The placed block holds 30,761 cells without fill (1.2: 30,601) and
450,038 um2 of standard cells (448,957 um2). The static drop is 0.080 % on
VDD and 0.092 % on VSS with the strap set of the lower die, the clock slew
at most 80 ps, and no slew, capacitance or fanout violation remains. On the
views' SPEF the mean register arrival at slow with the sg13g2_buf_4 drive
is 2.035 ns, the spread 0.373 ns and the SRAM advance 0.794 ns
(``runs/r1_4_figures.txt``). The tree has 814 cells in 10 levels, against
771 in 11 in 1.2.

Table 5 gives the path classes of the plan's census at the sign-off of
1.2 and of 1.4, with the change that the plan expected (Chukar-BFN
Specification, Table 24), as ``make r1-4-census`` and ``make
r1-4-census-final`` measure them (``func``, slow corner, the worst endpoint
of each class; each run matched its own sign-off's worst setup and hold to
0.1 ps).

Table 5. Census classes at sign-off, 1.2 and 1.4, slow corner, ns.

=============================================  ========  ========  ========  ===========
Class                                          1.2       1.4       Change    Expected
=============================================  ========  ========  ========  ===========
Gather, ``bank_sample`` to the lanes           +2.890    +2.383    -0.507    -0.11
Gather select, ``select_stage4`` to the lanes  +3.123    +2.590    -0.533    -0.12
Weight words, lane ``weight_*`` to held        +5.498    +5.719    +0.221    -0.03
Stage-2 bank to the weight delay registers     +2.310    +1.317    -0.993    +0.00
Lanes to tree, ``partial_*`` to ``term``       +1.510    +1.209    -0.301    -0.13
Tree, ``term`` to ``addend``                   +0.448    +0.116    -0.332    +0.00
Accumulator, ``addend`` to ``accumulator``     +0.950    +1.162    +0.212    +0.02
Accumulator loop                               +0.909    +1.121    +0.212    +0.00
Feed address, north row                        +0.335    +0.491    +0.156    +0.03
Feed address, south row                        +0.392    +0.950    +0.558    +0.03
Feed write, north and south rows               +4.008    +4.103    +0.095    +0.02
Weight SRAM inputs, north row                  +2.056    +1.859    -0.197    +0.00
Weight SRAM inputs, south row                  +2.999    +2.313    -0.686    +0.00
SRAM read to capture, worst row                +1.697    +1.767    +0.070    +0.00
Feed ports, ``feed_in_*`` to the input         +2.590    +2.194    -0.396    +0.01
registers
Beam ports, to ``beam_out_*``                  +3.219    +3.171    -0.048    +0.02
Lane partial products                          +0.128    +0.120    -0.008    +0.01
``beam_out_ready``                             +0.204    +0.237    +0.033    +0.00
=============================================  ========  ========  ========  ===========

The two thinnest classes of 1.2 came out as the plan expected, within
0.03 ns. The estimate missed by far more on classes whose endpoints the
repair and the placer rebuilt. The tree's sum from ``term`` to ``addend``
lost 0.33 ns where no change was expected, and it is now the worst path of
1.4, at +0.115 ns. The stage-2 bank bit, which drives registers at both
ends of the strip, lost 0.99 ns and keeps 1.32 ns. Both losses were traced
after the sign-off (Tables 6 and 7). The accumulator and the south feed
address gained. The census estimate moved each class by wire length alone,
and it does not model the repair, the cell sizes or the tree of the new
build, so its figures are a guide to where length changes and not a
prediction of slack.

``scripts/census_trace.tcl`` printed the worst path of both classes cell by
cell, with the clock paths and the position of each cell, on the sign-off
database and slow SPEF of each revision (1.2: ``6_3_eco``, 1.4:
``6_4_eco``, the main build of 521d8da; one corner in the session, its
worst slacks equal to Table 5).

The tree sum was expected to stay at the centre. It does not: the 200
``term`` registers sit with their lanes, from 546 to 2,598 um in x in 1.4
(648 to 2,334 um in 1.2), while the 54 ``addend`` registers sit at the
centre, 1,481 to 1,795 um. The worst path starts at ``term[76]`` of lane
0, at x = 708 um in 1.4 and 724 um in 1.2, so about 0.8 mm of its wire
crosses to the adder in both revisions, and its 17 adder gates are the same
cells of the same netlist. Both paths pass gate ``_35345_``, which splits
the loss:

Table 6. Worst tree-sum path (``term`` to ``addend``), slow, ns.

=============================================  ========  ========  ========
Part                                           1.2       1.4       Slack
=============================================  ========  ========  ========
Launch clock at ``term[76]``                   2.258     2.183     +0.075
``term[76]`` clock to ``_35345_``              3.164     3.266     -0.102
``_35345_`` to the ``addend`` input            2.749     2.978     -0.229
Capture clock at ``addend``                    1.925     1.836     -0.089
Period less clock uncertainty                  7.050     7.050     0
Clock reconvergence and setup time             -0.357    -0.344    +0.013
Slack                                          +0.448    +0.115    -0.333
=============================================  ========  ========  ========

Up to ``_35345_``, 1.2 drives the long wire from the register's own output
(slew 1.13 ns) to a gate at the centre, while 1.4's placement repair put a
``sg13g2_buf_1`` beside the register and its first adder gate half way, at
x = 1,218 um, driving the other half; that costs 0.10 ns. After
``_35345_`` the carry chain of the sum spreads over 290 um in x in 1.4
(x = 1,727 to 1,440 um) against 140 um in 1.2 (1,630 to 1,487 um): the
lower band holds the same adder in fewer rows, so the placer spreads it
along the strip, which costs 0.23 ns. The plan counted only the shorter
north-south distance at the centre and missed that a band with fewer rows
widens the logic that stays there. The capture clock of the ``addend``
registers arrives 0.09 ns earlier than in 1.2, more than the launch gains.

Table 7. Worst stage-2 bank path (``stage2_bank`` to ``delay3_weight``),
slow, ns.

=============================================  ========  ========  ========
Part                                           1.2       1.4       Slack
=============================================  ========  ========  ========
Launch clock at ``stage2_bank``                2.222     2.184     +0.038
``stage2_bank`` clock to the ``delay3`` input  4.009     5.146     -1.137
Capture clock at ``delay3_weight``             1.903     1.880     -0.023
Period less clock uncertainty                  7.050     7.050     0
Clock reconvergence and setup time             -0.412    -0.283    +0.129
Slack                                          +2.310    +1.317    -0.993
=============================================  ========  ========  ========

The bank bit drives all 96 ``delay3_weight`` registers, which sit beside
their weight macros at both ends. The plan expected them to stay; the
wider spread of 1.4 moved the westernmost from x = 350 um to 116 um (the
column density of Table 2 rose from 3.7 to 8.8 % and from 6.9 to 31.8 % in
the two western columns), and the register itself sits 155 um further
west, at x = 1,112 um. The placement repair drives the net as a chain of
``sg13g2_buf_1`` buffers; the worst endpoint, at x = 174 um, now lies
behind seven of them, where 1.2's worst, at x = 826 um, lay behind five.
The class keeps 1.32 ns, so the chain was left as the repair built it.

4. Layout
=========

The density map at placement shows the standard cells spread over the
whole band, with the 400 um at each end only partly filled and the centre
below the placer's cap; the cells pack densest at the mouths of the two
centre channels. The congestion map of the trial global route on the same
database shows each tile's usage over its capacity, all layers and both
directions together, from 0 to 100 %; the macros read full because their
obstructions leave little capacity over them. The route had no overflow.
Both maps carry their colour scale, added to ``scripts/placement_maps.tcl``
after the sign-off of 1.4 and drawn again from the same placed database
with ``make r1-4-map-pictures``; the trial route and the column figures of
Table 2 came out as before.

.. image:: ../doc/images/chukar_bfn_r1_4_density.png
   :alt: Placement density of revision 1.4

.. image:: ../doc/images/chukar_bfn_r1_4_congestion.png
   :alt: Routing congestion of the trial global route of revision 1.4

Table 2 gives the density by column as ``scripts/placement_maps.tcl``
wrote it for the placement of 1.2 and of 1.4, in percent of the free rows
of each column of 198.8 um, over the whole height.

Table 2. Density by column at placement.

========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Revision  0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
1.2       3.7   6.9   25.7  33.0  39.7  43.6  46.7  38.8  35.8  43.1  44.9  43.8  40.1  22.9  6.8   3.8
1.4       8.8   31.8  38.9  39.1  43.0  46.3  47.5  37.8  34.5  42.1  44.9  45.4  46.7  38.3  36.8  8.2
========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The routed block:

.. image:: ../doc/images/chukar_bfn_r1_4_routed.png
   :alt: Routed layout of revision 1.4

5. Not checked or left open
===========================

- The closing round of 1.2 stops on RSZ-0074 when its repair reaches the
  lane net of section 2. The flow avoids it by repairing to a margin
  earlier. A trial with parasitics from the incremental global routes ran
  clean, which points to stale global routes under extracted parasitics
  (section 2); the mechanism inside the repair tool was not confirmed, it
  is not reported upstream, and the trials ran outside the flow.
- The closing round's own setup figure is optimistic by about 0.1 ns on
  the nets it changes, so the round runs twice. A third run would find
  nothing to do (+0.115 ns on the extraction of ``6_4_eco``), which was not
  run as a stage.
- The losses of the tree sum (0.33 ns) and of the stage-2 bank bit
  (0.99 ns) against 1.2 were traced (Tables 6 and 7) but not repaired:
  pulling the ``term`` registers and the adder of the tree closer together
  in x, and driving the bank bit with a balanced buffer tree, were not
  tried, since both classes meet their targets.
- Regions and partial blockages were tried only at placement (attempt 2)
  and only with one set of region sizes.
- Shift power from a simulated pattern (``make r1-4-shift-power``, 27.4 mW
  at typical against the vectorless 101.8 mW, integration notes, Table 26)
  comes from a zero-delay simulation of random scan data, so it leaves out
  glitches, capture cycles and the switching of ``scan_en``. A simulation
  with delays was not run.
- Density rules are not run, and the SRAMs are black boxes in DRC and LVS.
- Setup at slow keeps 65 ps above the target of +0.05 ns, on the adder
  tree. Total power keeps 0.26 mW below its target of 62.0 mW.
