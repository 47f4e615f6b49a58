==============================
Chukar-BFN Design Review
==============================

The architecture plan, which became the Chukar-BFN Specification, was
reviewed by reading it against the requirements and working each failing
case through it. Nothing is claimed to have been run unless the last column
of a table names a run, and even then the status of each covering test or
run is recorded in ``runs/`` and the README, not here.

Testbench runs are named by their plusarg to ``tb/chukar_bfn_tb.sv``.

1. First review
===============

The first review covered normal operation, limits and errors, mode changes,
and the budgets. Table 1 gives its findings, each with the fix now in the
specification and the test or run that covers it.

Table 1. Findings of the first review.

====  =========  ==============================================  ============================================  ==================================
No.   Severity   Failing case                                    Fix                                           Covered by
====  =========  ==============================================  ============================================  ==================================
1     serious    ``beam_out_ready`` registered at its pin. With  ``beam_out_ready`` drives the output          ``+test=backpressure`` (random
                 ready high in two cycles running, the output    register enable, the arbiter and the FIFO     ready with one-cycle pulses),
                 register still shows beam b in the second, so   read directly, all placed at the south        ``+test=one_word`` (one beam a
                 b is taken twice and b+1 is lost later.         channel. Only ``feed_in_ready`` is a          cycle), sign-off timing on
                 Waiting for the registered ready instead        flip-flop at its pin. About 3 ns of budget    ``beam_out_ready``
                 halves the rate, and one-word clusters fall to  against a path of about 1 ns.
                 0.5 groups a cycle.
