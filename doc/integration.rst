==============================
Chukar-BFN Integration Notes
==============================

Chukar-BFN is a flat hard macro on IHP SG13G2, 3,191.04 by 714.42 um,
clocked at 137.5 MHz. The payload processor carries two identical instances,
one for each sub-band. Each lies between its own channelizer to the north and
its own beam router to the south, and the two are integrated alike. These
notes give what the chip needs to place, connect and time them. The port
behaviour is specified in the Chukar-BFN Interface, and the design of the
block in the Chukar-BFN Specification.

Every level now places the feed SRAMs 1.92 um from the weight SRAMs and
puts antenna diodes at the SRAM pins (run record of the macro gap). The
pins, their order, the outline and the supply pins are unchanged, and the
abstracts of every level differ only in the antenna diffusion areas of up
to a dozen pins. The committed timing views of every level come from that
build. The figures in these notes were measured on the earlier layouts,
in which the SRAMs abutted, except where that build is named; its run
record gives the main figures of each level as they now stand (Table 2
there), which move functional setup, hold and power by up to 0.06 ns,
0.03 ns and 0.4 mW, and shift setup by up to 0.54 ns.

Figures were measured on the full run of commit fb75a02, 2026-12-24, unless
another run is named. Its database after the second ECO round
(``6_2_eco``), the one that sign-off reads, gave them. Each ECO round of
that run (``6_final`` to ``6_1_eco``, then ``6_1_eco`` to ``6_2_eco``)
started from a fresh extraction. The sign-off of the run passed its layout,
timing, power and drop checks. The two checks that compare the build with
the repository (the committed views and the recorded figures) were renewed
from this build afterwards. The release record of the project gives the
sign-off of the clean checkout.

The figures are printed by ``scripts/integration_figures.tcl`` with the flow
settings of the same commit and the views' SPEF, one corner per session,
with ``CORNER`` set to ``slow``, ``typ`` or ``fast``:

.. code-block:: text

   DATABASE=build/chukar_bfn/6_2_eco.odb CHAINS=build/chukar_bfn/scan_chains.txt \
   SPEF=build/chukar_bfn/views/chukar_bfn_typ.spef CORNER=typ \
   openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl

Without ``SPEF`` the script extracts the block itself, as the views are
extracted, and writes the parasitics to ``WORK_DIR``. Figures marked as
estimates were not measured.

1. Placement and outline
========================

Each instance is placed R0, with the feed pins facing the channelizer and the
beam pins facing the beam router. Clock, reset and scan then enter at the
west end. Other orientations were not examined. Table 1 gives the outline and
the layers in use.

Table 1. Outline and layers.

================  =================================================================
Item              Value
================  =================================================================
Die               3,191.04 x 714.42 um, origin at the south-west corner
Core              x = 4.80 to 3,186.24 um, y = 3.78 to 710.64 um
Signal wires      Metal1 to Metal5
Supply wires      Metal1 rails, Metal5 over the SRAM rows, TopMetal1 stripes
TopMetal2         No shape
Metal fill        None on any layer
Signal pins       36 north, 42 south, 20 west, none east
================  =================================================================

The abstract obstructs Metal1 to TopMetal1 over the whole block, so the chip
may route over the block on TopMetal2 only. The chip's TopMetal2 power straps
over the block feed the block's supply (section 7), and chip signals on
TopMetal2 share the layer with them. No chip cell is placed inside the die.
The strip between the die edge and the core holds no cell of the block
either. Each signal pin is reached from outside the die, on its own layer and
in that layer's direction.

2. Pins
=======

The signal pins lie on the die edge. A position is the centre of the pin
shape, in um from the south-west corner of the die. The north and south pins
are Metal4 shapes 0.20 um wide that reach 0.72 um into the die, at a pitch of
0.96 um. The west pins are Metal3 shapes 0.20 um high that reach 0.72 um into
the die, at a pitch of 0.84 um. Except for ``scan_in``, bus bits are not in
bit order along the edge. The neighbours may order their pins to match, or
the chip's wires may cross outside the block.

2.1 North edge
--------------

The north pins lie within the north channel, between the feed SRAMs F0 and
F1, from x = 1,578.72 to 1,612.32 um. Table 2 lists them from west to east.
Their centres are at y = 714.06 um.

Table 2. North pins, Metal4.

=========  ====================  =========  ====================  =========  ====================
x (um)     Pin                   x (um)     Pin                   x (um)     Pin
=========  ====================  =========  ====================  =========  ====================
1,578.72   ``feed_in_data[1]``   1,590.24   ``feed_in_data[2]``   1,601.76   ``feed_in_data[7]``
1,579.68   ``feed_in_data[11]``  1,591.20   ``feed_in_data[18]``  1,602.72   ``feed_in_valid``
1,580.64   ``feed_in_data[25]``  1,592.16   ``feed_in_data[22]``  1,603.68   ``feed_in_data[28]``
1,581.60   ``feed_in_data[12]``  1,593.12   ``feed_in_data[19]``  1,604.64   ``feed_in_data[21]``
1,582.56   ``feed_in_data[9]``   1,594.08   ``feed_in_data[15]``  1,605.60   ``feed_in_data[23]``
1,583.52   ``feed_in_data[26]``  1,595.04   ``feed_in_data[10]``  1,606.56   ``feed_in_data[24]``
1,584.48   ``feed_in_data[20]``  1,596.00   ``feed_in_data[3]``   1,607.52   ``feed_in_ready``
1,585.44   ``feed_in_data[16]``  1,596.96   ``feed_in_data[27]``  1,608.48   ``feed_in_data[31]``
1,586.40   ``feed_in_data[8]``   1,597.92   ``feed_in_data[13]``  1,609.44   ``feed_in_data[29]``
1,587.36   ``feed_in_type``      1,598.88   ``feed_in_data[14]``  1,610.40   ``feed_in_data[5]``
1,588.32   ``feed_in_data[6]``   1,599.84   ``feed_in_data[30]``  1,611.36   ``feed_in_last``
1,589.28   ``feed_in_data[4]``   1,600.80   ``feed_in_data[17]``  1,612.32   ``feed_in_data[0]``
=========  ====================  =========  ====================  =========  ====================

2.2 South edge
--------------

The south pins lie within the south channel, between the feed SRAMs F2 and
F3, from x = 1,575.84 to 1,615.20 um. Table 3 lists them from west to east.
Their centres are at y = 0.36 um.

Table 3. South pins, Metal4.

=========  =====================  =========  =====================  =========  =====================
x (um)     Pin                    x (um)     Pin                    x (um)     Pin
=========  =====================  =========  =====================  =========  =====================
1,575.84   ``beam_out_data[7]``   1,589.28   ``beam_out_data[12]``  1,602.72   ``beam_out_data[31]``
1,576.80   ``beam_out_beam[0]``   1,590.24   ``beam_out_data[11]``  1,603.68   ``beam_out_data[6]``
1,577.76   ``beam_out_data[2]``   1,591.20   ``beam_out_data[10]``  1,604.64   ``beam_out_last``
1,578.72   ``beam_out_data[27]``  1,592.16   ``beam_out_data[29]``  1,605.60   ``beam_out_beam[2]``
1,579.68   ``beam_out_data[5]``   1,593.12   ``beam_out_beam[4]``   1,606.56   ``beam_out_beam[5]``
1,580.64   ``beam_out_data[23]``  1,594.08   ``beam_out_beam[3]``   1,607.52   ``beam_out_data[13]``
1,581.60   ``beam_out_data[22]``  1,595.04   ``beam_out_data[30]``  1,608.48   ``beam_out_data[18]``
1,582.56   ``beam_out_data[3]``   1,596.00   ``beam_out_data[25]``  1,609.44   ``beam_out_data[24]``
1,583.52   ``beam_out_data[1]``   1,596.96   ``beam_out_data[0]``   1,610.40   ``beam_out_data[4]``
1,584.48   ``beam_out_valid``     1,597.92   ``beam_out_type``      1,611.36   ``beam_out_beam[1]``
1,585.44   ``beam_out_ready``     1,598.88   ``beam_out_data[17]``  1,612.32   ``beam_out_data[16]``
1,586.40   ``beam_out_data[19]``  1,599.84   ``beam_out_data[20]``  1,613.28   ``beam_out_data[26]``
1,587.36   ``beam_out_data[8]``   1,600.80   ``beam_out_data[9]``   1,614.24   ``beam_out_data[15]``
1,588.32   ``beam_out_data[14]``  1,601.76   ``beam_out_data[28]``  1,615.20   ``beam_out_data[21]``
=========  =====================  =========  =====================  =========  =====================

