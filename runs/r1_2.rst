==================================
Revision 1.2 with a designed tree
==================================

Revision 1.2 is a new implementation of the 1.1 function with the clock
distribution of the Chukar-BFN Specification, section 7.2. It was built in
``build/r1_2/`` from the patched RTL, with the 1.0 scripts and settings for
every stage but the tree (``flow/r1_2/cts.tcl`` and
``flow/r1_2/clock_settings.tcl``). The outline, ports, pins and pin order
are those of 1.0, which sign-off's frozen check compares with the 1.0
``6_2_eco``.

1. Trees at the tree stage
==========================

Every tree was built on the same placed database (``build/r1_2/3_place.odb``
of commit 500aefe) and judged there, before timing repair and routing, on
the flow's wire estimate at the slow corner: the arrival at the register and
SRAM clock pins and the buffer count. Table 1 gives each attempt with what
it changed and why. The trial logs were read, not kept.

Table 1. Tree attempts on the placed database, slow corner.

=======  ==============================================  =======  =====  ======  =======
Attempt  Change and reason                               Buffers  Mean   Spread  Advance
                                                                  ns     ns      ns
=======  ==============================================  =======  =====  ======  =======
1        First build: feeder repeaters every 600 um, a   541      2.476  0.972   1.421
         head buffer after each root, SRAM branch with
         a feeder of its own, column gates driving their
         leaves
2        The column gates were 0.6 ns late: an           533      2.108  0.874   0.887
         sg13g2_slgcp_1 drove 115 fF of leaves and
         wire. Gates moved to their loads' centroid.
         Feeder repeaters 900 um apart, head buffers
         removed, sg13g2_buf_16 root node and
         sg13g2_buf_8 branches, SRAM branch from the
         feeder end
3        The gates were still 0.5 ns late. Each now      550      1.957  0.499   0.736
         drives one sg13g2_buf_8 beside it and joins
         the trunk at the height that matches its
         stages
4        The latest leaf drove 7 registers spread over   1,190    1.935  0.323   0.714
         hundreds of um (248 fF). Clusters limited to
         100 um (leaf) and 300 um (branch) across
5        Limits of 200 and 400 um: the same spread for   771      1.930  0.319   0.709
         65 % of the buffers (150 and 400 um gave 931
         buffers and 0.327 ns). Chosen
=======  ==============================================  =======  =====  ======  =======

The tree stage checks the SRAM advance on the same estimate and stops
outside 0.64 to 0.76 ns. Attempt 5 is the tree of the first routed runs.
On the placed database of 1.0 (``build/chukar_bfn/4_cts.odb``) the same
script reads a mean of 2.932 ns, a spread of 0.449 ns and 985 buffers, and
its clock power estimate is 12.4 mW (``runs/r1_2_clock_figures.txt``,
first blocks). Attempt 5 read 7.1 mW on the same terms. The final tree of
commit 33c8922 (section 2) reads a mean of 1.915 ns, a spread of 0.271 ns,
an advance of 0.742 ns and 7.25 mW there.

2. Routed runs
==============

Table 2 gives the runs that went to the routed and extracted block, each
built with ``make r1-2-views THREADS=8`` in the main build folder and judged
with ``signoff run signoff/chukar_bfn_r1_2.toml --only timing,power``. The
arrival figures come from ``scripts/integration_figures.tcl`` on the views'
slow SPEF.

Table 2. Routed runs of revision 1.2.

=======  ==============================================  ================================================
Commit   Change                                          Result
=======  ==============================================  ================================================
500aefe  Tree of attempt 5, trunk nets with a rule of    The second ECO round stopped in detailed routing
         twice the width and spacing                     (DRT-0206, checkConnectivity break on 18 trunk
                                                         nets). A detailed route with no change broke 25
                                                         trunk nets of ``6_1_eco`` and none of
                                                         ``6_final``, so the router cannot reload those
                                                         wires after its own ECO pass.
f5dc93b  Trunk at the default width and spacing          Routed. Sign-off's gate simulation stopped
                                                         (Yosys: a cell and a signal both named
                                                         ``ctree_feeder_0``), and 743 tree nets had no
                                                         parasitics, in sign-off's extraction and in the
                                                         flow's. Each tree net had taken the name of its
                                                         buffer.
