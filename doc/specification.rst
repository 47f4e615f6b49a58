==============================
Chukar-BFN Specification
==============================

Chukar-BFN is the feed-cluster multibeam combiner of the mobile-satellite
payload processor. In every subchannel time slot it takes a frame of 64
complex feed samples from the channelizer, forms one beam sample for each
feed cluster of the active weight list, and passes the 16-bit I/Q beam
samples to the beam router. The block is one flat hard macro on IHP SG13G2,
with level and top module ``chukar_bfn``, clocked at 137.5 MHz. The payload
processor holds two copies, one for each sub-band.

The port behaviour, the packet formats and the arithmetic are specified in
the Chukar-BFN Interface and are not repeated here. Figures marked as
estimates are the starting figures of the design. Measured figures are kept
in the run records.

1. Design
=========

The datapath handles four weight terms a cycle. Its width is set by
the parameter ``LANES``, and the feed banks, the crossbar, the terms per
weight word and the throughput follow it. Only ``LANES`` = 4 fits the
specified memories. With two lanes a 48-beam list of 12-feed clusters needs
288 weight words and a feed bank needs 512 words, and with three lanes the
bank address (feed mod 4) no longer matches the lanes. A smaller value would
be studied only if trial synthesis came out far above 31,000 cells, and it
would need other macros and a new outline.

Table 1 gives the main figures of the block.

Table 1. Main figures.

===============================  =====================  =======================
Quantity                         Value                  Basis
===============================  =====================  =======================
Core clock                       137.5 MHz (7.27 ns)    target
Scan shift clock                 50 MHz (20 ns)         target
Lanes (``LANES``)                4                      design
Cycles per frame, 48 x 12        144                    derived, section 5.6
Sustained groups per cycle       at least 0.97          target
Placed standard cells            about 31,000           target, section 5.2
SRAM macros                      8                      design
Core                             3,181 x 707 um         RTL freeze, section 5.1
Starting utilization             53 %                   target
Power at the typical corner      66.0 mW                measured, section 5.5
Static drop per rail             at most 36 mV (3 %)    target
===============================  =====================  =======================

2. Units and pipeline
=====================

2.1 Units
---------

Table 2 lists the units in data-flow order. Each unit is one module. The
SRAMs, clock gates and synchronizer are used through wrappers
(``chukar_sram_1p``, ``chukar_sram_2p``, ``chukar_clock_gate``,
``chukar_reset_sync``).

Table 2. Units.

==========================  ======================  ===============================================
Unit                        Module                  Contents
==========================  ======================  ===============================================
Ingest and packet decoder   ``chukar_ingest``       Input register, frame and packet decoder, feed
                                                    write pipeline, control registers, swap
                                                    request, status counters
Feed buffer                 ``chukar_feed_buffer``  Four two-port SRAMs F0 to F3
                                                    (RM_IHPSG13_2P_256x32_c2_bm_bist), bank = feed
                                                    mod 4, address = {slot[3:0], feed[5:2]},
                                                    port A writes and port B reads, 16 frame
                                                    slots, read capture registers
Weight-list sequencer       ``chukar_weight_seq``   Four single-port SRAMs W0 to W3
                                                    (RM_IHPSG13_1P_256x64_c2_bm_bist). Bank A is
                                                    W0 (word bits 63:0) with W1 (bits 127:64),
                                                    bank B is W2 with W3. List address counter,
                                                    output credits, weight capture and delay
                                                    registers
Gather crossbar             ``chukar_crossbar``     Address select for each feed bank, 4 x 4 data
                                                    select from banks to lanes
Complex multiply lanes      ``chukar_lane`` (4)     Full-precision complex product of a 12-bit
                                                    sample and a 12-bit weight, 25 bits per rail,
                                                    in two stages
Adder tree and accumulator  ``chukar_accumulator``  Four-input tree per rail (27 bits), 32-bit
                                                    saturating accumulator per rail, rounding and
                                                    16-bit saturation
Output                      ``chukar_output``       Result FIFO of 16 entries, status packet,
                                                    output register and arbiter
==========================  ======================  ===============================================

2.2 Pipeline
------------

Table 3 gives the pipeline. Stage 0 is the cycle in which a weight word is
issued.

Table 3. Pipeline.

=====  ===========  ==================================================================
Stage  Unit         Work in the cycle
=====  ===========  ==================================================================
0      Sequencer    Weight address to the frame's bank
1      Sequencer    Weight SRAM access, word captured beside the macro
2      Crossbar     Bank address select from the four feed indices, address to the
                    feed SRAMs
3      Feed buffer  Feed SRAM access, sample captured beside the macro
4      Crossbar     Sample select for each lane, lane input registers
5      Lanes        Partial products
6      Lanes        Complex combine
7      Tree         Four-input sum per rail, group register
8      Accumulator  32-bit add, overflow detection, saturation, reload select
9      Accumulator  Rounding, shift and 16-bit saturation, result written to the FIFO
=====  ===========  ==================================================================

A word is issued in each cycle in which a complete frame is buffered, the
frame's list is not empty and an output credit is free. No stage after issue
stalls. The stages carry no handshake, and a word's place in the pipeline
follows from its issue cycle.

When a frame's first word issues, the frame's bank bit, list length and
output shift are latched together and travel with each of its words. The
bank bit selects the weight capture registers at stage 2, and a swap cannot
change a word in flight. The weight fields travel from stage 1 to
stage 4 in delay registers.

The sequencer counts the output credits in use, starting from zero after
reset. Each issued word takes one credit. A word that does not end a cluster
returns it two cycles later, and each read from the result FIFO returns one.
The count cannot exceed 16, which keeps the FIFO from overflowing without a
stall after issue.

The frame slots, bank conflicts, swap hold and status sampling behave as
given in the Chukar-BFN Interface, sections 3.3, 3.4, 4 and 5.

3. Clocks, resets and modes
===========================

3.1 Clock and modes
-------------------

The block has one clock, ``clk``, which enters at the west edge. It is timed
in the two modes of Table 4, and the SDC names the clock ``clk`` in both. The
setup uncertainty is 0.22 ns and the hold uncertainty 0.05 ns in both modes.

Table 4. Timing modes.

=========  ========  ==========================  ====================================
Mode       Period    Case analysis               Paths timed
=========  ========  ==========================  ====================================
``func``   7.27 ns   scan_en = 0, scan_mode = 0  Functional paths, port budgets
``shift``  20.0 ns   scan_mode = 1, rst_n = 1    Scan chains and scan ports, and
                                                 ``scan_en`` to every scan flip-flop,
                                                 clock gate and SRAM enable
=========  ========  ==========================  ====================================

``scan_en`` changes at the falling edge of ``clk``. In the ``shift`` mode it
is not fixed by case analysis. It is given an input delay from the falling
edge instead, so that setup and hold are checked wherever it arrives. Its
change then lies half a period from both rising edges, and a register close
to the pin cannot see it before its own clock edge arrives through the tree.
The input delay is 0 ns at least and 2.0 ns at most after the falling edge.
This leaves 10.0 - 2.0 - 0.22 - 0.35 = 7.4 ns for the ``scan_en`` network to
reach its endpoints before the next rising edge. In the ``shift`` mode
``rst_n`` is held inactive, and ``scan_in`` and ``scan_out`` have 10.0 ns,
half the shift cycle, outside the block.

3.2 Reset
---------

``rst_n`` is asserted asynchronously and released through the two-stage
synchronizer ``chukar_reset_sync``. It clears the control flip-flops and both
synchronizer stages at once. Datapath registers, and the SRAM address and
data registers, are not reset. What reset does at the ports is given in the
Chukar-BFN Interface, section 7.

The minimum assertion is 4 cycles of ``clk`` with the clock running. Table 5
lists what the reset must clear and the clock edges that each part needs.

Table 5. Reset length.

=====================================  ======================================  ===========
Part                                   Cleared by                              Edges
=====================================  ======================================  ===========
Control flip-flops                     Asynchronous clear                      0
``feed_in_ready``, ``beam_out_valid``  Asynchronous clear                      0
Synchronizer stages                    Asynchronous clear                      0
SRAM access under way                  A rising edge with the enable low       1
Clock gate enable latches              A low phase with the enable cleared     1
Neighbour's side of each stream        Its own reset, asserted with the block  2 (assumed)
=====================================  ======================================  ===========

The control flip-flops include the slot states, the credit count, the FIFO
pointers, the valid bit of each stage, the swap and status requests and the
status counters. The longest need is two cycles, for a neighbour that
asserts its reset through a two-stage synchronizer. Four cycles leave both
sides of each stream in reset together for at least two more cycles, so that
neither side still offers a beat from before the reset when the other leaves
it.
After release the internal reset ends at the second rising edge of ``clk``,
and ``feed_in_ready`` rises at the third (Chukar-BFN Interface, section 7).

3.3 Clock gating
----------------

Clock gates are ``chukar_clock_gate`` around sg13g2_slgcp_1, with
``scan_en`` on the test enable. The gated groups are the weight delay
registers, the lane and tree registers, the FIFO entries and the status
counters.

3.4 Scan
--------

The block has full scan in eight chains. Scan flip-flops replace the
flip-flops at the floorplan stage, and the chains are stitched after global
placement. The 3,010 scan flip-flops give chains of 376 and 377, which take
377 x 20 ns = 7.5 us to load at 50 MHz. The two flip-flops of the reset
synchronizer are not scanned.

``scan_mode`` is high for the whole test. In scan mode the reset
synchronizer is bypassed and the internal reset follows ``rst_n``. The SRAM
wrappers hold the SRAM enables low while ``scan_en`` is high, to avoid
random writes during shift. A reset must follow the end of scan mode because
the synchronizer then holds shifted data.

Revision 1.1 adds two flip-flops, the error summary and its sample, made
from spare flip-flops by a metal-only ECO (section 7.1). Spare flip-flops have
no scan input, so neither joins a chain, and every chain keeps its 1.0 length
and order. The scan test therefore loses the two registers as control and
observe points. Faults in the gates that feed the error summary are seen only
through both registers and bit 10 of the status word, three cycles deep, so a
single-capture pattern set does not detect them. The revision code
multiplexer is fed from scan flip-flops and a tie cell and is captured in a
``beam_out_data`` flip-flop, so it stays testable, and so does the bit 10
gate from its status word input. By a count of cell pins (no ATPG tool was
run) the fifteen ECO cells carry about 100 stuck-at faults, of which about 90
are lost, under 0.05 % of the estimated 250,000 of the block.

Revision 1.2 synthesizes the patched RTL, so ``ingest.error_seen`` and
``ingest.status_error`` are scan flip-flops like any other and are stitched
into the chains at placement. The faults that 1.1 lost are testable again,
and the chains hold 3,012 scan flip-flops (section 7.2).

