Core skew, logic power and hold cells for release 1.2
=====================================================

Main's layout after the record "Hold cells, clock slew and logic power
after release 1.1" (trial N, commit 2f9029e) missed the specification's
80 ps of ``core_clk`` skew at SS (86.1 ps) and the 41.4 mW logic power goal
(41.408 mW), and took 5,228 hold cells. This record follows the trials that
came after it, each a whole layout from the placement of the same netlist
(``make final`` into a copy of the build folder, 6 to 12 layout threads),
and the layout that main builds since.

Where the skew came from
------------------------

The clock arrival of every ``core_clk`` flip-flop of trial N at SS, with
the routed parasitics (the routed database of ``make final`` read in a
timer session of its own, both corners loaded):

- The earliest 100 registers, 237.5 to 239.7 ps, are the packer's decoder
  inputs on their own leaves (``clknet_port_0`` to ``_4``). Their root was
  hooked to the tree at the mean arrival at FF, and came out 16 ps ahead of
  it at FF and 45 ps ahead at SS once routed: the root hangs on a second-level
  net, with fewer cells on its path than the tree's own leaves have, and
  wire delay does not scale with the corner.
- The latest 105 registers, 315.8 to 323.6 ps, are nine leaves behind one
  clock gate of skew buffer 2 (``u_skew2`` net ``_0699_``), 37 ps after the
  tree's mean at SS (317.5 ps in the tree stage's estimate, 283.1 ps routed).
  The tree builder balances a gated branch against the rest only coarsely.
- Without those two groups the registers span 255 to 304 ps.

The clock-tree stage's own log gave a third cause: the tree's mean at FF
was 189.5 ps when the port leaves were hooked and 218.1 ps once the tree
was complete. The twelve SRAMs, hooked after the port leaves, each put the
wire to their hook buffer on an upper tree net (five of them on
``clknet_1_0_0_core_clk``), which then reached every register below it
later.

Changes
-------

All in the clock-tree stage (``flow/cts.tcl``), the routed ECO
(``flow/eco.tcl``), their settings and the hold repair's cells
(``flow/common.tcl``).

1. The SRAMs are hooked to the tree first, and the gated branches and
   port leaves are judged against the tree that they leave. Hooking an
   SRAM by a buffer at its tap, which then drives the wire, put the SRAMs
   up to 130 ps after their targets (a first run of trial O, stopped), so
   the hook buffers stay at the SRAMs.
2. Each clock gate whose registers' mean arrival at SS lies more than
   12 ps from the tree's mean is hooked again, by a buffer at a tree net,
   where its registers come nearest the mean at both corners (the larger
   of the two misses, the FF miss scaled by the ratio of the means). A gate
   stays where no tree net does better.
3. Port roots are judged at both corners in the same way. With the SRAMs
   hooked first, the packer's decoder inputs no longer lag the mean at FF
   and get no leaves of their own; the lanes' input leaves remain.
4. The ECO moves logic from SLVT and LVT to the RVT twin, of the same
   footprint and pins, where every pin of the cell keeps 40 ps of setup
   slack at SS; cells on paths that then fall under 30 ps go back, round
   by round. Clock buffers and gates keep their flavour. In the kit's TT
   Liberty a BUFx3 takes about a sixth less internal energy a transition
   in RVT than in SLVT.
5. Hold repair inserts only HB3xp67 and HB4xp67, with plain buffers barred
   while it runs. HB4xp67 gives three times HB1xp67's delay at FF for 1.75
   times its area and 1.2 times its internal energy; BUFx2, which the
   repair had used 1,833 times in trial P, takes twice HB1xp67's energy for
   about its delay.
6. The clock tree's leaves are BUFx12 in LVT, the levels above them stay
   in SLVT. A BUFx12 in LVT takes about a fifth less internal energy a
   transition at TT than in SLVT, for about 2 ps more delay. The ECO's
   slew repair puts an LVT leaf over 50 ps at TT on a BUFx16f in LVT.
7. The ECO's hold margin is 12 ps, from 10. Trial R, aiming at 10 ps,
   read +7.5 ps at FF in sign-off on a lane's scan input, where release
   1.1 read +7.9 ps: the ECO judges hold on the parasitics from before its
   own cells and wires.

Trials
------

Hold cells are ``flow/hold_cells.py`` on each trial's final DEF; skew and
slew are ``make clock-report`` (core_clk flip-flop clock pins at SS and FF;
slew at TT over every clock pin); setup and hold are sign-off's where
``signoff run --only`` was run on the trial, else the flow's at the end of
the ECO (marked e); router markers are the ECO's own detailed route; logic
power is sign-off's ``logic_power_mw``.

=====  ==================================  =====  =====  ======  ====  =====  ======  ============  =======  =======  ===========
trial  change                              hold   slip   packer  bbuf  scan   setup   hold          skew     slew TT  logic power
                                                                                      (FF)          SS / FF           mW
=====  ==================================  =====  =====  ======  ====  =====  ======  ============  =======  =======  ===========
N      main's layout at commit 2f9029e     5,228  2,033  916     684   405    +116.6  +9.1          86.1 /   46.87    41.408
                                                                                                    50.7
O      1 to 4                              5,241  1,695  1,037   1,194 397    +38.4   +8.0          71.6 /   46.41    41.493
                                                                                                    36.5
