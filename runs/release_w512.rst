==========================
Release build with W512
==========================

Derivative W512 carries the 1.1 function with weight lists of up to 512
words in the outline and pins of 1.0 (Chukar-BFN Specification, section
7.5; run record of W512). This record comes from one uninterrupted ``make
signoff`` in a clean clone with an empty build folder, which built and
signed off release 1.0, revisions 1.1 to 1.4 and W512, the levels side by
side. Five levels passed. W512 is open on its two power goals, the only
rows of ``signoff/pending``, so it is not released.

1. Commands
===========

The clone was made at commit 8cf3f7b on 2026-12-26, in the workspace so
that the lock check ran, with its build folder linked to an empty folder of
its own, and ``make signoff`` ran with an empty home folder::

    git clone <repository> rel_w512 && cd rel_w512
    HOME=<empty folder> make signoff THREADS=8

It started at 04:32 UTC and ended at 10:00 UTC, 5 hours 28 minutes, with exit code 0. The clone was
not updated during the run. ``make signoff`` ran ``make tools``, made the
patched copies of 1.1 and W512, and then ran up to three levels at once
(``SIGNOFF_JOBS=3``), each tool at 8 threads: the build, views and checks
of each level, the sign-off of 1.0 and then 1.1 by its ECO, and the
sign-off of 1.2 after that of 1.1, while 1.3, 1.4 and W512 were signed off
once the views of 1.0 were built. A sampler read the memory in use every
10 s: the peak was 23.9 GB of the machine's 47 GB.

``signoff run signoff/chukar_bfn_w512.toml --release`` was not run. It
admits nothing open, and the two power goals of W512 are open.

The commits after 8cf3f7b add this record, the proofs of the W512 mutant
survivors (``tests/formal/``, their make targets and CI steps, and the
tool check of the CI script), the density figures and changes to
documents. None of them is an input of a stage, and ``make signoff`` runs
none of them. After the clone was updated to commit 9e5229e, which holds
every change but the present sentence, ``make views eco-views r1-2-views
r1-3-views r1-4-views w512-views`` in it ran no stage: no stamp changed, no
tool was started and no file of the build folder was written.

2. Verdicts
===========

``make signoff`` printed::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS chukar_bfn_r1_3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_4: 32 passed; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_eco: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN chukar_bfn_w512 (not signed off): 31 passed; open: goals; not applicable: levels, faults
    SIGNOFF PASS chukar_bfn_r1_2: 32 passed; not applicable: levels, faults

For each level it ran the project's own checks of that level and then the
sign-off, which ran the kit's extra DRC rules on each GDS. The checks are
the floorplan check, the views, pin or ECO checks where the level has
them, the four-state reset simulation for 1.0, 1.1 and W512, whose RTL
differ, and the scan shift simulation of all eight chains, which passed at
all six levels. It rewrote ``runs/r1_2_clock_figures.txt``,
``runs/r1_3_figures.txt`` and ``runs/r1_4_figures.txt``, which equal the
committed ones in every figure and differ only in the header line that
names the commit of the run.

The sign-off of W512 printed, apart from its notes::

    OPEN  goals        6 of 8 items passed, 0 s
            fail clock_power_mw: 8.9996 (at most 8.5) [open: ...]
            fail power_mw: 79.751 (at most 70) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN chukar_bfn_w512 (not signed off): 31 passed; open: goals; not applicable: levels, faults

Every other check passed, among them lock, rebuilt, frozen, bench,
gatesim, equiv, rtl, mutants (the three survivors of the configured draw,
which ``make w512-proofs`` proves unobservable), slack, electrical, ir,
routing, drc (main and extra rules) and lvs. The two open items are the
rows of ``signoff/pending``, with the reasons of the run record of W512,
section 5. The record check found the main figures within 2 % of those
recorded from the main build of commit 3fedc79, and every figure of Table 2
below equals that build's to the digits given.

3. Layouts
==========