151399a  Tree nets named with a ``_net`` suffix          Mean 2.154 ns, spread 0.426 ns, advance
                                                         0.749 ns, clock 7.41 mW, total 60.88 mW, setup
                                                         +0.013 ns, hold +0.051 ns. One data net at
                                                         403 fF and 11 pins over their slew limit.
=======  ==============================================  ================================================
33c8922  Stronger cells on heavy tree nets, SRAM        Mean 2.086 ns, spread 0.385 ns, advance
         branch ahead of the last feeder stage, and a    0.787 ns, clock 7.58 mW, total 60.99 mW,
         closing ECO round with 0.15 ns of setup         setup +0.128 ns, hold +0.050 ns. No slew,
         margin                                          capacitance or fanout violation. Signed off.
=======  ==============================================  ================================================

The run of 151399a missed two targets and a locked limit. Its arrivals by
column showed the cause of the spread: the free registers under the
central columns came last (2.31 to 2.37 ns), behind a trunk node of
sg13g2_buf_8 that drove 0.25 pF in 0.40 ns and taps that drove 0.24 pF,
while the output entry gates, lightly loaded, came first (1.94 ns). The
placement estimate had read those trunk nets about 40 % low, because the
routed wires pick up coupling. Any buffer above the leaves whose estimated
load exceeds 0.12 pF now takes an sg13g2_buf_16 (16 of them). That speeds
the registers and not the SRAM branch, which therefore leaves the feeder
one stage earlier, ahead of its last buffer, to keep the advance. On the
extracted block the mean fell from 2.154 to 2.086 ns, the spread from 0.426
to 0.385 ns, and the advance rose from 0.749 to 0.787 ns.

Its setup of +0.013 ns came from the ECO rounds of release 1.0, which
repair to zero. A third round, ``flow/r1_2/eco.tcl``, is the 1.0 round with
a setup margin of 0.15 ns, and runs on the extraction of ``6_2_eco``. Its
repair touched 19 nets and took the flow's figure from +0.023 to +0.162 ns,
and sign-off read +0.128 ns on the extraction of ``6_3_eco``. The
overloaded data net of 151399a (403 fF on ``ingest.input_data[19]``, which
feeds the weight SRAMs at both ends of the block) had taken four antenna
diodes after the last repair. In the run of 33c8922 the first ECO round
left no such net, and the closing round checks again.

3. The tree as built
====================

The picture shows the tree of ``6_3_eco`` over the layout: trunks in red
(the feeder from the west pin, the trunks along the band centre and the
SRAM branch to the pins of each macro row), taps and branches in blue, leaf
nets in green and the tree's cells in black. ``make r1-2-picture`` draws it
from the final DEF.

.. image:: ../doc/images/chukar_bfn_r1_2_tree.png
   :alt: Clock tree of revision 1.2 over the layout

Table 3 gives the cells of the tree by level, counted in cell stages from
the clk pin, as ``scripts/clock_figures.tcl`` lists them. Every register is
at level 11. Levels 1 to 4 are the feeder and the SRAM branch root, level 5
holds the root gates, the free registers' sg13g2_buf_2 and the first SRAM
nodes, levels 6 to 9 the trunks and taps, the column gates and their drive
buffers, level 10 the branches and level 11 the leaves.

Table 3. Tree cells of revision 1.2 by level and cell.

===========  =====  =========================================================
Levels       Cells  Cells used
===========  =====  =========================================================
1 to 4       5      sg13g2_buf_16 (feeder, and the SRAM branch root)
5 to 9       118    sg13g2_buf_16, sg13g2_buf_8, sg13g2_buf_2, 21 sg13g2_slgcp_1
10           133    sg13g2_buf_8 (branch), sg13g2_buf_16 where loaded
11           536    sg13g2_buf_4 (leaf)
All          792    32 sg13g2_buf_16, 202 sg13g2_buf_8, 536 sg13g2_buf_4,
                    1 sg13g2_buf_2, 21 sg13g2_slgcp_1
===========  =====  =========================================================

