Lateen-BMP interface
====================

This is what the block shows at its ports and registers. The function behind
it is given in the Lateen-BMP specification.

Parameters
----------

=================  =======  ===========================================
parameter          default  meaning
=================  =======  ===========================================
``ELASTIC_DEPTH``  12       entries per lane elastic buffer, even, 4 to 16
=================  =======  ===========================================

Ports
-----

Every port is registered next to its pin, except that ``cfg_in_ready`` is
its register ANDed with the core's internal reset (section Resets). Budgets
count from the mean clock arrival at the port registers.

===================================  ===  =====  ==========  ============================================
port                                 dir  width  clock       function
===================================  ===  =====  ==========  ============================================
``rx_clkK`` (K = 0 to 3)             in   1                  lane K recovered clock
``rx_rstK_n``                        in   1      async       lane K reset, active low
``serdesK_data``                     in   100    rx_clkK     lane K word, earliest bit in bit 0
``serdesK_valid``                    in   1      rx_clkK     lane K word present
``core_clk``                         in   1                  core clock
``core_rst_n``                       in   1      async       core reset, active low
``dec_cw_data``                      out  400    core_clk    40 codeword symbols, symbol 0 in bits 9:0
``dec_cw_valid``                     out  1      core_clk    ``dec_cw_data`` holds a word
``dec_cw_start``                     out  1      core_clk    the word holds the first symbol of a pair
``dec_cw_offset``                    out  3      core_clk    that symbol's index in the word, divided by 8
``dec_blk_data``                     in   514    core_clk    block 0 in bits 256:0, block 1 in 513:257
``dec_blk_valid``                    in   2      core_clk    bit 0: block 0 present; bit 1: block 1 present
``frm_pull``                         in   1      core_clk    framer requests one payload word
``frm_data``                         out  512    core_clk    payload word, earliest bit in bit 0
``frm_valid``                        out  1      core_clk    ``frm_data`` answers a pull with data
``dpll_phase``                       out  16     core_clk    signed phase word
``cfg_in_data``                      in   32     core_clk    request word
``cfg_in_valid``, ``cfg_in_last``    in   1      core_clk    request word present; last word of a packet
``cfg_in_ready``                     out  1      core_clk    the block takes the request word
``cfg_out_data``                     out  32     core_clk    reply word
``cfg_out_valid``, ``cfg_out_last``  out  1      core_clk    reply word present; last word of a packet
``cfg_out_ready``                    in   1      core_clk    the receiver takes the reply word
``scan_en``                          in   1                  scan shift enable
``scan_mode``                        in   1                  scan test mode, bypasses reset synchronizers
``scan_in``                          in   32                 scan chain inputs
``scan_out``                         out  32                 scan chain outputs
===================================  ===  =====  ==========  ============================================

SerDes lanes
   A word is taken on each ``rx_clkK`` edge at which ``serdesK_valid`` is 1.
   Words presented while the lane is in reset, or while the core has not
   completed the lane's flush, are dropped.

Codeword stream
   ``dec_cw_valid`` is 1 for four cycles in each read round. The first valid
   word after alignment starts the marker pair, with ``dec_cw_start`` 1 and
   ``dec_cw_offset`` 0. Pairs of 1,088 symbols then start at symbol 0, 8, 16,
   24 or 32 of a word. ``dec_cw_start`` and ``dec_cw_offset`` are 0 in words
   that hold no pair start, and all of ``dec_cw_*`` are 0 while
   ``dec_cw_valid`` is 0.

Decoded blocks
   ``dec_blk_valid`` is 0, 1 or 3; block 0 is earlier than block 1. The
   block has no back-pressure. Blocks presented while unaligned are dropped.
   After alignment the first accepted block starts the payload stream at bit
   0 of the next payload word. The payload words wait in a block buffer of
   128 words, and the decoder's return pattern must leave them room
   (Lateen-BMP integration notes, section Decoder and framer).

Framer
   A pull registered at edge 1 is answered at edge 4: the framer samples
   ``frm_data`` and ``frm_valid`` on the fourth rising ``core_clk`` edge
   after the edge at which ``frm_pull`` was sampled high, counting that edge
   as the first. A pull can be made every cycle. ``frm_valid`` is 0 when the
   buffer is not primed, and when a primed buffer has no readable word (an
   underflow, counted in UNDERFLOW_COUNT). ``frm_data`` is 0 whenever
   ``frm_valid`` is 0.

DPLL
   ``dpll_phase`` is updated every cycle. It is 0 in core reset. Otherwise it
   is the saturated signed value, in bits, of the data held in the block
   less SETPOINT, or, until the block buffer is primed, of the elastic term
   alone (see the specification). The elastic term counts each lane's fill
   from the centre of its elastic buffer, so the word is negative when the
   core runs ahead of the lanes and positive when it runs behind, before
   alignment too.

