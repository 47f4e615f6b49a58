==============================
Chukar-BFN Interface
==============================

Chukar-BFN receives frames of complex feed samples and configuration packets
on one input stream, and sends beam samples and status packets on one output
stream. This document gives what is seen at the ports and in the control
registers, fully enough to verify the block from. Sizes and timing budgets are
in the Chukar-BFN Specification.

1. Ports
========

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.
A transfer takes place in a cycle in which both valid and ready are high.
Every output is driven from a flip-flop, except ``scan_out``, which is driven
by the last scan flip-flop of its chain. Table 1 lists the ports.

Table 1. Ports.

================  ===  =====  =====  ==================================================
Port              Dir  Width  Edge   Function
================  ===  =====  =====  ==================================================
clk               in   1      west   Core clock, 137.5 MHz in operation, 50 MHz in shift
rst_n             in   1      west   Reset, asserted low
scan_en           in   1      west   Scan shift enable, changes at the falling edge
scan_mode         in   1      west   Test mode, high for the whole test
scan_in           in   8      west   Scan chain inputs
scan_out          out  8      west   Scan chain outputs
feed_in_valid     in   1      north  Input beat valid
feed_in_ready     out  1      north  Input beat accepted
feed_in_type      in   1      north  0 for a feed sample, 1 for a packet beat
feed_in_last      in   1      north  Last beat of a frame or of a packet
feed_in_data      in   32     north  Feed sample or packet word
beam_out_valid    out  1      south  Output beat valid
beam_out_ready    in   1      south  Output beat accepted
beam_out_type     out  1      south  0 for a beam sample, 1 for a status beat
beam_out_last     out  1      south  Last beam of a frame, or last status beat
beam_out_beam     out  6      south  Beam number of a beam sample, 0 in a status beat
beam_out_data     out  32     south  Beam sample or status word
================  ===  =====  =====  ==================================================

In operation ``scan_en`` and ``scan_mode`` are held low. The input stream
must not change a beat that is offered and not yet accepted. The output
stream holds a beat that is offered until it is accepted.

2. Input stream
===============

2.1 Feed samples
----------------

A feed sample beat has ``feed_in_type`` low. Its word holds I in bits [23:12]
and Q in bits [11:0], both 12-bit two's complement. Bits [31:24] are ignored.
A frame is 64 sample beats in feed order, feed 0 first. It is complete only if
beat 64 carries ``feed_in_last`` and no earlier beat does.

A complete frame is stored in one of 16 frame slots of the feed buffer and is
processed once with the weight list of the bank that it is given (section 4).

2.2 Configuration packets
-------------------------

A packet beat has ``feed_in_type`` high. The first beat of a packet is its
header, with the opcode in bits [31:28]. The last beat of a packet carries
``feed_in_last``. The opcodes are listed in Table 2.

Table 2. Opcodes.

======  ========  =====  ===================================================================
Opcode  Name      Beats  Action
======  ========  =====  ===================================================================
1       WEIGHT    5      Header with the word address in [7:0], then the 128-bit weight
                         word in four beats, bits [31:0] first. The word is written to the
                         shadow bank at that address.
2       CONTROL   1      List length (0 to 256) in [8:0] and output shift (0 to 16) in
                         [20:16], written to the shadow bank's control register
3       SWAP      1      The shadow bank, with its control register, becomes active
4       STATUS    1      Requests one status packet on the output stream
======  ========  =====  ===================================================================

Header bits that Table 2 does not name are ignored. Opcodes 0 and 5 to 15
are unknown.

2.3 Weight word
---------------

The weight word holds four terms, k = 0 to 3, as given in Table 3. Term k
feeds lane k. Bit 127 is reserved and ignored.

Table 3. Weight word.

==================  ==============================
Bits                Field
==================  ==============================
30k+29 : 30k+24     Feed index of term k (0 to 63)
30k+23 : 30k+12     Weight I of term k
30k+11 : 30k        Weight Q of term k
125 : 120           Beam number
126                 End of cluster
==================  ==============================

