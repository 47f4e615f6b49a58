=================================
Macro gap and SRAM pin diodes
=================================

Every level of Chukar-BFN places its eight SRAMs in two rows along the long
edges and routes nets into their pins. Sign-off reads the kit's SRAMs as
black boxes, so two layout faults at the macros passed it at every level.
This record gives the faults, the changes to the shared flow, and the build
of all six levels that followed.

1. Faults
=========

The weight and feed SRAMs of each row abutted. Both draw Metal3 and n-well
up to their side edges, and where two of them meet, the merged Metal3 has
steps narrower than 0.2 um. With the SRAM layouts in place, the kit's main
rules break M3.a at the junctions of the GDS of commit 7b9ca28 of every
level, at (789.280, 35.525), (789.280, 664.403) and (2401.760, 680.293) um
among others in 1.0. Two kit layouts side by side reproduce it here: the
kit's main and extra rules give 118 M3.a markers within 5 um of their
junction, and none at a space of 0.96 or 1.92 um
(``tests/cases/junction_abutting.txt``).

The router's antenna check reads an SRAM's LEF, not the metal and gates
inside the macro. On the same GDS, a copy of the kit's antenna deck in which
a driver or diode counts only from the metal that joins it gives cumulative
ratios above the limit of 200 on SRAM address inputs: 262 and 224 on Metal2
at ``A_ADDR[5]`` and ``A_ADDR[6]`` of feed bank 2 in 1.0 and 1.1, 232 on
Metal3 at ``B_ADDR[1]`` in 1.3, and 224 to 250 on Metal4 at three address
inputs of feed banks 2 and 3 in 1.4. These figures are those of the layouts
of commit 7b9ca28, which were not rebuilt here.

2. Changes
==========

Table 1 gives the changes. The first two remove the faults. The next two
were needed to close the ECO rounds on the new layouts, and the last two
are the project's checks of what sign-off does not see.

Table 1. Changes to the shared flow.

==========================  ===========================================================================
Change                      Content
==========================  ===========================================================================
Macro gap                   Each feed SRAM stands 1.92 um (four sites) from its weight SRAM, above the
                            n-well spacing NW.b1 of 1.80 um. The pin window is counted without the
                            gaps, so every pin keeps its place. The channels narrow to 202.98 um.
SRAM pin diodes             Before global routing, an ``sg13g2_antennanp`` beside each SRAM input on a
                            driven net (480) and each cell input that an SRAM output drives (350).
                            The 1,880 inputs tied to a constant get none.
Register upsizing           Each ECO round gives drive 2 to a drive-1 register that starts a path
                            within 0.05 ns of the setup margin, since repair never sizes registers.
RSZ-0074 retry              A round whose repair stops on RSZ-0074 repairs again without buffering,
                            and after a second stop repairs hold alone.
Macro gap check             The floorplan check refuses a gap below 1.80 um and macros placed closer
                            than the settings ask (two new cases).
Macro checks                ``make macro-checks-LEVEL``: the kit's main and extra rules on windows
                            around the four junctions, and the strict antenna deck on the whole GDS.
==========================  ===========================================================================

With the gap and the diodes alone, release 1.0 came out of its second ECO
round at -0.0095 ns at sign-off, on a path from
``g_lane[2].multiply_lane.sample_i_held[8]_reg``, an ``sg13g2_sdfrbpq_1``
driving 126 fF at a slew of 0.80 ns. Repair could not rebuffer that output
(RSZ-0075), and the register was out of its reach, since the scan
flip-flops are dont_use for repair. The upsizing step took the first round
from -0.022 to +0.022 ns at the next extraction, and 1.0 signed off at
+0.054 ns. The closing rounds of 1.2 and W512 then stopped on RSZ-0074
(stale incremental global routes of a register output) until the retry was
added. W512 needed both retries: its closing round kept setup at +0.132 ns
as extracted and repaired hold alone.

3. Build
========

The build ran in a clone under ``/work`` with an empty home folder and a
build folder of its own, at ``THREADS=8``, and the clone was updated as
each fix landed. It was not one uninterrupted ``make signoff``: the level
targets ran in separate make invocations, release 1.0 at normal priority
and the other levels beside it at lower priority, and each invocation was
started again after a fix. In order:

1. Commit 5184236 (gap and diodes). Every level reached its route stage,
   which stopped on a Tcl error in the diode script; commit 24f6a00 fixed
   it and the stages went on from routing. The test inputs added to
   ``tests/cases`` made three sub-makes copy the 1.1 sources at once, and
   that copy was made again by hand before the levels went on.
2. Release 1.0 signed off at -0.0095 ns. Commit 1179a36 added register
   upsizing, and every level ran again from its first ECO round.
3. Revision 1.3 stopped on STA-2201 and the closing rounds of 1.2 and W512
   on RSZ-0074. Commits e15f359 and 8665241 fixed the walk and added the
   retries. The views of 1.0, committed at e15f359, changed the antenna
   diffusion areas of eleven feed pins in the 1.0 LEF, an input of the 1.4 and W512
   floorplans, so those two levels were built again from their floorplan.
