Lateen-BMP specification
========================

Lateen-BMP is one client port of a 400GbE-to-ODUflex bit-synchronous mapper,
built as one flat level named ``lateen_bmp`` on ASAP7. Four SerDes lanes
deliver 100-bit words on their own recovered clocks. Each lane crosses into
the core clock through a flop elastic buffer. The sixteen PCS lanes are
locked to their alignment markers, deskewed through SRAM skew buffers,
slipped to the symbol and reordered, and a 400-bit codeword stream goes to
the RS(544,514) decoder next to the block. Decoded 257b blocks come back,
are packed bit for bit into 512-bit OPUflex payload words, and wait in an
SRAM block buffer until the ODUflex framer pulls them. A phase detector
reports the data held in the block to the DPLL that makes the core clock.

The ports and registers are specified in the interface description
(Lateen-BMP interface). This document gives the data format, the function of
each unit, the clocking, the floorplan and the derivation of the main sizes
and margins.

Data format
-----------

Bit order
   Every bus carries its earliest bit in bit 0. A 10-bit RS symbol holds its
   first bit in bit 0. A word of n symbols holds symbol 0 (the earliest) in
   bits 9:0.

Client stream
   The client stream is a sequence of 257-bit blocks. Block *b* carries client
   bits 257b to 257b+256 in its bits 0 to 256.

Codeword pairs
   Codewords A and B of RS(544,514) are interleaved symbol by symbol into a
   codeword pair of 1,088 symbols. Symbols 0 to 1,027 of a pair carry 10,280
   message bits, which are 40 client blocks in order; symbols 1,028 to 1,087
   carry parity. The block passes parity through and never checks it.

Alignment markers
   Every ``am_spacing`` codeword pairs (register AM_SPACING, reset value
   4,096, which is the 163,840-block spacing of the standard), the first eight
   client blocks of a pair are the marker group: sixteen 120-bit markers
   followed by 136 bits of padding. Marker *n* is placed so that PCS lane *n*
   receives it as twelve consecutive symbols.

   =========  =====================================================
   symbol     value (10 bits)
   =========  =====================================================
   0          0x2B5
   1          0x0D3
   2          0x3C6
   3          0x159
   4          {0, n[3:0], 1, ~n[3:0]} (bit 9 down to bit 0)
   5 to 11    0x155
   =========  =====================================================

   The receiver matches symbols 0 to 4 and takes the PCS lane number from
   symbol 4. Symbols 5 to 11 are not checked.

PCS lanes
   Symbol *i* of the codeword stream goes to PCS lane *i* mod 16, so one
   codeword pair gives each PCS lane 68 symbols and the marker pair starts
   every PCS lane with its marker.

SerDes lanes
   Each SerDes lane carries four PCS lanes, interleaved symbol by symbol. The
   transmitter and the SerDes may place any PCS lane on any SerDes lane and in
   any of the four interleave positions, may start the 100-bit words at any
   bit of a symbol, and may skew any PCS lane against any other by up to
   180 ns, including two PCS lanes on one SerDes lane. The four lane clocks
   come from one far-end transmitter, so they share one long-term rate but
   have no fixed phase.

Clocking and resets
-------------------

==============================  ==========  ==========  =========================================
clock                           func        shift       clocks
==============================  ==========  ==========  =========================================
``rx_clk0`` .. ``rx_clk3``      941 ps      10 ns       one lane's input register and elastic
                                                        buffer write side
``core_clk``                    941 ps      10 ns       everything else, the twelve SRAMs too
==============================  ==========  ==========  =========================================

The five clocks are asynchronous to each other in both modes. Each domain has
an active-low reset pin, asserted asynchronously and released through a
``reset_sync`` in its own domain. Every other flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. In scan mode
(``scan_mode`` at 1) each reset synchronizer passes its pin through.

Core reset
   A core reset, however short, lasts at least two core cycles inside the
   block, because the reset synchronizer stretches it. It flushes every
   lane's write side through a handshake: the core raises ``flush_req`` to
   every lane, each lane empties its elastic buffer and answers with
   ``flush_ack``, and the core drops ``flush_req`` once ``flush_ack`` has
   returned. The core reads a lane only after that lane's ``flush_ack`` has
   returned through a ``sync_cell`` and dropped again. The outputs during a
   core reset are given edge by edge in the interface (section Resets).