2.3 West edge
-------------

The west pins form two groups in the logic band between the SRAM rows. The
scan outputs, ``rst_n``, ``scan_mode`` and ``scan_en`` lie at y = 353.22 to
361.62 um. The scan inputs and ``clk`` lie at y = 580.86 to 587.58 um. Table 4
lists them from south to north. Their centres are at x = 0.36 um.

Table 4. West pins, Metal3.

=========  ===============  =========  ===============
y (um)     Pin              y (um)     Pin
=========  ===============  =========  ===============
353.22     ``scan_out[2]``  361.62     ``scan_out[0]``
354.06     ``scan_out[7]``  580.86     ``scan_in[7]``
354.90     ``scan_out[1]``  581.70     ``scan_in[6]``
355.74     ``scan_out[5]``  582.54     ``scan_in[5]``
356.58     ``scan_out[3]``  583.38     ``scan_in[4]``
357.42     ``rst_n``        584.22     ``scan_in[3]``
358.26     ``scan_out[4]``  585.06     ``scan_in[2]``
359.10     ``scan_mode``    585.90     ``scan_in[1]``
359.94     ``scan_out[6]``  586.74     ``scan_in[0]``
360.78     ``scan_en``      587.58     ``clk``
=========  ===============  =========  ===============

3. Clock
========

``clk`` enters on Metal3 at the west end (y = 587.58 um). The pin drives two
buffers, the first of the register tree and the first of the SRAM branch.
Each corner was read in a session of its own, with the OpenROAD platform's
revision of the kit's standard-cell Liberty, the kit's SRAM Liberty of that
corner and the views' SPEF of that corner. The SPEF comes from the kit's
nominal extraction rules with capacitance scaled by 1.12 at slow and 0.88 at
fast, and resistance kept. The register figures cover the 3,024 flip-flop
clock pins and the SRAM figures the 12 SRAM clock pins.

Table 5 gives the insertion delay in two conditions. The upper rows drive
the pin with an sg13g2_buf_4, as the block's constraints do, and take an
arrival as the mean of the early and the late arrival under the 5 % derate.
Sign-off reports the same mean register arrival. The lower rows come from
the views' own clock reports, which take the pin at 0.15 ns input slew
without a driver and with nominal delays, as the timing models do.

Table 5. Clock insertion delay from the clk pin.

=================================  ================  ================  ================
Figure                             Slow              Typical           Fast
                                   (1.08 V, 125 C)   (1.20 V, 25 C)    (1.32 V, -40 C)
=================================  ================  ================  ================
Driven by sg13g2_buf_4
Registers, earliest                2.710 ns          1.697 ns          1.150 ns
Registers, mean                    2.910 ns          1.841 ns          1.250 ns
Registers, latest                  3.346 ns          2.125 ns          1.440 ns
SRAM clock pins, mean              2.189 ns          1.384 ns          0.941 ns
SRAM advance over register mean    0.721 ns          0.457 ns          0.309 ns
Load at the clk pin                0.114 to 0.115    0.105 to 0.106    0.097 pF
                                   pF                pF
At 0.15 ns slew, no driver
Registers, earliest                2.573 ns          1.642 ns          1.135 ns
Registers, mean                    2.773 ns          1.785 ns          1.235 ns
Registers, latest                  3.209 ns          2.069 ns          1.424 ns
SRAM clock pins, earliest          2.029 ns          1.317 ns          0.923 ns
SRAM clock pins, mean              2.047 ns          1.328 ns          0.930 ns
SRAM advance, each pin             0.707 to          0.443 to          0.294 to
                                   0.744 ns          0.467 ns          0.312 ns
=================================  ================  ================  ================

The SRAM clock pins are clocked ahead of the registers by design. The advance
gives each SRAM read that much more time to reach its DOUT capture registers,
and it covers the SRAM input hold (Chukar-BFN Specification, section 4.4).
It is set to 0.70 ns at the slow corner and measures 0.721 ns on the
extracted block. It shrinks at the faster corners with the rest of the tree.
The advance needs nothing from the chip.

The port budgets of section 4 count from the mean register arrival. The chip
therefore balances against the mean register insertion delay of Table 5 and
not against the SRAM branch. It treats the block's clk pin as a clock sink
whose insertion delay is the mean of Table 5 for the slew that the chip
delivers at the pin. With the sg13g2_buf_4 drive this is 2.910 ns at the
slow corner (1.841 ns typical, 1.250 ns fast), and at 0.15 ns slew it is
2.773 ns (1.785 ns typical, 1.235 ns fast). The port registers of the
channelizer and the beam router are then clocked together with the block's
mean register. Any offset from that alignment is taken from or added to
every port budget. Note that the minimum clock-tree path of the timing model
is the earliest SRAM clock pin (2.029 ns at slow) and its maximum is the
latest register (3.209 ns), so neither is the balance point. The two
instances are balanced alike, and in shift mode the same tree runs at
50 MHz.

4. Port budgets and timing models
=================================

4.1 Port budgets
----------------

Table 6 gives the specification's port budgets in each timing mode. A budget
is the time outside the block, counted from the mean register clock arrival
of section 3. The block's constraints drive every input with an sg13g2_buf_4
and load every output with 15 fF. The setup uncertainty is 0.22 ns and the
hold uncertainty 0.05 ns in both modes. The time left inside the block is
derived in the Chukar-BFN Specification, section 5.4. The SDC views state
each budget against the clock pin of one register
(``g_lane[1].multiply_lane.weight_i_held[5]_reg/CLK``), the one nearest the
mean register arrival at all three corners.

Table 6. Port budgets outside the block, maximum and minimum.

===========  ======================================  ===  ========================  ========================
Group        Ports                                   Dir  ``func`` (7.27 ns)        ``shift`` (20.0 ns)
===========  ======================================  ===  ========================  ========================
Feed input   ``feed_in_valid``, ``feed_in_type``,    in   2.9 ns, 0.0 ns            2.9 ns, 0.0 ns
             ``feed_in_last``, ``feed_in_data``
Feed ready   ``feed_in_ready``                       out  3.6 ns, 0.0 ns            3.6 ns, 0.0 ns
Beam output  ``beam_out_valid``, ``beam_out_type``,  out  2.9 ns, 0.0 ns            2.9 ns, 0.0 ns
             ``beam_out_last``, ``beam_out_beam``,
             ``beam_out_data``
Beam ready   ``beam_out_ready``                      in   3.6 ns, 0.0 ns            3.6 ns, 0.0 ns
Scan input   ``scan_in``                             in   3.6 ns, 0.0 ns            10.0 ns, 0.0 ns
Scan output  ``scan_out``                            out  3.6 ns, 0.0 ns            10.0 ns, 0.0 ns
Scan enable  ``scan_en``                             in   Held at 0                 2.0 ns, 0.0 ns after the
                                                                                    falling edge
