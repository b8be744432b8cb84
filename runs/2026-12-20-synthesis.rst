First synthesis and the elastic depth
=====================================

The full RTL was synthesized at the slow corner (SS, all three threshold
flavours, both SRAM views) with the flow constraints (``make synth``,
``make cells CELLS_DEPTHS="6 8 16"``, 4 threads). The table is the run at
``ELASTIC_DEPTH`` 6 with the 70 ps setup margin that placement needs.

==============  ======  =========  ===============================
unit            cells   registers  plan's first estimate
==============  ======  =========  ===============================
u_packer        13,452  3,081      10,000
u_slip          10,281  3,786      4,000
u_bbuf          7,726   2,618      4,000
u_xbar          5,472   573        6,000
u_align0..3     4,426   956        2,000 each
u_skew0..3      1,654   985        1,500 each
u_rx0..3        1,717   887        2,000 each (at depth 8)
u_deskew        2,183   256        (not in the plan)
u_config        938     234        2,000
u_phase         529     130        500
top             3,773   0          port inverters and buffers
total           75,541  21,993     48,000
==============  ======  =========  ===============================

Depth moves the total by about 350 cells an entry (without the margin):

=====  ======  =========
depth  cells   registers
=====  ======  =========
6      76,680  21,993
8      77,384  22,809
16     83,273  26,109
=====  ======  =========

From 6 to 8 the lane receivers grow by about 1,190 cells, and synthesis
noise elsewhere takes the total step to 704; from 8 to 16 the step is about
1,470 cells for two entries. The plan's 52,000 placed cells cannot be
reached at any accepted depth: the symbol slip keeps a 20-symbol window for
each of 16 streams, the marker lock keeps a 14-symbol window for each stream,
and the flops of ASAP7 have only an inverted output, so every register
without a free inversion gets an inverter. The depth is therefore 6, the
smallest that the specification's derivation allows (Elastic depth), and
the figure of cells is reported against the plan rather than met.

Threshold flavours at depth 6: LVT 4.5%, RVT 91.7%, SLVT 3.7%.
