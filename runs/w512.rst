=========================================
Derivative W512, 512-word weight lists
=========================================

W512 carries the 1.1 function with weight lists of up to 512 words in four
RM_IHPSG13_1P_512x64_c2_bm_bist macros, in the outline and pins of 1.0 at
137.5 MHz. It was built in ``build/w512/`` by the shared stage scripts
under the level's wrapper (``flow/w512/level.tcl``), which reads
``flow/w512/settings.tcl`` after each shared settings file and runs the
level's own floorplan script (``flow/w512/floorplan.tcl``) in place of the
shared one. The tree and the closing ECO round are those of 1.2. The RTL,
model, cases and bench come from the 1.0 sources by the two 1.1 patches and
the two W512 patches, applied by make to ``build/w512/src``. The plan, the
area, the corridor, the column census, the path census and the targets are
in the Chukar-BFN Specification, section 7.5. The plan was written from the
1.2 sign-off while the first floorplan and placement ran, and committed
before the first routed run ended.

1. Floorplan
============

The first floorplan measured 63.16 % starting utilization (434,926 um2 of
standard cells after scan and 985,476 um2 of macros in the core of 1.0,
3,181.44 x 706.86 um), against 63.1 % planned and a window of 0.5. The
west macros stand 24.00 um (50 sites) east of the core edge and the
corridor beside W0 and W2 is 21.60 um wide, 45 sites, along the whole
height of both macros. The centre channel is 182.82 um. Every pin is
copied from the 1.0 abstract, and ``make w512-check-floorplan`` passed
every item, among them::

    ok    north row starts 24.00 um east of the core's west edge (24.00 um wanted) and ends at its east edge
    ok    north corridor beside weight_seq.g_weight_ram\[0\].weight_ram.macro: rows 136 to 186, 21.60 um at the narrowest, at least 21.60 um
    ok    no macro or keep-out in the corridor (0 found)
    ok    9 west pins above or below the band face the corridor
    ok    3020 of 3020 scan flip-flops on a chain

The W512 netlist has 3,020 scan flip-flops against 3,012 in 1.2: the
wider list address, last address and length registers.

2. Placement
============

``make w512-maps`` draws the density by column and a trial global route of
the placed block. The density map is the cell area over the free row area
per tile, from 0 to 100 %. The congestion map is the trial route's usage
over capacity per tile, all layers, OpenROAD's default type, from 0 to
100 %; red is full.

.. image:: ../doc/images/chukar_bfn_w512_density.png
   :alt: Density at placement of W512

.. image:: ../doc/images/chukar_bfn_w512_congestion.png
   :alt: Global-route congestion at placement of W512

The placer's density cap spread the end columns inward by itself (Chukar-BFN
Specification, Table 28): columns 3 and 12 came to 43.7 and 42.8 % where
the 1.2 cells in the shorter end band would have filled 48.0 and 56.9 %,
and the peak column is 47.0 % (1.2: 46.7 %). The lanes kept their places:
register centroids of lanes 0 to 3 at x = 615, 1,009, 1,834 and 2,517 um
against 658, 1,044, 1,820 and 2,489 um in the 1.2 placement. The trial
global route had no overflow, Metal2 the fullest at 49.5 % and Metal3 at
41.7 %; the hot spots are the channel mouths, as in 1.2.

Table 1 gives the slack by class at placement, ideal clocks, on the flow's
estimate, against the 1.2 placement read by the same script.

Table 1. Setup slack by class at placement, slow corner, ideal clocks, ns.

==========================  ========  ========
Class                       1.2       W512
==========================  ========  ========
Worst                       +0.007    -0.054
Lane partial products       +0.035    +0.241
``beam_out_ready``          +0.340    +0.446
Feed inputs                 +2.949    +2.823
Into the SRAMs              +1.681    +1.597
Weight read                 +1.269    -0.054
Into the weight SRAMs       +2.821    +2.811
Tree sum                    +1.033    +1.214
Weight delay to the lanes   +5.424    +5.528
==========================  ========  ========