Lane reset
   A lane reset alone flushes that lane's elastic buffer. The lane's reset
   status crosses into the core through a ``sync_cell``. While it is set, and
   for two core cycles after it clears, the core ignores the lane's write
   pointer and holds its read pointer at 0. It then starts reading at the
   write pointer it sees, so the words written since the release are dropped
   and the lane starts empty rather than with a backlog it could never
   drain at the common rate. The same start follows a core flush. The reset clears the marker lock
   of the lane's four PCS lanes and drops the alignment of all sixteen, so the
   codeword stream stops and the packer and block buffer are flushed. The
   lane keeps its bit offset, and the other lanes keep their marker lock and
   keep being read, so none of them overflows. The lane's four PCS lanes
   lock at the first markers after the release, and the markers of the
   following period open the deskew window, so alignment returns within two
   marker periods and the window of the release.

Ports in reset
   No port accepts a transfer while the logic behind it is in reset. A SerDes
   word presented while its lane is in reset, or while the core has not
   finished the lane's flush, is dropped. Decoded blocks presented while the
   block is unaligned are dropped. A pull while the block buffer is flushed or
   not yet primed is answered with ``frm_valid`` low.

Units and pipeline
------------------

Every unit below runs on ``core_clk`` except the write side of ``lane_rx``.
Widths in brackets are per instance.