``scan_en`` changes at the falling edge of ``clk``, so its paths have half a
shift cycle less its 2.0 ns input budget. It reaches about 3,040 loads: the
scan flip-flops, the clock gates and the SRAM-enable gates. The flow builds
its tree after global placement, with a trunk of strong buffers along the
centre line of the band, one tap for each 400 um column, and leaf and branch
buffers of fanout 8 at the centroids of their loads. The SRAM-enable gates
hang from the tap of their column. The tree is then repaired against the
shift constraints.

4. Floorplan and clocking
=========================

4.1 Macro rows
--------------

The block is a strip about 4.5 times as long as it is tall, with the
channelizer to the north and the beam router to the south. The SRAMs lie in
two rows along the long edges, with their pins facing the logic band
between the rows. The SRAM pins are at y = 0 of each macro, and the north
row is therefore placed R0 and the south row MX. Table 6 gives the rows.

Table 6. Macro rows.

=====  ===============================  =============================================
Row    Macros, west to east             Width
=====  ===============================  =============================================
North  W0, F0, channel, F1, W1          2 x 784.48 + 2 x 702.83 + 2 x 1.92 + channel (>= 80 um)
South  W2, F2, channel, F3, W3          the same
=====  ===============================  =============================================

Each feed macro stands 1.92 um (four sites) from its weight macro. Both
macros draw Metal3 and n-well up to their side edges, and where two of them
abut, the merged Metal3 breaks the kit's minimum width (M3.a). The space is
wider than the kit's largest spacing rule among the shapes at those edges,
1.80 um between n-wells (NW.b1), and the rows cut back around the macros
cover it. Sign-off reads each SRAM as a black box and does not judge one
macro's shapes against another's, so the project's macro checks (section
6) run the kit's rules on the junctions with the SRAM layouts in place.

The feed banks sit at the centre, and the crossbar spans about 1.5 mm. The
weight macros sit at the ends, and their capture and delay registers are
placed beside them. Their words reach the centre through the delay
registers. Lanes 0 and 1 lie west of the centre and lanes 2 and 3 east of
it, with the tree and the accumulator between them. The accumulator is kept
within a small region. The ingest is placed at the mouth of the north
channel and the output unit at the mouth of the south channel.

The strip beside the pins of each SRAM holds its capture registers, the tie
cells of its unused inputs and room for hold buffers. Each DOUT capture
register sits within 50 um of its pin with nothing in between. Placement
density is capped so that the centre of the band stays routable, because the
data flow draws most of the logic towards the feed banks.

4.2 Pins
--------

The signal pins are placed by edge as given in Table 7. The feed and beam
pins lie within the width of their channels, so that they meet the ingest
and the output unit without crossing a macro row. The window for the north
and south pins is counted from the macro widths alone, without the gaps of
section 4.1, 10 um in from each end, so that the pins keep the places of
the released abstract.

Table 7. Pin placement.

=====  =======  =====  =================================================
Edge   Layer    Pins   Ports
=====  =======  =====  =================================================
North  Metal4   36     ``feed_in_*``, within the north channel
South  Metal4   42     ``beam_out_*``, within the south channel
West   Metal3   20     ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
                       ``scan_in``, ``scan_out``, within the logic band
=====  =======  =====  =================================================

At two Metal4 tracks (0.96 um) a pin, the 42 south pins take 40 um and the
36 north pins 35 um, about half the width of an 80 um channel.

4.3 Routing and power grid
--------------------------

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, and
Metal5 runs east to west, so a signal crosses a macro row only through its
channel. Each channel is at least 80 um wide. The supply layers are given
in Table 8.

Table 8. Power grid.

==========  ===========  ===================================================
Layer       Direction    Use
==========  ===========  ===================================================
Metal1      east-west    Rails on the standard-cell rows
Metal5      east-west    Stripes over the SRAM rows, crossing the SRAM
                         supply pins on Metal4
TopMetal1   north-south  Stripes over the whole block, which are the
                         block's supply pins
TopMetal2   none         Left to the chip (section 8)
==========  ===========  ===================================================

The router's antenna check sees an SRAM only through its LEF, not the metal
and gates inside it, nor whether a gate driven by an SRAM output reaches the
macro's driver below the top of its route. Before global routing, each SRAM
input on a driven net and each cell input that an SRAM output drives
therefore gets an ``sg13g2_antennanp`` diode beside it (830 in release 1.0:
480 SRAM inputs and 350 cell inputs). SRAM inputs tied to a constant get
none, since their tie cell stands within 30 um of its loads and its
diffusion joins the net on Metal1. The antenna deck of the macro checks
(section 6) judges the result with the SRAM layouts in place. That deck adds
Metal1 into each layer's sum, where the router's check starts at Metal2,
so revision 1.3 also puts a diode beside each input-port buffer and, after
routing and each ECO round, beside every pin within 10 % of the router's
limit.

4.4 Clock tree
--------------

One tree is built from ``clk`` at the west edge. The SRAM clock pins are
driven from an earlier tap, about 0.7 ns ahead of the registers. The earlier
clock adds to the time from the SRAM clock to the DOUT capture, and it covers
the SRAM input hold, which is up to 1.03 ns at the slow corner. It costs the
same 0.7 ns on the paths into the SRAMs, which section 5.3 includes.

Port budgets count from the mean clock arrival at the registers. The
registers on port paths are kept close to that mean and away from the early
SRAM tap. Revision 1.2 builds the tree of section 7.2.

5. Sizes and margins
====================

5.1 Area and outline
--------------------

Starting utilization is counted as standard cells and macros over the core
area, on the scan-replaced netlist at the floorplan checkpoint, before any
repair. It must read 53.0 % within 0.5. Table 9 derives the core from it.

Table 9. Area.

====================================  ===================================  ==============
Item                                  Arithmetic                           Area (um2)
====================================  ===================================  ==============
Standard cells after synthesis        estimate                             350,000
Scan replacement                      2,500 flip-flops x 14.5 um2          36,250
Weight SRAMs (LEF size)               4 x 784.48 x 118.78 um               372,722
Feed SRAMs (LEF size)                 4 x 702.83 x 136.97 um               385,067
Total                                                                      1,144,039
Core at 53 %                          1,144,039 / 0.53                     2,158,564
====================================  ===================================  ==============

At 4.5 to 1 the core is sqrt(2,158,564 / 4.5) = 693 um tall and about 4.5 x
693 = 3,120 um long. The macro rows need 2 x 784.48 + 2 x 702.83 + 2 x 1.92 +
80 = 3,058 um, which leaves 62 um in each row for macro keep-outs. The band between the
rows is 693 - 2 x 136.97 = 419 um at the feed macros and 455 um at the weight
macros.

Had the core been sized before scan replacement, the placed design would
start at 54.7 %. The standard cells fill 386,250 / 1,400,775 = 28 % of the
core outside the macros on average, but the centre of the band is denser.
The outline is fixed at RTL freeze from the measured area of the trial
synthesis, and these figures are the estimate that it starts from.

The RTL is frozen at the state measured in Table 10, taken from the
floorplan checkpoint of the full flow run of 2026-12-23. The outline in the
table is final and never grows. Later RTL changes need a reason from a
report, a review or a failing test.

Table 10. Outline at RTL freeze.

====================================  ==============================
Item                                  Measured
====================================  ==============================
Standard cells after synthesis        390,462 um2
Standard cells after scan             434,195 um2
Macros                                757,789 um2
Starting utilization                  53.00 %
Core                                  3,181.44 x 706.86 um, 2,248,833 um2
Die                                   3,191.04 x 714.42 um, 2,279,741 um2
Aspect ratio of the core              4.50
Channels                              206.82 um, north and south
====================================  ==============================

The macro gaps of section 4.1 narrow each channel to 202.98 um; the
outline, the pins and the utilization stay as measured.

Synthesis came out 11 % above the area estimate, mostly from 3,012
flip-flops against the 2,500 planned, and the core is 4 % larger than the
estimate in Table 9.

5.2 Cells
---------

The estimate was 25,000 to 27,000 cells after synthesis and about 31,000
placed, with scan, the clock tree, tie cells and hold buffers. Every
flip-flop of the kit has a reset pin, so synthesis ties the reset of each of
the about 3,000 flip-flops without one, and about 1,840 SRAM inputs are tied
as well (BIST, byte masks, the unused side of each two-port macro, the delay
selects). Synthesis gives every tied pin a tie cell of its own. After global
placement the flow shares each tie cell among up to 8 loads within 30 um of
it and places it at their centre, which leaves 714 of the 4,538.

The full run of commit fb75a02 measured 30,452 cells after synthesis, of
which 3,012 are flip-flops, and sign-off counted 31,394 placed cells without
fill on its final database, with the scan-enable tree, the clock tree and
the repairs. The planned size of about 31,000 placed cells holds. The
standard cells cover 468,897 um2, so with the macros the placed block fills
54.5 % of the frozen core.

5.3 Timing at the slow corner
-----------------------------

At the slow corner (1.08 V, 125 C) a stage has the period of 7.27 ns less
0.22 ns of setup uncertainty and about 0.35 ns of derate (5 % on a path of
about 7 ns). A scan flip-flop takes about 0.45 ns from clock to Q and 0.35 ns
of setup. This leaves 7.27 - 0.22 - 0.35 - 0.45 - 0.35 = 5.90 ns of logic and
wire between two flip-flops. Table 10 compares the critical paths with it.

Table 10. Timing budgets at the slow corner.

===================================  ========================================  ===============  ========
Path                                 Available                                 Needed           Margin
===================================  ========================================  ===============  ========
Accumulator loop, stage 8            5.90 ns                                   4.7 ns with a    1.2 ns
                                                                               prefix adder
                                                                               (estimate)
Feed address, stage 2, about 2.2 mm  5.90 + 0.35 - 0.70 = 5.55 ns              3.1 ns           2.4 ns
                                                                               (estimate)
SRAM read to capture, stages 1, 3    7.27 + 0.70 - 0.22 - 0.35 = 7.40 ns       5.34 x 1.05 =    1.8 ns
                                                                               5.61 ns
SRAM input hold                      0.45 ns clock to Q                        1.03 + 0.05 -    0.07 ns
                                                                               0.70 = 0.38 ns
===================================  ========================================  ===============  ========

The accumulator loop is the 32-bit add, the overflow detection, the
saturation and the reload select on a cluster's first group. It cannot be
pipelined, because the groups of a beam arrive back to back.

The stage 2 path ends at the feed SRAM address pins. It has no flip-flop
setup but loses the 0.7 ns by which the SRAM clock is early. The SRAM address
setup in the slow-corner Liberty is negative and is not counted.

