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
   stays where no tree net does better. In trial S, 42 gates lay outside
   the window; 37 were hooked again and 5 stayed.
3. Port roots are judged at both corners in the same way. With the SRAMs
   hooked first, the packer's decoder inputs no longer lag the mean at FF
   and get no leaves of their own; lanes 0, 2 and 3 keep input leaves
   under one root each (trial S).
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

=====  ===============================  =====  =====  ======  =====  ====  ======  =======  ============  =======  ========
trial  change                           hold   slip   packer  bbuf   scan  setup   hold FF  skew SS / FF  slew TT  logic mW
=====  ===============================  =====  =====  ======  =====  ====  ======  =======  ============  =======  ========
N      main's layout at commit 2f9029e  5,228  2,033  916     684    405   +116.6  +9.1     86.1 / 50.7   46.87    41.408
O      1 to 4                           5,241  1,695  1,037   1,194  397   +38.4   +8.0     71.6 / 36.5   46.41    41.493
P      O, hold cells HB2 to HB4         4,233  1,232  1,031   785    368   +30.3e  n/a      70.8 / 35.7   46.58    n/a
R      O, 5 and 6                       3,879  1,348  793     331    403   +38.5   +7.5     65.0 / 39.5   48.46    41.129
S      R and 7 (main, whole run)        3,935  1,330  793     330    433   +38.5   +10.7    65.0 / 39.5   48.46    41.140
=====  ===============================  =====  =====  ======  =====  ====  ======  =======  ============  =======  ========

Every trial routed with 0 markers in the ECO's detailed route. A trial Q,
O with hold cells HB3 and HB4 only, was built once; a later ``make
hold-cells`` on its folder rebuilt it from the newer scripts (with the LVT
leaves), so its own figures were not kept.

Power by class, from sign-off's power per instance (TT, func, the
workload test; the SRAMs' figures unchanged):

=====================  ===========  =======  =======  =======  =======
class (mW)             release 1.1  trial N  trial O  trial R  trial S
=====================  ===========  =======  =======  =======  =======
clock buffers          8.19 (1)     7.53     7.80     7.47     7.47
clock gates                         0.14     0.14     0.14     0.14
registers              23.43        19.50    19.45    19.45    19.45
combinational logic    12.36        12.29    12.29    12.21    12.21
hold cells             0.56         0.48     0.49     0.53     0.54
port buffers           1.48 (2)     1.47     1.32     1.32     1.32
logic in all           46.02        41.41    41.49    41.13    41.14
=====================  ===========  =======  =======  =======  =======

(1) clock buffers and clock gates together; (2) port and scan buffers. The
release 1.1 column is that of the power table of the whole run of commit
b8cf49f; the others count the classes from the same per-instance report
by instance name, so the scan-out buffers stand under combinational logic.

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

Whole sign-off run of trial S
-----------------------------

