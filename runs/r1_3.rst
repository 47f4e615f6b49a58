=================================
Revision 1.3, the 150 MHz grade
=================================

Revision 1.3 runs the 1.1 function at 6.666 ns behind the outline, ports and
pins of 1.0, with the designed tree of 1.2. It was built in ``build/r1_3/``
from the same patched RTL as 1.2, by the shared stage scripts under the
grade's wrapper (``flow/r1_3/stage.tcl``), which reads the grade's settings
after the shared ones and ``constraints/r1_3/func.sdc`` in place of the
137.5 MHz constraints. The plan, the budget and the census of the paths
that the shorter period breaks are in the Chukar-BFN Specification,
section 7.3. The plan was committed while the first placement of 1.3 ran.
Its figures come from the 1.2 sign-off alone.

1. Attempts
===========

The levers were tried in the order of the plan. Table 1 gives each attempt
with its slack at the slow corner, on the flow's estimate at placement, the
tree stage and global routing, and on the extracted block after routing.
Hold is the worst of the fast and slow corners. Every figure comes from the
stage logs and reports of the build of commit 59345da, the commit whose
flow files the build used.

Table 1. Attempts of revision 1.3, slow corner.

=======  =========================================  =================  ==========================================
Attempt  Change and reason                          Stage              Setup WNS, TNS and hold
=======  =========================================  =================  ==========================================
0        Lever 1: ABC delay target of 5,300 ps in   synthesis          Netlist byte for byte that of 1.2
         place of 5,900 ps
1        Lever 2: setup repair of the functional    placement, before  -0.341 ns, -1.652 ns
         mode after the shared placement stage,     repair
         with ideal clocks and a margin of
         0.20 ns (``flow/r1_3/place_repair.tcl``).
         Repair after the tree and at routing to
         0.05 ns, the closing round to 0.15 ns
                                                    placement, after   +0.117 ns, 0 ns
                                                    tree, before       -0.254 ns, -1.4 ns, hold +0.006 ns
                                                    repair
                                                    tree, after        -0.010 ns, -0.010 ns, hold +0.050 ns
                                                    global route,      -0.781 ns, -68.0 ns, hold +0.045 ns
                                                    before repair
                                                    global route,      +0.002 ns, 0 ns, hold +0.051 ns
                                                    after repair
                                                    ``6_final``,       -0.093 ns, hold +0.010 ns
                                                    extracted
                                                    ``6_1_eco``,       +0.050 ns, hold +0.049 ns
                                                    extracted
                                                    ``6_2_eco``,       +0.053 ns, hold +0.050 ns
                                                    extracted
                                                    ``6_3_eco``,       +0.073 ns, hold +0.050 ns
                                                    sign-off
=======  =========================================  =================  ==========================================

The ABC delay target does not bind on this design. ABC reports a delay of
62,082 ps for the mapped network at either target, so its mapping is the
same and the netlist of 1.3 is that of 1.2. The target was taken out of the
grade's settings again.

The shared placement stage repairs the electrical limits and the shift
mode only. At 7.27 ns the tree stage's repair then closed setup, but at
6.666 ns 112 register paths failed at placement, most of them lane partial
products, and the tree stage would have started from them with the clock
skew on top. Repair at placement, before the tree, took the worst from
-0.341 to +0.117 ns with 24 buffers and 22 larger cells. The worst path of
placement, ``sample_i_held`` to ``partial_ii[23]`` of lane 2, gained
0.45 ns at two cells: the held sample's fanout was split, so its
clock-to-Q fell from 0.683 to 0.506 ns, and the last NOR4 was sized up
(report ``place_timing.rpt``, then ``place_repair_timing.rpt``)::

    before  sample_i_held[4]_reg/Q   fanout 4  0.071 pF  0.683  0.683
            _33077_/Y (sg13g2_nor4_1)          0.028 pF  0.690  6.142
            slack                                                -0.341
    after   sample_i_held[3]_reg/Q   fanout 6  0.029 pF  0.506  0.506
            _32365_/Y (sg13g2_inv_2) fanout 8  0.044 pF  0.215  0.721
            _33077_/Y (sg13g2_nor4_2)          0.028 pF  0.424  5.760
            slack                                                +0.117