The 1.1 tree had 1,007 cells in up to 23 levels: 168 sg13g2_buf_16, 772
sg13g2_buf_8, 36 sg13g2_buf_4, 9 sg13g2_buf_2 and its 22 clock gates. Table
4 gives the routed wire of the 1.2 tree by part and layer, as
``scripts/clock_wire.py`` summed it from the final DEF.

Table 4. Routed tree wire of revision 1.2, um.

=======  =====  ======  ======  ======  ======  =======
Part     Nets   Metal2  Metal3  Metal4  Metal5  Total
=======  =====  ======  ======  ======  ======  =======
Trunk    57     203     5,677   2,637   21,251  29,768
Column   179    654     23,997  22,979  4,844   52,474
Leaf     536    27,261  32,977  6,241   303     66,782
All      772    28,118  62,652  31,857  26,398  149,024
=======  =====  ======  ======  ======  ======  =======

4. Figures against revision 1.1
===============================

Table 5 gives the clock figures of both revisions. Power is sign-off's, at
the typical corner on the sustained workload, with each run's own
parasitics and activity, split by part with ``scripts/clock_figures.tcl``
on the same files (its total equals sign-off's clock group). Arrival is
that of the integration notes, at the slow corner with the sg13g2_buf_4
drive. The 1.1 figures come from the sign-off of the clean build of commit
f5dc93b, the 1.2 figures from the build of commit 33c8922.

Table 5. Clock figures of revisions 1.1 and 1.2.

=========================================  ==============  ==============  ==========
Figure                                     Revision 1.1    Revision 1.2    Target
=========================================  ==============  ==============  ==========
Clock network power                        12.74 mW        7.58 mW         <= 9.0 mW
Total power                                66.05 mW        60.99 mW        <= 63.0 mW
Tree cells without gates                   985             771
Leaf and branch buffers, power             n/a             4.98 mW
Taps, trunks, feeder and SRAM branch       n/a             2.53 mW
Register arrival, mean                     2.909 ns        2.086 ns        <= 2.3 ns
Register arrival, latest minus earliest    0.636 ns        0.385 ns        <= 0.40 ns
SRAM advance over the register mean        0.721 ns        0.787 ns        about 0.70
Clock slew at typical, worst               105 ps          80 ps
=========================================  ==============  ==============  ==========

Table 6 gives the worst slack of each mode and corner, as sign-off reported
it.

Table 6. Worst slack of revisions 1.1 and 1.2.

=====  =======  ============  ============  ============  ============
Mode   Corner   Setup, 1.1    Setup, 1.2    Hold, 1.1     Hold, 1.2
=====  =======  ============  ============  ============  ============
func   slow     +0.108 ns     +0.128 ns     +0.137 ns     +0.151 ns
func   typical  +1.499 ns     +1.475 ns     +0.078 ns     +0.090 ns
func   fast     +1.834 ns     +1.838 ns     +0.019 ns     +0.050 ns
shift  slow     +2.757 ns     +2.832 ns     +0.137 ns     +0.151 ns
shift  typical  +4.731 ns     +4.776 ns     +0.078 ns     +0.090 ns
shift  fast     +5.908 ns     +5.869 ns     +0.019 ns     +0.050 ns
=====  =======  ============  ============  ============  ============

The standard cell area fell from 468,897 to 448,957 um2 and the placed
cells from 31,394 to 30,601. The static drop rose from 0.063 % to 0.095 %
(1.14 mV), far inside its 3 % limit. The functional setup of 1.2 is the
closing round's margin less what extraction took back; the worst path runs
from a held sample to a partial product of lane 2.

5. Not checked or left open
===========================

- The tree stage judges on the flow's wire estimate, which read the mean
  about 0.17 ns low and the spread about 0.11 ns low against the extracted
  block (runs of 151399a and 33c8922). The spread target of 0.40 ns holds
  with 15 ps to spare, on the extracted figure only.
- The SRAM advance is 0.787 ns at slow on the extracted block against the
  0.70 ns of the plan, while the tree stage read 0.742 ns. The extra lead
  costs the paths into the SRAMs, which sign-off passes, and adds to the
  time of the SRAM reads.
- The trunk has no non-default rule (section 2), so its nets take the
  coupling of their neighbours.
- The tree trials of Table 1 were judged on their logs; the logs are not
  kept.
