Lateen-BMP unit interfaces
==========================

Each unit is one module in one file under ``rtl/``, named as the module.
Core-domain units take ``clk`` (``core_clk``) and ``rst_n``, the output of
the core ``reset_sync``, which every flop uses as a synchronous reset. A
stream is one of the sixteen PCS-lane streams, numbered 4K + S for stream S
of lane K. Packed arrays hold element 0 in the lowest bits.

Wrappers
--------

================  ==================================================================
module            ports
================  ==================================================================
``sync_cell``     ``clk``, ``d``, ``q``: two flops, no reset
``reset_sync``    ``clk``, ``rst_n_in`` (pin), ``scan_mode``, ``rst_n_out``:
                  asserts at once, releases after two edges; in scan mode
                  ``rst_n_out`` follows ``rst_n_in``
``clock_gate``    ``clk``, ``enable``, ``scan_en``, ``gclk``: one ``ICGx1_ASAP7_75t_R``
``sram_256x128``  ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``:
                  one ``fakeram_256x128``; ``rdata`` is valid in the cycle after a read
``sram_64x256``   ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``:
                  one ``fakeram7_64x256``; ``rdata`` is valid in the cycle after a read
================  ==================================================================

lane_rx
-------

Parameters ``DEPTH`` (``ELASTIC_DEPTH``) and ``CENTRE``, the words held below the reads.

==================  ===  =====  ========  ================================================
port                dir  width  domain    function
==================  ===  =====  ========  ================================================
``rx_clk``          in   1                lane clock
``rx_rst_n``        in   1      async     lane reset pin
``serdes_data``     in   100    rx        lane word
``serdes_valid``    in   1      rx        lane word present
``core_clk``        in   1                core clock
``core_rst_n``      in   1      core      core reset, synchronous
``scan_mode``       in   1                bypasses the lane's reset synchronizer
``scan_en``         in   1                clock gate test enable
``word_data``       out  100    core      registered word read from the elastic buffer
``word_valid``      out  1      core      ``word_data`` is new this cycle
``lane_ready``      out  1      core      flush done and lane status clear for two cycles
``fill``            out  5      core      visible fill after this cycle's read
``overflow``        out  1      core      pulse: a word unread ``DEPTH`` - 3 cycles after it
                                          became visible, or a visible fill above ``DEPTH``
``warn``            out  1      core      a word unread ``DEPTH`` - 5 cycles after it became
                                          visible, or an overflow
``centred``         out  1      core      the reads have started from the centre since the
                                          last start, flush or overflow
==================  ===  =====  ========  ================================================

lane_align
----------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1      clock gate test enable
``lane_ready``           in   1      0 clears the streams' lock and words; the bit
                                     offset is kept
``word_data``            in   100    from ``lane_rx``
``word_valid``           in   1
``am_spacing``           in   13     marker spacing in codeword pairs
``stream_data``          out  400    4 x 100: a completed ten-symbol word per stream
``stream_valid``         out  4      the stream's word completes this cycle
``stream_marker``        out  4      the word holds a marker's symbol 0
``stream_marker_pos``    out  16     4 x 4: that symbol's position in the word
``stream_locked``        out  4
``stream_lane``          out  16     4 x 4: PCS lane number from the last marker
``lock_lost``            out  1      pulse: a locked stream lost its lock
=======================  ===  =====  ==================================================

A stream's word completes at most once every four cycles.

skew_buffer
-----------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1      clock gate test enable
``lane_ready``           in   1      0 empties the holding registers
``stream_data``          in   400    from ``lane_align``
``stream_valid``         in   4
``stream_marker``        in   4
``stream_marker_pos``    in   16
``phase``                in   2      global slot phase, from ``deskew_control``
``deskew_load``          in   1      pulse: each stream's read address takes its
                                     last marker word address
``round_go``             in   1      pulse at phase 0: read one word of each stream
``aligned``              in   1      overflow is judged only while aligned
``marker_seen``          out  4      pulse: a marker word of the stream is written
``marker_pos``           out  16     4 x 4: position of the last marker written
``avail``                out  4      the stream has an unread word
``overflow``             out  1      pulse: a write to a stream holding 128 unread words
``rd_data``              out  400    4 x 100: words of the round, all at once
``rd_marker``            out  4
``rd_marker_pos``        out  16
``rd_valid``             out  1      pulse: ``rd_*`` hold the round's words,
                                     exactly ``RD_LATENCY`` = 5 cycles after ``round_go``