The feed index selects feed bank (index mod 4) of the buffer. The weight
compiler gives the four terms of a word four different banks. Unused terms
carry a zero weight and a feed index in a bank that no other term of the
word uses.

2.4 Malformed frames and packets
--------------------------------

The ingest is in one of four states between beats: idle (the next beat starts
a frame or a packet), in a frame, in a packet, or discarding. Table 4 gives
the outcome of each error. A dropped frame is counted once as a dropped frame,
and a dropped packet once as a malformed packet. Beats that are discarded are
not counted.

Table 4. Errors.

==================================================  ============================================
Case                                                Outcome
==================================================  ============================================
Sample beat with ``feed_in_last`` before beat 64    Frame dropped; discarding ends with this beat
Beat 64 of a frame without ``feed_in_last``         Frame dropped; discarding starts
Packet beat inside a frame                          Frame dropped; the beat is taken as the
                                                    header of a new packet and decoded
Unknown opcode                                      Packet dropped; discarding starts unless the
                                                    header carries ``feed_in_last``
CONTROL, SWAP or STATUS header without last         Packet dropped; discarding starts
WEIGHT with last before beat 5                      Packet dropped; discarding ends with that beat
WEIGHT beat 5 without last                          Packet dropped; discarding starts
Sample beat inside a packet                         Packet dropped; the beat starts a new frame
CONTROL with length above 256 or shift above 16     Packet dropped; the register keeps its value
==================================================  ============================================

While discarding, the ingest drops every beat of the same type as the beat
that broke the frame or packet, up to and including the next beat that
carries ``feed_in_last``, and then returns to idle. A beat of the other type
ends discarding at once and starts a new frame or packet. So a good frame or a
SWAP that follows a malformed one is never lost, and a packet header that
arrives inside a frame is executed if it is itself well formed.

3. Output stream
================

3.1 Beam samples
----------------

A beam sample beat has ``beam_out_type`` low. Its word holds I in bits
[31:16] and Q in bits [15:0], both 16-bit two's complement, and
``beam_out_beam`` holds the beam number taken from the cluster's last word.
``beam_out_last`` marks the beam formed from the list's last word. A frame
whose list length is 0 sends nothing. Beam samples leave in list order, frame
after frame, in the order the frames were completed.

3.2 Arithmetic
--------------

For each word the block forms, for each term k with weight w and the sample x
of the term's feed, the complex product w times x without conjugation:

.. code-block:: text

   p_i = w_i * x_i - w_q * x_q
   p_q = w_i * x_q + w_q * x_i

Products are kept at full precision. The group sum of a word is the sum of its
four products per rail. A cluster is the run of words from the frame's first
word, or from the word after a cluster end, to the next word with the end flag
set. The word at address length - 1 ends a cluster whatever its flag. When its
flag is clear this is a forced cluster end, and it is counted.

The accumulator holds 32 bits per rail. On a cluster's first word it is loaded
with the group sum. On every other word the group sum is added and the result
is saturated to the 32-bit range. A group in which either rail saturates is
counted once as an accumulator saturation.

At the cluster's end, with the frame's output shift s (0 to 16), each rail is
divided by 2 to the power s and rounded half to even, then saturated to the
16-bit range. With q the value shifted right by s (towards minus infinity) and
r the s bits shifted out, q is incremented when r is above half, or when r is
exactly half and q is odd. A beam in which either rail saturates is counted
once as an output saturation.

3.3 Bank conflicts
------------------

If two or more terms of a word name the same feed bank, that bank is read at
the address of the lowest-numbered of those terms, and every lane whose term
names that bank receives that sample. A word with at least one such bank is
counted once as a bank conflict.

3.4 Status packet
-----------------

A status packet has five beats with ``beam_out_type`` high and
``beam_out_beam`` zero. ``beam_out_last`` marks beat 4. Table 5 gives the
words. Every counter is 16 bits wide, is cleared by reset and wraps from 65535
to 0.

Table 5. Status packet.

