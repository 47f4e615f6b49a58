=====================================
First Placement of the Full Design
=====================================

The flow was run from the full-size RTL at commit 49543d4 through
synthesis, floorplan and placement (``make place THREADS=6``). Timing is
the slow corner (1.08 V, 125 C) in functional mode, with ideal clocks, the
kit's wire parasitics estimated on the placement and no repair of setup
timing. Report lines are in ``place_first_excerpts.txt``.

1. Results
==========

The figures of the run are listed in Table 1.

Table 1. Figures.

===============================  =================================================
Figure                           Value
===============================  =================================================
Cells after synthesis            30,457 (8 SRAMs, 3,012 flip-flops, 4,546 ties,
                                 21 clock gates, no buffers)
Standard-cell area, synthesis    390,462 um2
Standard-cell area, scan         434,195 um2
Starting utilization             53.00 %
Die                              3191.04 x 714.42 um
Core                             3181.44 x 706.86 um, aspect ratio 4.50
Channels                         206.82 um, north and south
Placed instances                 33,602
Setup WNS / TNS                  -0.044 ns / -0.044 ns
Global route, trial              0 overflow, 21.6 % of the resources used
===============================  =================================================

The worst setup path of each class is given in Table 2.

Table 2. Worst paths by class.

=====================  ================================================  =========
Class                  Path                                              Slack ns
=====================  ================================================  =========
Register to register   ingest.input_type_reg to ingest.counter[111]       -0.044
Accumulator loop       accumulator[0][0] to accumulator[0][3]              0.875
SRAM read              feed bank 3 B_DOUT[5] to bank_sample[77]            1.157
SRAM input             weight_seq.stage2_bank_reg to feed bank 1 B_ADDR    1.339
Feed input             feed_in_last to ingest.input_last_reg               2.836
feed_in_ready          feed_in_ready_reg to the port                       2.586
beam_out_ready         beam_out_ready to beam_out_data[22]_reg             0.171
Beam output            beam_out_data[12]_reg to the port                   2.970
Reset                  rst_n to the synchronizer (2.0 ns bound)            1.594
Scan output            chain end to scan_out[5]                            1.796
=====================  ================================================  =========

The failing path is the carry chain of a 16-bit status counter in the
ingest, 16 gates deep after synthesis. The lane partial products follow at
0.11 ns. Both are left to timing repair after the clock tree.

2. Earlier Runs and Fixes
=========================

The first placement, on an earlier state of the RTL, gave a WNS
of -7.689 ns and a TNS of -20.738 ns. The worst path ended at an SRAM
enable with a library setup time of -14.203 ns::

   7.050 ^ feed_buffer.g_bank[1].feed_ram.macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
 -14.203   -7.153   library setup time

Before the tree is built, the SRAM clock pins took their slew from one
sg13g2_buf_4 driving the whole unbuffered clock net, far outside the
Liberty tables. Both mode constraints now set a clock transition of
0.15 ns until ``clock_tree_built`` is set, and propagate the clock after
it.

The same run left the scan enable tree unbuilt, with 120 ns slews at every
SCE pin (``weight_seq.capture[3][59]_reg/SCE 2.51 119.97 -117.46``).
``repair_design`` and ``buffer_ports`` pass over nets held by case
analysis, so placement now lifts the case analysis on scan_en and scan_mode
for port buffering and design repair, and sets it again before
legalization and the reports.

Global placement put the feed capture registers up to three sg13g2_buf_4
repeaters away from the SRAM outputs. Each flip-flop whose D pin is on an
SRAM output is now placed by script in the two rows in front of the macro,
under its pin, fixed through global placement and released to the
legalizer. The spare flip-flops had been left without a clock because their
clock pin is of type CLOCK, which the tie loop skipped. That failed the
sign-off ``constrained`` check until the loop was corrected.

The figures before and after are compared in Table 3.

Table 3. Before and after.

==========================  ==============  ==============
Figure                      First run       This run
==========================  ==============  ==============
Setup WNS                   -7.689 ns       -0.044 ns
Setup TNS                   -20.738 ns      -0.044 ns
SRAM read slack             0.369 ns        1.157 ns
Repeaters on SRAM read      3               0
Worst SCE slew              119.97 ns       within limit
Slew, cap, fanout misses    many            none
==========================  ==============  ==============

3. Congestion and Density
=========================

Global placement ran routability-driven with its own estimate, which ended
at a weighted congestion of 1.035. That estimate counts the SRAM rows, which
block Metal1 to Metal4, as overflow, so it overstates the band. A trial
global route of the placed checkpoint, in a session apart from the flow,
with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5, routed with no overflow. Metal2 was the fullest layer at 46 %.

The cell density in sixteen columns across the core peaks at 53 % in the
centre of the band. The 400 um at each end hold the weight capture rows,
the west pins and little else, so the centre stays within the density cap
of 0.50.

4. Not Run or Not Checked
=========================

The clock tree, hold timing, the fast corner and the shift mode were not
timed in this run. The shift mode constraints were read only by the early
sign-off run. That run passed lock, constrained and exceptions, and failed
sdc, because the scan ports in both modes and the functional ports in shift
mode carry delays that no ``[[timing.port]]`` entry of the sign-off
configuration budgets. With such entries added to a trial copy of the
configuration, the early run ended SIGNOFF PARTIAL with sdc passing. The
trial global route is not part of the flow, and its adjustments belong to
the routing stage. Antenna, power grid drop and routed layer use were not
examined.
