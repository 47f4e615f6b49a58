================
Revision 1.4
================

Revision 1.4 of Chukar-BFN is the 1.2 netlist at 137.5 MHz in an outline
83.16 um lower, 3,191.04 x 631.26 um, built by the shared flow under the
level's own wrapper and settings (Chukar-BFN Specification, section 7.4).
Its release record comes from one uninterrupted ``make signoff`` in a clean
clone with an empty build folder, which built and signed off release 1.0
and revisions 1.1, 1.2, 1.3 and 1.4 one after another, followed by the
sign-off command with ``--release`` on the same build. Every run passed
with nothing pending.

1. Commands
===========

The clone was made at commit 2357851 on 2026-12-25, with its build folder
linked to an empty folder of its own, and ``make signoff`` ran with an
empty home folder::

    git clone <repository> rel_1_4 && cd rel_1_4
    HOME=<empty folder> make signoff THREADS=8

It started at 12:35 UTC and ended at 17:37 UTC. The clone was not updated
during the run. The release run followed on the same build, with an output
folder of its own::

    signoff run signoff/chukar_bfn_r1_4.toml --release -j 8 --out build/signoff/chukar_bfn_r1_4_release

The release run ended at 17:50 UTC. The commits after 2357851 add this
record and change documents, the pictures of the placement maps, three
report scripts (census trace, placement maps, simulated shift power) and
two make targets of 1.4 for the simulated shift power. None of them is an
input of a stage, and ``make signoff`` runs none of them. After the clone
was updated to commit 0bd4b00, which holds every change but the present
sentence, ``make views eco-views r1-2-views r1-3-views r1-4-views`` in it
ran no stage: no stamp changed and no tool was started.

2. Verdicts
===========

``make signoff`` ran ``make tools`` and then, for each level in turn, its
build, its views, the project's own checks and a full sign-off. It printed::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS chukar_bfn_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_4: 32 passed; not applicable: levels, faults

For revision 1.4 it ran the floorplan and pin checks, the scan shift
simulation of all eight chains of ``6_4_eco`` and the sign-off, and then
wrote ``runs/r1_4_figures.txt``. It also wrote ``runs/r1_3_figures.txt`` and
``runs/r1_2_clock_figures.txt`` for the earlier levels. The three files
equal the committed ones in every figure and differ only in the header
line that names the commit of the run. Every figure of the sign-off report
of 1.4 equals that of the main build of commit 521d8da, except the bench's
run time.

The release run printed::

    SIGNOFF PASS chukar_bfn_r1_4: 32 passed; not applicable: levels, faults

Its figures equal those of the sign-off of ``make signoff`` on the same
build and of the main build of commit 521d8da, except the bench's run
time.

The sign-offs of ``make signoff`` ran the kit's extra DRC rules on each
GDS. The release run left them out, as the command does above 10,000
cells. No run checked density.

3. Layouts
==========

The GDS views of every level equal those of their release records byte for
byte, and the GDS view and slow SPEF of 1.4 equal those of the main build
of commit 521d8da, from which the views and recorded figures of 1.4 were
committed.

Table 1. Checksums of the clean build.

========  ===========================  ================================================================
Release   File                         SHA-256
========  ===========================  ================================================================
1.0       ``chukar_bfn.gds``           36a24021b2d6e0e4522f457de95955227f1623fa32d48863640854589038506d
1.1       ``chukar_bfn.gds``           a78a614ee0894aad8225582bed7b7ee77bca87396f6d143819e6ec9733e10970
1.2       ``chukar_bfn.gds``           0da1526fde6266ade1c602e8deac2db0c546cf28a1c9040d975a201a42442f07
1.2       ``chukar_bfn_slow.spef``     66c2019e8dab23c6f9e68b2dad8d968561a458eabff47c9855d0dbd36e4b6514
1.3       ``chukar_bfn.gds``           4a45703124c7b673ae06afc088fab39fb8630c94ed6d6cfe9ea31f08406fd3cc
1.3       ``chukar_bfn_slow.spef``     224a43db1f2f05543aab10cf129a9cfb592f8ef051a96e8b1472fc8d07bcd54f
1.4       ``chukar_bfn.gds``           3cc4e82ecdc1449c1177e68ca4349b0162016c3994a2d22ddc404da2e251d229
1.4       ``chukar_bfn_slow.spef``     866204bd64e79a5722de25398e02ac939528cfd05a39764821f1248af0f599c3
========  ===========================  ================================================================

The routed layout of 1.4 from the GDS of ``6_4_eco``, written by
``make r1-4-pictures``.

.. image:: ../doc/images/chukar_bfn_r1_4_routed.png
   :alt: Routed layout of revision 1.4

4. Figures
==========

Table 2 gives the main figures of revision 1.4 from the release run, beside
those of 1.2 from its release record.

Table 2. Figures of revision 1.4.

=====================================  =====================  =====================
Figure                                 Revision 1.2           Revision 1.4
=====================================  =====================  =====================
Die area                               2,279,743 um2          2,014,376 um2
Setup, func, slow                      +0.1277 ns             +0.1155 ns
Setup, shift, slow                     +2.8324 ns             +2.9334 ns
Hold, worst (fast)                     +0.0504 ns             +0.0508 ns
Clock network power, typical           7.58 mW                7.57 mW
Power at the workload, typical         60.99 mW               61.74 mW
Placed cells                           30,601                 30,761
Standard cell area                     448,957 um2            450,038 um2
Static drop                            0.095 %                0.092 %
Sustained workload                     1.000 groups a cycle   1.000 groups a cycle
Slew, capacitance, fanout              no violation           no violation
DRC, LVS                               0, clean               0, clean
=====================================  =====================  =====================

The worst functional setup path of 1.4 runs from
``beam_accumulator.g_tree[0].term[76]_reg`` to
``beam_accumulator.g_accumulate[0].addend[19]_reg`` (run record of 1.4,
Table 6), the worst shift path from ``scan_en`` to the enable of weight
SRAM 0, and the worst hold path at the fast corner from ``scan_in[1]`` to
``weight_seq.delay3_weight_q[4]_reg``.