P      O, hold cells HB2 to HB4            4,233  1,232  1,031   785   368    +30.3e  n/a           70.8 /   46.58    n/a
                                                                                                    35.7
R      O, 5 and 6                          3,879  1,348  793     331   403    +38.5   +7.5          65.0 /   48.46    41.129
                                                                                                    39.5
S      R and 7 (main)                      see below
=====  ==================================  =====  =====  ======  ====  =====  ======  ============  =======  =======  ===========

Every trial routed with 0 markers in the ECO's detailed route. A trial Q,
O with hold cells HB3 and HB4 only, was built once; a later ``make
hold-cells`` on its folder rebuilt it from the newer scripts (with the LVT
leaves), so its own figures were not kept.

Power by class, from sign-off's power per instance (TT, func, the
workload test; the SRAMs' figures unchanged):

=====================  =======  =======  =======
class (mW)             trial N  trial O  trial R
=====================  =======  =======  =======
clock buffers          7.53     7.80     7.47
clock gates            0.14     0.14     0.14
registers              19.50    19.45    19.45
combinational logic    12.29    12.29    12.21
hold cells             0.48     0.49     0.53
port buffers           1.47     1.32     1.32
logic in all           41.41    41.49    41.13
=====================  =======  =======  =======

The threshold recovery took 0.15 mW off the port buffers (trial O); the
hooks of item 2 added 0.27 mW of clock buffers, which the LVT leaves more
than took back (trial R). Fewer but larger hold cells draw 0.05 mW more.

Hold cells by cause
-------------------

``make hold-trace`` on trial R found 2,579 endpoints behind hold cells. The
largest groups:

.. code-block:: text

   endpoints  skew ps  least   most  slack  capture <- launch
         514    -10.3  -14.6   -7.1   31.9  u_packer.block_data[]/D <- port dec_blk_data[]
         179     13.9    5.1   18.3   25.4  u_bbuf.g_bank[].tail[]/D <- u_packer.word1[]/CLK
         170      5.7   -1.7   12.3   38.4  u_skew3.g_stream[].hold[]/D <- u_align3.g_stream[].symbols[]/CLK
         144      1.7   -3.5    7.6   38.8  u_skew0.g_stream[].hold[]/D <- u_align0.g_stream[].symbols[]/CLK
         140     11.4    7.3   17.2   34.4  u_bbuf.g_bank[].tail[]/D <- u_packer.word0[]/CLK
         120      5.6    3.1    9.0   38.5  u_slip.stream[].word_low[]/D <- u_skew0.g_macro[].second_word[]/CLK
         118      4.4   -2.8   14.2   36.7  u_skew2.g_stream[].hold[]/D <- u_align2.g_stream[].symbols[]/CLK
          97     -0.6   -7.9    6.6   10.2  u_rx0.input_data[]/D <- port serdes0_data[]

- **Packer's decoder inputs (514 endpoints).** Their registers now stand
  10 ps ahead of the reference at FF, on the tree's own leaves, and still
  need delay: 10 ps of hold uncertainty, the derates on two clock paths
  that share only the upper levels, the hold time and the ECO's margin
  come to about 30 ps against the port buffer and wire. One HB3xp67 or
  HB4xp67 covers most of them. Leading them further breaks sign-off's port
  skew at SS (trial I of the earlier record).
- **Symbol slip and the skew buffers' hold registers.** The skew between
  launch and capture is now under 6 ps on average; the cells cover the
  derates on the unshared clock path of two gated branches (about 150 ps
  at FF) and the margin against a data path of one inverter. The cause is
  how the tree clusters the sinks: the gates of the two sides hang on
  different upper nets. Hanging them on a common net was not tried.
- **Block buffer's tail registers from the packer's words** (319
  endpoints): the tail gate's branch is clocked 11 to 14 ps after the
  packer's word registers at FF.

Views, Liberty check and top trial of trial S
---------------------------------------------

``make views`` and ``make views-commit`` on trial S wrote the views that
commit 25d29a7 holds. On that build:

- ``make pin-table-check``: the pins are those of the committed table (the
  table's first line names the DEF's folder, so the check was read with
  the working build's path; the rows are unchanged).
- ``make top-trial top-trial-flips``: all four arrangements pass (one
  block, the column of four, the paired column and the square with every
  flip), 0 router markers, every pin with access.
- ``make liberty-check``: FF passes; SS fails on one port:

  .. code-block:: text

     cfg_in_data* cfg_in_valid cf core_clk  hold       35     181.3     182.1    +13.3  cfg_out_ready    FAIL, 1 outside
     SS: FAIL in 1 figures

  The same check on trial N gives +13.0 ps on the same port, so it came
  with the netlist of the RTL clock gates, not with this layout. The
  worst hold path from ``cfg_out_ready`` ends at ``u_config.out_last``
  through an AO32x1 (``u_config._1039_``), A2 to Y falling, at a slew of
  30.0 ps and 0.5 fF: the layout tool's timer, which writes the models,
  takes 23.2 ps for it, and the flat check's timer 37.7 ps. The model is
  therefore 13 ps on the pessimistic side of the top's hold at that pin.
  Listed in ``signoff/pending``.