Test mode    ``scan_mode``                           in   Held at 0                 Held at 1
Reset        ``rst_n``                               in   Asynchronous (section 5)  Held at 1
===========  ======================================  ===  ========================  ========================

4.2 Timing models
-----------------

Each Liberty model is written from the database after the second ECO round
with the views' SPEF of its corner, one corner per session, so that a model
sees only its own corner. There is a model for each corner (slow, typical,
fast) and each mode (``func``, ``shift``). A model holds the setup and hold
of the clocked inputs and the clock-to-output delay of the outputs against
the clk pin, as its mode times them, with the block's clock tree inside
those figures. It also holds the minimum and maximum clock-tree path of
``clk``. The delays are nominal for the corner. Setup and hold are taken at
0.15 ns input slew, and the output tables start from no load beyond the
port's own.

``make check-views`` holds each model to the block's own timing on the
routed database, at the same input slew, at loads of 15 fF and 60 fF. Setup
and hold must agree within 1 ps, since the writer takes them from the block
and only rounding separates the two. Clock to output must agree within 2 ps
at 15 fF and 6 ps at 60 fF, because the model puts the whole load on the
driver where the block sees it through the port's wire. The model's early
clock to output comes from the late arrival and may exceed the block's by up
to 4 %, which the early analysis of the kit's pin capacitance ranges gives.
The chip should time hold against these models with an early derate of at
least that much. On the build of commit fb75a02 all 192 comparisons passed.

The models leave out the following:

- A driving cell. The chip's own driver and its wire to each pin are timed at
  the chip.
- OCV derate and clock uncertainty, which the chip applies with its own
  values.
- Metal fill, which the block does not have (section 8).
- The timing of ``rst_n``, which is asynchronous at the pin (section 5).
- The paths inside the block, which its sign-off timed with 5 % OCV.

The standard cells inside the models are timed with the OpenROAD platform's
revision of the kit's Liberty, as in sign-off, and the SRAMs with the kit's
Liberty views. The kit has no SRAM view at -40 C, so the fast models use the
SRAMs at 1.32 V and -55 C beside the standard cells at 1.32 V and -40 C.

5. Reset
========

``rst_n`` is asserted low asynchronously and released through a two-stage
synchronizer. Its minimum assertion is 4 cycles of ``clk`` with the clock
running. ``feed_in_ready`` and ``beam_out_valid`` are low from assertion, so
no transfer takes place on either stream. ``feed_in_ready`` rises at the third
rising edge of ``clk`` after release, so the first beat is taken at the fourth
(Chukar-BFN Interface, section 7). That beat starts a frame or packet.

Reset clears the control state. Every frame slot is freed, the result FIFO is
emptied, the status counters are cleared, bank A becomes active, and both
control registers hold length 0 and shift 0. Buffered frames, beams in
flight, and any frame or packet cut by the reset are lost. SRAM contents are
undefined afterwards, so the weights and both control registers must be
written again before frames are sent.

The channelizer and the beam router are reset with the block, by the same
``rst_n``. The block assumes that each of them enters reset within two cycles
of the assertion. Four cycles then hold both sides of each stream in reset
together for at least two cycles, so that neither side offers a beat from
before the reset when the other leaves it.

``rst_n`` has no clocked budget, and its release may come at any time
relative to ``clk`` because it is synchronized inside. Inside the block the
wire from the pin to the synchronizer is bounded at 2.0 ns. In the ``shift``
mode ``rst_n`` is held high, and in scan mode the synchronizer is bypassed
(section 6).

6. Scan
=======

The block has full scan in eight chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and Table 7 gives the lengths. The two flip-flops of the
reset synchronizer are not scanned. The flow writes the order of every chain
to ``build/chukar_bfn/scan_chains.txt``.

Table 7. Scan chains.

=====  ================  =================  ============
Chain  Input             Output             Flip-flops
=====  ================  =================  ============
0      ``scan_in[0]``    ``scan_out[0]``    376
1      ``scan_in[1]``    ``scan_out[1]``    376
2      ``scan_in[2]``    ``scan_out[2]``    377
3      ``scan_in[3]``    ``scan_out[3]``    376
4      ``scan_in[4]``    ``scan_out[4]``    376
5      ``scan_in[5]``    ``scan_out[5]``    376
6      ``scan_in[6]``    ``scan_out[6]``    376
7      ``scan_in[7]``    ``scan_out[7]``    377
Total                                       3,010
=====  ================  =================  ============

The chains shift at 50 MHz, and a load takes 377 cycles, 7.54 us.
``scan_mode`` is held high for the whole test and low in operation.
``scan_en`` is high while the chains shift and low in operation. It must be
launched from the falling edge of ``clk`` and reach the pin 0 to 2.0 ns after
that edge, because the ``shift`` mode times it in that window at every scan
flip-flop, clock gate and SRAM enable. Inside the block the pin drives one
sg13g2_buf_16 placed 10 um from it, which feeds a trunk of sg13g2_buf_16
along the centre line of the logic band. Branch and leaf buffers below the
trunk drive 8 loads each. The chip therefore sees 0.018 to 0.020 pF at the
pin (slow to fast). ``scan_in`` and ``scan_out`` each have 10.0 ns of the
20 ns cycle outside the block. In scan mode the reset synchronizer is
bypassed and the internal reset follows ``rst_n``, which is held high while
the chains shift.

The eight SRAMs are outside the chains. Their enables are held low while
``scan_en`` is high, so the chains never write or read them during shift.
Their BIST inputs are tied inactive, and the block has no memory test of its
own. SRAM contents are undefined after a test.

A reset must follow the end of scan mode, because the synchronizer then holds
shifted data. ``rst_n`` is asserted for at least 4 cycles with ``scan_mode``
low, and the weights and control registers are then written again.

7. Power
========

7.1 Supply pins and straps
--------------------------

The block's supply pins are its TopMetal1 stripes, which run the full height
of the die from north to south. Table 8 gives them.

Table 8. Supply pins, TopMetal1.

===  =======  ==========  =====================================  ====================
Net  Stripes  Width (um)  Centres                                Extent
===  =======  ==========  =====================================  ====================
VDD  63       3.20        x = 42.60 + 50.40 n um, n = 0 to 62    y = 0 to 714.42 um
VSS  63       3.20        x = 17.40 + 50.40 n um, n = 0 to 62    y = 0 to 714.42 um
===  =======  ==========  =====================================  ====================

The chip feeds the block through TopMetal2 straps that run east to west
across the stripes, with a via at every crossing of a strap and a stripe of
the same net. The static drop of the block was computed with the straps of
Table 9, which give 441 feed points on each rail. The check takes each
crossing as an ideal feed point, so the straps' own width and resistance are
the chip's. Straps at a wider pitch or at other positions need the block's
drop check to be repeated with the chip's positions.

Table 9. TopMetal2 straps assumed by the drop figure.

===  ==============================================  =======  =========
Net  Strap centres, from the south edge of the die   Pitch    Crossings
===  ==============================================  =======  =========
VDD  y = 25 + 100 n um, n = 0 to 6                   100 um   441
VSS  y = 75 + 100 n um, n = 0 to 6                   100 um   441
===  ==============================================  =======  =========

7.2 Drop budget
---------------

The specification's static drop limit is 3 % of 1.2 V, 36 mV on each rail,
from the chip's supply to any cell. The drops of the chip and of the block
add, so the limit is shared between them. The block takes 0.5 % (6 mV) on
each rail, counted from the strap crossings of Table 9. The chip keeps 2.5 %
(30 mV) from its supply down to those crossings.