4. At commit 8665241 the ECO rounds of 1.0 ran again and gave views equal
   to those that were signed off, byte for byte (the GDS differs in its
   header's write time). 1.1's ECO ran again with the same result.

Sign-off ran once for 1.0, 1.3, 1.4 and W512 on the final databases, and
twice for 1.1 and 1.2: the first runs failed only on their goals (and 1.1
on its recorded figures, renewed with ``--only slack,goals --record``), and
the second ran with the rows of ``signoff/pending`` that section 4 gives.
The macro checks ran once on each final GDS. The load reached about 32 on
the 15 cores and the memory in use 40 GB while four sign-offs ran at once.

4. Results
==========

Table 2 gives each level's verdict and figures beside those of its last
release record (1.0, 1.1 and W512 from the release build of commit
8cf3f7b, 1.2, 1.3 and 1.4 from their own release records). Setup is
functional at slow, hold the worst of every mode and corner.

Table 2. Sign-off of the build, against the earlier layouts.

=======  ====================  =================  =================  ===============  ==================  =================
Level    Verdict               Setup (ns)         Hold (ns)          Power (mW)       Clock power (mW)    Placed cells
=======  ====================  =================  =================  ===============  ==================  =================
1.0      PASS, 31              +0.108 / +0.054    +0.019 / +0.047    66.0 / 65.67     12.7 / 12.43        31,394 / 32,058
1.1      OPEN, 31, goals       +0.108 / +0.054    +0.019 / +0.047    66.05 / 65.67    12.7 / 12.43        31,394 / 32,058
1.2      OPEN, 31, goals       +0.128 / +0.079    +0.050 / +0.051    60.99 / 60.85    7.58 / 7.58         30,601 / 31,497
1.3      PASS, 32              +0.073 / +0.100    +0.050 / +0.050    66.87 / 66.85    8.31 / 8.26         31,022 / 31,955
1.4      PASS, 32              +0.115 / +0.152    +0.051 / +0.049    61.74 / 61.56    7.57 / 7.47         30,761 / 31,466
W512     OPEN, 31, power       +0.155 / +0.119    +0.050 / +0.052    79.75 / 79.73    9.00 / 9.11         30,694 / 31,365
=======  ====================  =================  =================  ===============  ==================  =================

Each level holds 830 diodes at the SRAM pins (834 in W512, whose weight
SRAMs have one more address input each), 660 to 930 cells more than the
earlier layouts. The SRAM clock pins carry diodes too. Sign-off's DRC
(main and extra rules) and LVS passed at every level.

Four goals are open in ``signoff/pending``, each after one attempt:

- 1.1 against 1.0, functional setup at typical (-2.8 ps) and shift setup at
  slow (-3.9 ps) and typical (-4.7 ps), against a bound of -1 ps. The paths
  are the same in both levels (``beam_out_ready`` into the output
  registers, ``scan_en`` into an SRAM write enable). The port budgets count
  from the register that ``at_mean_arrival`` finds at the mean clock
  arrival. The ECO moved that mean by 0.2 to 0.4 ps, the reference became
  another register (``ingest.input_data[8]_reg`` gave way to
  ``weight_seq.capture[2][1]_reg``). The closure record of the macro-gap
  layouts splits each change into reference latency and data path; no
  reconvergence credit applies on these paths in either level.
- 1.2, functional setup at slow +0.079 ns against +0.108 ns, the figure of
  1.1 when the target was set; 1.1 of this build reads +0.054 ns. The
  closing round stopped on RSZ-0074 and repaired without buffering, to
  +0.173 ns on its estimate.
- W512's two power goals, as before (79.73 and 9.11 mW).

5. Macro checks
===============

Table 3 gives the macro checks on the final GDS of each level. The
junction windows hold the four pairs of neighbouring SRAMs; the markers of
the cut shapes at the window edges (about 5,000 in each run) lie outside
the zones that count.

Table 3. Macro checks.

=======  ==================================  ===============================================
Level    Main and extra rules at junctions   Strict antenna deck
=======  ==================================  ===============================================
1.0      4 junctions, no marker              no marker
1.1      4 junctions, no marker              no marker
1.2      4 junctions, no marker              no marker
1.3      4 junctions, no marker              2 gates, ratios 202.1 (Metal2) and 200.3 (Metal4)
1.4      4 junctions, no marker              no marker
W512     4 junctions, no marker              2 gates in a feed SRAM, ratio 217.5 (Metal2)
=======  ==================================  ===============================================

The gates of 1.3 and W512 are misses of the check, which fails at a ratio
of 200. The first lies in ``weight_seq.capture[1][53]_reg``, whose inputs are
output 53 of weight SRAM 1 (with its diode), the scan data, the scan
enable and a tied reset; 199.7 of its ratio is Metal2 with no diffusion
joined below Metal3. The second is the input buffer of
``feed_in_data[30]``, a port net with no driver or diode in the block, with
195.3 of its ratio on Metal4; the pin's antenna gate area is in the LEF
for the chip's own check. In W512 the two gates lie inside feed SRAM 2
(1,142.6, 86.6 and 88.2 um), beside its ``B_ADDR`` and ``B_BIST_ADDR``
pins, with 216.6 of their ratio on Metal2; which input they belong to was
not traced. Neither level was rebuilt for them.

6. Not checked
==============

- The layouts of commit 7b9ca28 were not rebuilt; their faults are taken
  from the GDS of that commit as measured there.
- No release record was made: no uninterrupted ``make signoff`` of a clean
  clone at the final commit, and no ``--release`` run.
- The macro checks read only the junction windows with the main and extra
  rules; the whole GDS with the SRAM layouts was read by the antenna deck
  alone. Density was not run on these layouts (integration notes, Table 11,
  gives the figures of the earlier layout).
- The integration figures of 1.3 and 1.4 were written again by the sign-off
  targets; those of 1.0, 1.1, 1.2 and W512 in the integration notes and run
  records come from the earlier layouts. ``make r1-2-clock-figures`` did
  not run, since the first sign-off of 1.2 failed ahead of it, so
  ``runs/r1_2_clock_figures.txt`` is that of the earlier layouts.