====  ========  ====================================================================
Beat  Bits      Field
====  ========  ====================================================================
0     31:16     Frames accepted (complete frames stored in the buffer)
0     15:0      Frames issued (first word issued, or released with an empty list)
1     31:16     Frames dropped
1     15:0      Malformed packets
2     31:16     Bank conflicts
2     15:0      Forced cluster ends
3     31:16     Accumulator saturations
3     15:0      Output saturations
4     4:0       Buffer occupancy, slots filling or full (0 to 16)
4     7:5       Revision code: 0 in revision 1.0, 1 in revision 1.1
4     8         Active bank (0 for bank A, 1 for bank B)
4     9         Swap pending: a SWAP was executed and the old active bank is still
                in use, so a WEIGHT, CONTROL or SWAP would be held
4     10        Error summary (revision 1.1; zero in revision 1.0)
4     31:11     Zero
====  ========  ====================================================================

The counters and flags are sampled in the cycle in which the STATUS header is
executed. The counters of frames accepted, frames dropped and malformed
packets follow the input stream order exactly. The others depend on how far
the pipeline has progressed: each lies between its value for the frames whose
last beam sample left before the STATUS header was transferred, and its value
for the frames accepted before it.

The error summary is set by every count of a dropped frame or a malformed
packet and is sampled with the counters, which clears it. Bit 10 of a packet
is therefore 1 exactly when either of the two counters in beat 1 has advanced
since the previous status packet was sampled, or since reset for the first
packet. Software that polls the status can skip reading the counters when the
bit is 0, and can tell the revisions apart by bits 7:5.

4. Banks and control registers
==============================

The weight lists are held in two banks, A and B, each with a control register
of list length and output shift. One bank is active and the other is the
shadow. WEIGHT and CONTROL write the shadow bank, and SWAP exchanges the
roles.

Each frame is given the active bank in the cycle in which its 64th beat is
accepted. Frames completed before a SWAP keep the old active bank, and those
completed after it get the new one. A frame's list length and output shift
are taken from its bank's control register when its first word issues. A
frame whose list length is 0 is released without output and counted as
issued.

After a SWAP, a WEIGHT, CONTROL or SWAP header, well formed or not, is
held with the input stream stopped (section 6) until no frame slot and no
word in the pipeline ahead of the feed address stage carries the old active
bank. The result at the ports is therefore the same as if every frame were
processed completely before the next beat of the input stream.

5. Where requests meet
======================

Table 6 gives the outcome wherever two requests can meet on one address or
resource.

Table 6. Shared resources.

=======================================  ===================================================================
Case                                     Outcome
=======================================  ===================================================================
Feed slot write and read                 A slot is free, filling or full. A frame claims a free slot at its
                                         first beat. The slot becomes full when beat 64 is written, or free
                                         again if the frame is dropped. A full slot is freed after its last
                                         read. A frame's first beat proceeds only when a free slot other than the
                                         one being filled exists, so a read and a write never meet on one
                                         slot.
Two terms on one feed bank               Section 3.3.
WEIGHT after SWAP on the old bank        Section 4: the packet is held.
Empty list                               The frame is released without output and counted as issued.
Status packet and beam samples           A status packet is sent whole between two beam samples. Its first
                                         beat is offered no later than the last of four edges: the third
                                         rising edge after the header's transfer, the third after the beat
                                         ahead of the header proceeds when the header was taken into the
                                         skid register behind a waiting beat (section 6), the fourth after
                                         the previous packet's last beat is accepted when the header waited
                                         for that packet, and the edge at which the beam sample then in the
                                         output register is accepted. While ``beam_out_ready`` is high, the
                                         five beats are offered one a cycle. Its place among the beam
                                         samples is otherwise free.
Second STATUS while one is pending       The header waits in the input register until the pending packet's
                                         last beat is accepted (section 6), so up to four beam samples can
                                         leave between the two packets. No beat is lost.