The sign-off of the full run of commit fb75a02, 2026-12-24, measured a
static drop of 0.756 mV (0.063 %) on VSS and 0.721 mV (0.060 %) on VDD at
66.0 mW with these feed points. The block's share is about eight times the
larger figure, which covers the higher currents estimated in Table 10. The
block's own sign-off holds its drop to the whole 3 %, and the share given
here is the figure that the chip may count on.

7.3 Power by corner and mode
----------------------------

Table 10 gives the power of one instance, and the payload processor carries
two. Only the functional figure at the typical corner was measured, with the
activity of the sustained workload (48 beams of 12-feed clusters), by the
sign-off of the full run of commit fb75a02, 2026-12-24. It is about 55 mA on
each rail. The SRAMs take 23.2 mW of it and the clock network 12.7 mW.
The other figures are estimates on the database of the same run. A
functional estimate scales the measured figure by the ratio of the corner's
power to the typical power, both taken with the tool's default activity
instead of the workload's (0.829 at slow, 1.241 at fast). A shift estimate
is taken at 50 MHz with the scan inputs toggling in half the cycles, their
data passing down every chain, and the SRAM enables held low. Leakage in the
Liberty views is below 0.04 mW at every corner.

Table 10. Power of one instance.

=========  ====================  ====================  ====================
Mode       Slow                  Typical               Fast
           (1.08 V, 125 C)       (1.20 V, 25 C)        (1.32 V, -40 C)
=========  ====================  ====================  ====================
``func``   54.8 mW (estimate)    66.0 mW (measured)    82.0 mW (estimate)
``shift``  72.2 mW (estimate)    87.6 mW (estimate)    111.1 mW (estimate)
=========  ====================  ====================  ====================

8. Checks left to the chip
==========================

The block's sign-off runs without metal fill and with the SRAMs as black
boxes in its layout checks. Table 11 gives what the chip must run over the
block. The results in the block are those of the sign-off and of the macro
checks (specification, section 6) of the build of commit 1179a36. The density figures come from the kit's density
rules alone (``run_drc.py --density_only``), run once on the 1.0 GDS of the
release build of commit 8cf3f7b, which equals that of release 1.0.

Table 11. Checks left to the chip.

================  ==========================================  ============================================
Item              In the block                                Left to the chip
================  ==========================================  ============================================
Metal fill        None on any layer. The rows hold            Fill over the block's area on every layer.
                  standard-cell filler only.                  Its capacitance is in none of the block's
                                                              parasitics or models.
Density           Below the minimum on eight rules without    Density rules over the block with the
                  fill: Activ 33.4 % (35 %), Metal1 26.3 %,   chip's fill
                  Metal2 to Metal5 17.4 to 20.5 % (35 %),
                  TopMetal1 12.6 % and TopMetal2 0 % (25 %)
DRC               No marker from the kit's KLayout deck       DRC of the whole block with the kit's SRAM
                  (862 rules) with the SRAMs as black boxes,  layouts in place
                  and none of the main and extra rules
                  within 5 um of the four spaces between
                  neighbouring SRAMs, with their layouts in
                  place
LVS               Clean. The SRAMs were black boxes.          LVS with the kit's SRAM netlists
Antenna           Passed on the routed block, and no marker   The chip's wires to the block's pins, with
                  of the strict antenna deck on the GDS with  the antenna figures of the LEF
                  the SRAM layouts in place
================  ==========================================  ============================================

9. Hand-off views
=================

``make views`` builds the views of Table 12 from ``6_2_eco``, the database
that sign-off reads, with ``flow/views.tcl`` and ``flow/extract.tcl``. They
are written to ``build/chukar_bfn/views/``. The abstract LEF, the six
Liberty models and the two SDC views are also committed in ``views/`` at the
top of the repository, and sign-off compares them with each new build. Each
of them begins with a header naming its generator and the database. The
GDS, the SPEF and the netlists are build outputs only.

Table 12. Hand-off views.

=======================  ==================================================  ============================
View                     Contents                                            Variants
=======================  ==================================================  ============================
GDS                      Layout of the block with the SRAM and               One
                         standard-cell layouts merged, standard-cell filler
                         in the rows, no metal fill
Abstract LEF             Outline, signal pins on Metal3 and Metal4, supply   One
                         pins on TopMetal1, obstructions on Metal1 to
                         TopMetal1, antenna areas of every signal pin
Netlist                  Gate-level Verilog after the second ECO round,      One
                         with scan, without filler cells
Power-connected netlist  The same netlist with the VDD and VSS connection    One
                         of every cell and SRAM
Liberty                  Timing model at the ports (section 4.2)             Slow, typical and fast, each
                                                                             for ``func`` and ``shift``
SPEF                     Extracted parasitics of the routed block            Slow, typical and fast
SDC                      Clock, case analysis, drivers, loads and port       ``func`` and ``shift``
                         budgets (section 4.1)
=======================  ==================================================  ============================

Table 13 gives the size of each build-only view of the full run of commit
fb75a02, 2026-12-24, and the SHA-256 sum of the GDS and the SPEF. The GDS is
written with its dates cleared and the SPEF without the extraction date, so
that the sums follow the content and not the time of writing.

Table 13. Build-only views of the full run.

========================  ============  ================================================================
File                      Bytes         SHA-256
========================  ============  ================================================================
``chukar_bfn.gds``        39,326,302    36a24021b2d6e0e4522f457de95955227f1623fa32d48863640854589038506d
``chukar_bfn_slow.spef``  29,760,398    88ae29d8b34ad17df38b09fe24b4db29cd1732d2f8505d24f47d458598bbd617
``chukar_bfn_typ.spef``   29,767,249    c7a98fd6af7253a464956710dffe0b7c7691d41d1ebadd83b0699a3a14b88b04
``chukar_bfn_fast.spef``  29,777,460    d1ba1806037d75cb880f47933eccc35c547d3b0a3bd3f21ad774f9fbd7e78040
``chukar_bfn.v``          3,807,563
``chukar_bfn_supply.v``   4,749,975
========================  ============  ================================================================

10. Revision 1.1
================

Revision 1.1 changes beat 4 of the status packet (Chukar-BFN Interface,
section 3.4) by a metal-only ECO on the release 1.0 layout. It takes the
place of 1.0 without any change on the chip's side of the pins. The outline,
the pins, their order and shapes, the placement of every cell, the clock tree
and the base layers are those of 1.0, which sign-off's frozen check compares
with ``6_2_eco``. The LEF of 1.1 equals that of 1.0 apart from its header
line. The supply pins, the power figures of section 7 and the scan chains of
section 6 are unchanged. The two new flip-flops are not scanned.

The views of 1.1 are made by ``make eco-views`` from ``7_metal_eco``, and
the text views are kept in ``views/revision_1_1/``. Table 14 gives the
largest change of any timing table value between the Liberty models of 1.0
and 1.1 of each mode and corner, as ``scripts/liberty_difference.py`` printed
it for the committed views of both. Every change is below 10 ps. The largest
is the clock-to-output delay of ``beam_out_data[10]``, whose output net the
router moved beside the new wires. The setup and hold changes at the scan
inputs come from the mean register arrival that the port budgets refer to.

Table 14. Timing model changes from 1.0 to 1.1.

=====  =======  ======================  ==================  =================
Mode   Corner   Delay, ps (pin)         Setup, ps (pin)     Hold, ps (pin)
=====  =======  ======================  ==================  =================
func   slow     8.0 (beam_out_data 10)  2.5 (scan_in 5)     2.5 (scan_in 5)
func   typical  4.5 (beam_out_data 10)  1.7 (scan_in 7)     1.7 (scan_in 4)
func   fast     2.7 (beam_out_data 10)  1.1 (scan_in 7)     1.1 (scan_in 7)
shift  slow     8.0 (beam_out_data 10)  3.2 (scan_en)       2.5 (scan_in 5)
shift  typical  4.5 (beam_out_data 10)  2.1 (scan_en)       1.7 (scan_in 4)
shift  fast     2.7 (beam_out_data 10)  1.4 (scan_en)       1.1 (scan_in 7)
=====  =======  ======================  ==================  =================