The SRAM read takes 5.34 ns from clock to DOUT, 5.61 ns with derate. Without
the early SRAM clock its margin would be 1.1 ns. The SRAM input hold margin is
thin, and the strip beside the SRAM pins keeps room for hold buffers where
wire and skew use it up. Hold is checked at the fast corner as well.

5.4 Port budgets
----------------

The feed inputs and beam outputs have 2.9 ns outside the block and both
ready signals 3.6 ns. Counted from the mean clock arrival and less the setup
uncertainty, this leaves the time inside given in Table 11.

Table 11. Port budgets.

==============================  ===  =======  =====================  ================================
Ports                           Dir  Outside  Inside                 Path inside
==============================  ===  =======  =====================  ================================
Feed inputs (``feed_in_*``)     in   2.9 ns   7.27 - 2.9 - 0.22      Pin to the input register at the
                                              = 4.15 ns              north channel
``feed_in_ready``               out  3.6 ns   3.45 ns                Flip-flop beside its pin
Beam outputs (``beam_out_*``)   out  2.9 ns   4.15 ns                Output register at the south
                                                                     channel to the pin
``beam_out_ready``              in   3.6 ns   3.45 ns, about 3.0 ns  Output register enable, arbiter
                                              after setup and        and FIFO read, about 1.0 ns
                                              derate                 (estimate)
==============================  ===  =======  =====================  ================================

``beam_out_ready`` acts in the cycle in which it arrives. Registering it at
its pin would take a beat twice or drop one, or halve the output rate if
valid waited for it, so the logic it drives is placed at the south channel
instead.

5.5 Power and static drop
-------------------------

The power estimate is 120 mW at the typical corner (1.2 V, 25 C) with the
activity of the sustained workload, about 100 mA on each rail. The static
drop limit of 3 % per rail is 0.03 x 1.2 V = 36 mV. The drop is measured at
that power with the feed points of section 8.

The sign-off run on the build of commit fb75a02 measured 66.0 mW on the
workload at the typical corner, of which 23.2 mW is in the SRAMs and 12.7 mW
in the clock network, and a static drop of 0.76 mV (0.063 %) with the 441
feed points of each rail that section 8 gives. The figure rests on the SRAMs' Liberty power
tables.

5.6 Throughput
--------------

The sustained workload is 48 beams of 12-feed clusters. Table 12 derives the
cycles per frame and the credits that the workload and the worst cluster
length need.

Table 12. Throughput.

=========================================  =============  =============================
Quantity                                   Value          Arithmetic
=========================================  =============  =============================
Terms per frame                            576            48 beams x 12 feeds
Words and cycles per frame                 144            576 / 4 terms per word
Input cycles per frame                     64             64 beats at one a cycle
Cycles allowed per frame at 0.97           148            144 / 0.97 = 148.5
Credit held by a cluster's last word       about 11       stages 0 to 9, then the FIFO
                                                          read (estimate)
Credit held by any other word              2              credit rule
Credits in use, clusters of 3 words        about 5        (11 + 2 + 2) / 3
Credits in use, clusters of 1 word         about 11       11 x 1 / 1
=========================================  =============  =============================

With the output always ready, even one-word clusters keep fewer than 16
credits in use. Issue does not wait for a credit, and the block gives one
beam sample a cycle. The sequencer issues the first word of the next
buffered frame in the cycle after the last word of the previous one, and no
cycle is lost at a beam or frame boundary. The input needs 64 of the 144
cycles of a frame, and the 16 frame slots keep the sequencer supplied while
configuration packets take input cycles.

The figure is measured at the ports, from the first beam sample of the
second frame to the first beam sample of the frame after the last one
measured, over at least 16 frames, with ``beam_out_ready`` held high. It is
the number of weight words in the measured frames divided by the cycles in
that window, and it must be at least 0.97. Filling and draining the pipeline
take about 79 cycles, which is why they are left out of the window. Counted
from the first input beat, 4 frames would read 4 x 144 / (4 x 144 + 79) =
0.88 and 16 frames 0.967.

6. Verification and sign-off
============================

A Python reference model is written from this specification and the
Chukar-BFN Interface before the RTL. A self-checking SystemVerilog
testbench, written from the same documents separately from the RTL, compares
the RTL with the model bit for bit. Its sustained workload run prints
``FIGURE groups_per_cycle`` and gives the activity for the power figure.

Sign-off is the ``signoff`` command with the block's configuration and the
locked limits. The project's scripts cover the scan shift simulation
through every chain, a four-state reset simulation, and a floorplan check of
the starting utilization, outline, keep-outs, macro gaps, pin sides, macro
orientation, chains and routing layers. Sign-off reads the kit's SRAMs as
black boxes, so the project's macro checks read the GDS of each level with
the SRAM layouts in place. They run the kit's main and extra rules on
windows cut around each pair of neighbouring SRAMs, where no marker may lie
within 5 um of the space between them, and a copy of the kit's antenna deck
in which a driver or diode counts only from the metal that joins it to the
gate, which allows no cumulative ratio of 200 or more. The Chukar-BFN Design Review gives the test or run
that covers each case found in review.

Revision 1.1 has its own bench, model and cases, made by the patches of
section 7.1 from those of 1.0. The bench compares beat 4 of every status
packet with the model, and prints the number of packets compared and of
wrong beat-4 words, which the sign-off configuration of 1.1 bounds. The cases
of the status, malformed and reset runs end with directed sequences for each
case of the Chukar-BFN Interface, section 5, where the error summary meets
another request. The reset simulation, the mutants, the gate-level runs and
the equivalence of 1.1 use the patched copy.

6.1 Mutants that no port observes
---------------------------------

The mutants check of the sign-off command, with its default draw, catches 28
of the 30 mutants drawn over all modules and 19 of the 20 in control logic.
The three survivors change a register or an SRAM pin inside the block, but no
port under any input that the Chukar-BFN Interface allows. Each was reached by
a directed test, in which the mutated design's internal state departs from
the design's while every beat at the ports still matches the model. They are
listed below with the check's own description and the reason.

1. ``rtl/chukar_crossbar.sv:42: crossbar.term_bank[0] stuck at 0 in
   'term_bank[term] == 2'(bank)'``. In the mutated netlist this is bit 0 of
   term 3's bank (weight word bit 114) in the compare with bank 0, so that
   term 3 on bank 1 also counts as naming bank 0. The only change is an
   extra port B read of bank 0 in a stage 2 cycle in which term 3 names
   bank 1 and no term names bank 0, which only a word with a bank conflict
   gives. Each lane takes the bank of its own term, so no lane takes bank 0
   in that word. A word in which a lane does take bank 0 has a term that
   names bank 0, so it reads bank 0 in its own stage 2 and overwrites the
   capture register before its stage 4. A port B read leaves the memory as
   it was, and it addresses the slot being read, which port A never writes
   (Interface, section 5). The ``test=arith`` run reads a list of all 256
   assignments of the four terms to banks for three frames, and the later
   frames are written while the list is read.

2. ``rtl/chukar_ingest.sv:240: ingest.complete_write is never reset``. The
   flag marks the write of a frame's 64th beat and makes the slot full one
   edge later. While the internal reset is asserted, the slot states and the
   swap pending flag, which read it, are held clear, and at each rising edge
   the flag loads the completion of the beat in the input register. Reset
   holds that register empty, so the flag loads 0. The internal reset comes
   through the two-stage synchronizer, so it is asserted across at least two
   rising edges after any assertion of ``rst_n``, however short. In scan mode
   the synchronizer is bypassed, and the minimum assertion of 4 cycles gives
   the edge instead. The flag is therefore clear before the reset ends, as
   in the design. The ``test=reset`` runs assert a reset in each cycle from
   a frame's 61st beat to the 20th cycle after its 64th, and read the status
   in the first cycle after each reset.

3. ``rtl/chukar_accumulator.sv:93: beam_accumulator.tree_valid stuck at 1 in
   'if (tree_first)'``. The accumulator is reloaded in a cycle without a
   valid group whenever the tree registers hold a cluster's first group.
   Those registers are clocked only by valid groups and hold the last one.
   The accumulator was loaded with that group's sum at the edge after it, so
   the reload writes the value that it already holds. The two designs differ
   only after a reset that falls between these two edges, or after power-up.
   The accumulator is then not read before it is loaded again. The first
   valid group after a reset is a frame's first word, which loads it without
   reading it, the result FIFO takes its rounded value only in the cycle
   after a valid cluster end, and the saturation flags read it only with a
   valid group. The reset sweep of item 2 reaches this state in both
   ``test=reset`` runs. The ``test=backpressure`` run also holds clusters of
   full-scale words at the output, so that issue waits for credits inside
   clusters and between them.

7. Flow and hand-off views
==========================

The flow is one Yosys script and one OpenROAD script for each stage, driven
by make, with a checkpoint after each stage: synthesis, floorplan (scan
replacement, macros, pins, grid), placement (global placement, scan
stitching, tie sharing, spare cells, detailed placement), clock tree,
routing, finishing (fill, GDS), extraction and the ECO round on the routed
database. A stage runs again only when the content of one of its inputs
changes. Timing is repaired at the slow and fast corners together, with the
thread count fixed.

Repair never sizes a register, since the scan flip-flops are dont_use for
it, so each ECO round first gives drive 2 to every drive-1 register that
starts a path within 0.05 ns of the setup margin. A round whose repair stops
on a stale incremental global route (RSZ-0074) repairs again without
buffering, and if it stops once more it leaves setup as extracted and
repairs hold alone. The log of each round names the registers and the
retries.

The flow times with the Liberty and the parasitics that sign-off uses. The
standard cells are timed with the OpenROAD platform's revision of the kit's
Liberty. Extraction uses the kit's nominal rules and scales capacitance by
1.12 at the slow corner and 0.88 at the fast one, with resistance kept.
Before routing, the wire estimates per micron were fitted to the extraction
of a routed layout. The port budgets are read after the parasitics of each
stage, because they count from the mean register arrival. The run record on
correlation with sign-off compares the flow's slacks with sign-off's at the
clock tree, routed and ECO databases.

Make builds the views of Table 13 from the database that sign-off reads,
after the ECO round, for chip integration. The text views are kept in the
repository and compared with each new build by sign-off.

Table 13. Hand-off views.

=========  ==============================================  ================================
View       Contents                                        Variants
=========  ==============================================  ================================
GDS        Layout of the block with the SRAM and           one
           standard-cell layouts merged, and fill
LEF        Outline, signal pins on Metal3 and Metal4       one
           with antenna areas, supply pins on
           TopMetal1, obstructions on Metal1 to
           TopMetal1
