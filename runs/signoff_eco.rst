=====================================
Clock Tree Rework and ECO Round
=====================================

The misses of the first full sign-off run (``signoff_first.rst``) were hold
at the weight SRAM data inputs, one gated clock leaf's slew, and one scan
enable buffer over its fanout in shift mode. This run rebuilt the block
from a clean checkout of commit 6b8a86f with ``make signoff THREADS=8``
(flow 24 minutes, sign-off 30 minutes) and judged the ECO database
``6_1_eco``.

1. Diagnosis and fixes
======================

The tree builder stops splitting a region at eight sinks, so a sparse gated
group of lane 2 ended on a leaf net long enough to give 175 ps of slew at
the typical corner. The clock tree stage now gives every register farther
than 150 um from its leaf buffer a buffer of its own (34 were added), and
balances each gated group against the free registers within 0.06 ns.

The SRAM input hold had passed in the flow on estimated wires (+0.028 ns)
and failed at sign-off on extracted parasitics (-0.201 ns). A repair round
on the routed database now reads the extracted parasitics of each corner,
repairs setup and hold together with a margin of 0.05 ns, reroutes only the
493 nets whose pins changed, repairs antennas and refills the rows::

   worst slack min -0.071          (before, extracted)
   [INFO RSZ-0046] Found 185 endpoints with hold violations.
   worst slack min 0.050           (after, new nets estimated)
   ECO: 493 nets touched

The design repair after the tree lifts the case analysis of scan_en, so the
scan enable tree is sized for shift mode as well.

2. SRAM paths after the tree
============================

Table 1 gives the SRAM paths of the clock tree stage on estimated wires.
The SRAM clock pins arrive 0.659 ns before the mean register at the slow
corner and 0.284 ns at the fast corner.

Table 1. SRAM paths after the tree.

=================================================  ======  ========
Path                                               Corner  Slack ns
=================================================  ======  ========
Feed SRAM DOUT to its capture register (setup)     slow    1.476
Feed SRAM DOUT to its capture register (setup)     fast    5.023
Stage 2 bank to feed SRAM address (setup)          slow    0.027
Weight word to weight SRAM data (hold)             slow    0.224
Weight word to weight SRAM data (hold)             fast    0.052
=================================================  ======  ========

3. Sign-off figures
===================

Every timing, electrical and clock check passed. Table 2 gives the worst
slack of each mode and corner from the sign-off run's reports.

Table 2. Slack at sign-off.

=====  ===============  ========  ========
Mode   Corner           Setup ns  Hold ns
=====  ===============  ========  ========
func   slow_1p08V_125C  +0.455    +0.191
func   typ_1p20V_25C    +1.651    +0.081
func   fast_1p32V_m40C  +1.838    +0.017
shift  slow_1p08V_125C  +0.033    +0.191
shift  typ_1p20V_25C    +3.175    +0.081
shift  fast_1p32V_m40C  +4.961    +0.017
=====  ===============  ========  ========

The worst setup path of shift mode is scan_en, launched at the falling edge,
to a feed SRAM enable. The ECO database holds 35,429 placed cells without
fill, of which 949 are clock buffers and 3,655 timing repair buffers.

4. Not checked
==============

The flow's own figures after the ECO rest on estimated wires for the new
nets. Density rules were not run by DRC, and the SRAMs are black boxes in
DRC and LVS.

5. Confirming run
=================

After the pending list was emptied and the figures recorded, the same build
was judged again with ``signoff run signoff/chukar_bfn.toml -j 10``::

   SIGNOFF PASS chukar_bfn: 30 passed; not applicable: frozen, rebuilt, levels, faults