The weight read lost 1.32 ns, the macro's longer clock to ``A_DOUT``, and
the SRAM advance of the tree pays it back. Every other class moved by less
than 0.21 ns, the lane products and the tree sum upward.

3. Attempts
===========

Table 2 gives each attempt with its setup slack at the slow corner, on the
flow's estimate at placement, the tree stage and global routing, and on the
flow's extraction after routing, with hold at the worse corner. An ECO
round's first figures are those of the extraction of the database before
it. Attempt 1 is the build that sign-off judged (``build/w512/``); attempt
2 ran in a scratch clone with its own build folder and is not part of the
flow.

Table 2. Attempts of W512, slow corner, setup WNS and hold in ns.

=============================  =================  =================  =================
Stage                          1.2                Attempt 1          Attempt 2
=============================  =================  =================  =================
Change                         1.0 outline        1.2 flow in the    Repair margin
                                                  W512 floorplan     0.05 ns and the
                                                                     closing round run
                                                                     twice, as in 1.4
Placement, ideal clocks        +0.007             -0.054             -0.054
Lane partial products          +0.035             +0.241             +0.241
Peak column density            46.7 %             47.0 %             47.0 %
Trial global route overflow    0                  0                  0
Tree, after repair             +0.002, hold       +0.003, hold       +0.059, hold
                               +0.050             +0.051             +0.051
Global route, before repair    -0.778             -0.673             -0.673
Global route, after repair     -0.007, hold       -0.051, hold       -0.054, hold
                               +0.050             +0.058             +0.058
``6_final``, extracted         -0.378, hold       +0.155, hold       -0.011, hold
                               +0.014             -0.022             -0.016
``6_1_eco``, extracted         +0.023, hold       +0.154, hold       +0.081, hold
                               +0.050             +0.045             +0.048
``6_2_eco``, extracted         +0.023, hold       +0.154, hold       +0.081, hold
                               +0.050             +0.050             +0.051
``6_3_eco``, closing round     +0.128, hold       +0.154, hold       stopped
                               +0.050             +0.050             (RSZ-0074)
=============================  =================  =================  =================

Attempt 1 ran the flow of 1.2 unchanged in the W512 floorplan. The tree
kept one advance for both macro kinds, 0.753 ns at its stage against the
setting of 0.70 within 0.06 ns, and four root gates, so the feeder's end
drives five loads as in 1.2. After the tree the weight read kept +0.520 ns
and the worst path was stage 9 (``cluster_shift`` to ``result_data``,
+0.003 ns). Global routing left one lane 3 product at -0.051 ns, which the
routed extraction did not confirm: ``6_final`` read +0.155 ns, and the two
ECO rounds of 1.0 repaired only hold. The closing round found no endpoint
below its margin of 0.15 ns, inserted one buffer on a fanout violation and
one hold buffer, and added six antenna diodes after its routing.

Attempt 2 tried the two settings that closed 1.4, to see whether W512
needed them: repair to a margin of 0.05 ns after the tree, at global
routing and in the ECO rounds of 1.0, and the closing round run a second
time on the extraction of its own result. The tree stage read +0.059 ns,
but the different repair left ``6_final`` at -0.011 ns, and the ECO rounds
brought it only to +0.081 ns. The closing round then stopped on the repair
tool's error at its first move, with seven lane endpoints below its
margin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'g_lane\[2\].multiply_lane.sample_q_held\[4\]_reg/Q' ... found route to 1 pins, expected 5

It is the error of the first 1.4 run, on a lane 2 net again, and the repair
margin that avoided it in 1.4 does not avoid it here. It has come only when
the round had lane endpoints to repair, but 1.4's third run repaired such
endpoints without it, so the margin alone does not decide it. Attempt 1
left the round nothing to repair, and it is kept, with the settings of
1.2.