lane_rx (four)
   The input register samples ``serdesK_data`` and ``serdesK_valid`` on
   ``rx_clkK``. A valid word is written to the entry named by the write
   pointer. The elastic buffer has ``ELASTIC_DEPTH`` entries (even, 4 to 16).
   The write and read pointers count modulo 2 x ``ELASTIC_DEPTH`` in a cyclic
   Gray code (the reflected code of the next power of two, entered at an
   offset of half the difference). The write pointer is launched from a
   register with no logic after it and crosses into the core through one
   ``sync_cell`` per bit. The read pointer stays in the core.

   The core side keeps a reserve in the buffer. After a lane start, a flush
   or an overflow it waits until ``CENTRE`` + 1 words are visible through the
   synchronized write pointer, and from then on it reads one word in every
   cycle in which a word is visible, and registers it with its own valid bit.
   ``CENTRE`` is (``ELASTIC_DEPTH`` - 4) / 2 - 1 words at depth 8 and above
   (3 at depth 12), 1 at depth 6 and 0 at depth 4. The fill (the synchronized write pointer less
   the read pointer, after this cycle's read) then stays at ``CENTRE`` while
   the lane and the core run at one rate. A lane that runs slower than the
   core takes the fill below the centre, and one that runs faster takes it
   above. The fill goes to the phase detector. A lane that runs dry costs
   only a bubble, and the reads go on as soon as a word is visible again.

   A word becomes visible at most 3.85 lane cycles after it is written (see
   Elastic depth), and its entry is written again ``ELASTIC_DEPTH`` lane
   cycles after the write. A word is therefore read only within
   ``ELASTIC_DEPTH`` - 4 core cycles of becoming visible. The core keeps the
   synchronized write pointer of the last ``ELASTIC_DEPTH`` - 3 cycles, and a
   word that was already visible that long ago and is still unread is not
   read. That is an overflow, and so is a visible fill above
   ``ELASTIC_DEPTH``. The overflow is a one-cycle pulse that drops the
   alignment. The read pointer then skips to the write pointer seen in the
   cycle before, and the reads wait for the centre again. No word that can
   have been overwritten is read, at any depth.

   The occupancy warning tells software that a lane has run far enough
   ahead of the core's reads to near an overflow. It is raised on the core
   side in every cycle, outside an overflow pulse, in which the unread word
   at the read pointer has been visible for ``ELASTIC_DEPTH`` - 5 cycles or
   more (at depth 8 and above), and in the cycle of every overflow pulse,
   and it is registered like the fill. At depths 4 and 6 that wait would lie
   within a cycle of the centre, so there the warning waits for the
   overflow's own ``ELASTIC_DEPTH`` - 3 cycles and comes only with the
   overflow. It is not raised before the lane's first read after a reset or
   flush, because the words written until then are dropped by design.

   A word waits ``CENTRE`` cycles between becoming visible and its read when
   the rates agree, a cycle more or less where a synchronizer takes a
   pointer bit one edge earlier or later than for the word before, and *g*
   cycles more once the lane has gained *g* words on the reads. At depth 12
   the warning therefore comes at a gain of about 3 to 4 words and the
   overflow at about 5 to 6. A lane 50 ppm fast gains a word every 20,000
   cycles, so with no DPLL it overflows within about 100,000 to 120,000
   cycles. At depth 6 the overflow comes at a gain of one to two words.

lane_align (four)
   The bit aligner takes the 100 bits that start at the current bit offset
   (0 to 9) in the last two words. The de-interleaver gives symbol *j* of an
   aligned word to stream (2w + j) mod 4, where *w* counts the lane's words,
   and each stream collects ten symbols into a skew-buffer word.

   Each stream searches its own symbols for marker symbols 0 to 4. A marker
   with a well-formed lane number locks the stream and records the PCS lane
   number. A locked stream expects the next marker exactly ``am_spacing`` x 68
   symbols later; a missing marker or another lane number there drops the
   lock. While none of the lane's four streams is locked, the bit offset
   advances by one (modulo 10) whenever 32 x ``am_spacing`` lane words pass
   without a marker, and all four streams restart their search.

   Each completed word goes to the skew buffer with a marker flag (the word
   holds a marker's symbol 0) and that symbol's position, 0 to 9.

skew_buffer (four)
   Two ``sram_256x128`` per lane, each serving two streams of 128 words in its
   lower and upper halves. Each macro alternates a write slot and a read slot
   on the global slot phase: phase 0 writes its first stream, phase 1 reads
   its first stream, phase 2 writes its second stream, phase 3 reads its
   second stream. A completed word waits in a holding register for its
   slot, at most three cycles, and the next word of that stream completes no
   sooner than four cycles later. A 128-bit word holds 100 data bits, the
   marker flag and the marker position. The address of the last marker word of
   each stream is kept for the deskew.

   The 128 words of a stream hold 1,280 symbols, 482 ns at the PCS-lane rate
   of 2.5 symbols a cycle, against 180 ns of skew.

deskew_control (one)
   Once all sixteen streams are locked to sixteen different lane numbers, the
   next marker written on any stream opens a window of 256 cycles (241 ns).
   When every stream has written a marker inside the window, each stream's
   read address is set to its marker word, its slip to its marker position,
   and the lane map is taken from the lane numbers: the block is aligned. A
   window that closes short is dropped and the next marker opens another.

   The window is longer than the largest skew (191 cycles) and shorter than
   the marker period less that skew, so it never pairs markers of two
   periods. This needs an ``am_spacing`` of 20 pairs (544 cycles) or more.

   While aligned, a read round starts at slot phase 0 whenever every stream
   has an unread word; a round reads one word of every stream, so all sixteen
   streams move in lockstep and one valid bit serves the rest of the pipeline.
   The first round after alignment only preloads. Alignment is dropped when a
   lane's reset status is set or its flush is pending, when a stream loses its
   lock, when a skew buffer or an elastic buffer overflows, when the block
   buffer refuses a word, when the marker words of one round disagree in flag
   or position between streams, or on a write of CONTROL.realign. After a
   refused word or a write of CONTROL.realign the marker locks are kept, and
   the block aligns again at the next markers.

symbol_slip (one)
   Each stream keeps the last two words it read (20 symbols) and presents
   three symbols a cycle at its slip plus the offset of the cycle within the
   round. PCS lanes 0 to 7 take 3, 2, 3, 2 symbols in the four cycles of a
   round (offsets 0, 3, 5, 8); PCS lanes 8 to 15 take 2, 3, 2, 3 (offsets 0,
   2, 5, 7).

lane_crossbar (one)
   In cycle *p* of a round, output symbol *j* (0 to 39) is head symbol
   *j* div 16 of the stream that holds PCS lane (*j* + 8p) mod 16. The
   400-bit output register drives ``dec_cw_data``. The crossbar counts the
   symbol position within the codeword pair, starting at 0 with the first
   word after alignment, which is the marker pair's first word. A word holds
   a pair's first symbol when that position is 0 or above 1,048;
   ``dec_cw_offset`` then gives that symbol's index in the word divided by
   eight.

packer (one)
   The packer registers ``dec_blk_data`` and ``dec_blk_valid``. It keeps a
   9-bit bit offset, the count of bits held. Its update adds 0, 257 or 514
   and wraps at 512 in one cycle, and this loop holds nothing else. The
   blocks follow in a two-stage rotate (by multiples of 32 bits, then by 0 to
   31 bits) into a 1,025-bit window, and zero, one or two full 512-bit words
   go to the block buffer in a cycle. Blocks are accepted only while aligned;
   alignment loss clears the offset and the bits held.

block_buffer (one)
   Two banks, each two ``sram_64x256`` side by side, 512 bits by 64 words.
   Word *n* of the stream goes to bank *n* mod 2. A framer pull is registered
   at the first edge, the bank is read at the second, the SRAM output is
   registered at the third, and the framer samples ``frm_data`` at the
   fourth. Reads always win a bank; writes wait in a two-word staging queue
   for each bank. A word is readable once it is in its SRAM.

   After reset or alignment loss the buffer is empty and not primed. It
   becomes primed once it holds SETPOINT bits (SETPOINT / 512 words, rounded
   down, compared as SETPOINT[16:9]). Until then pulls are answered with
   ``frm_valid`` low and are not counted. A primed pull that finds no
   readable word returns ``frm_valid`` low and counts as an underflow. The
   fill (words in SRAM and staging) goes to the phase detector.

   The buffer holds at most 128 words, SRAM and staging together, and its
   fill never passes 128. A word from the packer that arrives while it holds
   128 words, or two words that arrive in one cycle while it holds 127, are
   refused. The room is judged before the cycle's read, so nothing is stored
   or overwritten whatever the framer reads in that cycle. The refused words
   raise the overflow flag at that edge (E), and the refusal is a loss of
   alignment like an elastic-buffer overflow. ``deskew_control`` drops the
   alignment at E+1, and at E+2 REALIGN_COUNT counts the loss, primed falls
   and the buffer and the packer are emptied. A pull registered at E or
   earlier is still read and answered with its word. Later pulls are answered
   with ``frm_valid`` low and are not counted as underflows, and the phase
   word falls back to the elastic term alone. The block aligns again at the
   next markers, the client stream restarts at the first block accepted after
   that alignment, and the buffer primes again once it holds SETPOINT bits.
   The phase word keeps its formula while the buffer holds 128 words, so at
   the default SETPOINT it is saturated at +32,767. A word that finds both
   staging registers of its bank taken is lost in the same way. Reads
   alternate between the banks, so this needs pulls in nearly every cycle
   while the decoder returns two blocks a cycle for hundreds of cycles, far
   beyond the return pattern that the integration notes allow (Lateen-BMP
   integration notes, section Decoder and framer).

   With SETPOINT at 65,536 bits or more the priming level is the whole
   buffer. Up to 66,047 the buffer primes only when full, and from 66,048 it
   never primes, so the block loses and regains alignment each time the
   buffer reaches 128 words and another word arrives.

phase_detector (one)
   The phase word is the client data held in the block, in bits, less a set
   point, sent as a saturated signed 16-bit word. Each lane word counts 94
   bits, the client bits that it carries (100 x 514/544, rounded).

   The elastic term is the sum over the lanes that have reached their centre
   (since their last start, flush or overflow) of the fill less ``CENTRE``,
   times 94. It is signed, so a core that runs ahead of the lanes shows at
   once as the term falling below 0, and one that runs behind as the term
   rising.

   Once the block buffer is primed, the held data also counts the block
   buffer's fill in bits, the packer's bit offset and the skew term, less
   SETPOINT. The skew term is 94 times the lane words that the skew buffers
   have gained since priming. It is counted once in each window of four slot
   cycles, which holds one round decision: the words read from the elastic
   buffers in the window, less 16 if the window started a round. It stays 0
   while every lane is read in every cycle. A lane that runs dry lowers it by
   a word for each bubble, and a skipped round raises it by 16 words while
   the round's 1,512 client bits are missing from the codeword stream, so
   the phase word falls steadily while a core that runs ahead uses up the
   words in the skew buffers and shows no step when a round is skipped. The
   round's bits reach the block buffer late by the decoder's latency, which
   lifts the word by up to 1,504 bits for that time.

   Before priming (in alignment, before priming, or unaligned) only the
   elastic term is sent, so the core clock is steered before alignment and
   while the block buffer fills. In core reset the word is 0. A fill sample
   reaches ``dpll_phase`` in four cycles. At the ports, counting edges as the
   interface does for the framer, a pull sampled at edge 1 lowers the phase
   word sampled at edge 6 by 512 bits, and a decoded block sampled at edge 1
   raises the phase word sampled at edge 8 by its 257 bits at once.

   A DPLL that holds the phase word near 0 keeps every elastic buffer near
   its centre, with ``CENTRE`` words a lane (1,128 bits at depth 12) of
   reserve against a core that runs ahead and ``ELASTIC_DEPTH`` - 5 -
   ``CENTRE`` words a lane (4 at depth 12) of room above it. Once primed, the codeword stream
   runs at its full capacity when the clocks agree, so neither the skew
   buffers nor the block buffer can refill. Data that a core running ahead
   took from them is made up in the elastic buffers when the DPLL brings the
   phase word back to 0: at depth 12 a skipped round (4 lane words a lane)
   fits above the centre.

config_port (one)
   Parses request packets, keeps the registers and sends one reply a request.
   No configuration register reaches a lane clock domain.

Wrappers
   Every cell that is not plain logic sits behind a wrapper:
   ``sram_256x128`` (``fakeram_256x128``), ``sram_64x256``
   (``fakeram7_64x256``), ``clock_gate`` (``ICGx1``, whose test enable takes
   ``scan_en``), ``sync_cell`` (two flops) and ``reset_sync``.

Throughput
----------

Sustained throughput is 400 x 514 / 544 = 377.94 client bits per core cycle
when the core and lane clocks run at one rate. Five codewords (2.5 pairs) fill
exactly 68 cycles of the 400-bit stream, so throughput is measured over a
multiple of 68 cycles.

Elastic depth
-------------

A word becomes visible to the core 2.1 to 3.85 cycles after it is written:
one to two cycles of synchronizer, up to one cycle of phase, and up to 0.85
cycle of Gray path, bounded at 800 ps. The entry is overwritten
``ELASTIC_DEPTH`` lane cycles after it is written, so a word stays safe to
read for ``ELASTIC_DEPTH`` - 4 cycles after it becomes visible (0.15 cycle
to spare). Within that wait the buffer must hold, in lane words:

* ``CENTRE``, the reserve that a core running ahead of the lanes draws on
  and that the phase word shows before any lane runs dry;
* one word for a synchronizer that takes a pointer bit an edge earlier than
  for the word before;
* four words of room above the centre, which take back one skipped read
  round (four lane words a lane) when the DPLL brings the phase word back
  to 0, since neither the skew buffers nor the block buffer can refill.

With a reserve of 3 words, which is 1,128 bits on the phase word:

``ELASTIC_DEPTH`` >= 4 + 3 + 1 + 4 = 12.

The design uses depth 12. From depth 8 up ``CENTRE`` follows the depth as
(``ELASTIC_DEPTH`` - 4) / 2 - 1, so that depth 16 keeps 5 words below the
centre and 6 above; depth 6 keeps 1 word and depth 4 none. The RTL accepts
every even depth from 4 to 16 with the same throughput, and at every depth
an overwritten word is never read, because the overflow comes first.

Below 12 the room above the centre cannot hold a skipped round, so the DPLL
must keep a core that runs ahead within the reserve. With the model DPLL of
the integration notes (section Client-recovery DPLL), the lane-reset runs
pass at depths 6, 8, 12 and 16. At depth 6 the room above the centre is one
to two words, so a lane that runs off the core with no DPLL overflows after
one to two words of gain. Depth 4 has no room above its reads: a lane that
gains a fraction of a word overflows, and a lane that stays fast overflows
again after each restart and never realigns. At depth 4 the mapping is
therefore lossless only while no lane runs faster than the core.

Test
----

Every flop except the reset synchronizers' is swapped to a scan flop after
the floorplan and stitched by location after the first global placement.
Chains never mix clocks and never end on a synchronizer's first stage, and
none is longer than 900 flops at any elastic depth. The design's figure is
32 chains of at most 900 flops, on ``scan_in[31:0]`` and ``scan_out[31:0]``:
two for each lane clock and 24 for the core. Twenty chains, as first planned,
hold at most 18,000 flops, and the block has 21,919 (the first full synthesis
held about 22,800, 19,000 of them on ``core_clk``). Clock gates take ``scan_en`` on their test input, and
the reset synchronizers pass their pins through in scan mode. The flow's
constraints leave ``scan_en`` and ``scan_mode`` free, so that shift paths
behind clock gates get hold repair; only the sign-off modes hold them by case
analysis.

Floorplan
---------

The outline is an L: the decoder sits in a notch cut from the northeast
corner, 40% of the width by 45% of the height. The utilization of the L's
area is 52%.

The skew buffers sit in the west half as four lane groups in a two-by-two
array, lanes 0 and 1 in the north row and lanes 2 and 3 in the south row. In
each group the two macros face each other across a channel that holds the
lane's own logic, one mirrored so that both pin edges face the channel.
Signals cross the macros on M5 to M7. The crossbar and symbol slip fill the
space between the lane groups and the notch's west face, where the codeword
pins are. The packer sits under the notch's inner corner, next to the
decoded-block pins on the notch's south face. The block buffer's four macros
form a facing pair at the east end of the lower arm, with the read register
between them and the framer pins beyond. Configuration and the phase detector
sit near the south edge.

==========================  =================================================
pins                        edge
==========================  =================================================
lane 0 to 3 with clocks     west, lane 0 to the north
``dec_cw_*``                notch west face
``dec_blk_*``               notch south face
``frm_*``, ``dpll_*``       east edge of the lower arm
``cfg_*``, ``core_clk``,    south
``core_rst_n``, ``scan_*``
==========================  =================================================

Signals route on M1 to M7; M8 and M9 carry the top's power.

The L's area is the bounding box less the notch, 0.82 of the box. The twelve
macros take 17,460 um2 (eight of 16.72 x 84.0 um and four of 33.25 x 46.8
um). The outline is derived from the synthesized netlist of the frozen RTL:
its cells with scan flops in place of plain ones, the taps that the rows
will need and the macros come to 31,259 um2, which fills 52% of an L in a
bounding box of 273.4 um, snapped to 273.24 x 273.24 um on the 0.54 um grid
(74,660 um2, with an L of 61,230 um2 and 60,054 um2 inside the core margin).
The floorplan script computes this outline itself, so the figure follows
the netlist.

Clock trees
-----------

The specification's limits are 350 ps of insertion and 80 ps of skew over
every sink of a tree at the slow and fast corners. The core tree starts at
``core_clk`` on the south edge below the notch's inner corner and reaches
both arms of the L. Each lane tree serves its lane's receive side, which
sits by its pins on the west edge. The SRAM clock pins are taken off the
tree while it is built and then fed from a point of the register tree that
the flow aims 100 ps ahead of the registers that feed them, so that the
macros' 50 ps hold time is met without hold buffers on their 2,100 inputs.
The lead that the final layout gives them is in the integration notes
(section Clocks). The lane trees and the core tree's flip-flops meet both
limits, but the core tree's skew over every sink, the SRAM clock pins
included, misses 80 ps by that lead. Bringing the SRAMs within 80 ps of the
flip-flops would need about one hold cell on each of their inputs.

Before the tree is built, each clock gate is placed at the middle of the
registers that it clocks, where the tree builder roots its branch. The SRAMs
are hung on the tree first. Each clock gate whose registers'
mean arrival lies more than 12 ps from the tree's mean at SS is then hooked
to the tree net that brings them nearest the mean at both corners, since
the tree builder balances gated branches only coarsely. The registers right
behind the data inputs that the tree clocks after the clock's mean arrival
get leaves of their own, brought to the mean arrival, which the port
budgets and sign-off's port skew take as the block's own. At the mean
arrival each input still needs about 30 ps of delay at FF: 10 ps of hold
uncertainty, the 5% derates on two clock paths that share only the upper
levels, the hold time and the routed ECO's margin, which aims at 10 ps
(sign-off reads hold about 3.5 ps below the ECO's own figure). The flow can
also move each clock gate by the shift that leaves the least hold delay,
but that spread the core skew past 80 ps, so it is off. The leaves are
BUFx12 in LVT and the levels above them in SLVT. The scan chains visit
their leaves from the latest clock to the earliest, so that a shift between
leaves never launches more than 8 ps before it captures.

The Gray pointer buses and the elastic-buffer words are bounded at 800 ps
from launch register to synchronizer, with clock latency ignored, against
the 2.1 to 3.85 cycles of read delay that the elastic depth allows for.
