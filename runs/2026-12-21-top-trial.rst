Abstract of the L and a trial top floorplan
===========================================

The abstract LEF of the block was written from the routed DEF of layout C,
the third layout of the record Whole sign-off runs on the frozen outline,
and placed in a trial top with a
stand-in decoder in each notch. The routed database ``10_eco.odb`` and the
final folder were copied to ``build/v1/``. The copied DEF has the SHA-256
that sign-off recorded for that layout (920a78f3...), which the abstract's
first line repeats.

.. code-block:: text

   make -o build/v1/pnr/10_eco.odb -o build/v1/final/lateen_bmp_slow.lib top-trial \
     BUILD=build/v1 PNR_DIR=build/v1/pnr FINAL_DIR=build/v1/final
   make -o build/v1/pnr/10_eco.odb -o build/v1/final/lateen_bmp_slow.lib top-trial-flips \
     BUILD=build/v1 PNR_DIR=build/v1/pnr FINAL_DIR=build/v1/final

The two ``-o`` options keep make from rebuilding the copied database and
the slow-corner views, and ``BUILD`` keeps the content hashes in the copy.
``make -n`` showed no layout stage before each run. ``make top-trial`` took
8 s in all with 4 threads, the abstract included. In the column of four,
pin access took 0.5 s, global routing 2.1 s and detailed routing 1.2 s.

Abstract
--------

Every pin group lies on its face and layer in layout C:

.. code-block:: text

   pins                                     face         layers   count off face off layer
   serdes\d+_.*|rx_clk\d+|rx_rst\d+_n       west         M6         412        0         0
   dec_cw_.*                                notch west   M4 M6      405        0         0
   dec_blk_.*                               notch south  M5 M7      516        0         0
   frm_.*|dpll_.*                           east         M6         530        0         0
   cfg_.*|core_clk|core_rst_n|scan_.*       south        M5         138        0         0
   VDD (power): 25 M7 straps
   VSS (ground): 26 M7 straps
   build/v1/final/lateen_bmp.lef: 2003 pins, obstruction on M1 to M7 over the L, notch 109.08 x 123.12 um free

The lane resets ``rx_rstK_n`` sit on the west edge within their lanes. The
specification's floorplan table names only ``core_rst_n`` among the resets,
on the south edge, where it is.

Trial top
---------

The stand-in decoder is 107.08 x 121.12 um, the notch less 2 um on each
face, with its 921 pins facing the notch pins on the same layers. Each
block's notch pins are routed to the decoder, lane 0 (``serdes0_*``,
``rx_clk0``, ``rx_rst0_n``) to ports on the die's west edge, and every
other pin to a stub port 1 um outside its face, so that every pin of every
block is routed. Blocks are 21.6 um apart.

===========  ============================  =====  ==========  ==============================  =======  =======
arrangement  placements                    nets   overlap     pin access                      markers  verdict
===========  ============================  =====  ==========  ==============================  =======  =======
single       R0                            2001   none        every pin                       0        PASS
column       R0, R0, R0, R0                8004   none        every pin                       0        PASS
paired       R0, MX, R0, MX                8004   none        812 pins without (M4)           n/a      FAIL
square       R0, MY, MX, R180              8004   none        1844 pins without (M4, M7)      n/a      FAIL
===========  ============================  =====  ==========  ==============================  =======  =======

The counts without access hold the block's pins and the facing decoder
pins, 203 M4 pins each for an MX block and 258 M7 pins each for an MY
block. The trial puts a mirrored block at the origin that keeps M6 (MX) or
M5 (MY) on the top's tracks. No origin keeps both layers of a mirrored axis
on the tracks, because M4 and M6, like M5 and M7, need origins 8 nm apart
modulo 16 nm. The open router gave the same message (DRT-0073) for the
paired arrangement. Run on a copy of the abstract edited by hand, with the
``dec_cw_*`` pins moved from M4 to the nearest M6 track and the
``dec_blk_*`` pins from M7 to M5, the paired and square arrangements routed
all 8,004 nets with no marker. That pin plan is a change of the layout's
pin layers for its owner, and is not made here.

Final layout
------------

At commit 91bda73 the final layout has one layer on each notch face, M6 on
the west face and M5 on the south face, so the abstract's pins use M6 and
M5 alone. ``make top-trial`` and ``make top-trial-flips`` on it pass. Each
MX block sits 8 nm above the 0.192 um grid in y, which puts its M6 pins on
the top's tracks, and each MY block on the grid. The last lines of
``build/own_top-trial.log`` and ``build/own_top-trial-flips.log``:

.. code-block:: text

   top trial single: PASS, 1 blocks, 2001 nets, 0 markers
   top trial column: PASS, 4 blocks, 8004 nets, 0 markers

   top trial paired: PASS, 4 blocks, 8004 nets, 0 markers
   top trial square: PASS, 4 blocks, 8004 nets, 0 markers

Every block of both runs reports no pin off the top's tracks, and every pin
has access.

Checks seen to fail
-------------------

The abstract generator was run on a DEF whose ``frm_data[0]`` was moved by
hand to the south edge on M5 (``make abstract FINAL_DIR=build/v1/bad``):

.. code-block:: text

   frm_.*|dpll_.*                           east         M6         530        1         1
   FAIL frm_data[0] is not on the east face
   FAIL frm_data[0] is not on M6

The trial was run on the abstract that the views session writes, kept as
``build/v1/bad/tool_abstract.lef`` (``TOPTRIAL_BLOCK_LEF``). It obstructs
the whole box on every layer and has no OVERLAP shape.

===========  =====================================  =======================================
arrangement  views session's abstract               abstract from the DEF
===========  =====================================  =======================================
single       FAIL: decoder overlaps, 921 pins       PASS, 2001 nets, 0 markers
             without access
column       FAIL: 4 overlaps, 3684 pins without    PASS, 8004 nets, 0 markers
             access
===========  =====================================  =======================================

Not checked
-----------

The trial top has no power grid, so the M8 straps over the block's M7
straps and the vias between them are not built. Nothing of the trial is
timed. The stand-in decoder takes its pins from the block's, so the real
decoder's pin plan is untried. The views session still writes its own
abstract before the rule replaces it.