The tree of 1.2 then met the placed database within 10 ps after its
repair, and global routing had no overflow, so the database was routed.
Extraction of ``6_final`` read -0.093 ns, against -0.378 ns in 1.2 at
7.27 ns, and the two ECO rounds of 1.0 and the closing round of 1.2, at the
grade's margins, brought it to +0.073 ns at sign-off. The first ECO round
put three antenna diodes on one net after its repair, and the second round
found one net over its capacitance limit and buffered it. The closing
round repaired after all earlier diodes and found no antenna fault after its
own routing, so no diode follows the last repair. The first attempt
closed every path class, so levers 3 to 9 of the plan were not tried: the
placement is the flow's, no skew is scheduled, and the RTL is that of 1.1.

2. Path classes
===============

Table 2 gives the classes of the census of the plan at each step: the 1.2
sign-off at 7.27 ns, the same slack less 0.604 ns, and the 1.3 sign-off at
6.666 ns (``func`` mode, slow corner, the worst endpoint of each class).

Table 2. Census classes in 1.2 and 1.3, slow corner.

===================================================  ==========  ===========  ==========
Class                                                1.2 at      1.2 less     1.3 at
                                                     7.27 ns     0.604 ns     6.666 ns
===================================================  ==========  ===========  ==========
Lane, ``sample_q_held`` to ``partial_iq``            +0.128      -0.476       +0.271
Lane, ``sample_q_held`` to ``partial_qq``            +0.197      -0.407       +0.285
Lane, ``sample_i_held`` to ``partial_qi``            +0.251      -0.353       +0.421
Lane, ``sample_i_held`` to ``partial_ii``            +0.403      -0.201       +0.073
``beam_out_ready`` to ``beam_out_data``              +0.204      -0.400       +0.223
``beam_out_ready`` to ``count``                      +0.357      -0.247       +0.189
Ingest, ``input_data`` to ``counter``                +0.225      -0.379       +0.160
Stage-2 bank to feed SRAM ``B_ADDR``                 +0.335      -0.269       +0.276
Stage 9, ``cluster_shift`` to ``result_data``        +0.360      -0.244       +0.435
Stage 9, ``cluster_shift`` to ``out_saturated``      +0.510      -0.094       +0.295
Stage 7 to 8, ``term`` to ``addend``                 +0.448      -0.156       above +0.65
Accumulator loop                                     +0.909      +0.305       +0.560
===================================================  ==========  ===========  ==========

The worst path of 1.3 is the lane path of Table 1, from
``sample_i_held[6]`` to ``partial_ii[23]`` of lane 2, with both registers
on the lane gate's trunk (sign-off report ``setup.rpt``, func, slow)::

    g_lane[2].multiply_lane.sample_i_held[6]_reg/CLK        2.286
    g_lane[2].multiply_lane.sample_i_held[6]_reg/Q  0.660   2.946
    _33077_/Y (sg13g2_nor4_2)                       0.570   7.956
    place9254/X (sg13g2_buf_2)                      0.312   8.267
    g_lane[2].multiply_lane.partial_ii[23]_reg/CLK          8.702
    uncertainty -0.220, pessimism +0.177, setup -0.318      8.340
    slack                                                   +0.073

3. Sign-off
===========

``make r1-3-signoff THREADS=8`` on the build of commit 59345da passed every
check but two: the committed views and the recorded figures, which did not
exist yet. The views were committed from that build (576c5a3) and the
figures recorded with ``signoff run signoff/chukar_bfn_r1_3.toml --record``
on the same database, which printed ``SIGNOFF PASS chukar_bfn_r1_3: 31
passed``, the record check not applicable while it writes. Table 3 gives the worst slack of each mode and corner
against 1.2.

Table 3. Worst slack of revisions 1.2 and 1.3.

