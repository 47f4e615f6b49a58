==========================================
Closure in the Frozen Outline
==========================================

The signed-off build of commit 6b8a86f left thin margins and loose ends: 4,546
tie cells, +0.033 ns of shift setup through a chain of small scan-enable
buffers, flow slacks that differed from sign-off's by up to 0.2 ns, and a
single ECO round that could leave misses. This record covers the runs of
2026-12-23 and 2026-12-24 that closed them. Each full run used ``make
THREADS=8`` from synthesis to the views.

1. Runs
=======

Table 1 lists the runs that decided something.

Table 1. Runs of the closure.

===========  ===================================  ========================================================
Run          Flow                                 Outcome
===========  ===================================  ========================================================
baseline     commit 48e89e3                       Sign-off timing equal to the signed-off build (func setup
                                                  +0.455, shift setup +0.033, hold +0.017 ns)
run2         ties shared, new estimates           Flow's final slack 0.090 ns against sign-off's 0.370 ns
run3         platform Liberty, one ECO round      Sign-off FAIL: hold -0.005 ns at a weight SRAM input, 4
                                                  feed SRAM inputs over their slew limit
run4         scan-enable tree, two ECO rounds     Sign-off: every check passed but the committed views and
             (commit fb75a02)                     the recorded figures, which were then renewed
===========  ===================================  ========================================================

2. Tie cells
============

Synthesis maps every tied pin to a tie cell of its own. After global
placement each tie now serves up to 8 loads whose pins lie within 30 um
(Manhattan) of it, and is placed at their centre. The bound is about four
gcells of 7.2 um, and the median distance from a flip-flop without a reset
to its seventh neighbour of the same kind is 29.7 um. A shared net of 8 reset
pins and 111 um of wire loads the tie with 0.057 pF, under its 0.3 pF limit.
Legalization moves some loads afterwards, up to 50.5 um from their tie
(5.9 % beyond 30 um)::

    sg13g2_tiehi  loads  3062  ties  3062 ->  526  largest fanout 8  farthest load  29.99 um
    sg13g2_tielo  loads  1476  ties  1476 ->  188  largest fanout 8  farthest load  29.24 um
    tie cells      4538 ->   714  (0 without loads removed, 0 left as they were)

Sign-off counted 31,394 placed cells on 6_2_eco of run4, against about
31,000 planned and 35,429 before. The cell area is 468,897 um2, 54.5 % of
the frozen core with the macros.

3. Scan enable in the shift mode
================================

``scan_en`` changes at the falling edge of ``clk`` and reaches the block up
to 2.0 ns after it, so its paths have 8 ns to the next rising edge at 50
MHz. Repair had built it as a chain of 538 buf_1 cells along the strip, and
the worst path took 6.5 ns from the pin to a weight SRAM enable. The tree is
now built from the floorplan after global placement: a trunk of buf_16 along
the band's centre line with one tap for each 400 um column, leaf and branch
buffers of fanout 8 at the centroids of their loads, and the SRAM-enable
gates hung from the tap of their column. Placement then repairs the tree
against the shift constraints with a 3 ns margin. The worst path, routed
and extracted, before and after (slow corner, ns)::

    before                                     after
    2.000 15.164 ^ input external delay        2.000 15.176 v input external delay
    0.241 15.409 ^ input11033/X (buf_1)        0.122 15.320 v scan_enable_root/X (buf_16)
    0.615 16.024 ^ fanout11654/X (buf_2)       0.140 15.460 v scan_enable_trunk_0/X (buf_16)
    1.107 17.131 ^ fanout11380/X (buf_1)       0.185 15.645 v scan_enable_trunk_1/X (buf_16)
    0.922 18.053 ^ fanout11379/X (buf_1)       0.236 15.881 v scan_enable_trunk_2/X (buf_16)
    0.510 18.564 ^ fanout11355/X (buf_1)       0.238 16.119 v scan_enable_trunk_3/X (buf_16)
    0.396 18.960 ^ fanout11345/X (buf_1)       0.254 16.373 v scan_enable_sram_2/X (buf_2)
    0.482 19.442 ^ fanout11337/X (buf_1)       0.743 17.117 ^ _49596_/Y (nor2b_2)
    0.561 20.004 v _49596_/Y (nor2b_2)         1.402 18.518 ^ place10015/X (buf_1)
    1.154 21.158 v place10015/X (buf_1)        0.533 19.052 ^ place10014/X (buf_1)
    0.494 21.652 v place10014/X (buf_1)        -> W1 A_MEN, required 21.407, slack +2.355
    -> W1 A_MEN, required 21.338, slack -0.314

