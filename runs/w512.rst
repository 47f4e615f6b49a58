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
1.2 sign-off and the first floorplan and placement, and committed while the
first routed run went.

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

The worst path moved as follows in attempt 1 (setup at slow, flow's
figures before sign-off)::

    tree stage     +0.003  beam_accumulator.cluster_shift -> result_data (stage 9)
    global route   -0.051  g_lane[3].multiply_lane.sample_q_held[3] -> partial_iq[22]
    6_final        +0.155  the routed extraction, lanes no longer worst
    sign-off       +0.155  beam_accumulator.cluster_shift[0] -> result_data[24]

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

4. Sign-off
===========

``make w512-signoff THREADS=8`` on the build of attempt 1 ran the floorplan
check, the model tests, the four-state reset simulation on the W512 RTL
(which passed and failed on both of its mutants), the scan shift
simulation of all eight chains of ``6_3_eco`` (``SCAN SHIFT PASS``, SRAM
enables low while shifting) and ``signoff run
signoff/chukar_bfn_w512.toml``. Every check passed but three::

    FAIL  goals        6 of 8 items passed
            fail clock_power_mw: 8.9996 (at most 8.5)
            fail power_mw: 79.751 (at most 70)
    SIGNOFF FAIL chukar_bfn_w512 (not signed off): 29 passed; failed: rebuilt, goals, record

``rebuilt`` and ``record`` failed because the views and the recorded
figures were not yet committed; section 5 gives the power goals. DRC (main
and extra rules) found no marker, LVS was clean with the SRAMs as black
boxes, the frozen check kept the ports, pins, pin order and outline of
1.0, and the static drop was 0.161 % (1.93 mV) at 79.75 mW. The bench
passed on RTL and on both netlists, the equivalence held (290 of 11,536
compare points by random cycles), and the mutants caught their bars with
the three survivors of 1.0 (Chukar-BFN Specification, section 6.1).

Table 3 gives the worst slack of each mode and corner.

Table 3. Worst slack of revision 1.2 and W512, ns.

=====  =======  ================  ================  ================  ================
Mode   Corner   1.2 setup         W512 setup        1.2 hold          W512 hold
=====  =======  ================  ================  ================  ================
func   slow     +0.128            +0.155            +0.151            +0.222
func   typ      +1.475            +1.527            +0.090            +0.116
func   fast     +1.838            +1.840            +0.050            +0.050
shift  slow     +2.832            +2.857            +0.151            +0.222
shift  typ      +4.776            +4.790            +0.090            +0.116
shift  fast     +5.869            +5.892            +0.050            +0.050
=====  =======  ================  ================  ================  ================

The worst setup path is stage 9, the rounding and shift of the
accumulator result::

    0.1547 beam_accumulator.cluster_shift[0]_reg -> beam_accumulator.result_data[24]_reg
    0.1733 g_lane[2].multiply_lane.sample_q_held[3]_reg -> g_lane[2].multiply_lane.partial_qq[22]_reg
    0.1736 beam_accumulator.cluster_shift[1]_reg -> beam_accumulator.result_data[0]_reg

In 1.2 the same class kept +0.360 ns and the lane products set the worst
path at +0.128 ns. The census of the plan did not list stage 9, which
W512 does not touch; it lost 0.21 ns to the placement of the output
stage beside the narrower centre channel. The arrival figures of the
integration notes (section 14) give a mean register arrival of 2.128 ns at
slow with the sg13g2_buf_4 drive and a spread of 0.399 ns, within the
targets of 1.986 to 2.186 ns and 0.40 ns, the spread by 1 ps.

Table 4 gives the classes of the plan's census at sign-off, from ``make
w512-census-final`` on ``6_3_eco`` with the views' SPEF, which matches the
sign-off's worst setup and hold to 0.1 ps.

Table 4. Census classes at sign-off, slow corner, setup in ns.

=======================================  ========  ==========  ========
Class                                    1.2       Plan        W512
=======================================  ========  ==========  ========
Weight read, north row                   +1.843    +0.51       +0.523
Weight read, south row                   +1.799    +0.47       +0.506
Feed read, north and south rows          +1.697    +1.70       +1.704
Weight address and enable, north row     +2.056    +2.1        +1.506
Weight address and enable, south row     +2.999    +3.0        +2.145
WEIGHT write, ``A_DIN``                  +5.464    +5.4        +5.525
Load of ``weight_word``                  +1.739    +1.7        +1.867
Weight capture to delay registers        +4.809    +4.8        +5.285
Stage-2 bank bit to delay registers      +2.310    +2.3        +2.623
Delay registers to the lanes             +5.695    +5.7        +5.774
List counter                             +2.656    +2.6        +3.769
List head and length compare             +1.109    +1.0        +1.570
Credits and frame registers              +1.133    +1.1        +0.908
Lane products                            +0.128    +0.13       +0.173
Tree sum                                 +0.448    +0.45       +0.321
Accumulator                              +0.950    +0.95       +0.666
Accumulator loop                         +0.909    +0.91       +0.697
``beam_out_ready``                       +0.204    +0.20       +0.255
Feed address, north and south rows       +0.335    +0.33       +0.746
=======================================  ========  ==========  ========