The command for each mode and corner is::

    python3 scripts/liberty_difference.py \
        --pair views/chukar_bfn_func_slow.lib=views/revision_1_1/chukar_bfn_func_slow.lib

11. Revision 1.2
================

Revision 1.2 is a new implementation of the 1.1 function with a designed
clock tree (Chukar-BFN Specification, section 7.2). The outline, the pins,
their order, layers and shapes and the supply pins are those of 1.0 and
1.1, which sign-off's frozen check compares with the 1.0 ``6_2_eco``, so the
LEF of 1.2 drops into the place of 1.1. The cells behind the pins are all
new, and the two flip-flops that 1.1 left unscanned are in the chains,
which now hold 376 or 377 flip-flops each (3,012 in all).

The chip must rebalance against the new insertion delay. The pin now drives
a single sg13g2_buf_16, and every register is 11 cell stages from it. Table
15 gives the insertion delay of 1.2 in the two conditions of Table 5, from
the same script on the views of ``6_3_eco`` of the build of commit
33c8922. The chip treats the clk pin as a clock sink whose insertion delay
is the mean register arrival of Table 15, 2.086 ns at the slow corner with
the sg13g2_buf_4 drive, 0.82 ns less than 1.1.

Table 15. Clock insertion delay of revision 1.2 from the clk pin.

=================================  ================  ================  ================
Figure                             Slow              Typical           Fast
                                   (1.08 V, 125 C)   (1.20 V, 25 C)    (1.32 V, -40 C)
=================================  ================  ================  ================
Driven by sg13g2_buf_4
Registers, earliest                1.871 ns          1.216 ns          0.838 ns
Registers, mean                    2.086 ns          1.346 ns          0.923 ns
Registers, latest                  2.257 ns          1.449 ns          0.987 ns
SRAM clock pins, mean              1.300 ns          0.853 ns          0.602 ns
SRAM advance over register mean    0.787 ns          0.493 ns          0.321 ns
Load at the clk pin                0.018 to 0.019    0.019 to 0.020    0.020 to 0.021
                                   pF                pF                pF
At 0.15 ns slew, no driver
Registers, earliest                1.898 ns          1.251 ns          0.870 ns
Registers, mean                    2.113 ns          1.381 ns          0.955 ns
Registers, latest                  2.283 ns          1.484 ns          1.019 ns
SRAM clock pins, mean              1.327 ns          0.888 ns          0.634 ns
SRAM advance, each pin             0.779 to          0.488 to          0.314 to
                                   0.793 ns          0.500 ns          0.328 ns
=================================  ================  ================  ================

The timing models of 1.2 differ from those of 1.1 by the insertion delay.
Table 16 gives the largest change of any timing table value of each mode and
corner, as ``scripts/liberty_difference.py`` printed it for the committed
views of both. The clock-to-output delays fall and the setup and hold
windows of the inputs move by about the change of the mean register
arrival, which the port budgets refer to.

Table 16. Timing model changes from 1.1 to 1.2.

=====  =======  ======================  =======================  =================
Mode   Corner   Delay, ps (pin)         Setup, ps (pin)          Hold, ps (pin)
=====  =======  ======================  =======================  =================
func   slow     1,099.7 (beam_out_data  832.9 (beam_out_ready)   752.1 (scan_in 7)
                12)
func   typical  645.7 (clk)             516.4 (beam_out_ready)   464.3 (scan_in 7)
func   fast     430.0 (clk)             348.3 (beam_out_ready)   305.4 (scan_in 7)
shift  slow     1,099.7 (beam_out_data  832.9 (beam_out_ready)   752.1 (scan_in 7)
                12)
shift  typical  645.7 (clk)             516.4 (beam_out_ready)   464.3 (scan_in 7)
shift  fast     430.0 (clk)             371.4 (scan_en)          310.3 (scan_en)
=====  =======  ======================  =======================  =================

The delay rows named ``clk`` are the arcs of the clock pin's own model. The
command is that of section 10, with the views of ``views/revision_1_1/``
and ``views/revision_1_2/``.

Table 17 gives the power of one instance of 1.2 by the method of section
7.3, beside that of 1.1. The functional figure at the typical corner was
measured by the sign-off of the build of commit 33c8922 on the sustained
workload, of which the clock network takes 7.58 mW (12.74 mW in 1.1). The
other figures are estimates on the same database. The functional ratios to
typical are 0.829 at slow and 1.236 at fast.

Table 17. Power of one instance, revisions 1.1 and 1.2.

=========  ====================  ====================  ====================
Mode       Slow                  Typical               Fast
           (1.08 V, 125 C)       (1.20 V, 25 C)        (1.32 V, -40 C)
=========  ====================  ====================  ====================
``func``   1.1: 54.8 mW          1.1: 66.0 mW          1.1: 82.0 mW
           1.2: 50.6 mW          1.2: 61.0 mW          1.2: 75.4 mW
           (estimates)           (measured)            (estimates)
``shift``  1.1: 72.2 mW          1.1: 87.6 mW          1.1: 111.1 mW
           1.2: 78.6 mW          1.2: 95.0 mW          1.2: 119.9 mW
           (estimates)           (estimates)           (estimates)
=========  ====================  ====================  ====================

The shift estimates of 1.2 are about 8 % above those of 1.1. Of the 1.2
shift estimate the clock network takes 2.6 to 3.8 mW. Section 12 gives the
cause of the rise, which lies in the estimate's method. The static drop at the measured power
is 0.095 % (1.14 mV) with the feed points of section 7.

12. Revision 1.3
================

Revision 1.3 is the 150 MHz grade of the 1.1 function (Chukar-BFN
Specification, section 7.3). Its period is 6.666 ns, and it keeps the
outline, the pins, their order, layers and shapes, the supply pins and the
scan chains of 1.2, which sign-off's frozen check compares with the 1.0
``6_2_eco``. Its LEF drops into the place of 1.2. It is built from the same
netlist as 1.2 with the tree of 1.2, and differs in the timing repair that
the shorter period needed.

The budgets outside the block stay in ns, so the time inside shrinks by the
whole 0.604 ns. Table 18 gives the budgets at 6.666 ns, counted from the
mean register arrival and less the setup uncertainty. At 137.5 MHz the
block runs with the 1.2 budgets, each 0.604 ns wider inside, since its
delays do not depend on the clock. That follows from the timing models and
was not signed off at 7.27 ns.

Table 18. Port budgets of revision 1.3.

==============================  ===  =======  ===============================
Ports                           Dir  Outside  Inside
==============================  ===  =======  ===============================
Feed inputs (``feed_in_*``)     in   2.9 ns   6.666 - 2.9 - 0.22 = 3.546 ns
``feed_in_ready``               out  3.6 ns   6.666 - 3.6 - 0.22 = 2.846 ns
Beam outputs (``beam_out_*``)   out  2.9 ns   3.546 ns
``beam_out_ready``              in   3.6 ns   2.846 ns
==============================  ===  =======  ===============================

Table 19 gives the insertion delay of 1.3 in the two conditions of Table 5,
from the same script on the views of ``6_3_eco`` of the build of commit
59345da, as ``make r1-3-figures`` collects them in
``runs/r1_3_figures.txt``. The mean register arrival at the slow corner
with the sg13g2_buf_4 drive is 2.058 ns, 0.028 ns less than 1.2, and the
SRAM advance 0.791 ns. The chip keeps the balance it has for 1.2 within
about 30 ps.