=======================  ===  =====  ==================================================

deskew_control
--------------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1      clock gate test enable
``lane_ready``           in   4
``stream_locked``        in   16
``stream_lane``          in   64
``marker_seen``          in   16     from the four skew buffers
``marker_pos``           in   64
``avail``                in   16
``sb_overflow``          in   4
``lock_lost``            in   4
``elastic_overflow``     in   4
``buffer_overflow``      in   1      ``overflow`` of ``block_buffer``
``force_realign``        in   1      CONTROL.realign
``rd_marker``            in   16     marker flags of the round, for the lockstep check
``rd_marker_pos``        in   64
``rd_valid``             in   1
``phase``                out  2      free-running slot phase
``deskew_load``          out  1
``round_go``             out  1
``round_skip``           out  1      a round decision while aligned that found a stream
                                     with no unread word
``aligned``              out  1
``slip``                 out  64     16 x 4: each stream's marker position at alignment
``stream_lane_hi``       out  16     bit 3 of each stream's PCS lane number
``stream_of_lane``       out  64     16 x 4: the stream that holds PCS lane L
``realign``              out  1      pulse: alignment was lost
=======================  ===  =====  ==================================================

symbol_slip
-----------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1      clock gate test enable
``aligned``              in   1      0 clears the windows' load state
``rd_data``              in   1600   16 x 100, from the four skew buffers
``rd_valid``             in   1
``slip``                 in   64
``stream_lane_hi``       in   16
``head``                 out  480    16 x 30: three symbols of each stream
``head_valid``           out  1
``head_phase``           out  2      cycle of the round, 0 to 3
``head_first``           out  1      the first output cycle after alignment
=======================  ===  =====  ==================================================

The first ``rd_valid`` after alignment only loads the window. Each later one
starts a round of four output cycles in which ``head_valid`` is 1.

lane_crossbar
-------------

Inputs ``scan_en``, ``aligned``, ``head``, ``head_valid``, ``head_phase``,
``head_first`` and ``stream_of_lane``; outputs the registered
``dec_cw_data``, ``dec_cw_valid``, ``dec_cw_start`` and ``dec_cw_offset``.
The data register's clock gate takes ``scan_en``.

packer
------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1      clock gate test enable
``aligned``              in   1      0 drops blocks and clears the bits held
``dec_blk_data``         in   514    from the pins
``dec_blk_valid``        in   2
``word0``, ``word1``     out  512    full payload words, ``word0`` first
``word_count``           out  2      0, 1 or 2 words this cycle
``bit_offset``           out  9      bits held, for the phase detector
=======================  ===  =====  ==================================================

block_buffer
------------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1
``aligned``              in   1      0 empties the buffer and clears primed
``word0``, ``word1``     in   512
``word_count``           in   2
``prime_words``          in   8      SETPOINT / 512
``frm_pull``             in   1      from the pin
``frm_data``             out  512    registered
``frm_valid``            out  1      registered
``fill_words``           out  8      words in SRAM and staging, 0 to 128
``primed``               out  1
``underflow``            out  1      pulse
``overflow``             out  1      a word was refused (128 words held, or 127 and two
                                     words in) or found its bank's staging full; held
                                     until the loss of alignment empties the buffer
=======================  ===  =====  ==================================================

phase_detector
--------------

Parameter ``CENTRE``. Inputs ``elastic_fill`` (4 x 5), ``centred`` (4),
``lane_read`` (4, the lanes' ``word_valid``), ``slot`` (2, the slot phase),
``round_skip``, ``primed``, ``fill_words`` (8), ``bit_offset`` (9),
``setpoint`` (17); output the registered ``dpll_phase`` (16).

config_port
-----------

=======================  ===  =====  ==================================================
port                     dir  width  function
=======================  ===  =====  ==================================================
``scan_en``              in   1      clock gate test enable
``cfg_in_*``             in          request stream, ``cfg_in_ready`` out
``cfg_out_*``            out         reply stream, ``cfg_out_ready`` in
``aligned``, ``primed``  in   1
``lane_ready``           in   4
``stream_locked``        in   16
``stream_of_lane``       in   64
``underflow``            in   1      pulse
``realign``              in   1      pulse
``elastic_overflow``     in   4      pulses
``elastic_warn``         in   4      one a lane, high in each cycle of a warning
``am_spacing``           out  13
``setpoint``             out  17
``force_realign``        out  1      pulse
=======================  ===  =====  ==================================================
