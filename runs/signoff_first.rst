=====================================
First Full Sign-off Run
=====================================

The frozen RTL (commit 49543d4) was taken through the whole flow with
``make gds THREADS=8`` in 15 minutes, and judged by
``signoff run signoff/chukar_bfn.toml -j 10`` in 29 minutes, of which DRC
took 27. The drop check was repeated with the feed points at the chip's
TopMetal2 straps (``--only power,ir``).

1. Verdict
==========

The run ended ``SIGNOFF FAIL``, with 26 checks passed and four failed:
slack, clocks, electrical and record. Function (bench, gate simulation,
coverage, mutants), logic (size, equivalence, RTL match, structure,
crossings), layout (placement, macros, grid, routing, antenna, power, drop)
and both decks (DRC with the extra rules, LVS) passed. Table 1 gives the
main figures.

Table 1. Figures.

===========================  ======================================
Figure                       Value
===========================  ======================================
Setup slack, func, slow      +0.394 ns
Setup slack, shift, slow     +0.048 ns (scan_en to a feed SRAM)
Hold slack, worst            -0.201 ns (func and shift, slow)
Placed cells                 35,552
Cell area                    497,960 um2
Utilization after routing    55.8 %
Clock latency, skew          2.694 ns, 0.416 ns
Wire length                  1.79 m, 212,403 vias
Power, workload, typical     65.9 mW
Static drop                  0.74 mV (0.06 %)
===========================  ======================================

2. Misses
=========

Hold at the weight SRAM inputs failed at every corner, 82 to 132 endpoints::

   fail hold/func/slow_1p08V_125C: -0.20144 ns (at least 0),
   ingest.weight_word[86]_reg/Q to weight_seq.g_weight_ram[3].weight_ram.macro/A_DIN[22]

   2.4824 ^ ingest.weight_word[86]_reg/CLK (sg13g2_sdfrbpq_1)
   3.0958 ^ weight_seq.g_weight_ram[3].weight_ram.macro/A_DIN[22]
   2.3656 ^ weight_seq.g_weight_ram[3].weight_ram.macro/A_CLK
   0.8817   3.2973   library hold time

The tree gave the register at the start of the path a latency of 2.48 ns
and the SRAM clock pin 2.37 ns, so this SRAM had 0.1 ns of the planned
0.7 ns advance. The SRAM's 0.88 ns hold then needs about 0.2 ns more delay
on its data inputs. The flow repaired hold after the clock tree on estimated
wires and saw +0.028 ns, so the miss appears only with extracted parasitics.
It is to be closed by a hold repair on the routed database with extracted
parasitics (the ECO stage), and by driving the SRAM clock pins from a tap
that keeps the advance at the far macros.

Four clock pins of lane 2 have a slew of 175 ps at the typical corner
(limit 150 ps). In shift mode one scan-enable buffer drives 9 pins and
369.5 fF, because repair in the flow sees scan_en held by the functional
case analysis. The record check failed because ``runs/signoff.csv`` has no
row yet.

3. Not checked
==============

Density rules were not run by DRC. The SRAMs are black boxes in DRC and LVS.
290 of 11,492 compare points of the RTL match rest on random cycles.