Liberty    Timing model at the ports, one session for      ``func`` and ``shift``, each at
           each corner                                     slow (1.08 V, 125 C), typical
                                                           (1.2 V, 25 C) and fast (1.32 V,
                                                           -40 C)
Netlist    Gate-level Verilog with scan, after the ECO     without and with supply
           round                                           connections
SPEF       Extracted parasitics of the routed block        slow, typical and fast
SDC        Clocks, port budgets and case analysis,         ``func`` and ``shift``
           standing alone
=========  ==============================================  ================================

7.1 Revision 1.1
----------------

Revision 1.1 changes beat 4 of the status packet (Chukar-BFN Interface,
section 3.4) by a metal-only ECO on the 1.0 database ``6_2_eco``. The 1.0
RTL, scripts and settings stay as they are, so make still rebuilds 1.0. The
change to the RTL, the model, the generated cases and the testbench is kept
as two patches, which make applies to a copy of the sources. The patched RTL
is synthesized with the 1.0 script, so that register names match.

The ECO finds what to change by function rather than by name. Every net of
both netlists is simulated on random register and port values drawn from the
register names, which shows the registers whose next state differs from 1.0
and finds the 1.0 nets that carry each signal the change taps. The ECO script
then maps the new logic onto the nearest free spare cells (Table 14), moves
the loads of the tapped status word bits onto the new gates, and routes the
touched nets with incremental global routing and detailed routing. No cell
is added, moved or resized, and fill is untouched. The routed netlist is then
compared with the patched synthesis in the same way, register by register,
and sign-off proves the equivalence.

Table 14. Logic of revision 1.1.

====================  ==============================  ==========================================
Signal                Cells                           Function
====================  ==============================  ==========================================
Event                 NAND2, OAI21, NOR2, AOI21,      a count of a malformed packet or a dropped
                      multiplexer                     frame, as the toggle of bit 0 of either
                                                      counter
``error_seen``        flip-flop, AOI21, inverter      set by the event, kept until the snapshot,
                                                      cleared by reset
``status_error``      flip-flop, multiplexer          takes ``error_seen`` at the snapshot
Status word bit 5     multiplexer                     1 in beat 4 (revision code 1)
Status word bit 10    AOI21, inverter                 ``status_error`` in beat 4
Repeaters             two buffers                     the event and ``error_seen``, over 350 um
====================  ==============================  ==========================================

Bit 0 of each counter toggles exactly on its event, so the event is the XOR
of that bit and its next state. The event nets themselves start the
counters' increment chains, the slowest paths of the ingest, and a first
version that tapped them took 0.17 ns from those paths. In release 1.0 the
select of bit 10 also held the inverse of ``status_beat[2]``, because the bit
was zero in beat 4. That pin of the select is moved to the plain status
load. The run record of revision
1.1 gives the cells, nets and timing.

7.2 Revision 1.2
----------------

Revision 1.2 is a new implementation of the 1.1 function. It keeps the
outline, ports, pins and pin order of 1.0, the SRAM sites and the spare cell
groups, and rebuilds from the patched RTL with the 1.0 scripts and settings
for every stage but the clock tree. The two registers that 1.1 made from
spare flip-flops are ordinary scan flip-flops here (section 3.4).

The 1.0 tree was built by the tool's tree builder with a buffer every
100 um. Every register path had 14 or 15 buffers, the gated groups were
padded with delay buffers, and the SRAM branch was a chain of fanout-1
buffers. It gave a mean register arrival of 2.91 ns at the slow corner, with
0.64 ns from the earliest to the latest register, and 12.7 mW of clock
power. The 1.2 tree is built by its own script from the floorplan, as a
feeder, a binary trunk and column trees, with a fanout of 8 at most on
every net.

Feeder and trunk
   ``clk`` enters at the west end, 230 um above the band centre line. A
   feeder of sg13g2_buf_16 at most 900 um apart runs from the pin to the
   centre of the band, at x = 1,595 um. From there each clock group has a
   trunk of equal arms: one arm to each quarter point, one to each eighth
   point and one to the middle of each of the eight columns of 398 um. The
   root node is an sg13g2_buf_16 and the others sg13g2_buf_8, and any buffer
   above the leaves whose estimated load exceeds 0.12 pF takes an
   sg13g2_buf_16, because the routed trunk nets carry about 40 % more than
   the estimate. Arms are at
   most 795 um long, and need no repeater. The trunk nets route on Metal3
   to Metal5 like every clock net, mostly on the horizontal Metal3 and
   Metal5, at the default width and spacing. A rule of twice the width and
   spacing was planned, but after the first ECO round the detailed router
   could not reload those wires (DRT-0206), so the arms are kept short
   instead.

Clock gates
   A gate whose registers spread over more than 600 um in x (the lane, tree
   and the two weight delay gates) sits at the band centre and drives a
   trunk of its own, so that a stopped group stops its whole trunk. The free
   registers pass an sg13g2_buf_2 in the same place, against the gate's
   delay. The 16 output entry gates and the status counter gate sit at the
   centroid of their registers, each with one sg13g2_buf_8 beside it, since
   the sg13g2_slgcp_1 cannot drive a subtree. Each joins the free group's
   trunk at the level that gives its registers the same number of stages.

Column trees
   Below each tap, two levels: branch buffers (sg13g2_buf_8) and leaf
   buffers (sg13g2_buf_4) of at most eight loads. Loads are grouped by
   halving along the longer side until a group has at most eight and spans
   at most 200 um (leaf) or 400 um (branch) in width plus height. Every
   register passes 11 cell stages from the pin.

SRAM branch
   The SRAM clock pins branch off ahead of the last feeder stage, through a
   node at the band centre, one at each half's centre, one above each of the
   four pin columns and a leaf sg13g2_buf_8 beside each SRAM's pins. With
   four stages where the registers have eight, all sg13g2_buf_16 but the
   leaves, the branch leads the mean register by the 0.70 ns of section 4.4
   with no delay cell. The stage checks the advance on the flow's estimate
   and stops outside 0.64 to 0.76 ns.

Table 15 gives the delay budget at the slow corner, with the flow's wire
estimate on the placed database, and Table 16 the power budget at the
typical corner.

Table 15. Clock delay budget of revision 1.2, slow corner.

=============================  ===========  ========  ===========
Part                           Stages       Delay     Arrival
=============================  ===========  ========  ===========
Feeder, pin to band centre     4            0.63 ns   0.63 ns
Gate or matching buffer        1            0.15 ns   0.78 ns
Trunk, root to tap             4            0.80 ns   1.58 ns
Branch and leaf                2            0.40 ns   1.98 ns
SRAM branch after the feeder   4            0.60 ns   1.23 ns
=============================  ===========  ========  ===========

The budget puts the mean register arrival near 2.0 ns against the target
of 2.3 ns, and the SRAM pins 0.7 ns earlier. The far SRAM sets the floor:
it is 2.8 mm from the pin, and its registers come 0.70 ns after it. On the
extracted block of the staged build of the macro-gap layout the mean
register arrival is 2.071 ns, the registers span 0.366 ns and the SRAM
advance is 0.740 ns (closure record of the macro-gap layouts).

After the two ECO rounds of release 1.0, which repair to zero slack, a
closing round of the same kind repairs setup to a margin of 0.15 ns on the
extraction of ``6_2_eco``. Its result, ``6_3_eco``, is the database that
sign-off reads. The tree stage reads trunk nets short, so the round first
measures the register spread at slow on the extracted block and, where it
passes 0.38 ns, moves the branch buffer above the latest leaves one size up
and the branch above the earliest leaves one size down. Repair never sizes
the scan flip-flops, so the round also gives drive 2 to a drive-1 register
that starts a path within 0.05 ns of its margin.

Table 16. Clock power budget of revision 1.2, typical corner, workload.

==========================  ============  ==========================================
Part                        Budget        Basis
==========================  ============  ==========================================
Leaf buffers and nets       4.0 mW        about 400 sg13g2_buf_4, 3,026 clock pins
Branch and tap levels       2.0 mW        about 180 sg13g2_buf_8
Trunks, feeder, SRAM        1.5 mW        about 60 buffers, 20 mm of wide wire
Clock gates                 0.1 mW        21 sg13g2_slgcp_1
Total                       7.6 mW        target 9.0 mW
==========================  ============  ==========================================

Sign-off measured 7.58 mW on the build of commit 33c8922: 4.98 mW in the
leaf and branch levels, 2.53 mW in taps, trunks, feeder and SRAM branch and
0.07 mW in the gates and their drive buffers.

7.3 Revision 1.3
----------------

Revision 1.3 is a 150 MHz grade (6.666 ns) of the 1.1 function. It takes
the place of 1.2 on a chip that clocks its neighbours faster, and keeps the
outline, ports, pins and pin order, the SRAM sites, the eight scan chains
with their 50 MHz shift, and the spare cell groups of 1.2. The RTL function
and the cycle behaviour at every port are those of 1.1. No pipeline stage is
added, and the accumulator loop stays one cycle. The limits of the block hold
with the functional period at 6.666 ns. The uncertainty (0.22 ns setup,
0.05 ns hold), the port budgets outside the block in ns (2.9 ns on the feed
and beam data, 3.6 ns on both ready signals), the cells, the static drop,
the layers and the workload are unchanged.

Table 17 gives the targets of 1.3 beside the figures of 1.2 at 137.5 MHz
from the sign-off of the build of commit 33c8922.

Table 17. Targets of revision 1.3.

============================================  ===============  ================================
Figure                                        Revision 1.3     Revision 1.2, 137.5 MHz
============================================  ===============  ================================
Setup and hold slack with 5 % OCV             at least 0 ns    setup +0.128 ns, hold +0.050 ns
Total power at the workload, typical          at most 69.8 mW  60.99 mW
Clock network power at the workload, typical  at most 9.0 mW   7.58 mW
Sustained groups per cycle                    at least 0.97    1.000
Static drop per rail                          at most 3 %      0.095 %
Placed cells                                  at most 62,000   30,601
Slew, capacitance and fanout violations       none             none
============================================  ===============  ================================

Slack is checked in both modes at the slow, typical and fast corners, and
the 1.2 slacks are the worst of them. Scaled to 150 MHz, the power of 1.2 is
60.99 x 150 / 137.5 = 66.5 mW in total and 8.3 mW in the clock network. The
power target is 5 % above the scaled total (66.5 x 1.05 = 69.8 mW), so the
energy per group may rise by 5 % at most. The insertion delay at each
corner, the spread and the SRAM advance are reported for the chip but are
not targets, because skew may be scheduled on purpose.