The GDS views of the five released levels equal those of their release
records byte for byte, and so do the slow SPEF of 1.2, 1.3 and 1.4. The
W512 checksums are the first recorded. Its sign-off compared its rebuilt
views with those committed in ``views/w512/`` and its figures with the
recorded ones, and both checks passed.

Table 1. Checksums of the clean build.

========  ===========================  ================================================================
Level     File                         SHA-256
========  ===========================  ================================================================
1.0       ``chukar_bfn.gds``           36a24021b2d6e0e4522f457de95955227f1623fa32d48863640854589038506d
1.1       ``chukar_bfn.gds``           a78a614ee0894aad8225582bed7b7ee77bca87396f6d143819e6ec9733e10970
1.2       ``chukar_bfn.gds``           0da1526fde6266ade1c602e8deac2db0c546cf28a1c9040d975a201a42442f07
1.2       ``chukar_bfn_slow.spef``     66c2019e8dab23c6f9e68b2dad8d968561a458eabff47c9855d0dbd36e4b6514
1.3       ``chukar_bfn.gds``           4a45703124c7b673ae06afc088fab39fb8630c94ed6d6cfe9ea31f08406fd3cc
1.3       ``chukar_bfn_slow.spef``     224a43db1f2f05543aab10cf129a9cfb592f8ef051a96e8b1472fc8d07bcd54f
1.4       ``chukar_bfn.gds``           3cc4e82ecdc1449c1177e68ca4349b0162016c3994a2d22ddc404da2e251d229
1.4       ``chukar_bfn_slow.spef``     866204bd64e79a5722de25398e02ac939528cfd05a39764821f1248af0f599c3
W512      ``chukar_bfn.gds``           354f33bdde20a3f74db3b91bacb32d11ce04ea978fc27e73b80af380c360d78e
W512      ``chukar_bfn_slow.spef``     096593f8067cb56a72813f9db2a873519c878ff8baace3dc13074dea7621a21e
========  ===========================  ================================================================

The routed layout of W512 is in its run record, section 5.

4. Figures
==========

Table 2 gives the main figures of W512 from this build, beside those of
1.2 from its release record.

Table 2. Figures of W512.

=====================================  =====================  =====================
Figure                                 Revision 1.2           W512
=====================================  =====================  =====================
Die area                               2,279,743 um2          2,279,743 um2
Setup, func, slow                      +0.1277 ns             +0.1547 ns
Setup, shift, slow                     +2.8324 ns             +2.8570 ns
Hold, worst (fast)                     +0.0504 ns             +0.0505 ns
Clock network power, typical           7.58 mW                9.00 mW
Power at the workload, typical         60.99 mW               79.75 mW
Placed cells                           30,601                 30,694
Standard cell area                     448,957 um2            450,102 um2
Static drop                            0.095 %                0.161 %
Sustained workload                     1.000 groups a cycle   1.000 groups a cycle
Slew, capacitance, fanout              no violation           no violation
DRC, LVS                               0, clean               0, clean
=====================================  =====================  =====================

The power figures of the two columns come from different workloads: 1.2's
from its whole 1.0 workload run, W512's from the window of the W512
workload run, in which the sequencer issues a word in every cycle. Over the
window of its own run 1.2 draws 77.29 mW and 8.69 mW in the clock (run
record of W512, section 5). The worst functional setup path of W512 is
stage 9, from ``beam_accumulator.cluster_shift[0]_reg`` to
``beam_accumulator.result_data[24]_reg`` (run record of W512, section 4).

5. Not checked or left open
===========================

- The two power goals of W512 are open, so W512 is not released and its
  release run was not made.
- The density rules are not part of the sign-off. A run of the kit's
  density rules alone on the 1.0 and W512 GDS of this build failed eight
  minimum-density rules on each, without fill, which is left to the chip
  (integration notes, section 8).
- The SRAMs are black boxes in DRC and LVS.