Table 19. Clock insertion delay of revision 1.3 from the clk pin.

=================================  ================  ================  ================
Figure                             Slow              Typical           Fast
                                   (1.08 V, 125 C)   (1.20 V, 25 C)    (1.32 V, -40 C)
=================================  ================  ================  ================
Driven by sg13g2_buf_4
Registers, earliest                1.851 ns          1.189 ns          0.817 ns
Registers, mean                    2.058 ns          1.328 ns          0.911 ns
Registers, latest                  2.219 ns          1.417 ns          0.968 ns
SRAM clock pins, mean              1.267 ns          0.830 ns          0.581 ns
SRAM advance over register mean    0.791 ns          0.499 ns          0.330 ns
Load at the clk pin                0.018 to 0.019    0.019 to 0.020    0.020 to 0.021
                                   pF                pF                pF
At 0.15 ns slew, no driver
Registers, earliest                1.878 ns          1.224 ns          0.849 ns
Registers, mean                    2.084 ns          1.363 ns          0.943 ns
Registers, latest                  2.246 ns          1.452 ns          1.001 ns
SRAM clock pins, mean              1.293 ns          0.865 ns          0.614 ns
SRAM advance, each pin             0.785 to          0.491 to          0.323 to
                                   0.802 ns          0.505 ns          0.338 ns
=================================  ================  ================  ================

Table 20 gives the largest change of any timing table value of each mode
and corner from 1.2 to 1.3, as ``scripts/liberty_difference.py`` printed it
for the views of both (the command of section 10, with
``views/revision_1_2/`` and ``views/revision_1_3/``). Both modes change
alike.

Table 20. Timing model changes from 1.2 to 1.3.

=====  =======  ========================  ======================  ======================
Mode   Corner   Delay, ps (pin)           Setup, ps (pin)         Hold, ps (pin)
=====  =======  ========================  ======================  ======================
func   slow     186.5 (beam_out_data 6)   728.4 (feed_in_data 3)  606.9 (feed_in_data 27)
func   typical  126.8 (beam_out_data 6)   471.4 (feed_in_data 3)  387.9 (feed_in_data 27)
func   fast     86.9 (beam_out_data 6)    327.8 (feed_in_data 3)  268.5 (feed_in_data 27)
shift  slow     186.5 (beam_out_data 6)   728.4 (feed_in_data 3)  606.9 (feed_in_data 27)
shift  typical  126.8 (beam_out_data 6)   471.4 (feed_in_data 3)  387.9 (feed_in_data 27)
shift  fast     86.9 (beam_out_data 6)    327.8 (feed_in_data 3)  268.5 (feed_in_data 27)
=====  =======  ========================  ======================  ======================

The largest input changes sit on ``feed_in_data[3]``, ``[6]`` and ``[27]``.
The hold repair at global routing put an sg13g2_dlygate4sd3_1 behind each of
these pins, which adds about 0.66 ns at slow. Their setup time in the model
rises from -1.11 to -0.41 ns at slow and their hold time falls from 1.40 to
0.88 ns. Sign-off still finds 1.57 ns of setup slack on them against the
2.9 ns budget outside. The clock-to-output delays fall by up to 0.19 ns.
The chip times with the new models and keeps the budgets of Table 18.

These three cells repair no real hold miss. The global-route estimate at
the fast corner gave the three inputs +0.045, +0.049 and +0.049 ns, with
the 0.05 ns hold uncertainty counted, and the repair fills every endpoint
up to its own margin of 0.05 ns. The next feed inputs stood at +0.057 ns,
and the lowest in 1.2 at +0.060 ns. The placement of 1.3, timed against
6.666 ns, moved the skid registers of bits 3 and 6 about 25 um east onto a
later leaf of the tree (about 0.04 ns), put the register of bit 27 closer
to its input buffer (0.021 ns less data delay), and left the reference
register of the port budgets 0.014 ns earlier. On the routed database with
the flow's extraction, the three inputs would hold by about +0.063, +0.052
and +0.040 ns without the cells. These figures come from a rerun of the
global-route stage of both revisions from their tree databases, which
reproduced each log's repair counts and cell names, and from OpenSTA on
the extracted 1.3 database with each cell's delay taken out. Sign-off was
not run without the cells, and why the placer moved the registers was not
traced.

Table 21 gives the power of one instance of 1.3 by the method of section
7.3, at 150 MHz and at 137.5 MHz. The functional figure at the typical
corner at 150 MHz was measured by the sign-off of the build of commit
59345da on the sustained workload, of which the clock network takes
8.31 mW. The other figures are estimates on the same database. The
functional ratios to that figure are 0.832 at slow and 1.238 at fast at
150 MHz, and 0.763, 0.917 and 1.135 at 137.5 MHz. Shift is at 50 MHz in
either grade.

Table 21. Power of one instance of revision 1.3.

=========================  ====================  ====================  ====================
Mode and clock             Slow                  Typical               Fast
                           (1.08 V, 125 C)       (1.20 V, 25 C)        (1.32 V, -40 C)
=========================  ====================  ====================  ====================
``func`` at 150 MHz        55.6 mW (estimate)    66.9 mW (measured)    82.8 mW (estimate)
``func`` at 137.5 MHz      51.0 mW (estimate)    61.3 mW (estimate)    75.9 mW (estimate)
``shift`` at 50 MHz        73.0 mW (estimate)    88.4 mW (estimate)    112.0 mW (estimate)
=========================  ====================  ====================  ====================

At 137.5 MHz 1.3 takes about as much as 1.2 (61.0 mW measured). The static
drop at the measured power is 0.076 % (0.91 mV) with the feed points of
section 7.

The shift estimates of Tables 10, 17 and 21 are vectorless. The scan inputs
are given an activity of 0.5 and the tool carries it through the chains and
the logic behind them, and the command also toggles ``scan_en``,
``scan_mode`` and ``rst_n``, whose case analysis it does not respect.
The 8 % by which 1.2 read above 1.1 comes from that propagation and not
from the design. Repeated at the typical corner on the 1.1 ``7_metal_eco``
and the 1.2 ``6_3_eco``, each with its own parasitics, the whole rise lies
in logic cells that the propagation credits with ten or more transitions
in a 20 ns cycle, most of them in the four multiply lanes. Their netlist was
synthesized again for 1.2 and carries 2.4 % more load but about 19 % more
propagated activity, while the 1.2 tree takes 2.3 mW less than the 1.1 tree.
With the activity of every scan flip-flop output set to 0.5 instead, the
two read 88.1 and 88.6 mW. The shift figures are therefore estimates on the
high side for sizing the test supply, not measurements. No figure from a
simulated shift pattern has been made for 1.3. Section 13 gives one for
1.4.

13. Revision 1.4
================

Revision 1.4 is the 1.2 netlist at 137.5 MHz in an outline 83.16 um lower
(Chukar-BFN Specification, section 7.4). Its clock, port budgets, scan
chains and supply pins follow 1.2, and its function is that of 1.1.
Sign-off's frozen check holds its ports and their order on each edge to
the 1.0 ``6_2_eco``. The outline and the heights of the north and west pins
differ, so the chip places the block 83.16 um lower and its LEF does not
drop into the place of 1.2.

Table 22 gives the outline and the pins whose coordinates changed. The
south pins and the x positions and widths of the north pins are those of
1.0. Every other west pin keeps its 1.0 order between the two groups of the
table.

Table 22. Outline and pins of revision 1.4 against 1.0.