Full block buffer
   A payload word that arrives while the block buffer holds 128 words is
   refused, and so are two words that arrive together while it holds 127.
   Nothing is stored or overwritten, whatever the framer reads in that cycle,
   and the refusal is a loss of alignment like an elastic-buffer overflow.
   Counting the edge that samples the decoded block that completes the word
   as the first, the word is refused at the fourth edge, STATUS.aligned falls
   at the fifth, and STATUS.primed falls and REALIGN_COUNT counts the loss at
   the sixth, when the buffer and the packer are emptied. Pulls sampled up to
   the fourth edge are answered with their words. Later pulls are answered
   with ``frm_valid`` 0 and are not counted as underflows, and from the tenth
   edge ``dpll_phase`` is the elastic term alone. The block aligns again at
   the next markers, as after CONTROL.realign, the client stream restarts at
   the first block accepted after that alignment, and the buffer primes again
   once it holds SETPOINT bits. A word that finds both staging registers of
   its bank taken is lost with the same loss of alignment, which takes pulls
   in nearly every cycle while the decoder returns two blocks a cycle for
   hundreds of cycles.

Resets
------

Each of the five clock domains has its own reset pin, asserted
asynchronously and released through a synchronizer in its domain.

==================  ================================================================================
reset alone         seen at the ports
==================  ================================================================================
``rx_rstK_n``       Lane K's words are dropped from the assertion until the core sees the release.
                    The alignment of all sixteen PCS lanes drops: ``dec_cw_valid`` falls, the block
                    buffer is flushed and ``frm_valid`` stays 0 until it is primed again, and
                    REALIGN_COUNT counts one loss. The other lanes keep being read. The block aligns
                    again at the markers after the release. The registers keep their values.
``core_rst_n``      Every core register returns to its reset value, every lane's elastic buffer is
                    flushed, and the block searches for alignment from the start. The internal reset
                    asserts without a clock edge and clears ``cfg_in_ready`` at once, so
                    ``cfg_in_ready`` falls within the cycle in which ``core_rst_n`` falls and is 0
                    at every ``core_clk`` edge from the first after the assertion until the core
                    leaves reset. A request word offered in that cycle is not taken. At the first
                    edge the other outputs still show the values that they took at the edge before
                    the assertion. From the second edge until the core leaves reset
                    ``cfg_out_valid``, ``cfg_out_last``, ``cfg_out_data``, ``dec_cw_*``,
                    ``frm_valid``, ``frm_data`` and ``dpll_phase`` are 0. A request or reply in
                    progress ends without its remaining words, so the next request starts with its
                    header. A pulse of any width, 0.5 ns included, has this effect.
==================  ================================================================================

Configuration packets
---------------------

Requests and replies are packets of 32-bit words. A word moves when valid and
ready are both 1 in a cycle; ``last`` marks the final word. The block takes
one request at a time: once the last word of a request is taken,
``cfg_in_ready`` stays 0 until the last word of its reply has been taken.

Request header:

=========  =========================================
bits       field
=========  =========================================
31:28      op: 1 write, 2 read
27:16      tag, returned in the reply
15:0       register address
=========  =========================================

A write is the header and one data word. A read is the header alone.

Reply header:

=========  =================================================
bits       field
=========  =================================================
31:28      op, as requested
27:16      tag, as requested
15:8       0
7:0        status: 0 done, 1 no such register, 2 unknown op,
           3 wrong length
=========  =================================================

A read that is done replies with the header and the register's value; every
other reply is the header alone. A request longer than its op allows is
taken to its last word and answered with status 3, as is a write without a
data word. A request with an error changes no register. Where several errors
apply, status 2 is given before 3, and 3 before 1. A write to a read-only
register is done and changes nothing. A value written to AM_SPACING is kept
as written; values below 20 are outside the range in which the deskew
window works.

Registers
---------

=======  =================  ======  ==========  ==================================================
address  name               access  reset       content
=======  =================  ======  ==========  ==================================================
0x00     ID                 RO      0x4C420001  block identifier
0x01     CONTROL            W       0           bit 0: write 1 to drop alignment; the marker locks are kept
                                                and the block aligns again at the next markers; reads 0
0x02     AM_SPACING         RW      4096        bits 12:0: marker spacing in codeword pairs (20 to 8191)
0x03     SETPOINT           RW      32768       bits 16:0: phase set point in bits, also the priming level
                                                (working range up to 42,928)
