==================================
Closure on the macro-gap layouts
==================================

The layouts with 1.92 um between the feed and weight SRAMs and antenna
diodes at the SRAM pins (run record of the macro gap) lost four goals that
the earlier layouts met, left two antenna misses of the strict deck
unlisted, and were never measured against the register arrival targets of
1.2 and W512. This record gives the cause of each, the change made for it,
and the staged builds that tested the changes. Release 1.0 is not changed:
no change reaches its layout, and its views are those of the build in the
macro-gap record.

1. Causes and changes
=====================

Table 1 gives each item, what was found and what changed. The first column
names the level where the item failed. A change to a script that other
levels share is noted in the last column.

Table 1. Items, causes and changes.

=============================  ========================================================  ====================================================
Item                           Cause                                                     Change
=============================  ========================================================  ====================================================
1.1, setup change against      The ECO connects no new clock pin, but the router         ``eco/metal_eco.tcl`` holds every net that the
1.0 at functional typical      rerouted 40 clock nets and ran new wires beside others.   change leaves alone as obstructions of its own shapes
(-2.8 ps), shift slow          210 clock nets gained 20.3 fF and the mean register       while the touched nets are routed, guards clock and
(-3.8 ps) and shift typical    arrival moved by +0.23 to +0.38 ps, so                    port-path wires by two tracks on Metal3 to Metal5,
(-4.7 ps)                      ``at_mean_arrival`` chose another port reference. The     and opens Metal2 only within 3 um of the routed
                               paths gained 0.7 to 2.8 ps of wire as well.               pins (1.1 only).
1.2, setup +0.079 ns against   The worst path starts at a drive-1 accumulator            The closing round gives drive 2 to a drive-1 register
+0.108 ns                      register and runs through an ``sg13g2_xnor2_1`` that      starting a path within 0.05 ns of its margin, as the
                               drives a 430 um net. Repair could not rebuffer it         1.0 rounds do (shared by 1.2, 1.3, 1.4 and W512).
                               (RSZ-0075) and swapped pins on it instead; the swapped
                               net's incremental global route read it short, so the
                               round closed at +0.173 ns on its estimate.
1.2, register arrival spread   Not measured on the new layout: 0.417 ns at slow. The     The closing round trims the spread at slow to 0.38 ns
at slow (at most 0.40 ns)      earliest registers hang from lightly loaded leaves of     where it is wider, one buffer size a pass: up for the
                               the free tree's east column, the latest from one branch   branch above the latest leaves, down for the branch
                               buffer of the lane gate's tree in column 2.               above the earliest (shared, acts in 1.2 and 1.3).
1.3, strict antenna deck,      Two pins just under the router's limit: the input         Diodes at input-port buffers, and a check after
ratios 202.1 and 200.3         buffer of ``feed_in_data[30]`` (99.6 % of it) and the     routing and after each ECO round that puts a diode
                               scan data input of ``weight_seq.capture[1][53]_reg``      at every pin within 10 % of the limit, from the
                               (199.67 on Metal2). The deck adds Metal1 (2.45) into      router's per-pin figures, three rounds at most
                               each layer's sum, and ``repair_antennas`` reads global    (``flow/antenna_recheck.tcl``; settings of 1.3).
                               routes, not detailed wires.
W512, clock power 9.11 mW      20 more tree buffers than on the earlier layout, from     W512's own tree settings: leaf and branch spans of
(listed at 9.00 mW; goal       the leaf and branch span limits of the 1.2 tree on the    300 and 600 um, one feeder repeater (spacing
8.5 mW)                        new placement: a leaf drove 6.0 to 6.3 registers, not     1,000 um), and an ``sg13g2_buf_4`` leaf at each SRAM
                               8. The power per buffer did not change.                   to keep the advance in its window.
W512, strict antenna deck,     Address input ``B_ADDR[3]`` of feed SRAM 2: the router    None. The W512 layout with the changes above has no
ratio 217.5 in feed SRAM 2     joined its diode over Metal3, so the 13.08 um2 of         marker.
                               Metal2 that the macro's abstract gives inside the pin
                               reached the gate with no diffusion below Metal3.
=============================  ========================================================  ====================================================

The earlier record gave less reconvergence credit as the cause of the 1.1
misses. Sign-off's path reports show a credit of zero on those paths in
both levels; the reference latency accounts for +0.2, +2.5 and +4.0 ps of
the three misses and the data path for the rest. In shift mode ``scan_en``
is launched on the falling edge, where two registers equally near the
rising-edge mean can differ by 4 ps.