At the slow corner a stage has the period of 6.666 ns less 0.22 ns of setup
uncertainty and about 0.32 ns of derate (5 % on a path of about 6.4 ns).
With 0.45 ns from clock to Q and 0.35 ns of setup this leaves
6.666 - 0.22 - 0.32 - 0.45 - 0.35 = 5.33 ns of logic and wire between two
flip-flops, 0.57 ns less than at 7.27 ns. The plan therefore gave synthesis
a delay target of 5,300 ps, where 1.0 and 1.2 use 5,900 ps. A path that met
7.27 ns keeps its delays at 6.666 ns, so its slack falls by the 0.604 ns of
the period. Table 18 gives the paths of section 5.3 at the new period, with the
margin taken from the 1.2 sign-off where one was measured.

Table 18. Timing budgets of revision 1.3 at the slow corner.

===================================  ========================================  ===============  ==========
Path                                 Available                                 Needed           Margin
===================================  ========================================  ===============  ==========
Accumulator loop, stage 8            5.33 ns                                   as in 1.2,       +0.305 ns
                                                                               slack +0.909 ns
                                                                               at 7.27 ns
Feed address, stage 2                5.33 + 0.35 - 0.70 = 4.98 ns              as in 1.2,       -0.269 ns
                                                                               slack +0.335 ns
                                                                               at 7.27 ns
SRAM read to capture, stages 1, 3    6.666 + 0.70 - 0.22 - 0.35 = 6.80 ns      5.34 x 1.05 =    1.2 ns
                                                                               5.61 ns
SRAM input hold                      0.45 ns clock to Q                        1.03 + 0.05 -    0.07 ns
                                                                               0.70 = 0.38 ns
===================================  ========================================  ===============  ==========

The 1.2 slacks already count the SRAM advance of 0.787 ns measured on the
extracted block, against the 0.70 ns planned. At that advance the read has
6.666 + 0.787 - 0.22 - 0.35 = 6.88 ns and a margin of 1.27 ns. The SRAM input
hold does not depend on the period. The feed address path fails by about
0.27 ns before any change, and so does the SRAM enable of the same stage by
about 0.04 ns (Table 20).

The budgets outside the block stay in ns, so the time inside the block loses
the whole 0.604 ns. Counted from the mean clock arrival and less the setup
uncertainty, it is given in Table 19.

Table 19. Port budgets of revision 1.3.

==============================  ===  =======  =========================  ================================
Ports                           Dir  Outside  Inside                     Path inside
==============================  ===  =======  =========================  ================================
Feed inputs (``feed_in_*``)     in   2.9 ns   6.666 - 2.9 - 0.22         Pin to the input register at the
                                              = 3.546 ns                 north channel
``feed_in_ready``               out  3.6 ns   6.666 - 3.6 - 0.22         Flip-flop beside its pin
                                              = 2.846 ns
Beam outputs (``beam_out_*``)   out  2.9 ns   3.546 ns                   Output register at the south
                                                                         channel to the pin
``beam_out_ready``              in   3.6 ns   2.846 ns, about 2.48 ns    Output register enables, count
                                              after the 0.37 ns setup    and read pointer, about 2.9 ns
                                                                         in the 1.2 layout
==============================  ===  =======  =========================  ================================

The feed inputs, the beam outputs and ``feed_in_ready`` had more than 1.2 ns
of slack in the 1.2 sign-off and keep more than 0.59 ns. ``beam_out_ready``
does not fit. In the 1.2 layout it passes an input buffer, a NOR, an
inverter, a fan-out tree of sg13g2_buf_1 and sg13g2_buf_2 to about 45
output register enables and an AOI22 at the D pin, 2.65 ns from the pin to
the D pin in the 1.2 sign-off. Its slack there of +0.204 ns puts what it
needs after setup at about 2.9 ns, against 2.846 - 0.37 = 2.48 ns at
6.666 ns, about 0.40 ns short. It cannot be registered at its pin
(section 5.4). Port registers take no scheduled skew either, because the port
budgets count from the mean register arrival and sign-off bounds the skew at
port registers.

Table 20 lists every path class with less than 0.65 ns of setup slack in the
1.2 sign-off (build of commit 33c8922, ``func`` mode, slow corner), grouped by
the logic that closes it, with its slack at 6.666 ns taken as the 1.2 slack
less 0.604 ns. Register names are shortened to the last level of the
hierarchy, and the endpoint count is the sum over the classes of a group.
At the typical and fast corners no endpoint of 1.2 was below 0.65 ns, and the
worst setup of the ``shift`` mode was +2.83 ns at 20 ns, so neither needs a
lever. The levers are numbered as in Table 21.

Table 20. Path classes below 0.65 ns of setup slack in revision 1.2.

=================  ===============================  ======  ========  ====  =======  ==============================
Group              Start to end                     1.2     6.666 ns  Ends  Levers   Paid by
=================  ===============================  ======  ========  ====  =======  ==============================
Lanes, Q sample    ``sample_q_held`` to             +0.128  -0.476    107   1 to 5   Complex combine (stage 6),
                   ``partial_iq``, ``partial_qq``                                    above +0.59 ns
Lanes, I sample    ``sample_i_held`` and            +0.251  -0.353    105   1 to 5   Complex combine (stage 6),
                   ``weight_i_held`` to                                              above +0.59 ns
                   ``partial_qi``, ``partial_ii``
Beam ready         ``beam_out_ready`` to the        +0.204  -0.400    44    1 to 3,  Area and power at the south
                   output registers and                                     7        channel
                   ``count``
Ingest counters    ``input_data`` and               +0.225  -0.379    10    1, 2, 4  Paths out of the counters,
                   ``beat_count`` to ``counter``                                     above +0.59 ns (skew on the
                                                                                     counters only)
Feed address       ``stageN_bank`` to feed SRAM     +0.335  -0.269    15    1, 2,    Two flip-flops (lever 6), read
                   ``B_ADDR`` and ``B_MEN``                                 6, 9     margin and port B input hold
                                                                                     (lever 9)
Stage 9            ``cluster_shift`` to             +0.360  -0.244    33    1 to 4,  Paths out of ``result_data``,
                   ``result_data`` and                                      8        above +0.59 ns
                   ``out_saturated``
Stage 7 to 8       ``term`` to ``addend``           +0.448  -0.156    17    1 to 4   Addend to accumulator, +1.077
                                                                                     ns in 1.2, +0.473 ns at
                                                                                     6.666 ns
=================  ===============================  ======  ========  ====  =======  ==============================

A group's figure is that of its worst class. A path that is not among the
classes below 1.2 ns in the 1.2 sign-off keeps more than 0.59 ns at
6.666 ns, which is the room that the paths out of a delayed group have. Just
above the line, the read pointer of the output FIFO (+0.688 ns, 4 endpoints)
keeps about +0.08 ns and takes lever 7 with the count. The accumulator loop
had +0.909 ns and keeps +0.305 ns. Nothing may move into it, and a
register that feeds itself gains nothing from skew.

The levers are tried in the order of Table 21, cheapest first. Levers 5 to 8
change the RTL and are used only where a path report shows logic depth that
levers 1 to 4 cannot reach. They keep the function and the cycle at every
port, move nothing into the accumulator loop, and form a patch of their own
that is applied after the 1.1 patch. Lever 9 changes the tree alone.

Table 21. Levers of revision 1.3 in the order they are tried.

===  ==========================================  ========================  ====================================
No.  Lever                                       Groups                    Cost elsewhere
===  ==========================================  ========================  ====================================
1    Synthesis delay target of 5,300 ps          all                       Area, cells and power in the
                                                                           critical cones
2    Setup repair with a margin at placement     all                       Buffers and larger cells, area and
     and after the tree                                                    power
3    Placement of the lanes, the accumulator     Lanes, beam ready,        Longer wires on the paths out of
     and the output logic beside their inputs    stage 9, stage 7 to 8     the moved logic, density at the
                                                                           band centre
4    Skew scheduled in the designed tree of      Lanes, ingest counters,   The stage out of the group, hold
     1.2: a group clocked later where the        stage 9, stage 7 to 8     at fast on short paths and scan
     stage into it is critical and the stage                               links into it, and the buffers of
     out of it has room                                                    the later tap
5    Work moved between lane stages 5 and 6      Lanes                     Time of the complex combine
6    A local copy of the stage-2 bank bit at     Feed address              Two more scan flip-flops in the
     each end of the strip                                                 chains
7    Both outcomes of the output FIFO read       Beam ready                A second next-state cone for the
     computed ahead, so that                                               output registers, count and read
     ``beam_out_ready`` drives only a final                                pointer, and a select at each D
     select near its pin                                                   pin
8    The frame's shift decoded into a            Stage 9                   Flip-flops for the decoded shift,
     register ahead of stage 9                                             in the scan chains
9    A later leaf of its own for the feed        Feed address              Read margin (about 1.2 ns) and the
     SRAMs' read clock ``B_CLK``, while their                              hold margin of the port B inputs
     write clock and the weight SRAM clocks
     keep the full advance
===  ==========================================  ========================  ====================================

A skew of 0.45 ns at slow is about 0.20 ns at fast, against hold slack near
+0.05 ns in 1.2. Short paths and scan links from on-time registers into a
delayed group therefore need hold buffers, counted in area and power, or a
scan order that avoids such links, in both modes. Each scheduled skew is
added to this section as it is built, with its reason, its size, the worst
setup slack of the stages into and out of the group, and the hold slack at
the fast corner in both modes.

Each lever is judged at placement, at the slow corner on the flow's estimate
against these budgets, and again at the tree stage. A database is routed only
when its timing after the tree is within about 0.1 ns of zero at slow,
allowing for the estimate's known offset to extraction, and global routing
shows no overflow. In 1.2 the tree stage read the mean register arrival about
0.17 ns and the spread about 0.11 ns lower than the extracted block.

The attempts, the scheduled skews as built and the final slacks are kept in
the run record of revision 1.3 and in the integration notes, section 12.

As built, lever 1 changed nothing. ABC reports a delay of about 62 ns for
the mapped network at either target, so the target never binds and the
netlist of 1.3 is that of 1.2. Lever 2 closed every class. Setup repair at
placement, with ideal clocks and a margin of 0.20 ns, took the worst path
from -0.341 to +0.117 ns, and repair after the tree and at routing to
0.05 ns, with the closing round at 0.15 ns, left +0.073 ns at sign-off on
the build of commit 59345da, on a lane partial product. Levers 3 to 9 were
not needed. No skew is scheduled, the tree is that of 1.2, and the RTL is
that of 1.1.

7.4 Revision 1.4
----------------