STATUS header inside a frame             The header breaks the frame. The drop is counted ahead of the
                                         STATUS in stream order, so the packet that the header requests shows
                                         the drop in beat 1 and sets the error summary.
Malformed STATUS header                  The header is counted as a malformed packet and not executed. The
                                         error summary of the next status packet is set. While a status
                                         packet is pending it first waits like a well-formed header.
Drop or malformed packet while a status  The packet being sent was sampled before the event. The event sets
packet is sent                           the error summary of the next packet.
Back-to-back STATUS headers              Each header samples and clears the error summary, so the second
                                         packet shows only the events between the two headers in stream
                                         order.
First status packet after reset          The error summary shows the events since reset. Reset clears it.
=======================================  ===================================================================

6. Flow control
===============

``feed_in_ready`` is a flip-flop beside its pin, and every input beat is
taken into an input register before it is decoded. The block therefore
learns that a beat must wait only after accepting it. The beats that wait
are a WEIGHT, CONTROL or SWAP header while a swap is pending (section 4), a
STATUS header while a status packet is pending, and the first beat of a frame
when no slot is free. A header waits by its opcode alone, whether it is well
formed or not, and a malformed one is counted when it proceeds. A waiting beat
is kept in the input register, at most one more beat is taken into a skid
register, and ``feed_in_ready`` falls. It rises again when the waiting beat
proceeds. No beat is lost or reordered. ``feed_in_ready`` is also low during
reset and after its release as section 7 gives. Otherwise the block accepts
one beat a cycle.

``beam_out_ready`` acts in the cycle in which it is sampled. The block issues
one weight word a cycle while a complete frame is buffered, its list is not
empty and the result FIFO has room, so with ``beam_out_ready`` held high it
sustains four terms per cycle across beam and frame boundaries. A one-word
cluster then gives one beam sample a cycle.

7. Reset
========

``rst_n`` is asserted low asynchronously and released through a two-stage
synchronizer. Its minimum assertion is 4 cycles of ``clk`` with the clock
running. ``feed_in_ready`` and ``beam_out_valid`` are low from assertion, so
no transfer takes place. ``feed_in_ready`` rises at the third rising edge of
``clk`` after ``rst_n`` is released, so the first beat is taken at the fourth.
A release within the synchronizer's recovery time of an edge can add one
edge. The neighbours on both streams are reset with the block.

Reset clears every control flip-flop: the ingest returns to idle, every slot
is free, no credit is in use, the result FIFO is empty, no status request is
pending, every counter is zero, bank A is active, and both control registers
hold length 0 and shift 0. Datapath registers, and the SRAM address and data
registers, are not reset. SRAM contents are undefined after a reset, so the
weights and control registers must be written again before frames are sent.
A frame or packet interrupted by reset is lost. A beat offered in the first
cycle in which ``feed_in_ready`` is high after reset is accepted as the first
beat of a frame or packet.

8. Test modes
=============

In scan mode (``scan_mode`` high) the reset synchronizer is bypassed, so the
internal reset follows ``rst_n``. Every SRAM enable is held low while
``scan_en`` is high. ``scan_en`` changes at the falling edge of ``clk``, so
that it is timed against the rising edge at every scan flip-flop, clock gate
and SRAM enable. The eight chains shift from ``scan_in`` to ``scan_out`` at
50 MHz. A reset must follow the end of scan mode.

9. Derivative W512
==================

W512 is a derivative of revision 1.1 for payloads with larger feed
clusters. Its weight lists hold up to 512 words (2,048 terms), for example
64 beams of 32-feed clusters. It runs at 137.5 MHz in the outline, ports,
pin shapes and pin order of release 1.0, and everything in sections 1 to 8
holds for it except what Table 7 lists.

Table 7. W512 against revision 1.1.

==============================  ==================================  ==================================
Item                            Revision 1.1                        W512
==============================  ==================================  ==================================
Weight list per bank            up to 256 words                     up to 512 words
WEIGHT header                   word address in [7:0], bit 8        word address in [8:0]
                                ignored