======================================  ==========================  ==========================
Item                                    Release 1.0                 Revision 1.4
======================================  ==========================  ==========================
Die                                     3,191.04 x 714.42 um        3,191.04 x 631.26 um
North pins (``feed_in_*``), Metal4      y = 713.70 to 714.42 um     y = 630.54 to 631.26 um
``clk``                                 y = 587.48 to 587.68 um     y = 504.32 to 504.52 um
``scan_in[0]`` to ``scan_in[7]``        y = 580.76 to 586.84 um     y = 497.60 to 503.68 um
``rst_n``, ``scan_en``, ``scan_mode``,  y = 353.12 to 361.72 um     y = 311.54 to 320.14 um
``scan_out[0]`` to ``scan_out[7]``
South pins (``beam_out_*``), Metal4     y = 0 to 0.72 um            unchanged
TopMetal1 supply stripes                y = 0 to 714.42 um          y = 0 to 631.26 um, same x
======================================  ==========================  ==========================

The chip's TopMetal2 straps of Table 9 lose the VSS strap at 675 um, which
lies off the lower die. The static drop of 1.4 was computed with VDD straps
at y = 25 + 100 n um (n = 0 to 6, 441 feed points) and VSS straps at
y = 75 + 100 n um (n = 0 to 5, 378 feed points). That leaves 52.5 um of core
north of the last VSS strap, against 35.6 um in 1.0. The sign-off of the
build of commit 521d8da measured 0.080 % (0.96 mV) on VDD and 0.092 %
(1.10 mV) on VSS at 61.7 mW, so the block's share of section 7.2 (0.5 %,
6 mV on each rail) holds with the same margin as before, and the chip keeps
its 2.5 %.

Table 23 gives the insertion delay of 1.4 in the two conditions of Table 5,
from the same script on the views of ``6_4_eco`` of the build of commit
521d8da, as ``make r1-4-figures`` collects them in ``runs/r1_4_figures.txt``.
The feeder from the west pin is shorter (the pin is 83 um lower and the band
centre 42 um lower) and has one repeater ahead of its end instead of two,
so every register passes 10 cell stages from the pin where 1.2 has 11. The
mean register arrival at the slow corner with the sg13g2_buf_4 drive is
2.035 ns, 0.051 ns less than 1.2, and the SRAM advance is 0.794 ns. On the
flow's estimate at the tree stage the feeder's two repeaters drove
0.141 and 0.159 pF with a slew of 66 and 71 ps at slow.

Table 23. Clock insertion delay of revision 1.4 from the clk pin.

=================================  ================  ================  ================
Figure                             Slow              Typical           Fast
                                   (1.08 V, 125 C)   (1.20 V, 25 C)    (1.32 V, -40 C)
=================================  ================  ================  ================
Driven by sg13g2_buf_4
Registers, earliest                1.788 ns          1.169 ns          0.814 ns
Registers, mean                    2.035 ns          1.325 ns          0.913 ns
Registers, latest                  2.160 ns          1.403 ns          0.966 ns
SRAM clock pins, mean              1.241 ns          0.829 ns          0.589 ns
SRAM advance over register mean    0.794 ns          0.496 ns          0.323 ns
At 0.15 ns slew, no driver
Registers, earliest                1.813 ns          1.203 ns          0.846 ns
Registers, mean                    2.061 ns          1.359 ns          0.944 ns
Registers, latest                  2.186 ns          1.437 ns          0.998 ns
SRAM clock pins, mean              1.267 ns          0.863 ns          0.621 ns
SRAM advance, each pin             0.784 to          0.489 to          0.317 to
                                   0.817 ns          0.513 ns          0.335 ns
=================================  ================  ================  ================

Table 24 gives the largest change of any timing table value of each mode
and corner from 1.2 to 1.4, as ``scripts/liberty_difference.py`` printed it
for the views of both (the command of section 10, with
``views/revision_1_2/`` and ``views/revision_1_4/``). Both modes change
alike.

Table 24. Timing model changes from 1.2 to 1.4.

=====  =======  ====================  ======================  ======================
Mode   Corner   Delay, ps (pin)       Setup, ps (pin)         Hold, ps (pin)
=====  =======  ====================  ======================  ======================
func   slow     722.4 (scan_out 4)    699.8 (feed_in_data 9)  662.4 (feed_in_data 9)
func   typical  419.4 (scan_out 4)    433.7 (feed_in_data 9)  417.3 (feed_in_data 9)
func   fast     253.9 (scan_out 4)    297.5 (feed_in_data 9)  289.4 (feed_in_data 9)
shift  slow     722.4 (scan_out 4)    699.8 (feed_in_data 9)  662.4 (feed_in_data 9)
shift  typical  419.4 (scan_out 4)    433.7 (feed_in_data 9)  417.3 (feed_in_data 9)
shift  fast     253.9 (scan_out 4)    297.5 (feed_in_data 9)  289.4 (feed_in_data 9)
=====  =======  ====================  ======================  ======================

The largest input change sits on ``feed_in_data[9]``, which took an
sg13g2_dlygate4sd3_1 at the hold repair of global routing, as three feed
inputs did in 1.3 (section 12). Its setup time in the model rises from
-1.05 to -0.35 ns at slow and its hold time falls from 1.42 to 0.80 ns. The largest output change is a fall of about 0.71 ns in the
clock-to-output of ``scan_out[4]``. The chains are stitched on the new
placement, and chain 4 now ends at a flip-flop 170 um from the west edge,
against 601 um in 1.2. Every port keeps its budget in sign-off. The chip
times with the new models.

Table 25 gives the power of one instance of 1.4 by the method of section
7.3. The functional figure at the typical corner was measured by the
sign-off of the build of commit 521d8da on the sustained workload, of which
the clock network takes 7.57 mW. The other figures are estimates on the
same database. The functional ratios to typical are 0.830 at slow and 1.231
at fast.

Table 25. Power of one instance of revision 1.4, beside 1.2.

=========  ====================  ====================  ====================
Mode       Slow                  Typical               Fast
           (1.08 V, 125 C)       (1.20 V, 25 C)        (1.32 V, -40 C)
=========  ====================  ====================  ====================
``func``   1.2: 50.6 mW          1.2: 61.0 mW          1.2: 75.4 mW
           1.4: 51.2 mW          1.4: 61.7 mW          1.4: 76.0 mW
           (estimates)           (measured)            (estimates)
``shift``  1.2: 78.6 mW          1.2: 95.0 mW          1.2: 119.9 mW
           1.4: 84.4 mW          1.4: 101.8 mW         1.4: 127.8 mW
           (estimates)           (estimates)           (estimates)
=========  ====================  ====================  ====================

The functional power rises by 0.75 mW against 1.2, mostly in switching
power on the longer wires of the spread placement (16.25 against
15.56 mW), while the tree takes 7.57 against 7.58 mW. The shift estimates
of Table 25 carry the method's caveat of section 12.

Table 26 gives the shift power of 1.4 from a simulated pattern beside those
estimates. ``make r1-4-shift-power`` shifted random data (an LFSR per
chain) through all eight chains of ``6_4_eco`` in a zero-delay gate
simulation and dumped the activity of every net over 2,000 shift cycles,
after reset and one fill of the longest chain. The scan flip-flops toggled
0.501 times a cycle, every chain shifted without a bit error, and the
SRAM enables stayed low. The power tool read the dump at each corner with
the views' parasitics and the case analysis of shift mode, and annotated
every net driven by a cell. The run was made on the build of commit
521d8da.

Table 26. Shift power of one instance of revision 1.4 at 50 MHz.

============================  ==========  ==========  ==========
Group                         Slow        Typical     Fast
============================  ==========  ==========  ==========
Clock network                 3.86 mW     4.69 mW     5.64 mW
Sequential                    11.18 mW    13.18 mW    15.99 mW
Combinational                 6.59 mW     7.97 mW     9.56 mW
SRAMs                         1.23 mW     1.56 mW     2.59 mW
Total, simulated pattern      22.86 mW    27.40 mW    33.78 mW
Total, vectorless (Table 25)  84.44 mW    101.78 mW   127.83 mW
============================  ==========  ==========  ==========