Revision 1.4 is the 1.1 function at 137.5 MHz in a strip of the same
length and 83.16 um lower, for a chip that needs the rows between the
channelizer and the beam router closer together. The RTL of 1.1 and its
testbench are kept, and synthesis is that of 1.2 with the same script and
settings, so the netlist of 1.4 is the 1.2 netlist and equivalence and the
bench carry over. The clock, the scan shift, the eight chains, the two scan
flip-flops that 1.2 regained and the spare groups stay, and the spare groups
are placed by the same query in the lower band. Every port keeps its edge,
layer and order. The feed and beam pins keep their x positions and widths,
so that the channelizer and the beam router connect unchanged, and the
north pins move down with the edge.

Area and outline
   Table 22 sizes the core from the 1.2 netlist. At 60 % starting
   utilization and the length of 1.0 the core needs 1,192,300 / 0.60 /
   3,181.44 = 624.6 um of height, and 165 rows of 3.78 um give 623.70 um.
   A netlist above 60.5 % stops the floorplan stage.

Table 22. Area of revision 1.4.

====================================  ===================================  ==============
Item                                  Arithmetic                           Area (um2)
====================================  ===================================  ==============
Standard cells after scan, 1.2        measured at the 1.2 floorplan        434,469
Macros                                as Table 9                           757,789
Total                                                                      1,192,258
Core, 165 rows at the 1.0 length      3,181.44 x 623.70 um                 1,984,264
Starting utilization                  1,192,258 / 1,984,264                60.09 %
Die, margins of 1.0                   3,191.04 x 631.26 um                 2,014,376
====================================  ===================================  ==============

The die is 11.6 % smaller than that of 1.0 (2,279,741 um2) and 24 um2
under the die-area limit of 2,014,400 um2. The core aspect ratio is 5.10.

Table 23 gives the outline as measured at the floorplan checkpoint of the
first 1.4 run.

Table 23. Outline of revision 1.4 at the first floorplan.

======================================  ==========================================
Item                                    Measured
======================================  ==========================================
Standard cells after scan               434,469.0 um2
Macros                                  757,788.6 um2
Starting utilization                    60.09 %
Core                                    3,181.44 x 623.70 um, 1,984,264 um2
Die                                     3,191.04 x 631.26 um, 2,014,376 um2
Aspect ratio of the core                5.10
Channels                                202.98 um, north and south
Free rows outside the macro keep-outs   1,187,329 um2 (1.0: 1,451,897 um2)
Standard cells over the free rows       36.6 % (1.0 and 1.2: 29.9 %)
======================================  ==========================================

Macro rows
   The macros keep the x positions of 1.0 and stay flush with the north
   and south core edges, so the channels keep their 202.98 um. The band
   between the rows falls from 432.92 to 349.76 um at the feed macros and
   from 469.30 to 386.14 um at the weight macros.

Density
   Outside the macros the standard cells rise from 29.9 % to 36.6 % of the
   free rows on average. The 1.0 placement peaked at 53 % in the centre
   column of sixteen (the first placement's run record), so the same
   placement would peak near 66 % in the lower band, while the 400 um at
   each end of the strip held little. Logic is therefore moved outward
   rather than packed at the centre: lanes 0 and 1 further west, lanes 2
   and 3 further east, the weight capture and delay registers near their
   macros, and the crossbar, tree and accumulator at the centre. The lane
   multipliers get no cell padding, and the output unit keeps the normal
   density, because the lane partial products (+0.128 ns in 1.2, 107
   endpoints) and ``beam_out_ready`` (+0.204 ns, about 45 enables at the
   south channel) are the thinnest margins and spreading their cells
   lengthens their wires. The global placer's density cap of 0.50 is kept,
   so the placer itself spreads the centre outward. Regions for the lanes
   and partial blockages between the lanes and the tree are tried where
   the density map and the class slacks at placement show the centre still
   too full or a lane stretched. The route adjustments of 1.0 are kept
   unless the global-route congestion of the new band shows a layer near
   its capacity.

Pins
   The pins are set from the release 1.0 abstract. North and south pins
   keep their x and width to the database unit. The west pins must lie in
   the new band, between 122.56 and 501.14 um above the core's south edge.
   They keep their order: ``clk`` and ``scan_in[*]``, which sat at the north
   end of the 1.0 band, keep their distance to its north end (83.16 um
   lower), and the others keep their distance to the band's centre line
   (41.58 um lower). A script of the project's own holds the north and south
   x positions and the west order to the 1.0 abstract.

Power grid
   The TopMetal1 stripes keep the pitch and offset of 1.0 and the Metal5
   straps over the SRAM rows are as in 1.0. Of the chip's TopMetal2 straps
   (section 8) the VSS strap at 675 um is off the lower die. Revision 1.4
   is fed by VDD straps at y = 25 + 100 n um (n = 0 to 6) and VSS straps at
   y = 75 + 100 n um (n = 0 to 5), which leaves 52.5 um of core north of
   the last VSS strap against 35.6 um in 1.0. Sign-off judges the static
   drop with this strap set.

Clock
   The 1.2 tree script runs unchanged on the new floorplan. The taps stay
   on the band's centre line, so each column tree reaches about 42 um less
   towards each row. The feeder from the west pin becomes at most 1,776 um
   (1,817 um in 1.2), where the script's spacing of 900 um places one
   repeater ahead of the feeder's end instead of two, so its slew is read
   at the tree stage and the insertion delay is reported again. The SRAM
   clock advance over the mean register arrival must stay within 0.70 to
   0.80 ns at slow at both rows.

The flow of 1.4 runs the shared stage scripts of release 1.0 under a wrapper
of the level's own, as 1.3 does. After each shared settings file the
wrapper reads the settings of 1.4 and prints a line in the stage's log
saying so, and after the shared floorplan stage it runs a floorplan step of
the level's own, which sets the pins from the 1.0 abstract and writes the
checkpoint again. The shared scripts and settings are inputs of every
released level, whose stamps and byte-for-byte rebuilds depend on their
content, so they are left as they are rather than changed to read a
level's settings by name. Synthesis runs without the wrapper, exactly as
for 1.2, and the flow checks that its netlist equals that of 1.2.

Table 24 gives the paths whose length depends on the band height or on the
lane positions, with their 1.2 slack at sign-off and the change expected in
1.4.

Table 24. Path classes of revision 1.2 that depend on the band height or
the lane positions, ``func`` mode, slow corner (hold at fast).

================  ==================================  ===============  ====  ========  ===============  ========================================
Class             Start to end                        1.2 slack        Ends  Length    Expected in 1.4  Cause of the change
================  ==================================  ===============  ====  ========  ===============  ========================================
Gather            ``bank_sample`` to the lanes'       +2.890 ns        96    1,615 um  -0.11 ns         Lanes move away from the feed banks
                  ``sample_*_held``
Gather select     ``select_stage4`` to                +3.123 ns        96    1,068 um  -0.12 ns         Select registers stay at the centre
                  ``sample_*_held``
Weight words      ``delay3_weight_*`` to the lanes'   +5.498 ns        96    1,067 um  -0.03 ns         Delay registers stay by their macros
                  ``weight_*_held``
Lanes to tree     ``partial_*`` to ``term``           +1.510 ns        200   801 um    -0.13 ns         Product registers stay by the tree
Tree              ``term`` to ``addend``              +0.448 ns        54    854 um    +0.00 ns         Both at the centre
Accumulator       ``addend`` to ``accumulator``,      +0.950 ns,       64    260 um    +0.02 ns         Both at the centre, lower band
                  and the loop                        +0.909 ns
Feed address      ``stage2_bank`` to feed ``B_ADDR``  +0.335 ns, hold  18    974 um    +0.03 ns, hold   North row 83 um closer
                  and ``B_MEN``, north row            +0.239 ns                        -0.02 ns
Feed address      the same, south row                 +0.392 ns, hold  18    959 um    +0.03 ns         Band compressed
                                                      +0.106 ns
Feed write        write registers to ``A_*``, both    +4.008 ns, hold  132   1,142 um  +0.02 to         Band compressed
                  rows                                +0.085 ns                        +0.04 ns
Weight SRAM in    sequencer and ``weight_word`` to    +2.056 ns, hold  300   845 um    +0.00 ns         Ends unchanged in x
                  ``A_*``, both rows                  +0.052 ns
SRAM read         ``DOUT`` to the capture             +1.697 ns        350   19 um     +0.00 ns         Capture registers beside the pins
                  registers, both rows
Feed ports        ``feed_in_*`` to the input          +2.590 ns, hold  70    363 um    +0.01 ns         Pins move down with the edge
                  registers                           +0.065 ns
Beam ports        output registers to                 +3.219 ns, hold  41    301 um    +0.02 ns         South pins stay
                  ``beam_out_*``                      +0.193 ns
Lane products     ``sample_*_held``, ``weight_*_      +0.128 ns        384   439 um    +0.01 ns         Lanes move whole; spreading their cells
                  held`` to ``partial_*``                                                               would lengthen these paths
Beam ready        ``beam_out_ready`` to the output    +0.204 ns, hold  57    166 um    +0.00 ns         Output unit keeps its density at the
                  register enables                    +0.122 ns                                         south channel
================  ==================================  ===============  ====  ========  ===============  ========================================

The figures come from ``make r1-4-census``, which times the final 1.2
database with its views' SPEF as sign-off does (worst setup +0.1277 ns and
hold +0.0504 ns, equal to the 1.2 sign-off) and groups the endpoints by
register name. The length is the distance from start to end of each
class's worst path. The expected change moves each lane outward so that it
keeps its 1.2 density in the lower band (lanes 0 to 3 by -213, -122, +46
and +203 um), moves the north row and pins 83.16 um south and compresses
the band, at 0.65 ns per mm of added length, which is the slope of driver
and net delay over length on the 1,643 nets of 100 to 800 um on these
paths. It is an estimate: the flow sized the drivers by length, so within
a class delay tracks length loosely. The classes that the lane move
lengthens keep at least +1.38 ns. The thinnest classes, the lane products
(worst in lane 2, whose products sit in the densest column) and
``beam_out_ready``, hardly depend on the outline, and their risk is the
spreading of their own cells. Hold at fast depends on the SRAM clock
advance more than on any wire that changes.

Each idea is judged at placement (density map by column, global-route
congestion and the slack at slow on the flow's estimate, with the lane and
``beam_out_ready`` classes against +0.05 ns plus the estimate's known offset
to extraction) and again at the tree stage. A database is routed only with
no global-route overflow and timing after the tree within about 0.1 ns of
zero at slow.

Table 25 gives the targets of 1.4 beside the 1.2 figures from the sign-off
of the build of commit 33c8922.

Table 25. Targets of revision 1.4.

