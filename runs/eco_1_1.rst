===================================
Revision 1.1 by metal-only ECO
===================================

Revision 1.1 adds the revision code and the error summary to beat 4 of the
status packet (Chukar-BFN Interface, section 3.4). It was built by
``eco/metal_eco.tcl`` on the release 1.0 database ``6_2_eco``, from the spare
cells that placement left in twelve groups along the logic band. No cell was
added, moved or resized, and every base layer is that of 1.0. The figures
below come from the build of commit abc7073 in the main build folder, signed
off with ``signoff run signoff/chukar_bfn_eco.toml`` without the decks.
Commit ca21875 adds only a report of the spares used, and its build gave the
same views byte for byte. The release record of 1.1 gives the
clean-checkout run with DRC and LVS.

1. Changed registers and taps
=============================

The patched RTL was synthesized with the 1.0 script and compared with the
1.0 netlist by ``scripts/netlist_function.py``. Exactly four registers
differ, which make requires::

    changed       beam_out_data[10]_reg
    changed       beam_out_data[5]_reg
    new           ingest.error_seen_reg
    new           ingest.status_error_reg
    changes: 4

The nets that the change taps were found by their function in the 1.0
netlist (``eco/taps.txt``). Table 1 gives the ones used.

Table 1. Tapped nets of release 1.0.

======================  ==========================  =========================================
Tap                     Net                         Function
======================  ==========================  =========================================
malformed_count         ``ingest.counter[80]``      bit 0 of the malformed-packet counter
malformed_count_next    ``_01020_``                 its next state
dropped_count           ``ingest.counter[64]``      bit 0 of the dropped-frame counter
dropped_count_next      ``_01035_``                 its next state
snapshot, snapshot_n    ``net9773``, ``_14196_``    status snapshot and its inverse
reset_n                 ``net9151``                 internal reset, a buffer of its tree
status_beat_4, _n       ``net9502``, ``_14460_``    ``status_beat[2]`` and its inverse
status_word_5, _10      ``_15350_``, ``_15206_``    status word bits 5 and 10 of beats 0 to 3
status_load             ``_13778_``                 status word loaded into the output register
======================  ==========================  =========================================

2. Spare cells used
===================

The picture shows the middle of the logic band, 1,100 to 1,850 um by 150 to
560 um, with the spare cells used in blue and the touched nets in red: group
4 at the upper left, group 5 in the middle and group 6 at the upper right.
``make eco-picture`` draws it from the ECO's DEF.

.. image:: ../doc/images/chukar_bfn_eco_1_1.png
   :alt: Spare cells and touched nets of revision 1.1

Table 2 gives the fifteen spare cells that the ECO took, of 96 in the
twelve groups. Each cluster of logic came from the nearest group that had all
its cells free.

Table 2. Spare cells.

==========  ===================  ==================  ====================================
Group       Cells                Place (um)          Use
==========  ===================  ==================  ====================================
5           flip-flop, AOI21,    1,470, 270          ``error_seen`` and its next state
            inverter
5           multiplexer          1,473, 274          status word bit 5 (revision code)
5           buffer               1,482, 263          repeater of ``error_seen``
4           NAND2, OAI21, NOR2,  1,200 to 1,214,     event: XNOR and XOR of the two counter
            AOI21, multiplexer   440 to 448          bits, and their OR
4           buffer               1,217, 444          repeater of the event
6           flip-flop,           1,738 to 1,756,     ``status_error`` and its hold
            multiplexer          444                 multiplexer
6           AOI21, inverter      1,735 to 1,742,     status word bit 10
                                 440 to 444
==========  ===================  ==================  ====================================

3. Nets
=======

The ECO touched 37 nets: 15 new, 15 of 1.0 whose pins changed (two of them
shared tie-high nets), and 7 tie nets of the spares. Detailed routing rerouted 81 nets in all, which sign-off
counts as ``nets_rerouted``; the 44 others are neighbours that the router
moved. Table 3 gives the routed lengths of the longest, from
``report_wire_length`` on both databases. The two counter bits
(``ingest.counter[80]`` and ``[64]``) gained two loads each; their lengths
were not reported, because the command does not take escaped bus names.

