================
Revision 1.2
================

Revision 1.2 of Chukar-BFN is the 1.1 function built anew with the clock
tree of the Chukar-BFN Specification, section 7.2. Its release record comes
from a clone with an empty build folder, in which ``make signoff`` built and
signed off release 1.0 and revision 1.1 and then built revision 1.2. The
1.2 scripts changed while that run went on, so 1.2 was rebuilt in the same
clone from its tree stage at the final scripts and signed off twice: by
``make r1-2-signoff``, which ``make signoff`` calls, and by the sign-off
command with ``--release``. Both passed with nothing pending.

1. Commands
===========

The clone was made at commit e2e2985 on 2026-12-24, with its build folder
linked to an empty folder of its own::

    git clone <repository> rel12 && cd rel12
    make signoff THREADS=8

That run built release 1.0 from synthesis to ``6_2_eco`` and was stopped
during the 1.0 sign-off, to take the rules of revision 1.2. The clone was
updated to commit f5dc93b, and ``make signoff THREADS=8`` was started again
at 17:07 UTC. No input of a 1.0 stage had changed, so it went on from the
1.0 database by the stage stamps. It ran the 1.0 checks and sign-off, built
revision 1.1 by its ECO from an empty ECO folder with its checks and
sign-off, and then built revision 1.2 from synthesis. During that run the
clone was updated to commit 151399a (names of the tree nets), and the 1.2
synthesis, floorplan and placement ran with those files. The run was
stopped in the 1.2 sign-off, because the tree script had changed again.

At commit 33c8922 the 1.2 stages from the tree onwards were rebuilt, and at
commit 75949f3, which adds only the committed views and recorded figures,
the two sign-offs of 1.2 ran side by side::

    make r1-2-views THREADS=8
    make r1-2-signoff THREADS=8
    signoff run signoff/chukar_bfn_r1_2.toml --release -j 8 --out build/signoff/chukar_bfn_r1_2_release

2. Verdicts
===========

``make signoff`` printed, for release 1.0 and revision 1.1::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS chukar_bfn_eco: 32 passed; not applicable: levels, faults

``make r1-2-signoff`` ran the floorplan check, the view checks, the scan
shift simulation of all eight chains of ``6_3_eco`` and the sign-off, and
printed::

    check_floorplan: all passed
    check_views: 192 passed, 0 failed
    SCAN SHIFT PASS
    SIGNOFF PASS chukar_bfn_r1_2: 32 passed; not applicable: levels, faults

It then wrote ``runs/r1_2_clock_figures.txt``, which is committed as the
clone wrote it.

The release run printed::

    SIGNOFF PASS chukar_bfn_r1_2: 32 passed; not applicable: levels, faults

The run of ``make r1-2-signoff`` ran the kit's extra DRC rules on the GDS
of ``6_3_eco``; the release run left them out, as the command does above
10,000 cells. Neither run checked density. The release run wrote its own
folder, so the report of the ``make r1-2-signoff`` run stands beside it.

3. Layouts
==========

The GDS of 1.0 and 1.1 in this build equal those of their release records
byte for byte. The GDS and SPEF of 1.2 equal those of the main build of
commit 33c8922, from which the views and recorded figures were committed.

Table 1. Checksums of the clean build.

========  ===========================  ================================================================
Release   File                         SHA-256
========  ===========================  ================================================================
1.0       ``chukar_bfn.gds``           36a24021b2d6e0e4522f457de95955227f1623fa32d48863640854589038506d
1.1       ``chukar_bfn.gds``           a78a614ee0894aad8225582bed7b7ee77bca87396f6d143819e6ec9733e10970
1.2       ``chukar_bfn.gds``           0da1526fde6266ade1c602e8deac2db0c546cf28a1c9040d975a201a42442f07
1.2       ``chukar_bfn_slow.spef``     66c2019e8dab23c6f9e68b2dad8d968561a458eabff47c9855d0dbd36e4b6514
========  ===========================  ================================================================

The routed layout of 1.2 from the GDS of ``6_3_eco``, written by
``make r1-2-pictures``.

.. image:: ../doc/images/chukar_bfn_r1_2_routed.png
   :alt: Routed layout of revision 1.2

4. Figures
==========

Table 2 gives the main figures of revision 1.2 from the release run, beside
those of 1.1 from the sign-off of the same build. The clock figures of the
project's own scripts are in ``runs/r1_2_clock_figures.txt``, which
``make r1-2-signoff`` wrote in the clone.

Table 2. Figures of revision 1.2.

=====================================  =====================  =====================
Figure                                 Revision 1.1           Revision 1.2
=====================================  =====================  =====================
Setup, func, slow                      +0.1082 ns             +0.1277 ns
Setup, shift, slow                     +2.7567 ns             +2.8324 ns
Hold, worst (fast)                     +0.0195 ns             +0.0504 ns
Clock network power, typical           12.74 mW               7.58 mW
Power at the workload, typical         66.05 mW               60.99 mW
Mean register clock arrival, slow      2.909 ns               2.086 ns
Register arrival spread, slow          0.636 ns               0.385 ns
Placed cells                           31,394                 30,601
Static drop                            0.063 %                0.095 %
Sustained workload                     1.000 groups a cycle   1.000 groups a cycle
DRC, LVS                               0, clean               0, clean
=====================================  =====================  =====================