CONTROL                         list length 0 to 256 in [8:0]; a    list length 0 to 512 in [9:0]; a
                                length above 256 is dropped         length above 512 is dropped
Status beat 4, bits 7:5         revision code 1                     revision code 2
Longest SWAP hold of the input  16 frames of up to 256 words and    16 frames of up to 512 words and
                                the pipeline                        the pipeline
==============================  ==================================  ==================================

The output shift stays in CONTROL bits [20:16], and every other header bit
that Table 2 does not name is ignored, as in 1.1. A length above 512 or a
shift above 16 drops the CONTROL packet as a malformed packet, and the
register keeps its value. The error summary of beat 4 (bit 10) and the
counters of beats 0 to 3 are those of 1.1.

9.1 Where requests meet
-----------------------

Table 8 gives the cases of section 5 whose outcome the wider fields change.
The other cases of Table 6 hold unchanged.

Table 8. Cases that differ from revision 1.1.

=========================================  ===================================================================
Case                                       Outcome in W512
=========================================  ===================================================================
WEIGHT to an address from 256 to 511       The word is written at that address, a word of its own. In 1.1
                                           bit 8 is ignored and the word overwrites address (address - 256).
CONTROL with a length from 257 to 512      The length is written. In 1.1 a length from 257 to 511 drops the
                                           packet, which is counted as malformed, and 512 writes length 0
                                           because bit 9 is ignored.
CONTROL with bit 9 set and [8:0] at or     The length is 512 plus [8:0]. Unless [8:0] is 0 it is above 512,
below 256                                  and the packet is dropped and counted. In 1.1 bit 9 is ignored and
                                           the length in [8:0] is written.
CONTROL with a length of 513               Dropped and counted as a malformed packet, the register keeps its
                                           value.
List of 512 words                          The frame issues addresses 0 to 511, one a cycle, and its last
                                           word is address 511.
WEIGHT, CONTROL or SWAP held after a       Held while frames of the old active bank remain (section 4), for
SWAP                                       at most 16 frames of up to 512 issue cycles each and the pipeline
                                           ahead of the feed address stage (section 9.2).
=========================================  ===================================================================

9.2 SWAP hold
-------------

With ``beam_out_ready`` held high, a frame of an n-word list issues one word
a cycle, so it leaves the slots n cycles after its first word issues. A
WEIGHT, CONTROL or SWAP held after a SWAP therefore waits at most for 16
frames of the old bank and the three cycles of stages 0 to 2, that is
16 x 512 + 3 = 8,195 cycles (59.6 us at 137.5 MHz) in W512 against
16 x 256 + 3 = 4,099 cycles (29.8 us) in 1.1. While it waits,
``feed_in_ready`` is low. Every cycle in which the output stream stalls the
sequencer adds to the hold. A chip that must not stall its channelizer this
long sends a SWAP only when few frames of the old bank are buffered, or
leaves the WEIGHT and CONTROL packets of the next list until the hold is
over.

9.3 Throughput
--------------

Table 9 gives the throughput of the W512 workload, 64 beams of 32-feed
clusters, beside the 1.0 workload.

Table 9. Throughput with 512-word lists.

=========================================  ======================  ======================
Quantity                                   64 beams x 32 feeds     48 beams x 12 feeds
=========================================  ======================  ======================
Terms per frame                            2,048                   576
Words and issue cycles per frame           512                     144
Input cycles per frame                     64                      64
Cycles allowed per frame at 0.97           527                     148
Words per cluster                          8                       3
Credits in use (section 6, estimate)       about 3.1               about 5
Weight load, 5 beats per word              2,560 cycles            720 cycles
=========================================  ======================  ======================

Both workloads keep the sequencer busy in every cycle while a frame is
buffered. The figure is measured as the Chukar-BFN Specification, section
5.6, defines it: the weight words of the measured frames divided by
the cycles from the first beam sample of the second frame to the first beam
sample of the frame after the last one measured, with ``beam_out_ready``
held high, over at least 16 frames. Each workload must give at least 0.97
groups per cycle.