2     serious    Swap against the pipeline. The last word of     A frame is given its bank when its 64th beat  ``+test=swaps`` (SWAP 0 to 4
                 the frame before a SWAP reaches stage 2 after   is accepted. Bank bit, length and shift are   cycles from the last issue, 1 and
                 the active select has flipped and reads bank    latched at its first issue and carried to     15 frames buffered, WEIGHT right
                 B's capture registers. A SWAP decoded before    the stage 2 select. Held packets wait until   after SWAP, sequencer idle and
                 the previous frame's 64th write gives that      no slot or word before stage 2 carries the    busy)
                 frame bank B.                                   old bank.
3     serious    A slot being filled counted as free. With the   Slots are free, filling or full, and a slot   ``+test=flood`` (``feed_in_valid``
                 buffer full, the next frame's first beat goes   is claimed at a frame's first beat. At a      always high, assertions that port
                 into the slot whose 64th beat is still in the   frame boundary ``feed_in_ready`` needs        A writes no full or foreign slot
                 write pipeline, over the frame about to be      another free slot.                            and ports A and B never share one)
                 read.
4     serious    Outline sized before scan replacement. About    Utilization is counted on the scan-replaced   floorplan check
                 2,500 flip-flops grow by 14.5 um2 each, and     netlist at the floorplan checkpoint, before   (``scripts/check_floorplan.py``),
                 the placed design starts at 54.7 % in a core    repair. Core about 2.16 mm2, 3,120 x 693 um.  53.0 % within 0.5
                 sized for 53 %, which cannot grow after
                 freeze.
5     serious    List end without the end-of-cluster flag. With  The word at address length - 1 ends a         ``+test=random`` (cut cluster,
                 length 31 and beam 5 ending at word 20, words   cluster whatever its flag, and is counted.    output held not ready for 300
                 21 to 30 stay in the accumulator, the frame's   The credit rule treats it as an end. The      cycles, then a good frame)
                 last beam lacks ``beam_out_last`` and the next  first word of each frame starts a cluster.
                 frame's beam 0 takes in the tail.
6     moderate   A 64th beat without ``feed_in_last`` made the   A frame is complete only if beat 64 carries   ``+test=malformed`` (63, 65 and 70
                 frame issuable, although such a frame is        last. Otherwise it is malformed and           beats, 64 beats without last
                 dropped.                                        discarding starts.                            before a STATUS header, each
                                                                                                               followed by a good frame)
7     moderate   CONTROL with length 300 is accepted. The 8-bit  CONTROL with length above 256 or shift above  ``+test=malformed`` (length 300
                 address counter never reaches length - 1, the   16 is dropped and counted, and the register   and shift 20, each followed by
                 slot is never freed and input stops for good.   keeps its value.                              SWAP and frames), ``+test=reset``
                 A reset inside a WEIGHT packet makes its                                                      (reset between WEIGHT beats)
                 payload decode as such headers.
8     moderate   An asynchronous reset inside an SRAM write      SRAM contents are undefined after reset and   ``+test=reset`` (mid-traffic and
                 window can write a word at a mixed address,     must be written again. Datapath and SRAM      inside a WEIGHT packet, reload,
                 and port signals fall in mid-cycle.             address and data registers are not reset.     next frames bit-exact, first beat
                                                                 The neighbours are reset with the block.      after release)
9     moderate   SRAM input hold is up to 1.03 ns at the slow    SRAM clock pins are driven about 0.7 ns       sign-off timing (setup and hold at
                 corner (0.40 ns fast) against about 0.45 ns     ahead of the registers, which also adds that  each SRAM pin, slow and fast
                 clock to Q, which needs delay cells on about    margin to the DOUT capture. The strip beside  corners)
                 480 driven SRAM inputs.                         the pins keeps room for hold buffers.
10    moderate   The ``LANES`` fallbacks do not fit the          Only ``LANES`` = 4 keeps the specified        trial synthesis cell count
                 specified memories. At 2 a 48 x 12 list needs   memories. A smaller value is studied only if  (``runs/``) at ``LANES`` = 4
                 288 words and a feed bank 512 words. At 3 the   the cell count is far above 31,000, with      against 31,000
                 bank address breaks.                            other macros and a new outline.
11    moderate   Logic crowds the centre. About 85 % of it sits  Capture and delay registers beside the        placement density map and
                 in the middle 1.5 mm at 57 to 63 % local        weight macros at the ends, lanes spread west  global-route congestion of the
                 density while the ends are nearly empty.        and east of the centre, placement density     first placed run
                                                                 capped.
12    minor      The credit counter starts at 16 while reset     Credits in use are counted, zero after        four-state reset simulation,
                 clears the flip-flops, and nothing issues       reset.                                        followed by a frame whose first
                 after reset.                                                                                  word issues
13    minor      The workload window was undefined. Filling and  Measured at the ports from the first beam of  ``+test=workload`` (``FIGURE
                 draining take about 79 cycles, and 4 frames     frame 2 to the first beam of the frame after  groups_per_cycle``, at least 0.97)
                 read 0.88 groups a cycle.                       the last measured, over at least 16 frames.
14    minor      Scan shift drives random SRAM enables and       SRAM enables are held low while ``scan_en``   scan shift simulation
                 writes, and the reset synchronizer holds        is high. A reset follows the end of scan      (``tests/scan``) through each
                 shifted data after test.                        mode.                                         chain, SRAM enables checked low
15    minor      Static drop fed over whole TopMetal1 pins       Feed points at the crossings with the chip's  sign-off ir with those feed points
                 reads a few millivolts and shows nothing.       TopMetal2 straps, at the 100 um pitch given
                                                                 in the Chukar-BFN Specification, section 8.
16    minor      About 1,840 SRAM inputs are tied (BIST, masks,  Tie cells within the fanout limit beside the  trial synthesis cell count
                 the write side of port B, DLY), which the area  SRAM pins, counted in the area and cells.     (``runs/``)
                 and cell estimates left out.
17    minor      A status packet may leave anywhere among the    Counters are sampled when the STATUS header   ``+test=status`` (reads in
                 beam samples, and its counters could not be     is accepted.                                  mid-traffic compared with the
                 matched against the model.                                                                    model)
====  =========  ==============================================  ============================================  ==================================

2. Second review
================

A second reading of the revised plan found two further cases, given in
Table 2.

Table 2. Findings of the second review.

====  =========  ==============================================  ============================================  ==================================
No.   Severity   Failing case                                    Fix                                           Covered by
====  =========  ==============================================  ============================================  ==================================
18    moderate   Error recovery had two readings. After a frame  Settled in the Chukar-BFN Interface, section  ``+test=malformed`` (frames of 63
                 ends early with last on beat 40, discarding up  2.4. Discarding ends with the erroneous beat  and 40 beats followed by a good
                 to the next last could drop the good frame      if it carries last. A packet beat inside a    frame, SWAP after beat 20 followed
                 that follows. A one-beat SWAP inside a frame    frame ends the frame and is decoded as a      by frames)
                 could be executed or dropped.                   header, and a SWAP there is executed.
19    serious    ``scan_en`` switching was timed in no mode. If  ``scan_en`` changes at the falling edge of    sign-off timing in the shift mode
                 it reaches registers near the pin before their  ``clk``. In the shift mode it has an input
                 clock edge has come through the tree, they      delay from that edge instead of case
                 capture functional data during load.            analysis, and setup and hold are checked at
                                                                 each scan flip-flop, clock gate and SRAM
                                                                 enable (Chukar-BFN Specification, section
                                                                 3.1).
====  =========  ==============================================  ============================================  ==================================

3. Review of revision 1.2
=========================

The plan of revision 1.2, a new implementation of the 1.1 function with a
designed clock tree and power targets of its own, was reviewed in the same
way. Table 3 gives its findings, each fixed in the plan.

Table 3. Findings of the revision 1.2 review.

====  =========  ==============================================  ============================================  ==================================
No.   Severity   Failing case                                    Fix                                           Covered by
====  =========  ==============================================  ============================================  ==================================
20    serious    The push targets could be missed with no end.   A target missed after three attempts stays    sign-off goals of
                 A target that three attempts miss left          pending with its best figure and cause.       ``chukar_bfn_r1_2``, README
                 revision 1.2 neither signed off nor abandoned,  Revision 1.2 is then not released, and 1.1    release table
                 and no release could follow.                    stays the current release.
21    serious    The total power bound left no room for the      Total at most 63.0 mW with clock power at     sign-off ``power_mw`` and
                 rest of the design. With the clock at its       most 9.0 mW: 1.1 less its clock network is    ``clock_power_mw`` goals
                 bound, the other parts of 1.1 alone came to     53.3 mW, so both can hold together.
                 about 53 mW.
22    moderate   Trees were to be judged at the tree stage on    At the tree stage: arrival spread on the      ``make r1-2-clock-figures``,
                 power and skew figures that exist only after    flow's estimate, buffers and levels, and      sign-off power of 1.2
                 routing.                                        power on placement parasitics with the 1.0
                                                                 workload's activity, against the same
                                                                 figures of the 1.0 tree. Power is confirmed
                                                                 on the routed block.
23    moderate   Builds of 1.0, 1.1 and 1.2 side by side at the  ``make signoff`` builds and signs off the     release record of 1.2
                 pinned thread count oversubscribe the cores     three one after another.
                 and change nothing in the result.
24    serious    A new tree in the shared settings changes the   Revision 1.2 has its own tree script and      ``[[rebuilt]]`` and GDS checksums
                 stamps of every 1.0 stage and rebuilds release  settings, passed to the shared rules as make  of 1.0 and 1.1 in the release
                 1.0 differently.                                variables. The 1.0 stamps are unchanged.      record
25    moderate   A mean register arrival target below 2.0 ns is  Target mean at most 2.3 ns at slow, with the  SRAM advance check of the tree
                 below the floor. The far SRAM is 2.8 mm from    SRAM branch tapped at the feeder end          stage, ``make r1-2-clock-figures``
                 the pin and its registers come 0.70 ns after    (Chukar-BFN Specification, section 7.2).
                 it.
====  =========  ==============================================  ============================================  ==================================

4. Review of revision 1.3
=========================

The plan of revision 1.3, the 150 MHz grade of the 1.1 function, was
reviewed in the same way. Table 4 gives its findings, each fixed in the plan
(Chukar-BFN Specification, section 7.3). They continue the numbering of
Table 3.

Table 4. Findings of the revision 1.3 review.

====  =========  ==============================================  ============================================  ==================================
No.   Severity   Failing case                                    Fix                                           Covered by
====  =========  ==============================================  ============================================  ==================================
26    serious    The stage-2 bank select into the feed SRAM      Listed in the census with its own levers: a   slack of the path at placement,
                 address pins falls to about -0.05 ns at         local copy of the bank bit at each end of     tree stage and sign-off in the
                 6.666 ns and was left out of the levers.        the strip, or a later read clock leaf.        run record of 1.3
27    serious    ``beam_out_ready`` needs about 0.43 ns more     Repair at placement with a margin, then both  sign-off port timing in ``func``
                 than its inside budget, with no stage to move   outcomes of the FIFO read computed ahead if   at slow, and the locked bench on
                 into and port-register skew bounded.            the path report calls for it.                 the RTL of 1.3
28    serious    Scheduled skew breaks hold at fast on scan      Skew listed with the hold slack at fast in    hold at fast in ``func`` and
                 links and short paths in both modes.            both modes. Scan order avoids links into a    ``shift``, and the scan shift
                                                                 delayed group, or the hold cells are          simulation of every chain
                                                                 counted in area and power.
29    minor      Moving stage-9 logic into stage 8 enters the    Nothing moves into the accumulator loop. The  slack of the loop and of stage 9
                 accumulator loop, which keeps only about        shift is decoded into a register ahead of     at sign-off
                 +0.27 ns.                                       stage 9 instead.
30    minor      A power target of 70.0 mW broke the stated      The target is 69.8 mW, 5 % above 1.2 scaled   sign-off ``power_mw`` goal of
                 5 % energy cap.                                 to 150 MHz.                                   ``chukar_bfn_r1_3``
====  =========  ==============================================  ============================================  ==================================

5. Review of revision 1.4
=========================

The plan of revision 1.4, the 1.2 netlist in an outline 83.16 um lower, was
reviewed by reading. The review recomputed the area, utilization, row,
band, pin-window and channel figures, which hold, and found no serious
fault. Table 5 gives its four findings, each fixed in the plan (Chukar-BFN
Specification, section 7.4). They continue the numbering of Table 4.

Table 5. Findings of the revision 1.4 review.

====  =========  ==============================================  ============================================  ==================================
No.   Severity   Failing case                                    Fix                                           Covered by
====  =========  ==============================================  ============================================  ==================================
31    moderate   Padding the lane cells or lowering the density  No padding on the multipliers, the output     slack of both classes at
                 at the centre lengthens the wires of the lane   unit at the normal density, and the lanes     placement, tree and sign-off in
                 partial products and of ``beam_out_ready``,     moved whole.                                  the run record of 1.4, and the
                 the thinnest margins.                                                                         setup goal of ``chukar_bfn_r1_4``
32    minor      The VSS strap at 675 um falls off the lower     The strap set of 1.4 is stated (VDD n = 0 to  sign-off ``ir`` check with the 1.4
                 die, so the drop figure's feed points change.   6, VSS n = 0 to 5).                           strap set, and the 1.4 section of
                                                                                                               the integration notes
33    minor      The die was given as 2,014,356 um2; it is       Corrected.                                    sign-off ``die_area_um2`` goal
                 2,014,376 um2.
34    minor      The column trees reach about 42 um less         Stated, and the feeder's slew and the         tree-stage report and the 1.4
                 towards each row, not 83 um, and the feeder     insertion delay are read again.               insertion delay table of the
                 loses a repeater, so the insertion delay                                                      integration notes
                 changes.
====  =========  ==============================================  ============================================  ==================================

6. Review of derivative W512
============================

The plan of W512, the 1.1 function with 512-word weight lists in
RM_IHPSG13_1P_512x64_c2_bm_bist macros in the outline and pins of 1.0, was
reviewed once by reading, against the budgets and the limits. The review
recomputed the macro sizes, bands, macro area, channel and corridor
figures, die area, clock-to-DOUT times, stage-0 figures, SWAP hold, widths
and throughput window, which hold. Table 6 gives its five findings, each
fixed in the plan (Chukar-BFN Specification, section 7.5). They continue
the numbering of Table 5.

Table 6. Findings of the W512 review.

====  =========  ==============================================  ============================================  ==================================
No.   Severity   Failing case                                    Fix                                           Covered by
====  =========  ==============================================  ============================================  ==================================
35    serious    A power bound of 63.0 mW fails on the Liberty   Bound 70.0 mW, 5 % above the middle of that   sign-off power goals of
                 energies of the 512x64 macro: 68.90 pJ a read   range, and 8.5 mW for the clock network. The  ``chukar_bfn_w512`` and the power
                 against 49.63 pJ, two macros a word, so about   configuration names the power run and its     table of the W512 run record
                 27.8 mW in the macros and 65.6 to 67.7 mW in    window, which leaves the weight load out.
                 total.
36    moderate   A thirteenth bench run fails the command's      Two runs of 1.1 merged into one, and the      ``chukar_bfn_w512 --only
                 limit of twelve, and two runs named after the   configuration names the power run.            design,bench`` in CI
                 workload leave the power run to the default.
37    moderate   Columns 3 and 12 held 33.0 and 40.1 % in 1.2,   Column census of the W512 floorplan, lanes 0  density map and lane-class slack
                 which the shorter end band raises to about 48   and 3 kept at or inward of their 1.2 places,  at placement, tree and sign-off in
                 and 57 %, above the placer's cap, and lanes 0   and the lane classes judged at placement.     the W512 run record
                 and 3 sat over the weight macros.
38    minor      Starting utilization is 1,419,987 /             Corrected, and the floorplan window set from  floorplan check of W512
                 2,248,833 um2 = 63.1 %, not 63.2 %.             it.
39    minor      The 1.8 ns read margin of the 1.0 budget was    Margin restated per macro from the 1.2        weight-read class at placement,
                 set for the feed macro. With the weight         sign-off, and the limit of the advance        tree and sign-off, and the W512
                 macro's own time it gives 1.99 ns in 1.2 and    stated.                                       insertion delay table
                 0.66 ns in W512, and the weight advance is
                 limited to about 0.95 ns by the arrival
                 window, so it buys at most 0.17 ns.
====  =========  ==============================================  ============================================  ==================================
