================
Revision 1.1
================

Revision 1.1 of Chukar-BFN is release 1.0 with the status packet change of
the Chukar-BFN Interface, section 3.4, made by the metal-only ECO of
``eco/metal_eco.tcl``. It was built from a clean checkout, which rebuilt
release 1.0 first, and judged by the sign-off command twice: by ``make
signoff`` in that checkout, and with ``--release`` on the same build. Both
passed with nothing pending.

1. Commands
===========

The build is a clone of commit e169c22 in a folder of its own, with an empty
build folder, on 2026-12-24::

    git clone <repository> rel11 && cd rel11
    make signoff THREADS=8

While ``make signoff`` built and signed off release 1.0, the clone was
updated to commit ca21875, ahead of the ECO stage. The commits in between
change the ECO script, its tap list, its sign-off configuration and the
documents, and no input of a release 1.0 stage, and ``make signoff`` reads
the rules of the ECO only when it reaches them. So the ECO, its views and
its sign-off are those of ca21875.

``make signoff`` built release 1.0 from synthesis to its views, ran its
checks and ``signoff run signoff/chukar_bfn.toml``, and then ``make
eco-signoff``. That applied the two patches of ``eco/`` to a copy,
synthesized it, checked the changed registers, found the taps, ran the metal
ECO on ``6_2_eco``, checked the routed netlist against the patched synthesis,
streamed the GDS and wrote the views of ``7_metal_eco``. It then ran the
checks of revision 1.1 (the function check's three bad cases, the model
tests and case check of the copy, the reset simulation of the copy with its
two mutants, the view checks and the scan shift simulation of all eight
chains on ``7_metal_eco``) and ``signoff run signoff/chukar_bfn_eco.toml``.

The release run used a clone of commit b3374a5, whose build folder links to
that build. ``make -n signoff`` there listed no stage, only the checks::

    signoff run signoff/chukar_bfn_eco.toml --release -j 8

2. Verdicts
===========

Release 1.0 in the same build printed::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults

The checks of revision 1.1 printed::

    changes: 4                      (patched synthesis against 6_2_eco)
    changes: 0                      (7_metal_eco against the patched synthesis)
    RESET XCHECK PASS
    check_views: 192 passed, 0 failed
    SCAN SHIFT PASS
    SCAN CHECK PASS

``make signoff`` ended with::

    SIGNOFF PASS chukar_bfn_eco: 32 passed; not applicable: levels, faults

The release run ended with::

    SIGNOFF PASS chukar_bfn_eco: 32 passed; not applicable: levels, faults

The run of ``make signoff`` ran the kit's extra DRC rules on the GDS of
``7_metal_eco`` (DRC took 20 minutes); the release run left them out, as the
command does above 10,000 cells. Neither run checked density. The release
run was started without its own output folder, so it replaced the report of
the ``make signoff`` run; the verdicts and figures of that run are taken
from its log.

3. Figures
==========

Table 1 gives the main figures of both runs, which agree, and those of
release 1.0.

Table 1. Figures of revision 1.1.

=====================================  =====================  =====================
Figure                                 Release 1.0            Revision 1.1
=====================================  =====================  =====================
Setup, func, slow                      +0.1084 ns             +0.1082 ns
Setup, shift, slow                     +2.7577 ns             +2.7567 ns
Hold, worst (fast)                     +0.0194 ns             +0.0195 ns
Cells added, removed, resized, moved   n/a                    0, 0, 0, 0
Nets rerouted                          n/a                    81
Placed cells                           31,394                 31,394
Cells after synthesis                  30,452                 30,432 (patched RTL)
Power at the workload, typical         66.0 mW                66.0 mW
Static drop                            0.063 %                0.063 % (0.76 mV)
Sustained workload                     1.000 groups a cycle   1.000 groups a cycle
Status packets compared, wrong         n/a                    327, 0
DRC, LVS                               0, clean               0, clean
=====================================  =====================  =====================

Synthesis of the patched RTL gives 20 cells fewer than that of 1.0; it is
used only for the equivalence proof, and the layout keeps the 1.0 cells.

4. Views
========

Table 2 gives the views of 1.1 that stay build outputs. The main build
folder gave the same files byte for byte from its own run of the ECO.

Table 2. Build-only views of revision 1.1.

=========================  ============  ================================================================
File                       Size (bytes)  SHA-256
=========================  ============  ================================================================
``chukar_bfn.gds``         39,342,920    a78a614ee0894aad8225582bed7b7ee77bca87396f6d143819e6ec9733e10970
``chukar_bfn_slow.spef``   29,781,985    f16b4f1985ffe57b2d6d38c74223b461de30767b6ef8ec01cb1e0ba8e5b6d17f
``chukar_bfn_typ.spef``    29,788,960    1396efd2a13a742823e88c65e64aa70f9e5dbce9cf85012ad2bdee29b1bd512e
``chukar_bfn_fast.spef``   29,799,062    465753c912bfa691993890c6833c4764364ffeb89dc4a5857a6f6ad7e012fd9e
``chukar_bfn.v``           3,808,158     not recorded
``chukar_bfn_supply.v``    4,750,570     not recorded
=========================  ============  ================================================================

Table 3 gives the views kept in ``views/revision_1_1/``, which the
``rebuilt`` check of both runs found equal to the build.

Table 3. Committed views of revision 1.1.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
``chukar_bfn.lef``             e029656d317acef09540187ac529e8f9596bbd40e2938c41d36f3628d4969cba
``chukar_bfn_func.sdc``        0e912b788b3ec64197d6d5df256e905c06d7d0c9cbaa524085ca8f9b69574644
``chukar_bfn_shift.sdc``       5bdc45002ae88e1586639f4079ae9d98a5ec5435a34d2586b8d2209d8d131698
``chukar_bfn_func_slow.lib``   0bfceabbe662de57e1c57e57f42cbfc6b130ab8fe2b03f0fd710f26c561805d3
``chukar_bfn_func_typ.lib``    42ad179876fa53c33467b202f3546fd71201ef06062e42564088d878e7f3c244
``chukar_bfn_func_fast.lib``   488fb13bc7981d5ad94e520966ad27373827cb2941c31c9cb8ed13af97d0683a
``chukar_bfn_shift_slow.lib``  c538f10f58a67f3954005cdbdec458666aa1db7f989459aecacedcdb856e811d
``chukar_bfn_shift_typ.lib``   b616219178cdecd5efe0305480e274d79a16acf58eea9b404ba275c95a26c030
``chukar_bfn_shift_fast.lib``  18c05e29c0d60f40f35b4d5695f610f96f47459cba7ba80d20f65a90bae6109f
=============================  ================================================================

5. Not covered
==============

Density rules and metal fill are left to the chip, and DRC and LVS treat the
SRAMs as black boxes, as in 1.0. The two new flip-flops are not scanned, and
no ATPG tool was run (specification, section 3.4). The function check of the
ECO rests on random patterns; the proof is sign-off's equivalence check, in
which 290 of 11,498 compare points of the RTL check rest on random cycles.
The three survivors of the mutant draw are those of 1.0.