The weight read came within 0.04 ns of the plan. Stage 0 lost 0.55 and
0.85 ns where none was expected: the address and enable registers of each
row stay at the centre, and the paths to W0 and W2 now cross 1,600 to
2,400 um with three to four repair buffers. They keep more than 1.5 ns.
The tree sum lost 0.13 ns and the accumulator and its loop 0.21 to
0.28 ns, while the feed address gained 0.41 ns. No class in the census
falls below +0.17 ns.

5. Power
========

Table 5 gives the power at the typical corner by group, from sign-off on
the W512 workload over its window and from copies of the configurations
that name the 1.0 workload (``make w512-figures`` and ``make
w512-reference-power``).

Table 5. Power by group, typical corner, mW.

=====================  =========  =========  =========  =========
Group                  1.2,       1.2,       W512,      W512,
                       1.0 run    1.0        1.0 run    W512
                                  window                window
=====================  =========  =========  =========  =========
SRAM macros            23.24      30.46      (n/a)      34.08
Sequential             17.25      21.07      (n/a)      20.49
Combinational          12.92      17.07      (n/a)      16.18
Clock network          7.58       8.69       7.82       9.00
Total                  60.99      77.29      65.08      79.75
=====================  =========  =========  =========  =========

The goals of 70.0 mW in total and 8.5 mW for the clock network were scaled
from 1.2's figure over the whole 1.0 workload run, weight load included, in
which the sequencer issues in about 77 % of the cycles (each active weight
macro of 1.2 draws 5.25 mW, 38.2 pJ a cycle against 49.63 pJ a read). The
W512 window issues in every cycle. Over the window of its own workload run
1.2 itself draws 77.29 mW and 8.69 mW in the clock, above both goals.
W512's macros draw 34.08 mW, 3.6 mW more than 1.2's in the comparable
window, which the read energy of the 512x64 macro (68.90 against
49.63 pJ, two macros a word) and fewer feed writes account for, and its
logic draws 1.5 mW less. The macros alone leave 36 mW of the 70.0 mW goal
for the logic and the clock, which draw 45.7 mW at this issue rate.

The clock network was the only part open to the flow. Its leaves take
4.25 of its 9.00 mW. A trial resize of the leaves of the attempt-1
database from sg13g2_buf_4 to sg13g2_buf_2 read 8.09 mW, and resizing the
branches and taps as well read 8.20 to 8.44 mW but widened the register
spread at slow by 0.10 to 0.22 ns, since nothing was balanced again.
Attempts 3 and 4 therefore let the tree builder balance buf_2 leaves:

- Attempt 3 built the tree with sg13g2_buf_2 leaves. At the tree stage the
  register spread rose from 0.268 to 0.331 ns and the SRAM advance to
  0.763 ns, outside the stage's window of 0.70 +- 0.06 ns, and the stage
  stopped. A spread 0.063 ns wider would pass the 0.40 ns target, which
  attempt 1 meets by 1 ps.
- Attempt 4 kept the buf_2 leaves in clusters of at most 120 um (against
  200 um) so that their loads stay alike, with the advance window centred
  at 0.76 ns. The tree took 1,052 buffers against 820, the spread at the
  tree stage was 0.286 ns, and the routed block reached +0.145 ns in the
  closing round. Its sign-off, in a scratch clone, read a clock network of
  8.594 mW and 79.28 mW in total, still above both goals, functional setup
  at slow of +0.054 ns against +0.155 ns in attempt 1, and one capacitance
  violation (``place8193``, 302.9 fF against 300 fF at slow), so it was not
  kept. Its worst path was a lane product again::

      0.0537 g_lane[2].multiply_lane.sample_q_held[11]_reg -> g_lane[2].multiply_lane.partial_iq[21]_reg

  Its frozen and rebuilt checks failed only because the scratch
  clone held no 1.0 database and no views of its own.

The best clock figure, attempt 4's, missed the goal by 0.094 mW at the
cost of 0.10 ns of setup and an electrical violation, and no attempt came
within 9 mW of the total. Both goals stay open in ``signoff/pending`` with the figures
of attempt 1, the build that sign-off judged.

The routed block of attempt 1:

.. image:: ../doc/images/chukar_bfn_w512_routed.png
   :alt: Routed layout of W512

6. Mutants that no port observes
================================

