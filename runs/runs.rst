===========
Run Table
===========

Each row is one run of the flow. Slack is in ns at the slow corner for setup
and the worst corner for hold, overflow is that of global routing, and DRC is
the count of the router's checker and the kit's deck. Area is the standard
cell area without fill. The records named in the last column give the cause
and the fix. From the baseline on, setup is the worse of the two modes at
the slow corner, and n/a marks a run whose sign-off covered timing alone.
The ECO rows of revision 1.1 route incrementally on the 1.0 guides, so
their overflow is n/a; the first of them ran the decks, the others did not. The rows of revision
1.2 are its own builds; the first stopped in the second ECO round's
detailed routing, and the next two were signed off on timing and power
alone. The rows of revision 1.3 are its placement, with ideal clocks after
the grade's setup repair, its sign-off at 6.666 ns and its release run. The
rows of revision 1.4 are its four attempts and its release run: the first
stopped in the closing ECO round (its row gives the extraction of
``6_2_eco``), the second was judged at placement in a scratch folder, and
the last two were signed off. The rows of W512 are its attempts: the first
was signed off with its two power goals open, the second stopped in the
closing ECO round in a scratch clone (its row gives the extraction of
``6_2_eco``), the third stopped at the tree stage, and the fourth ran in a
scratch clone to its sign-off. Its last row is the release build of all six
levels, in which W512 stayed open on its power goals. The next six rows are
the build of all six levels with the macro gap and the SRAM pin diodes,
and the last five the staged builds of the closure round on those layouts.

=================  ==========  ==========  ========  ========  ========  ========  ============  ====================
Run                Stage       Setup WNS   TNS       Hold WNS  Overflow  DRC       Area um2      Record
=================  ==========  ==========  ========  ========  ========  ========  ============  ====================
place, first       placement   -7.689      -20.738   n/a       n/a       n/a       434,195       place_first.rst
place, 49543d4     placement   -0.044      -0.044    n/a       0 trial   n/a       434,195       place_first.rst
full, 2026-12-23   sign-off    +0.048      0         -0.201    0         0, 0      497,960       signoff_first.rst
eco, 6b8a86f       sign-off    +0.033      0         +0.017    0         0, 0      498,775       signoff_eco.rst
baseline, 48e89e3  sign-off    +0.033      0         +0.017    0         n/a       n/a           signoff_closure.rst
run2               sign-off    +0.009      0         +0.028    0         n/a       n/a           signoff_closure.rst
run3               sign-off    +0.002      0         -0.005    0         0, 0      466,200       signoff_closure.rst
run4, fb75a02      sign-off    +0.108      0         +0.019    0         0, 0      468,897       signoff_closure.rst
release, bdffb62   sign-off    +0.108      0         +0.019    0         0, 0      468,897       release.rst
eco 1.1, f7d4e3c   sign-off    +0.053      0         +0.019    n/a       0, 0      468,897       eco_1_1.rst
eco 1.1, e169c22   sign-off    +0.029      0         +0.019    n/a       n/a       468,897       eco_1_1.rst
eco 1.1, abc7073   sign-off    +0.108      0         +0.019    n/a       n/a       468,897       eco_1_1.rst
rel 1.1, ca21875   sign-off    +0.108      0         +0.019    n/a       0, 0      468,897       release_1_1.rst
r1.2, 500aefe      6_2_eco     n/a         n/a       n/a       0         n/a       n/a           r1_2.rst
r1.2, f5dc93b      sign-off    +0.038      0         +0.031    0         n/a       n/a           r1_2.rst
r1.2, 151399a      sign-off    +0.013      0         +0.051    0         n/a       n/a           r1_2.rst
r1.2, 33c8922      sign-off    +0.128      0         +0.050    0         0, 0      448,957       r1_2.rst
rel 1.2, 75949f3   sign-off    +0.128      0         +0.050    0         0, 0      448,957       release_1_2.rst
r1.3, 59345da      placement   +0.117      0         n/a       n/a       n/a       n/a           r1_3.rst
r1.3, 59345da      sign-off    +0.073      0         +0.050    0         0, 0      453,620       r1_3.rst
rel 1.3, 722f201   sign-off    +0.073      0         +0.050    0         0, 0      453,620       release_1_3.rst
r1.4 a1, ed5b113   ECO round   +0.006      0         +0.050    0         n/a       n/a           r1_4.rst
r1.4 a2, scratch   placement   -0.433      -3.844    n/a       0 trial   n/a       n/a           r1_4.rst
r1.4 a3, fb3e244   sign-off    -0.007      -0.007    +0.051    0         0, 0      450,030       r1_4.rst
r1.4 a4, 521d8da   sign-off    +0.115      0         +0.051    0         0, 0      450,038       r1_4.rst
rel 1.4, 2357851   sign-off    +0.115      0         +0.051    0         0, 0      450,038       release_1_4.rst
w512 a1, 3fedc79   sign-off    +0.155      0         +0.050    0         0, 0      450,102       w512.rst
w512 a2, scratch   ECO round   +0.081      0         +0.051    0         n/a       n/a           w512.rst
w512 a3, scratch   tree        n/a         n/a       n/a       n/a       n/a       n/a           w512.rst
w512 a4, scratch   sign-off    +0.054      0         +0.055    0         n/a       n/a           w512.rst
rel W512, 8cf3f7b  sign-off    +0.155      0         +0.050    0         0, 0      450,102       release_w512.rst
gap 1.0, 8665241   sign-off    +0.054      0         +0.047    0         0, 0      472,766       macro_gap.rst
gap 1.1, 8665241   sign-off    +0.054      0         +0.047    n/a       0, 0      472,766       macro_gap.rst
gap 1.2, 8665241   sign-off    +0.079      0         +0.051    0         0, 0      454,326       macro_gap.rst
gap 1.3, 8665241   sign-off    +0.100      0         +0.050    0         0, 0      459,103       macro_gap.rst
gap 1.4, 8665241   sign-off    +0.152      0         +0.049    0         0, 0      453,613       macro_gap.rst
gap W512, 8665241  sign-off    +0.119      0         +0.052    0         0, 0      452,829       macro_gap.rst
close 1.1          sign-off    +0.054      0         +0.048    n/a       0, 0      472,766       gap_closure.rst
close 1.2          sign-off    +0.176      0         +0.050    0         0, 0      454,389       gap_closure.rst
close 1.3          sign-off    +0.155      0         +0.038    0         0, 0      459,680       gap_closure.rst
close 1.4          sign-off    +0.164      0         +0.048    0         0, 0      453,645       gap_closure.rst
close W512         sign-off    +0.184      0         +0.051    0         0, 0      448,970       gap_closure.rst
=================  ==========  ==========  ========  ========  ========  ========  ============  ====================
