================
Release 1.0
================

Release 1.0 of Chukar-BFN is the block built from a clean checkout and judged
twice by the sign-off command: once by ``make signoff`` in that checkout, and
once with ``--release`` on the same build. Both passed with nothing pending.

1. Commands
===========

The build is a clone of commit bdffb62 in a folder of its own, with an empty
build folder, on 2026-12-24::

    git clone <repository> signoff_clean && cd signoff_clean
    make signoff THREADS=8

``make signoff`` built the flow from synthesis to the views of 6_2_eco, ran
the project's own checks (reset simulation with its two mutants, floorplan
check, view checks and their kept bad cases, scan shift simulation of all
eight chains on 6_2_eco), and then ran ``signoff run signoff/chukar_bfn.toml
-j 8``. The release run used a clone of commit ba0f00f whose build folder
links to that build::

    signoff run signoff/chukar_bfn.toml --release -j 8

The commits after bdffb62 up to ba0f00f change documents, run records, the
figure scripts and the ``timing-table`` recipe, and no input of any stage.
The stamps of the build confirm it: no stage of the release checkout would
run again.

2. Verdicts
===========

The project's own checks printed::

    RESET XCHECK PASS
    check_floorplan: all passed
    check_views: 192 passed, 0 failed
    SCAN SHIFT PASS
    SCAN CHECK PASS

``make signoff`` ended with::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults

The release run ended with::

    SIGNOFF PASS chukar_bfn: 31 passed; not applicable: frozen, levels, faults

The release run did not run the kit's extra DRC rules, which the command
leaves out of a release of over 10,000 cells. The run of ``make signoff``
ran them on the same GDS, in 24 minutes. Neither run checked density.

3. Figures
==========

Table 1 gives the main figures of the release run. The flow repeats exactly
at 8 threads: the clean build's views, GDS and SPEF equal those of the full
run of commit fb75a02 byte for byte.

Table 1. Release figures.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Setup, func, slow                      +0.108 ns
Setup, shift, slow                     +2.758 ns
Hold, worst (fast)                     +0.019 ns
Placed cells                           31,394
Cells after synthesis                  30,452
Die                                    3,191.04 x 714.42 um, 2,279,743 um2
Starting utilization                   53.01 %
Power at the workload, typical         66.0 mW
Static drop                            0.063 %
Sustained workload                     1.000 groups per cycle
DRC, LVS                               0, clean
=====================================  ====================================

The routed layout of release 1.0, from the GDS of ``6_2_eco``:

.. image:: ../doc/images/chukar_bfn_routed.png
   :alt: Routed layout of release 1.0

4. Views
========

Table 2 gives the views that stay build outputs, from the clean build.

Table 2. Build-only views.

=========================  ============  ================================================================
File                       Size (bytes)  SHA-256
=========================  ============  ================================================================
``chukar_bfn.gds``         39,326,302    36a24021b2d6e0e4522f457de95955227f1623fa32d48863640854589038506d
``chukar_bfn_slow.spef``   29,760,398    88ae29d8b34ad17df38b09fe24b4db29cd1732d2f8505d24f47d458598bbd617
``chukar_bfn_typ.spef``    29,767,249    c7a98fd6af7253a464956710dffe0b7c7691d41d1ebadd83b0699a3a14b88b04
``chukar_bfn_fast.spef``   29,777,460    d1ba1806037d75cb880f47933eccc35c547d3b0a3bd3f21ad774f9fbd7e78040
``chukar_bfn.v``           3,807,563     not recorded
``chukar_bfn_supply.v``    4,749,975     not recorded
=========================  ============  ================================================================

Table 3 gives the views kept in ``views/``, which the release run's
``rebuilt`` check found equal to the build.

Table 3. Committed views.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
``chukar_bfn.lef``             5fcd1ac800154c4f6d75b36631fbeb09b798cf605e9ef2895e3d5361e41184c8
``chukar_bfn_func.sdc``        6acfaa19704f704574a72aad388d6c9fb00c108485c160801ee921bce9548009
``chukar_bfn_shift.sdc``       0cf862177df289399fa48c17d388b9fc381e08a334979c0245c16b6ffdf2df48
``chukar_bfn_func_slow.lib``   ae96b69d1a7e1170597ffaf7354346f15abaf9dc88940c4ee4f0d39a90cc710b
``chukar_bfn_func_typ.lib``    7f044d39c80dc7e48c3e0f5494e2a7429d8e11c27713c131b9fe285dd98778d1
``chukar_bfn_func_fast.lib``   d187fb332b096977808be20833ae2f20054d937c4faeb3bf0d4d32a763da60fe
``chukar_bfn_shift_slow.lib``  18cd4c031566233bbf41be36e7a4171271d5c8e68e3293fd864cdcdab41a7317
``chukar_bfn_shift_typ.lib``   9c354508ba5af8973e871f8092d3abc79c7a0a70ecb9f8c034dacca8160ddd69
``chukar_bfn_shift_fast.lib``  e8d9850763c7f0f309bc510ad8871bc61d19e7c90c5be0ff90c18ad79dcf7531
=============================  ================================================================

5. Not covered
==============

Density rules and metal fill are left to the chip. DRC and LVS treat the
SRAMs as black boxes. 289 of the 11,492 compare points of the RTL check rest
on random cycles, not a proof. Three mutants survive, each argued in the
specification, section 6.1.
