================
Revision 1.3
================

Revision 1.3 of Chukar-BFN is the 1.1 function at 150 MHz (6.666 ns) in the
outline, pins and clock tree of revision 1.2, built by the shared flow under
the settings of the Chukar-BFN Specification, section 7.3. Its release
record comes from one uninterrupted ``make signoff`` in a clean clone with
an empty build folder, which built and signed off release 1.0 and revisions
1.1, 1.2 and 1.3 one after another, followed by the sign-off command with
``--release`` on the same build. Every run passed with nothing pending.

1. Commands
===========

The clone was made at commit 722f201 on 2026-12-25, with its build folder
linked to an empty folder of its own, and ``make signoff`` ran with an
empty home folder::

    git clone <repository> rel_final && cd rel_final
    HOME=<empty folder> make signoff THREADS=8

It started at 01:59 UTC and ended at 05:43 UTC. The clone was not updated
during the run. The release run followed on the same build, with an output
folder of its own::

    signoff run signoff/chukar_bfn_r1_3.toml --release -j 8 --out build/signoff/chukar_bfn_r1_3_release

The release run ended at 06:02 UTC. The commits after 722f201 add this
record and change documents only: the README, the run table, the run record
and integration notes of 1.3 (the cause of three hold cells, found on the
main build), and no input of any stage. After the clone was updated to
the final record commit, ``make -n`` of the four view targets (``views``,
``eco-views``, ``r1-2-views``, ``r1-3-views``) listed no stage to run.

2. Verdicts
===========

``make signoff`` ran ``make tools`` and then, for each level in turn, its
build, its views, the project's own checks and a full sign-off. It printed::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS chukar_bfn_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_3: 32 passed; not applicable: levels, faults

For revision 1.3 it ran the floorplan check, the view checks, the scan
shift simulation of all eight chains of ``6_3_eco`` and the sign-off, and
then wrote ``runs/r1_3_figures.txt`` and ``runs/r1_2_clock_figures.txt``.
Both equal the committed files in every figure, and differ only in the
header line that names the commit of the run.

The release run printed::

    SIGNOFF PASS chukar_bfn_r1_3: 32 passed; not applicable: levels, faults

The sign-offs of ``make signoff`` ran the kit's extra DRC rules on each
GDS. The release run left them out, as the command does above 10,000
cells. No run checked density.

3. Layouts
==========

The GDS views of every level equal those of their release records byte for
byte, and the GDS view and slow SPEF of 1.3 equal those of the main build
of commit 59345da, from which the views and recorded figures of 1.3 were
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
========  ===========================  ================================================================

The routed layout of 1.3 from the GDS of ``6_3_eco``, written by
``make r1-3-pictures``.

.. image:: ../doc/images/chukar_bfn_r1_3_routed.png
   :alt: Routed layout of revision 1.3

4. Figures
==========

Table 2 gives the main figures of revision 1.3 from the release run, beside
those of 1.2 from the sign-off of the same build.

Table 2. Figures of revision 1.3.

=====================================  =====================  =====================
Figure                                 Revision 1.2, 7.27 ns  Revision 1.3, 6.666 ns
=====================================  =====================  =====================
Setup, func, slow                      +0.1277 ns             +0.0729 ns
Setup, shift, slow                     +2.8324 ns             +2.4764 ns
Hold, worst (fast)                     +0.0504 ns             +0.0502 ns
Clock network power, typical           7.58 mW                8.31 mW
Power at the workload, typical         60.99 mW               66.87 mW
Placed cells                           30,601                 31,022
Standard cell area                     448,957 um2            453,620 um2
Static drop                            0.095 %                0.076 %
Sustained workload                     1.000 groups a cycle   1.000 groups a cycle
Slew, capacitance, fanout              no violation           no violation
DRC, LVS                               0, clean               0, clean
=====================================  =====================  =====================

The worst functional path of 1.3 runs from
``g_lane[2].multiply_lane.sample_i_held[6]_reg`` to
``partial_ii[23]_reg`` of the same lane, and the worst shift path from
``scan_en`` to the enable of weight SRAM 1, as in the sign-off of the main
build. The figures equal those of that sign-off in every digit given in the
run record of 1.3.