Table 3. Longest rerouted and new nets.

==========================  =========  =========  =====================================
Net                         1.0 (um)   1.1 (um)   Change
==========================  =========  =========  =====================================
``net9502``                 136.9      506.5      ``status_beat[2]`` to bit 10 in group 6
``eco_error_seen_far``      new        459        repeater to the ``status_error`` mux
``eco_error_event_far``     new        440        repeater to the ``error_seen`` gate
``net9773``                 77.6       402.3      snapshot to the ``status_error`` mux
``_15206_``                 68.5       381.4      bit 10 of beats 0 to 3 to group 6
``_01020_``                 4.8        330.6      malformed bit 0 next state to group 4
``eco_status_word_10``      new        324        bit 10 back to its select
``_01035_``                 6.8        287.7      dropped bit 0 next state to group 4
``net9151``                 125.2      277.5      reset to ``error_seen``
``_13778_``                 208.5      241.6      status load to the bit 10 select
``_14196_``                 7.9        156.4      inverse snapshot to group 5
==========================  =========  =========  =====================================

4. Timing
=========

The first ECO tapped the malformed-packet event net ``_14056_`` directly.
That net starts the 16-bit increment chain of the counter, driven by an
``a21o_1``. The tap added 124 um of wire (44 fF to 70 fF), and the setup
slack of ``ingest.counter[95]`` at the slow corner fell from +0.196 to
+0.029 ns, the worst of the block. The dropped-frame chain lost 0.21 ns the
same way. Each event is now the XOR of bit 0 of its counter and that bit's
next state, which have 2.5 ns of slack, and the two chains are back at
+0.191 and +0.525 ns.

Table 4 gives the worst slack of each mode and corner of 1.0 (the release
run) and of 1.1. Three figures are below those of 1.0 by under 1 ps. The
changed nets are not on those paths, so the cause is the neighbours that the
router rerouted, whose coupling to the paths changed. The worst setup path of
the block is still the lane multiplier of 1.0.

Table 4. Worst slack (ns).

======  =======  =========  =========  =========  =========
Mode    Corner   Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
======  =======  =========  =========  =========  =========
func    slow     0.1084     0.1082     0.1371     0.1371
func    typical  1.4987     1.4991     0.0777     0.0778
func    fast     1.8337     1.8337     0.0194     0.0195
shift   slow     2.7577     2.7567     0.1371     0.1371
shift   typical  4.7300     4.7312     0.0777     0.0778
shift   fast     5.9077     5.9082     0.0194     0.0195
======  =======  =========  =========  =========  =========

5. Frozen figures and checks
============================

Sign-off's frozen check, from ``6_2_eco``, kept ports, pins, pin order,
outline, placement, base layers and the clock tree. It gave::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81

The routed netlist equals the patched synthesis in every register and output
(``make eco-check``: ``changes: 0``), and sign-off proved the equivalence.
The antenna check found no violation. An earlier version of the ECO left the
433 um event net without a repeater and broke the Metal3 antenna ratio (213
against 200) on the AOI21 input at its end; the stage stops on such a fault,
since a diode would add a cell. Every net longer than 350 um now has a spare
buffer beside its driver.

The first version (commit f7d4e3c) was signed off in full. DRC (with the
kit's extra rules) and LVS passed, and the frozen check passed, but the
fanout was over the Liberty limit of 8 at ``status_beat[2]`` (10) and at a
reset buffer (9). Taps now take only nets with room for one more load, and
bit 5 uses the inverse of the beat bit. The later versions were signed off
without the decks. On the final one, from the clean checkout of the release
record of 1.1, DRC with the kit's extra rules found no marker and LVS was
clean.

The mutant draw of the patched RTL placed two mutants in the new logic
(``counter_event[2]`` inverted in ``error_event``, and ``status_error``
stuck at 1). The bench caught both, so no survivor of the new logic needed a
further test. The three survivors of 1.0 are unchanged (specification,
section 6.1).