A first try at 1.3 put a diode at every cell input on a tie net shared
with SRAM mask inputs, from a wrong reading of the marker; it left the
marker in place and was dropped. A diode that the check places can itself
be joined over Metal3 (one of 1.3's was), so the check runs again after
each route.

2. Attempts
===========

Table 2 gives every attempt on the goals and targets of Table 1 with its
figure. Each ran in a clone of its own, with a copy of the build folder of
the macro-gap record, at ``THREADS=8``, from the stage that its change
reached.

Table 2. Attempts.

=====================  ===================================================  ============================================
Item                   Attempt                                              Figure
=====================  ===================================================  ============================================
1.1 setup changes      1, the ECO of the macro-gap record                   -2.8, -3.8, -4.7 ps
                       2, held nets with a 10-track clock guard             64 routing violations at spare pins
                       3, every net near a changed pin freed                references changed, clock wires +24 fF
                       4, clock guard of two tracks                         -2.2, -3.6, -2.0 ps (shift fast -1.1 ps)
                       5, port-path guard added                             functional typical -1.97 ps, others met
                       6, Metal2 opened only near the routed pins           -0.94, +0.03, +0.01 ps, all met
1.2 setup              1, closing round with the RSZ-0074 retry             +0.079 ns
                       2, a second closing round, as in 1.4                 +0.052 ns (pin swaps on the same net again)
                       3, register upsizing and spread trim                 +0.176 ns
1.2 arrival spread     1, spread trim in the closing round                  0.366 ns (from 0.417 ns)
1.3 antenna            1, diodes on tie nets shared with SRAM inputs        202.1 and 200.3, unchanged
                       2, port diodes and one recheck after routing         port net met, a new pin at 200.19
                       3, recheck after each route and ECO round            see Table 3
W512 clock power       1, leaf span 300 um, at the tree stage               advance 0.766 ns, outside its window
                       2, spans 300 / 600 um, one feeder repeater,          8.290 mW
                       buf_4 SRAM leaves
=====================  ===================================================  ============================================

3. Results
==========

Table 3 gives the staged sign-off of each level with the changes of Table
1, beside the macro-gap record. Setup is functional at slow, hold the worst
of every mode and corner; arrival is the mean and the spread of the
register clock arrival at slow on the views' parasitics with an
``sg13g2_buf_4`` at the clock pin.

Table 3. Staged sign-off with the changes, against the macro-gap record.

=======  =====================  =================  =================  ===============  ==================  ===================  =================
Level    Verdict                Setup (ns)         Hold (ns)          Power (mW)       Clock power (mW)    Arrival (ns)         Placed cells
=======  =====================  =================  =================  ===============  ==================  ===================  =================
1.0      PASS, 31 (unchanged)   +0.054             +0.047             65.67            12.43                                    32,058
1.1      PASS, 32               +0.054 / +0.054    +0.047 / +0.048    65.67 / 65.67    12.43 / 12.42                            32,058 / 32,058
1.2      PASS, 32               +0.079 / +0.176    +0.051 / +0.050    60.85 / 60.88    7.58 / 7.61         0.417 / 0.366        31,497 / 31,495
1.3      PASS, 32               +0.100 / +0.155    +0.050 / +0.038    66.85 / 66.80    8.26 / 8.24                              31,955 / 32,025
1.4      PASS, 32               +0.152 / +0.164    +0.049 / +0.048    61.56 / 61.56    7.47 / 7.47         0.300 / 0.300        31,466 / 31,467
W512     OPEN, 31, power        +0.119 / +0.184    +0.052 / +0.051    79.73 / 78.93    9.11 / 8.29         0.373 / 0.332        31,365 / 31,147
=======  =====================  =================  =================  ===============  ==================  ===================  =================

The arrival column gives the spread; the means are 2.072 / 2.071 ns in
1.2, 2.024 ns in 1.4 and 2.161 / 2.083 ns in W512. The earlier figures of
1.2 and W512 were measured here on the databases of the macro-gap build,
with ``scripts/integration_figures.tcl``, since that build did not measure
them. 1.3 has no arrival target, and its closing round trimmed its spread
from 0.414 to 0.349 ns on the old wires. Its worst hold slack fell from
+0.050 to +0.038 ns.

The first full sign-off of the staged 1.1 and 1.3 builds failed on the
record check alone (31 passed each): the setup and hold changes of 1.1
against 1.0, and the excepted endpoints of 1.3, which the input-port
diodes raise from 6 to 8, since they sit on port nets that the port
exceptions start from. Both were renewed with ``signoff run --only ...
--record`` and each level was signed off again.

Table 4 gives the macro checks of the staged GDS of each level. Every
junction window is clean and the strict antenna deck marks nothing.

Table 4. Macro checks of the staged builds.

=======  ==================================  =============================
Level    Main and extra rules at junctions   Strict antenna deck
=======  ==================================  =============================
1.0      4 junctions, no marker              no marker (macro-gap build)
1.1      4 junctions, no marker              no marker
1.2      4 junctions, no marker              no marker
1.3      4 junctions, no marker              no marker
1.4      4 junctions, no marker              no marker
W512     4 junctions, no marker              no marker
=======  ==================================  =============================

``make signoff`` now checks the arrival targets of 1.2, 1.4 and W512
(``scripts/check_arrival.py`` on the views' slow parasitics). A macro
check or arrival check that fails is open where ``signoff/pending`` lists
it under a key without a colon (``macro-antenna-LEVEL``, for example), and
a listed check that passes fails as a stale row
(``scripts/pending_row.py``); ``check-arrival-cases`` in CI shows both
scripts failing on bad input. No such row is listed now.

4. Open and not done
====================

- W512's total power goal, 78.93 mW against 70.0 mW, stays open after
  three attempts (W512 run record, section 5), with the cause given there.
- The builds were staged: each level ran from the stage that its change
  reached, in a clone of its own, and stages whose inputs changed only in
  settings that they do not read were not run again (their stamps were
  written by hand to the new content). No uninterrupted ``make signoff``
  of a clean checkout has run on these layouts, so no release record
  exists for them, and no ``--release`` run was made.
- 1.1's functional typical change (-0.94 ps) lies 0.06 ps inside its
  bound. Most of what remains is the status-load net ``_13778_``, which
  gains a load and runs beside the driver of a ``beam_out_ready`` net.
  The held-net ECO leaves its database at 99 MB against 62 MB (space of
  the temporary obstructions); the DEF, GDS and netlist are not affected.
- The antenna recheck is a setting of 1.3 alone. The other levels pass the
  strict deck without it, and their pins near the limit were not counted.
- The 1.1 function check, scan shift and reset simulation ran inside
  ``make eco-signoff``; the figures of the integration notes were not
  rewritten for these builds.
- Density was not run on these layouts.