Commit 239f22b, which builds trial S and holds its views, was cloned into
an empty checkout with ``build`` a link to an empty folder, and ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` was run there. It built the
netlist, the layout, its GDS and views, ran the electrical gate, then
``signoff run signoff/lateen_bmp.toml -j 14 --record``, the current map and
the own checks, and exited 0 after 101 minutes. The routed DEF had the
SHA-256 of trial S in the working build (b11a7eaba1a9); the routed netlist
is 52f38eba130e, the SPEF 024c28d88e34 and the GDS 9806cf5cd308. Its
``runs/signoff.csv`` is committed (commit c3495e9).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 7 s
   PASS  rebuilt      6 of 6 items passed, 13 s
   PASS  bench        18 of 18 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 2064 s
   PASS  power        7 of 7 items passed, 2336 s
   PASS  drc          3 of 3 items passed, 2342 s
   PASS  electrical   13 of 13 items passed, 2422 s
   PASS  slack        42 of 42 items passed, 2428 s
   PASS  ir           2 of 2 items passed, 2841 s
   PASS  clocks       34 of 34 items passed, 4467 s
   PASS  routing      5 of 5 items passed, 5078 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_client_bits_per_cycle=377.94 ... synth_cells=74600 die_area_um2=74660 core_area_um2=73484 cell_area_um2=14727 wire_length_um=8.9134e+05 power_mw=166.15 period_ns=0.941 setup_slack_ns=0.038545 hold_slack_ns=0.010663 timed_endpoints=94029 exceptions=16 excepted_endpoints=15592 max_delays_ns=0.8 logic_power_mw=41.14
   SIGNOFF PASS lateen_bmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

   ir-sources-check: pass
   check-floorplan: pass
   clock-report: pass
   gray-report: pass
   vt-share: pass
   sim-scan: pass
   sim-reset: pass
   sim-reset-netlist: pass

Items of that run (``report.json``):

- setup at SS +38.5 ps in func (``u_config.underflow_count``), +141.6 ps in
  shift; hold at FF +10.7 ps in both modes, on a scan input of lane 3's
  input slots.
- clocks: slew at TT 47.9 ps (``u_rx0.word_data_reg[28]``); port skew at
  SS 38.0 ps on ``core_clk`` (``u_skew2.g_stream[2].hold[31]``, 330 ps
  against a mean of 292 ps) and at most 22.7 ps on the lanes, against
  47.05 ps.
- power 166.1 mW at TT in the workload run, 125.0 mW of it in the SRAMs
  and 41.14 mW in the logic (goal at most 41.4 mW).
- IR drop 1.56% on VDD and 1.70% on VSS, at lane 3's clock buffers
  (release 1.1: 1.07% and 1.25%).
- placement: 87,662 placed cells, 14,727 um2 of cells.

Against release 1.1 (whole run of commit b8cf49f):

==============================  ==============  ==============  ==========
figure                          release 1.1     trial S         target
==============================  ==============  ==============  ==========
hold cells (um2)                4,389 (282)     3,935 (349)     <= 2,200
clock slew at TT, sign-off      56.68 ps        47.91 ps        <= 54 ps
core_clk skew SS / FF           43.2 / 43.2 ps  65.0 / 39.5 ps  <= 80 ps
logic power                     46.02 mW        41.14 mW        <= 41.4 mW
setup at SS (func)              +105.2 ps       +38.5 ps        >= 0
hold at FF                      +7.9 ps         +10.7 ps        >= +7.9 ps
cell area                       14,792.5 um2    14,727.2 um2    -
router markers (ECO, sign-off)  0, 0            0, 0            none
==============================  ==============  ==============  ==========

The setup slack fell because the threshold recovery spends it: cells that
keep 40 ps at SS go to RVT until paths stand at 30 ps.

What was not met
----------------

- **Hold cells.** 3,935 against at most 2,200, 2,579 endpoints behind them
  in trial R. Listed in ``signoff/pending`` with its attempts. The slip and
  skew-buffer classes need the launch and capture gates on a common tree
  net, which was not tried.
- **Liberty check at SS**, one port group, above; listed in
  ``signoff/pending``.

Release run
-----------

Commit c3495e9 (the whole run's ``runs/signoff.csv`` committed) was cloned
into an empty checkout with ``build`` a link to an empty folder, and ``make
signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14`` was run there. It exited 0
after 105 minutes. The routed netlist, SPEF, DEF and GDS had the SHA-256 of
the whole run's build (52f38eba130e, 024c28d88e34, b11a7eaba1a9,
9806cf5cd308), and the views equal those of ``views/``.

.. code-block:: text

   PASS  clocks       34 of 34 items passed, 4535 s
   PASS  routing      5 of 5 items passed, 5207 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed in the same run (ir-sources-check, check-floorplan,
clock-report, gray-report, vt-share, sim-scan, sim-reset,
sim-reset-netlist). It is recorded as release 1.2 in the release notes.