==============================================  ===============================  ================================
Figure                                          Revision 1.4                     Revision 1.2
==============================================  ===============================  ================================
Setup and hold slack with 5 % OCV, both modes,  at least 0 ns                    setup +0.128 ns, hold +0.050 ns
three corners, ports at their budgets
Functional setup slack, slow                    at least +0.05 ns                +0.128 ns
Die area                                        at most 2,014,400 um2            2,279,743 um2
Starting utilization                            60.0 % within 0.5                53.02 %
Total power at the workload, typical            at most 62.0 mW                  60.99 mW
Clock network power at the workload, typical    at most 8.0 mW                   7.58 mW
Mean register clock arrival, slow, buf_4 drive  at most 2.3 ns                   2.086 ns
Latest minus earliest register arrival, slow    at most 0.40 ns                  0.385 ns
Static drop per rail                            at most 3 %                      0.095 %
Sustained groups per cycle                      at least 0.97                    1.000
Placed cells                                    at most 62,000                   30,601
Slew, capacitance and fanout violations         none                             none
==============================================  ===============================  ================================

The arrival figures are measured on the extracted block by the project's
script, as for 1.2. A target that three different attempts miss stays open
with its best figure and its cause, and 1.4 is then not released.

As built, the placer's density cap moved the lanes outward by itself, and
the plan's lane regions, tried at placement, cost the lane products
0.57 ns and were left out (run record of 1.4). Two settings of the level
differ from 1.2. The tree gate span is 700 um, because the output FIFO
entries spread over up to 654 um in the lower band and would otherwise
have become root gates that loaded the feeder's end beyond fanout 8.
Repair after the tree, at routing and in the ECO rounds keeps 0.05 ns of
setup margin, as in 1.3. The closing round of 1.2 runs twice, the second
time on the extraction of its own result, since its repair reads the nets
it changes about 0.1 ns short. The sign-off of the build of commit 521d8da
measured functional setup at slow of +0.115 ns, hold +0.051 ns, 61.74 mW
in total and 7.57 mW in the clock network, a mean register arrival of
2.035 ns with a spread of 0.373 ns and an SRAM advance of 0.794 ns, and a
static drop of 0.092 %. The feeder has one repeater ahead of its end, and
every register is 10 cell stages from the pin. The census of Table 24 held
for the lane products and ``beam_out_ready`` within 0.03 ns, but the sum
from ``term`` to ``addend`` lost 0.33 ns where none was expected and sets
the worst path of 1.4 (run record of 1.4, Table 5). The census took the
tree for logic at the centre; its ``term`` registers sit with their lanes,
and the adder that stays at the centre spreads further in x in a band of
fewer rows (run record of 1.4, Table 6).


7.5 Derivative W512
-------------------

W512 carries the 1.1 function with weight lists of up to 512 words, for
payloads with larger feed clusters (64 beams of 32-feed clusters, 2,048
terms, for example). The four weight SRAMs become
RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um against 784.48 x
118.78 um. The block runs at 137.5 MHz in the outline, ports, pin shapes
and pin order of release 1.0, so its LEF takes the place of 1.2 on the same
chip, and the top module stays ``chukar_bfn``. The level is
``chukar_bfn_w512``.

Function
   The Chukar-BFN Interface, section 9, gives the datasheet of W512: the
   wider WEIGHT address and CONTROL length, revision code 2 in beat 4, the
   cases where requests meet that the wider fields change, the longest SWAP
   hold (8,195 cycles with the output ready, against 4,099 in 1.1) and the
   throughput of 512-word lists. Everything else is the function of 1.1.

Sources
   The 1.0 sources are frozen and the 1.1 patches are locked, so the RTL,
   the reference model, the generated cases and the testbench of W512 are
   made by two patches of the derivative's own, which make applies to a copy
   of the sources after the two 1.1 patches. The RTL patch is written from
   this section and the interface's, and the bench patch from the same
   sections by another author. Table 26 gives the RTL changes.

Table 26. RTL changes of W512.

=========================  ============================================================
Module                     Change
=========================  ============================================================
``chukar_sram_1p``         Depth parameter of 256 or 512 words, which sets the address
                           width and selects RM_IHPSG13_1P_256x64_c2_bm_bist or
                           RM_IHPSG13_1P_512x64_c2_bm_bist
``chukar_bfn``             Weight list depth of 512 words, passed down, and the wider
                           address and length nets
``chukar_ingest``          WEIGHT address from header bits [8:0], CONTROL length from
                           [9:0], dropped above 512, length registers of 10 bits
``chukar_weight_seq``      List address counter, last address and length compare of
                           9 and 10 bits
``chukar_output``          Revision code 2 in bits 7:5 of beat 4
=========================  ============================================================

Verification
   The reference model has a W512 variant with the wider fields and the new
   revision code, and the cases of the W512 bench are generated from it.
   The bench compares every output beat with the model. Beside every test
   of 1.1 at the new widths it covers address 511 and address 256 as a word
   of its own, list lengths 0, 1, 511 and 512, a length of 513 dropped and
   counted with the register kept, a SWAP while a 512-word frame is in
   flight, the revision code in every status packet, and the resets of 1.0
   in mid-traffic and in the first cycle after each reset ends, on 512-word
   lists. The command accepts twelve bench runs and the 1.1 bench has
   twelve, so the two random runs of 1.1 are merged into one,
   ``+test=random +input=random,full +output=random,pulses +seed=1,2``. It
   plays the random case with random input and output and seed 1, resets
   the block for the power-on length, and plays the case again with the
   input always valid, one-cycle output pulses and seed 2, comparing every
   output beat with the model in both passes. Each pass keeps the settings
   of its 1.1 run, so nothing that they checked is lost, and the W512
   workload (``+test=workload_w512``) takes the free place. The swaps run
   also bounds the input stop behind a held packet to between 15 x 512 and
   16 x 512 + 5 cycles, and the workload runs bound each input stop: none
   in the 1.0 workload and at most 520 cycles for a free slot in the W512
   workload.

Workloads
   The W512 workload is 64 beams of 32-feed clusters, 512 words and 512
   issue cycles per frame, measured as in section 5.6 over at least 16
   frames with the output always ready. A second run measures the 1.0
   workload. Both print ``FIGURE groups_per_cycle``, no other run prints
   it, and both must reach 0.97. The W512 workload gives the activity for
   power, over its measurement window, so that the weight load of 2,560
   input cycles, about a fifth of the run, is left out. The sign-off
   configuration names that run and window.

Other checks
   Mutants and coverage run with the W512 bench on the W512 RTL from the
   first landing at which the bench passes. The short four-state reset
   simulation and the scan shift simulation through every chain run on the
   W512 RTL and database. The configured draw of mutants leaves the three
   survivors of section 6.1. A property check of the W512 RTL in SBY
   (``make w512-proofs``) proves by k-induction that none of them, nor the
   four survivors of two further draws, changes a port in functional mode
   after a reset (W512 run record, section 6).

Area and outline
   Table 27 sizes W512 in the frozen outline of 1.0. The weight macros keep
   their width and grow by 72.56 um, so the macros take 985,476 um2 against
   757,789 um2 in 1.2, and the starting utilization rises to 63.1 % of the
   core. A netlist above 63.6 % stops the floorplan stage. The standard
   cells fill about 35.5 % of the free rows, as in 1.4.

Table 27. Area of W512.

====================================  ===================================  ==============  ==============
Item                                  Arithmetic                           Derived (um2)   First floorplan
====================================  ===================================  ==============  ==============
Weight macros                         4 x 784.48 x 191.34                  600,409         600,409
Feed macros                           4 x 702.83 x 136.97                  385,067         385,067
Standard cells after scan             1.2 netlist                          434,511         434,926
Core                                  3,181.44 x 706.86                    2,248,833       2,248,833
Starting utilization                  cells and macros over the core       63.1 %          63.16 %
Band at the weight macros             706.86 - 2 x 191.34                  324.18 um       324.18 um
Band at the feed macros               706.86 - 2 x 136.97                  432.92 um       432.92 um
Centre channel                        202.98 - 24.00                       178.98 um       178.98 um
====================================  ===================================  ==============  ==============

Corridor
   The frozen pins put ``clk`` and ``scan_in[7:0]`` at y = 580.8 to
   587.7 um on the west edge, which the north-west weight macro (y = 519.3
   to 710.6 um) would face at 4.8 um. The west half of both rows (W0, F0,
   W2 and F2) therefore stands 24.00 um (50 sites) east of the core edge,
   and the rows between the core edge and the keep-out of W0 and W2 form a
   corridor of 21.60 um (45 sites). It must hold the nine wires from the
   pins to the band, about 70 um south, which take 9 of the 45 vertical
   tracks of Metal2 or Metal4 at 0.48 um, and the first stage of the clock
   feeder, a sg13g2_buf_16 of 12.00 um that the tree places 8 um east of the
   pin. The TopMetal1 stripe at x = 12.6 um crosses the corridor with its
   via stacks to the rails, which block about 8 tracks of each layer below.
   That leaves about 28 tracks and 4.8 um of row on each side of the buffer,
   so 50 sites is the smallest offset on the site grid with room for a
   repair buffer on a scan input beside the feeder. The centre channel
   narrows to 178.98 um, and the north and south pins (x = 1,575.7 to
   1,615.3 um) stay more than 60 um inside it. The east half keeps the x
   positions of 1.0.

Density
   The lost rows lie over the weight macros, in columns 0 to 3 and 12 to 15
   of sixteen. Table 28 gives the density of each column of the 1.2
   placement, the same cells over the free rows of W512, and the first W512
   placement. Columns 3 and 12 held 33.0 and 40.1 % in 1.2 and would reach
   48.0 and 56.9 % in the shorter end band, at or above the placer's cap of
   0.50, with lanes 0 and 3 over those macros (x = 658 and 2,489 um in the
   1.2 placement). Unlike 1.4, where the lanes moved outward into empty
   ends, the ends of W512 are the narrowest part of the band, so the lanes
   have to stay at or move inward of their 1.2 places, towards the taller
   band at the feed macros, and the cells of the end columns must spread
   inward. The first placement did this by itself: columns 3 and 12 came to
   43.7 and 42.8 %, the peak column is 47.0 %, and lanes 0 and 3 stand at
   x = 615 and 2,517 um, within 45 um of their 1.2 places. The lane products
   read +0.241 ns at placement against +0.035 ns for 1.2, so no region or
   blockage is used.

Table 28. Density by column, percent of the free rows.