0x04     STATUS             RO      0           bit 0 aligned, bit 1 primed, bits 7:4 lane K ready
0x05     LOCK               RO      0           bit 4K+S: stream S of lane K is locked
0x06     LANE_MAP_LO        RO      0           bits 4L+3:4L: stream (4K+S) that holds PCS lane L, L = 0 to 7
0x07     LANE_MAP_HI        RO      0           the same for PCS lanes 8 to 15
0x08     UNDERFLOW_COUNT    RW      0           bits 15:0: primed pulls that found no word, saturating
0x09     REALIGN_COUNT      RW      0           bits 15:0: losses of alignment, saturating
0x0A     ELASTIC_EVENTS     RW1C    0           bits 3:0 lane overflow, bits 11:8 lane occupancy warning
=======  =================  ======  ==========  ==================================================

Unused bits read 0. LANE_MAP holds the map taken at the last alignment.
A lane's occupancy warning in ELASTIC_EVENTS is set when the lane has gained
enough words on the core's reads to come within two cycles of an overflow
(Lateen-BMP specification, section Units and pipeline, lane_rx), and every
overflow sets it together with the overflow bit. At depth 12 it stays clear
up to a gain of 2 words on the centre. An overflow is reported before any
word that may have been overwritten is read, so no such word reaches
``dec_cw_data``.

A value written to SETPOINT is kept as written. Priming compares the block
buffer's fill with SETPOINT[16:9] words. The working range is the buffer's
65,536 bits less the room above the priming level that the decoder's return
pattern needs, which leaves 42,928 bits for the pattern of the integration
notes (Lateen-BMP integration notes, section Decoder and framer). Values
above that are outside the range, because the fill can then reach 128 words
and a further word drops the alignment (section Ports, Full block buffer).
From 65,536 bits the buffer primes only when full, and from 66,048 it never
primes, so the block loses and regains alignment each time the buffer
reaches 128 words and another word arrives.

Requests that meet
------------------

Request timing
   Edges are counted from the one that takes a request's last word, as the
   first. A write takes effect at the third edge, where its reply header is
   registered, so it has acted before the reply can be taken at the fourth
   edge. A CONTROL.realign write drops the alignment at the fourth edge, and
   the phase word sampled at the seventh edge is the first that uses a new
   SETPOINT. A read returns the register as it stands after the second edge.

Write and event together
   With edges counted from the write's data word as above, the underflow of
   a pull sampled at the first edge or later is counted on top of the value
   written to UNDERFLOW_COUNT, and the underflows of earlier pulls are
   overwritten. A loss of alignment is counted on top of the value written to
   REALIGN_COUNT if a read of STATUS taken at the first edge or later would
   be the first to show it, and is overwritten if a read taken earlier shows
   it. A bit of ELASTIC_EVENTS written with 1 is cleared at the third edge,
   and an event that a read taken at the second edge or later would be the
   first to show stays set.

AM_SPACING while aligned
   A new spacing takes effect at each stream's next expected marker, so a
   change while aligned drops the lock and the block aligns again on the new
   spacing. A corrected value waits in the same way for the next marker
   expected at the old value. After a write of 0 the expected distance wraps
   at 2^20 symbols, so each stream next expects a marker 419,430 cycles
   after the one at which it took the 0. The block stays aligned until then
   and aligns again about 419,000 cycles after the correction. A reset of
   every lane clears the marker locks and restarts the search at once, and
   the block then aligns within two marker periods. A reset of fewer lanes leaves the other lanes'
   streams waiting for the far marker.

Pull and write on one bank
   A pull's read always takes the bank; the write waits in that bank's
   staging queue. The payload order is kept.

Transfers in the first cycle after a reset
   A reset synchronizer releases on a rising edge of its clock, and the
   registers behind it leave reset at the next edge. The SerDes word sampled
   at that edge, the first after the release, is written to the elastic
   buffer. The core starts reading the lane at the write pointer it sees when
   the lane becomes ready, two to six core cycles after the release, so the
   words written before that are dropped and the lane starts empty. ``cfg_in_ready`` rises
   at the first ``core_clk`` edge after the core release, so a request word
   presented in the first cycle is taken at the second edge. A pull sampled
   at the first edge is answered with ``frm_valid`` low, since the buffer is
   not primed.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS each on a pitch of
10.8 um, running north to south over each arm of the L. The top's M8
straps are expected east to west on a pitch of 21.6 um for each rail, with
VDD on y = 5.4 + 21.6 k um and VSS on y = 16.2 + 21.6 k um in the block's
coordinates, and to meet the block's straps of their net with vias at every
crossing. Sign-off IR analysis feeds the block at exactly those crossings
(265 points on VDD, 257 on VSS), and the block's grid is designed for 2% of
drop from them, so that the top's mesh keeps the rest of the 3% limit.

The top's mesh must carry the block's current, given per region of the L by
the current map in the hand-off views.