=====  =======  ============  ============  ============  ============
Mode   Corner   Setup, 1.2    Setup, 1.3    Hold, 1.2     Hold, 1.3
=====  =======  ============  ============  ============  ============
func   slow     +0.128 ns     +0.073 ns     +0.151 ns     +0.117 ns
func   typical  +1.475 ns     +1.224 ns     +0.090 ns     +0.081 ns
func   fast     +1.838 ns     +1.809 ns     +0.050 ns     +0.050 ns
shift  slow     +2.832 ns     +2.476 ns     +0.151 ns     +0.117 ns
shift  typical  +4.776 ns     +4.568 ns     +0.090 ns     +0.081 ns
shift  fast     +5.869 ns     +5.763 ns     +0.050 ns     +0.050 ns
=====  =======  ============  ============  ============  ============

Table 4 gives the power at the typical corner on the sustained workload by
group, as sign-off measured it, beside 1.2 at 137.5 MHz and 1.2 scaled to
150 MHz by the clock ratio.

Table 4. Power of revisions 1.2 and 1.3, typical corner, workload.

=============  =============  ==================  =============  ========
Group          1.2, 137.5     1.2 scaled to 150   1.3, 150 MHz   Target
               MHz            MHz
=============  =============  ==================  =============  ========
Clock network  7.58 mW        8.27 mW             8.31 mW        9.0 mW
Registers      17.25 mW       18.82 mW            18.74 mW
Logic          12.92 mW       14.09 mW            14.49 mW
SRAMs          23.24 mW       25.35 mW            25.34 mW
Total          60.99 mW       66.53 mW            66.87 mW       69.8 mW
=============  =============  ==================  =============  ========

The energy per group is 0.5 % above that of 1.2. The logic takes 0.4 mW
more than the scaled figure, for the repair buffers and larger cells that
the shorter period needed. The placed cells rose from 30,601 to 31,022 and
the standard cell area from 448,957 to 453,620 um2. The static drop is
0.076 % (0.91 mV), the clock slew at most 82 ps, and no slew, capacitance
or fanout limit is broken.

A second build was made in a clean clone of commit c6be03a with an empty
build folder, into which only the 1.0 build of the 1.2 release clone was
copied for the frozen check. ``make r1-3-signoff THREADS=8`` rebuilt 1.3
from synthesis, and its views equal those of the main build byte for byte
(GDS view 4a45703124c7b673ae06afc088fab39fb8630c94ed6d6cfe9ea31f08406fd3cc,
slow SPEF 224a43db1f2f05543aab10cf129a9cfb592f8ef051a96e8b1472fc8d07bcd54f).
Its sign-off passed every check but the recorded figures, which that commit
did not yet hold. After the clone was updated to commit e44856c, which
changes records and documents only, ``signoff run
signoff/chukar_bfn_r1_3.toml --release`` on the same build printed
``SIGNOFF PASS chukar_bfn_r1_3: 32 passed``, without the kit's extra DRC
rules, which the command leaves out of a release run of this size (the main
build's sign-off ran them). Neither is the release record. That came
from one uninterrupted ``make signoff`` in a clean clone of commit 722f201,
which rebuilt every level with the same checksums and passed, followed by a
passing ``--release`` run on the same build (release record of 1.3).

4. Layout
=========

The routed layout of 1.3 from the GDS of ``6_3_eco``, written by
``make r1-3-pictures``. It has the macro rows, pins and tree of 1.2.

.. image:: ../doc/images/chukar_bfn_r1_3_routed.png
   :alt: Routed layout of revision 1.3

5. Not checked or left open
===========================

The setup margin at slow is 73 ps, all of it on the lane partial products.
The insertion delay and the SRAM advance moved slightly against 1.2,
because the repairs moved cells under the same tree (integration notes,
section 12). Density rules
were not run, and the SRAMs are black boxes in DRC and LVS, as in every
release.

The hold repair at global routing put a delay cell on ``feed_in_data[3]``,
``[6]`` and ``[27]``. A rerun of that stage from the tree databases of 1.2
and 1.3 reproduced both logs and showed the three inputs at +0.045 to
+0.049 ns at fast, just under the repair's margin of 0.05 ns, with no real
miss. The placement had moved their skid registers onto a later leaf or
closer to the input buffer (integration notes, section 12). The cells cost
the block nothing but setup room on those pins, 1.57 ns of which is left.