These two paths come from trial builds of the placement stage with and
without the tree on the same scripts. Sign-off on run4 gives +2.758 ns of
shift setup at the slow corner and +0.019 ns of shift hold at the fast one.
The remaining path runs through the SRAM-enable gate, which synthesis shares
between the two weight SRAMs of a row, 2.4 mm apart. A tester places the
falling edge within a few hundred picoseconds, so 2.76 ns of setup margin and
the half cycle of hold margin cover it. The chain ends keep their half-cycle
budgets: ``scan_in`` to the first flip-flop had +7.8 ns and the last
flip-flop to ``scan_out`` +8.6 ns at the slow corner in the trial build.

4. Flow figures against sign-off's
==================================

Run2 showed the flow's extracted slack 0.28 ns below sign-off's on the same
database. Three causes were found by reading sign-off's scripts and notes in
its run folder:

- Sign-off times the standard cells with the OpenROAD platform's revision of
  the kit's Liberty, and the flow used the kit's later revision, which
  differs in delays and pin capacitance.
- Sign-off scales the nominal extraction's capacitance by 1.12 and 0.88 for
  the slow and fast corners and keeps resistance. The flow scaled both by
  1.11 and 0.89.
- The port budgets count from the mean register arrival, which the SDC
  computes when it is read. The ECO read it before the parasitics, and the
  route stage before any estimate, so both worked from ideal wires.

With all three changed, the flow's slacks on run2's database equal sign-off's
(func setup 0.370, shift setup 0.009, hold at fast 0.028 ns). The estimates
before extraction were refitted to sign-off's extraction of the baseline's
final database, net by net: the global route estimate had 1.13 to 1.49 times
the extracted capacitance, and the Steiner estimate 0.7 times the
resistance. ``make timing-table`` writes flow_vs_signoff.rst, which gives
the flow's worst slacks against sign-off's per database, mode and corner
for run4. On the routed, 6_1_eco and 6_2_eco databases the flow and sign-off
agree to the picosecond. The flow's estimates at the clock tree and at
global route are judged against sign-off on the routed database that
followed them, so repair and routing lie between the two. Their largest
difference is one path, from ``ingest.input_data[31]_reg`` to the write
enable register of feed bank 1, which the global route estimate put at
+0.200 ns and sign-off at -0.262 ns after detailed routing; the next path
read +0.032 ns at sign-off. The first ECO round repaired it.

5. ECO rounds
=============

Run3 repaired once on the extraction of 6_final and failed sign-off: the
repair had worked from estimates on the nets it touched, so one weight SRAM
data input ended 5 ps short of hold, and four feed SRAM data inputs were over
their 0.595 ns slew limit. Two of those are driven by write data registers
that synthesis shares between the banks of both rows, and repair had not
buffered them. The ECO is now two rounds, each on a fresh extraction of the
database before it, and a round that meets its margins passes the database
on. Repair fixes slew first, and a driver left over an SRAM input's limit is
sized up, or, if it is a register, gets a buffer for its SRAM loads::

    ECO 6_final: setup -0.262 ns, hold -0.028 ns, 7 slew, capacitance or fanout violation lines
    ECO: eco_slew_buffer_1 after feed_buffer.g_bank[0].feed_ram.write_data[7]_reg for the slew at 1 SRAM pins
    ECO: 424 nets touched
    ECO 6_1_eco: setup 0.105 ns, hold 0.035 ns, 5 slew, capacitance or fanout violation lines
    ECO: place9846 sg13g2_buf_1 -> sg13g2_buf_4 for the slew at feed_buffer.g_bank[0].feed_ram.macro/A_DIN[18]
    ECO: 47 nets touched

6. Figures before and after
===========================

Table 2 compares sign-off on the build of commit 6b8a86f with sign-off on
run4.

Table 2. Sign-off figures.

=====================================  ===============  ===============
Figure                                 6b8a86f          run4 (fb75a02)
=====================================  ===============  ===============
Setup, func, slow (ns)                 +0.455           +0.108
Setup, shift, slow (ns)                +0.033           +2.758
Hold, fast (ns)                        +0.017           +0.019
Placed cells                           35,429           31,394
Cell area (um2)                        498,775          468,897
Clock skew at the registers (ns)       0.642            0.636
Power at the workload (mW)             65.9             66.0
Static drop (%)                        0.06             0.063
DRC, LVS                               clean            clean
=====================================  ===============  ===============

The functional setup margin is smaller because the flow no longer repairs
against the pessimistic estimates of the earlier wire values. It is met at
sign-off with the specification's uncertainty and derates.

7. Not checked or weak
======================

- The distance bound of the tie sharing holds when the ties are shared, not
  after legalization.
- The flow repairs the shift mode only at placement. The clock tree and the
  ECO rounds repair the functional mode alone.
- The SRAM-enable gate shared by the two weight SRAMs of a row is left as
  synthesis gives it.