The configured draw of mutants leaves the three survivors of release 1.0
(Chukar-BFN Specification, section 6.1), and probe draws with ``--seed 2``
and ``--seed 3`` left four more. ``make w512-proofs`` proves for each of
the seven that the ports of the W512 RTL do not change under it. The RTL
of the patched copy is elaborated by Yosys, the design and a copy with the
change are joined in a miter, and SBY proves by k-induction that every
output port, every SRAM input that is enabled, and every register other
than those the change may reach are equal in both in every cycle. The
registers that the change may reach are each allowed to differ under a
stated condition (an invalid pipeline stage, say), and that condition is
proved with the rest. The assumptions are ``scan_mode`` and ``scan_en``
low and ``rst_n`` low in the first cycle. After it ``rst_n`` is free, so
resets of any length at any time are covered. Both copies start from the
same state except the register that lost its reset.

The SRAMs and the 16 lane multipliers are cut. An SRAM output is a free
value shared by both copies, and the inputs are proved equal whenever the
macro is enabled. For the two changes that add reads of feed bank 0, that
bank's read data is modelled in each copy: the same word when both read
one address in a cycle, a free word otherwise. A product is shared when
both copies give a multiplier the same operands. Clock gates become
enables on the one clock. Each of these makes the model able to do more
than the design, so a proof holds for the design too.

Table 6 gives the changes and results, from ``make w512-proofs`` on commit
8cf3f7b with its proofs added (one core each, four side by side, 3 min
51 s).

Table 6. Changes proved unobservable at the ports, W512 RTL.

====================  ================================================  =========  =====  ============
Draw                  Change                                            Result     Depth  Time (s)
====================  ================================================  =========  =====  ============
Configured            ``crossbar.term_bank[0]`` stuck at 0 in the        PASS       2      132
                      compare with bank 0 (bit 18 of ``feed_index``
                      at the read enable of bank 0)
Configured            ``ingest.complete_write`` without reset            PASS       2      113
Configured            ``beam_accumulator.tree_valid`` stuck at 1 in      PASS       3      102
                      the reload of the accumulator
``--seed 2``          Read enable of feed bank 0 stuck at 1              PASS       2      127
``--seed 2``          ``ingest.write_slot_free`` without reset           PASS       2      97
``--seed 2``          ``ingest.input_valid`` without reset               PASS       2      90
``--seed 3``          ``weight_seq.stage2_list_end`` without reset       PASS       2      118
None                  The design against itself                          PASS       2      115
====================  ================================================  =========  =====  ============

``make w512-proofs-case`` runs the same check on ``feed_in_ready`` without
reset, and SBY finds a counterexample at step 0, as it must. A proof that
ends undecided, times out (30 minutes) or fails stops the target.

The proofs cover functional mode only. Scan mode, the bypass of the reset
synchronizer and the netlists are outside them. ``input_valid`` without
reset does show in the short four-state reset simulation, as an unknown
``feed_in_ready`` after release, because the register's hold path keeps
an unknown start value in a four-state simulator. In the design the
register loads 0 at the first edge of the reset, which the proof shows.
The mutants check of the sign-off command counts only the two-state bench,
so the mutant survives there. Which rail the command's ``tree_valid``
mutant changes is not named in its description, so the proof changes both
rails, and rail 0 alone was proved once outside the target.

7. Not checked or left open
===========================

- The two power goals are open (section 5), so W512 is not released. One
  uninterrupted ``make signoff`` of all six levels in a clean clone of
  commit 8cf3f7b, from an empty build folder, gave ``SIGNOFF OPEN`` for
  W512 on these two goals alone and ``SIGNOFF PASS`` for the five released
  levels (release record with W512).
- ``make signoff`` builds the levels side by side. A trial on a clone of
  commit 11b4f28 with the six build folders of the main build copied in, so
  that no stage ran, took 75 minutes with ``SIGNOFF_JOBS=3`` and printed
  ``SIGNOFF PASS`` for ``chukar_bfn``, ``chukar_bfn_eco``,
  ``chukar_bfn_r1_2``, ``chukar_bfn_r1_3`` and ``chukar_bfn_r1_4`` and
  ``SIGNOFF OPEN`` for ``chukar_bfn_w512`` (its two power goals), exit 0,
  with a peak of 27.9 GB of the machine's memory in use (sampled every
  10 s). The clone lay outside the workspace, so the lock check was not
  applicable there. The build from an empty folder is in the release
  record with W512.
- The census of the plan left out stage 9 of the accumulator, which set the
  worst path at sign-off (+0.155 ns against +0.360 ns in 1.2), and it
  expected no change in stage 0, which lost 0.55 to 0.85 ns.
- The scratch attempts 2 to 4 ran in clones of the repository with their
  own build folders, outside the flow of record.
- The kit's density rules alone (``run_drc.py --density_only``), run once
  on the W512 GDS of the release build of commit 8cf3f7b, fail the same
  eight minimum-density rules as 1.0 without fill: Activ 33.6 % (35 %),
  Metal1 28.6 %, Metal2 to Metal5 21.0 to 24.3 % (35 %), TopMetal1 12.7 %
  and TopMetal2 0 % (25 %). Fill is left to the chip (integration notes,
  section 8). The SRAMs are black boxes in DRC and LVS.