==========================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Placement                   0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
==========================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
1.2                         3.7   6.9   25.7  33.0  39.7  43.6  46.7  38.8  35.8  43.1  44.9  43.8  40.1  22.9  6.8   3.8
1.2 cells in W512 rows      4.8   10.1  37.5  48.0  40.5  43.6  46.7  41.3  35.8  43.1  44.9  43.8  56.9  33.4  9.9   5.5
W512, first placement       4.5   15.0  36.6  43.7  43.0  43.3  47.0  41.1  37.4  44.8  44.4  43.6  42.8  37.3  13.9  5.8
==========================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Grid
   The TopMetal1 stripes keep the pitch and offset of 1.0, and the Metal5
   straps over the SRAM rows are made by query over both macro kinds, so
   the taller weight macros get their straps without a setting. The static
   drop is fed from the chip's TopMetal2 strap set of 1.0 (VDD at
   y = 25 + 100 n um, VSS at 75 + 100 n um, n = 0 to 6), since the outline
   is that of 1.0.

Timing census
   The 512x64 macro takes 6.42 ns at slow from clock to ``A_DOUT`` against
   5.15 ns (Liberty, smallest slew and load), 1.27 ns more, or about
   1.33 ns with the 5 % derate. The read margin of the 1.0 budget, 1.8 ns,
   was set for the feed macro's 5.34 ns; with the weight macro's own time it
   gives 1.99 ns in 1.2 and 0.66 ns in W512. Table 29 gives every class
   whose slack the new macro, the corridor or the shorter end band changes,
   with its figure at the 1.2 sign-off, from ``scripts/census_w512.tcl`` on
   the final 1.2 database with the views' SPEF (worst setup +0.1277 ns and
   hold +0.0504 ns, equal to sign-off). The table also names the cells that
   placement can spread along the strip and where repair buffered long nets
   in 1.2, the two causes traced in 1.4.

Table 29. Path classes of 1.2 that W512 changes, ``func`` mode, setup at
slow (hold at fast).

==================  ================================  ===============  =============  ========================================
Class               1.2 sign-off                      Expected in      Lever below    Spreading and repair in 1.2
                                                      W512             +0.15 ns
==================  ================================  ===============  =============  ========================================
Weight read         +1.843 ns north, +1.799 ns south  +0.51, +0.47 ns  Weight SRAM    None: the capture registers sit within
(``A_DOUT`` to      (feed read +1.728, +1.697 ns)                      advance, at    19 um of the pins along the macro edge
capture)                                                               most 0.17 ns
Weight address and  +2.056 ns north, +2.999 ns        +2.1, +3.0 ns    Not needed     One register set per row at the centre;
enable (stage 0)    south, hold +0.560, +0.472 ns                                     the shared ``A_REN`` inverter sits by W1,
                                                                                      so the path to W0 runs 4,023 um through
                                                                                      four repair buffers
WEIGHT write        ``A_DIN`` +5.464, +5.478 ns,      +5.4 ns, hold    Not needed     ``weight_word`` spreads along the north
                    hold +0.052, +0.060 ns, load of   +0.05 ns, load                  edge of the band; its load enable runs
                    ``weight_word`` +1.739 ns         +1.7 ns                         900 um west through three repair
                                                                                      buffers
Weight capture to   +4.809 ns (capture), +2.310 ns    +4.8, +2.3 ns    Not needed     Delay registers spread from x = 350 to
delay registers     (stage-2 bank bit)                                                2,843 um; the bank bit passes five
                                                                                      ``buf_1``
Delay registers to  +5.695 ns                         +5.7 ns          Not needed     Direct wire of 421 um
the lanes
List counter and    +2.656 ns (counter), +1.109 ns    +2.6, +1.0,      Not needed     Compact at x = 1,135 to 1,347 um; the
length compare      (``head_*``), +1.133 ns           +1.1 ns                         credit path reaches the east capture
                    (credits)                                                         registers (bit 126)
Lane products       +0.128 ns                         +0.13 ns         Density of     Lane 2 spans x = 1,402 to 2,128 um with
                                                                       the lanes at   three repair buffers
                                                                       placement
Tree sum            +0.448 ns                         +0.45 ns         Term           ``term`` sits with lanes 0 and 1; one
                                                                       registers      unbuffered net of 727 um
                                                                       and adder
                                                                       together
Accumulator, loop   +0.950, +0.909 ns                 +0.95, +0.91 ns  Not needed     Within x = 1,534 to 1,659 um
``beam_out_ready``  +0.204 ns, hold +0.122 ns         +0.20 ns         Output unit    Four repair buffers within 52 um
                                                                       compact at
                                                                       the channel
Feed address        +0.335 ns north, +0.392 ns        +0.33, +0.39 ns  Local copy of  The feed-index select sits by the west
(stage-2 bank bit)  south                                              the bank bit   capture registers, five repair buffers
==================  ================================  ===============  =============  ========================================

   The weight read is the only class whose figure falls by more than
   0.05 ns. The capture registers move 72.56 um with the macro edges, which
   leaves their paths unchanged, and the weight read keeps about 0.47 ns,
   so the extra advance stays in reserve. The WEIGHT write, the weight
   capture and the list classes gain one address or length bit and end
   closer to the band centre by the taller macros, within 0.05 ns either
   way. The corridor lengthens only the feeder and the scan inputs, whose
   shift paths keep more than 2 ns. The classes of the 1.4 census hardly
   depend on the end band, and their risk is the spreading of their own
   cells, which the first placement did not increase (Table 28).

Clock
   The 1.2 tree script builds the tree from the floorplan by query. The
   feeder starts at the same pin, so its first stage stands in the corridor
   and its wire runs about 70 um south in the corridor before it turns east
   at the band, which adds about 0.02 ns to every arrival. The weight SRAM
   clock pins move 72.56 um towards the band centre and are reached by the
   same SRAM branch as the feed macros. The weight advance trades the read
   against the address and enable setup one for one: at the 1.2 advance of
   0.79 ns the read keeps about 0.47 ns and stage 0 about 2.06 ns. The SRAM
   branch reaches the ends at about 1.23 ns and the mean register arrival
   may not pass 2.186 ns, so the advance cannot exceed about 0.95 ns and
   could buy the read at most 0.17 ns. The tree therefore keeps one advance
   for both macro kinds, 0.70 ns within 0.06 ns at the tree stage. The mean
   register arrival must stay within 0.10 ns of 1.2's 2.086 ns at slow with
   the sg13g2_buf_4 drive, so that the chip's clock balance holds. On the
   W512 placement the registers stand too far apart for eight to a leaf
   within 1.2's cluster spans, so W512 clusters leaves over 300 um and
   branches over 600 um (width plus height), spaces the feeder's repeaters
   1,000 um apart, and drives each SRAM clock pin from an sg13g2_buf_4 leaf.

Each idea is judged at placement (density by column, global-route
congestion, slack at slow on the flow's estimate by class) and at the tree
stage. A database is routed only with no global-route overflow and timing
after the tree within about 0.1 ns of zero at slow, allowing for the
estimate's known offset to extraction.

Table 30 gives the targets of W512 beside the 1.2 figures from the sign-off
of the build of commit 33c8922.

Table 30. Targets of W512.

==============================================  ===============================  ================================
Figure                                          W512                             Revision 1.2
==============================================  ===============================  ================================
Setup and hold slack with 5 % OCV, both modes,  at least 0 ns                    setup +0.128 ns, hold +0.050 ns
three corners, ports at their budgets
Functional setup slack, slow                    at least +0.05 ns                +0.128 ns
Die area                                        at most 2,279,800 um2            2,279,743 um2
Outline, ports, pin shapes and order            those of release 1.0             those of release 1.0
Starting utilization                            63.1 % within 0.5                53.02 %
Total power at the W512 workload, typical       at most 70.0 mW                  60.99 mW (1.0 workload)
Clock network power at the W512 workload        at most 8.5 mW                   7.58 mW (1.0 workload)
Mean register clock arrival, slow, buf_4 drive  1.986 to 2.186 ns                2.086 ns
Latest minus earliest register arrival, slow    at most 0.40 ns                  0.385 ns
Static drop per rail                            at most 3 %                      0.095 %
Sustained groups per cycle, both workloads      at least 0.97                    1.000
Placed cells                                    at most 62,000                   30,601
Slew, capacitance and fanout violations         none                             none
==============================================  ===============================  ================================

The power bound follows from the macros. A read of the 512x64 macro takes
68.90 pJ at typical against 49.63 pJ, and each word reads two weight
macros, so the macros draw about 27.8 mW at the W512 workload against
23.24 mW, and 1.2's logic and clock scaled to the W512 issue rate give
65.6 to 67.7 mW in total. The bound is 5 % above the middle of that range.
A target that three different attempts miss stays open with its best
figure and its cause, and W512 is then not released.

As built, the placer spread the end columns inward by itself and kept the
lanes within 45 um of their 1.2 places. On the layout with the macro gap
(closure record of the macro-gap layouts), the sign-off of the staged build
measured functional setup at slow of +0.184 ns, hold +0.051 ns, a mean
register arrival of 2.083 ns with a spread of 0.332 ns and a static drop of
0.211 %. The tree has 615 buffers and its network draws 8.29 mW over the
W512 window, within its goal. The total power goal is missed at 78.93 mW.
It was scaled from 1.2's figure over its whole workload run, in which the
sequencer issues in about 77 % of the cycles, and over the window of that
run 1.2 itself draws 77.29 mW. The macros alone draw 34.1 mW when a word
issues in every cycle. The goal stays open with its figure.

8. Integration notes
====================

The block is placed R0 between the channelizer and the beam router, with the
feed pins facing the channelizer and the beam pins facing the beam router.
Over the block the chip may route on TopMetal2 only.

The block's supply pins are its TopMetal1 stripes, which run north to south.
The chip's TopMetal2 straps run east to west across them. The static drop
check assumes one VDD strap and one VSS strap every 100 um, with the VDD
straps at y = 25 + 100 n um and the VSS straps at y = 75 + 100 n um from the
south edge of the block (n = 0 to 6), and it feeds the grid at each
crossing of a TopMetal1 stripe with a strap of its net. A wider strap pitch
on the chip raises the drop and needs the check to be run again. The drops
of the chip and the block add. The Chukar-BFN Integration Notes, section 7,
share the 36 mV limit between them.

The channelizer and the beam router are reset with the block, by the same
``rst_n`` asserted for at least 4 cycles with the clock running. They are
assumed to enter reset within two cycles of its assertion (section 3.2).
SRAM contents are undefined after reset. The chip must write the weights and
the control registers again before it sends frames.

``scan_en`` must be driven from the falling edge of ``clk`` and reach the
block between 0 ns and 2.0 ns after that edge, as timed in the ``shift``
mode. ``scan_mode`` is held high for the whole test, and ``rst_n`` is
asserted after scan mode ends.