The vectorless method reads about 3.7 times as high. Its propagation gives
the logic 3.65 transitions a cycle on average where the simulation gives
0.40, and it toggles ``scan_en`` and so the SRAM enables, which costs
9.6 mW of SRAM power at typical that the simulation does not see. The clock
network is the one group that reads higher simulated, since in shift every
clock gate is held open by its test input. The simulation has no delays,
so the combinational figure leaves out glitches, and real test patterns
may toggle less than random data. Capture cycles and the switching of
``scan_en`` were not simulated. The simulated figure is the better guide
to average shift power, and the vectorless one stays an upper estimate for
sizing the test supply.

14. Derivative W512
===================

W512 carries the function of revision 1.1 with weight lists of up to 512
words. For software, the WEIGHT header takes the word address from bits
[8:0], CONTROL takes the list length from bits [9:0] (0 to 512, a length
above 512 dropped and counted as a malformed packet), and beat 4 of the
status packet carries revision code 2 (Chukar-BFN Interface, section 9,
Table 7). A driver written for 1.1 must clear bit 8 of the WEIGHT header
and bit 9 of the CONTROL header, which 1.1 ignored and W512 reads, and it
can tell the two parts apart by the revision code.

For the chip, W512 keeps the outline, ports, pin shapes and pin order of
release 1.0, so its LEF takes the place of 1.2 without a change at the chip
level, and sign-off's frozen check compares its pins and outline with the
1.0 database. The four weight macros are RM_IHPSG13_1P_512x64_c2_bm_bist,
72.56 um taller than those of 1.2, and the west half of both macro rows
stands 24 um further east. The supply pins, the TopMetal1 stripes and the
static drop feed points are those of 1.0 (section 7). The longest hold of
the input stream after a SWAP doubles to 16 x 512 + 3 = 8,195 cycles,
59.6 us at 137.5 MHz, with the output ready (Chukar-BFN Interface, section
9.2). A channelizer that cannot wait that long must send a SWAP only when
few frames of the old bank are buffered.

Table 27 gives the insertion delay of W512 in the two conditions of Table
5, from the same script on the views of ``6_3_eco`` of the build of commit
3fedc79, as ``make w512-figures`` collects them in
``runs/w512_figures.txt``. The feeder runs about 70 um south in the corridor
beside the north-west weight macro before it turns east, and every
register passes 11 cell stages from the pin where 1.2 has 10. The mean
register arrival at the slow corner with the sg13g2_buf_4 drive is
2.128 ns, 0.042 ns more than 1.2, with a spread of 0.399 ns, and the SRAM
advance is 0.765 ns, the weight macros leading by 0.79 ns and the feed
macros by 0.74 to 0.76 ns.

Table 27. Clock insertion delay of W512 from the clk pin.

=================================  ================  ================  ================
Figure                             Slow              Typical           Fast
                                   (1.08 V, 125 C)   (1.20 V, 25 C)    (1.32 V, -40 C)
=================================  ================  ================  ================
Driven by sg13g2_buf_4
Registers, earliest                1.945 ns          1.267 ns          0.879 ns
Registers, mean                    2.128 ns          1.379 ns          0.945 ns
Registers, latest                  2.344 ns          1.518 ns          1.036 ns
SRAM clock pins, mean              1.363 ns          0.904 ns          0.644 ns
SRAM advance over register mean    0.765 ns          0.475 ns          0.301 ns
At 0.15 ns slew, no driver
Registers, earliest                1.972 ns          1.302 ns          0.911 ns
Registers, mean                    2.155 ns          1.413 ns          0.977 ns
Registers, latest                  2.371 ns          1.553 ns          1.068 ns
SRAM clock pins, mean              1.390 ns          0.938 ns          0.676 ns
SRAM advance, each pin             0.742 to          0.458 to          0.289 to
                                   0.789 ns          0.492 ns          0.313 ns
=================================  ================  ================  ================

Table 28 gives the largest change of any timing table value of each mode
and corner from 1.2 to W512, as ``scripts/liberty_difference.py`` printed
it for the views of both. Both modes change alike.

Table 28. Timing model changes from 1.2 to W512.

=====  =======  ======================  ===================  ===================
Mode   Corner   Delay, ps (pin)         Setup, ps (pin)      Hold, ps (pin)
=====  =======  ======================  ===================  ===================
func   slow     1,590.1 (scan_out 7)    308.6 (scan_in 6)    307.9 (scan_in 6)
func   typical  931.5 (scan_out 7)      233.0 (scan_in 0)    232.2 (scan_in 0)
func   fast     549.6 (scan_out 7)      194.0 (scan_in 0)    194.1 (scan_in 0)
shift  slow     1,590.1 (scan_out 7)    308.6 (scan_in 6)    307.9 (scan_in 6)
shift  typical  931.5 (scan_out 7)      233.0 (scan_in 0)    232.2 (scan_in 0)
shift  fast     549.7 (scan_out 7)      194.0 (scan_in 0)    194.1 (scan_in 0)
=====  =======  ======================  ===================  ===================

The clock-to-output of ``scan_out[7]`` at slow rises from 2.69 to 4.27 ns
(first table value). Chain 7 is stitched on the new placement and now ends
at a weight capture register in the west corridor, 220 um south of its pin,
which drives the pin through a sg13g2_buf_1. The port keeps its shift
budget of 10 ns in sign-off. The scan inputs face the corridor, and their
setup and hold times in the model move by up to 0.31 ns with the longer
wires and the later mean arrival that the budgets refer to. The functional
ports change by less. The chip times with the new models.

Table 29 gives the power of one instance of W512 at both workloads. The
figures at the typical corner were measured by the sign-off of the build of
commit 3fedc79: the W512 workload over its measurement window (the
configuration's power run), and the 1.0 workload over its whole run, as
1.2 was measured, from a copy of the configuration that names that run
(``make w512-figures``, activity in
``build/signoff/chukar_bfn_w512_workload_1_0/activity/``). The slow and
fast functional figures and the shift figures are the vectorless
estimates of section 7.3 on the same database.

Table 29. Power of one instance of W512, beside 1.2.

=====================  ====================  ====================  ====================
Mode and workload      Slow                  Typical               Fast
                       (1.08 V, 125 C)       (1.20 V, 25 C)        (1.32 V, -40 C)
=====================  ====================  ====================  ====================
``func``, W512         (not measured)        79.75 mW, clock       (not measured)
workload, window                             9.00 mW (measured)
``func``, 1.0          (not measured)        65.08 mW, clock       (not measured)
workload, whole run                          7.82 mW (measured);
                                             1.2: 60.99 mW
``func``, vectorless   173.49 mW             208.79 mW             259.25 mW
``shift``, vectorless  72.69 mW              87.99 mW              111.59 mW
=====================  ====================  ====================  ====================

The W512 workload issues a word in every cycle of its window, and each
word reads two weight macros at 68.90 pJ, so the macros draw 34.1 mW. The
figure of 1.2 that the W512 targets were scaled from, 60.99 mW, is the
average over the whole 1.0 workload run, weight load included, in which
the sequencer issues in about 77 % of the cycles. Over the measurement
window of the same run 1.2 draws 77.29 mW with 8.69 mW in the clock
network (``make w512-reference-power``, a copy of the 1.2 configuration
that names the window, on the main build of 1.2). W512 draws 2.5 mW more in its window than 1.2 in
the comparable one, which the larger read energy of the weight macros
accounts for. The supply of the chip must be sized for about 80 mW per
instance while W512 issues without pause.
