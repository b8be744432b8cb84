Closure by violation class
==========================

The whole run on layout C (record "Whole sign-off runs on the frozen
outline") ended SIGNOFF FAIL on electrical, clocks and drc, with 1,842
router markers on the notch faces and 16,132 hold cells. Each class was
traced to its cause and the fixes were judged on five layouts (D to H) of
the netlist that layout C was built from, so that only the flow changed
between them. The layouts were made with ``make pnr-finish`` into their own
folders (``PNR_DIR=build/pnrD`` and so on) with eight threads for the early
stages; timing below is the flow's own, from the final stage's extraction.

Layouts of the earlier netlist
------------------------------

====== ================================================= ===========  ==========  ========  ==========  ===========
layout flow change                                       hold cells   area um2    setup SS  hold FF     router DRC
====== ================================================= ===========  ==========  ========  ==========  ===========
C      layout of the last whole run                      16,132       1,314.4     +100.9    +6.2        1,842
D      notch, bypass, slew, clock margin, restitch,      6,686        568.1       +41.1     +6.4        0
       SRAM lead 100 ps, hold margins 10/10/5
E      as D, hold margin 0 at the tree, none at global   5,363        443.0       +70.7     +5.0        0
       route (only misses over 20 ps)
F      as E, delay cells free everywhere                 2,226        156.4       +106.7    +5.3        0
G      delay cells in hold repair only, global route     6,221        395.1       +54.9     +4.9        0
       repairs to 0 ps
H      delay cells in hold repair only, as E otherwise   4,347        285.7       +106.3    +5.0        0
====== ================================================= ===========  ==========  ========  ==========  ===========

Hold cells are counted by ``make hold-cells`` (``flow/hold_cells.py``),
which follows each cell named ``hold<N>`` to the pins it delays. Setup is
the worst slack at SS and hold the worst at FF, in ps. Layout F was set
aside although it had the fewest hold cells: with the delay cells free
everywhere, repair made 1,948 of the port buffers HB1xp67, which a top
would not expect at the block's pins. Layout G shows why global route
repairs no hold now. Its estimate sent 3,325 cells after endpoints that
the routed extraction found 20 to 100 ps better; the worst, the codeword
outputs, read -90 ps at global route and +50 ps once routed.

Router markers at the notch faces
---------------------------------

The die is the L, and the router takes everything outside it as an
obstruction. Each notch pin ends on the notch face, so each one touched
that obstruction: one short and one end-of-line spacing marker a pin, 921
pins, 1,842 markers. None lay between two wires. The notch also carries the
flow's own obstructions on M1 to M7, which stand 0.1 um off the face on the
pin layers. Detailed routing, in its stage and in the ECO, now runs with
the die set to the bounding box, where only those obstructions bound the
notch, and the L is set back before the database is written. The router's
report is empty on D to H. Each notch face now carries one layer (M6 on
the west face, M5 on the south face), as the trial top floorplan asked:
with two layers a face, a mirrored block could put only one of them on the
top's tracks.

DRC: M4 at the skew-buffer SRAMs
--------------------------------

``make drc-trace`` (``flow/drc_trace.py``) names the shapes at each marker
of a rule. On layout C's run it placed all 124 markers on pin shapes of
the skew-buffer SRAMs (``fakeram_256x128``) and none elsewhere:

.. code-block:: text

   rule           x        y  macro                              macro shapes at the marker               wires
   M4.S.2    41.848   44.928  u_skew2.g_macro[1].u_sram.u_macro  VSS                                      0
   M4.S.2    41.824   44.928  u_skew2.g_macro[1].u_sram.u_macro  wd_in[16]                                1
   M4.W.5    17.776  224.784  u_skew0.g_macro[0].u_sram.u_macro  rd_out[127]                              0
   124 markers, 124 at the pin shapes of a macro, 0 elsewhere

Each M4.S.2 marker is a pair of edges, one on a signal pin and one on the
macro's own VDD or VSS strip (39 pairs: 21 ``wd_in`` pins and 13 connected
and 5 unconnected ``rd_out`` pins). The LEF draws every signal pin as a
24 nm square at x = 0 to 0.024 um and the supply strips on M4 from
x = 0.048 um, so a pin whose row crosses a strip stands 24 nm from it,
against the rule's 40 nm. That holds for 67 of the 267 signal pins of
every such SRAM, whatever its placement. The router's wire ends on the
pin's inner edge and adds nothing nearer. The 46 M4.W.5 markers are the two
edges of 23 unconnected ``rd_out`` pins (bits 105 to 127, which the
105-bit skew-buffer word leaves unused): a bare pin is 24 nm wide, under
the rule's 44 nm. Connected pins are widened by their wire.

The markers sit at some SRAM columns only because the deck ran on 157 of
the die's 784 windows; the pin and strip geometry is the same at all eight
SRAMs. The pins lie on the M4 tracks where they are placed (pin centres at
the macro origin plus 0.060 + 0.288 k um, on the 48 nm grid from 12 nm),
and the router reaches each one with an M4 wire along its track from a V4
via in the channel. The router's own check reports nothing there, because
it takes the pin and the strip as parts of one macro.

No macro placement, pin access or routing rule can move shapes inside the
macro. The shapes themselves were the cause: the kit has no layout for its
SRAMs, and the GDS merge (``flow/gds.py``) drew each SRAM's LEF pins in
its place, where the kit's own flow leaves the cell empty. The merge now
leaves the SRAM cells empty too, and stops if a cell named as having no
layout has shapes. The router's wires to the pins stay in the GDS and are
checked as before. On layout I's database, ``signoff run --only lvs`` with
the empty cells passed all seven items (``gds/wires``, ``gds/cells``,
``wells``, ``devices``, ``ports``, ``shorts``, ``opens``) with the note
"traced to their pins, and not checked inside: fakeram7_64x256,
fakeram_256x128", as it had with the LEF pins drawn.

The cuts below, made by ``flow/drc_cut.py`` from layout C's GDS and that
run's markers, show a signal pin row with its wire ending on the pin and
the markers (red) in the 24 nm gap to the strip (blue, hatched), and two
bare unused pins.

.. image:: 2026-12-21-drc-m4-spacing.png
   :width: 320
   :alt: M4 spacing markers between SRAM signal pins and the SRAM's supply strips

.. image:: 2026-12-21-drc-m4-width.png
   :width: 320
   :alt: M4 width markers on unconnected SRAM pins

Electrical: the scan bypass net
-------------------------------

Each reset synchronizer has its own INVx1 and AO22 for the scan bypass, and
the synthesized netlist keeps them apart. In layout C, repair had rebuilt
the five inverters into one tree: ``u_rx1``'s became INVx13 and drove the
other four as a second stage, so ``u_rx0``'s INVx1 reached ``u_core_reset``
across the die (564 ps at SS). The bypass inverters and their output nets
are now dont_touch from placement on, and ``repair_design`` runs after the
hold repair of the clock-tree, global-route and ECO stages. The new gate
``make electrical-gate`` (``flow/electrical_gate.tcl``) reads the routed
block at SS and fails on any pin over the library's slew, capacitance or
fanout limit. On layout C it failed with the two pins sign-off had found
(550.9 and 525.6 ps in the flow's extraction); on D and H it passed with
none over. The library sets no fanout limit, so the fanout count is
always 0. ``make signoff`` runs the gate before ``signoff run``.

Clock slew at TT
----------------

The trees were built with ``-max_slew 60``, the specification's limit
itself, and routing raised nine leaf pins to 60.95 ps at TT. They are now
built to 48 ps. The clock report loads the TT corner as well and gives the
worst slew at every register clock pin of each tree at TT, against 60 ps.
On layout C it read 61.39 ps at ``u_rx2.word_data_reg[98]`` (the pin
sign-off named) and failed; on D it read 44.17 ps and on H 43.69 ps.

Hold cells
----------

On layout C, 9,167 of the 16,132 hold cells sat on scan inputs. The chains
were stitched by location at placement, before any tree existed, so 55% of
the scan-input pairs crossed between leaves. In a trial of the tree stage
on layout C's placement, stopped before hold repair, 6,748 scan inputs were
under 15 ps of slack at FF, and 3,490 of the 3,499 under 10 ps crossed
leaves, most with the capture leaf 0 to 20 ps late.
``flow/scan_restitch.tcl`` now stitches the chains again after the tree:
each clock's leaves in a serpentine over 10 um bands, the flops of a leaf in
a nearest-neighbour walk, the chains cut to the same lengths as before, and
no chain ends on a synchronizer's first stage. In the same trial each chain
then changed leaf 13 to 35 times (15 to 40 on layouts D and H), and 720
scan inputs stayed under 15 ps. No lockup latch is needed: every chain
stays on one clock, and in the trial its neighbouring flops were at most 34 ps apart at
FF, which hold repair covers. The chains of the tree stage are written to
``8_cts.chains``, which the scan shift simulation reads; ``make sim-scan``
passed all 32 chains on layout D.

The rest followed from where hold was repaired. The SRAMs need 50 ps of
hold on every input at every corner (their typical view), and with 60 ps of
lead at SS (about 35 ps at FF) 1,488 cells sat on SRAM inputs; the lead is
now 100 ps at SS. The largest class left is the decoded-block inputs of
the packer. Their budget has a minimum input delay of 0 ps from the
register nearest the mean arrival, while the packer's input registers
are clocked up to 25 ps later at FF and need 8 ps of hold and 10 ps of
uncertainty, so each of the 514 inputs needs 40 to 50 ps of delay.

============================  ================  ================  ================
class                         layout C          layout H          layout I (final)
============================  ================  ================  ================
scan inputs                   9,167 (730.9)     445 (26.6)        374 (22.7)
SRAM inputs                   1,488 (118.7)     56 (3.3)          101 (5.9)
packer (decoder inputs)       2,468 (226.7)     1,296 (102.9)     1,344 (100.7)
symbol slip                   982 (74.6)        1,068 (62.3)      1,450 (86.4)
top-level outputs             123 (11.0)        96 (7.7)          26 (1.6)
skew buffers                  631 (50.5)        929 (54.2)        583 (34.9)
lane receive units            468 (39.1)        353 (21.4)        344 (21.3)
other units and mixed         805 (62.9)        104 (7.3)         71 (5.2)
all                           16,132 (1,314.4)  4,347 (285.7)     4,293 (278.8)
============================  ================  ================  ================

Cells, with their area in um2 in brackets, from ``make hold-cells``. The
symbol slip's hold cells sit on its short register-to-register paths
between leaves, and rose from H to I with the new netlist; they were not
traced further.

Final layout
------------

Layout I is the RTL of commit 2aac841 (the occupancy warning taken on the
core side, design review S5, which removed the read-pointer crossings) on
the flow of D to H with the settings of H. It was made in the working
checkout with ``make synth pnr-gds views electrical-gate clock-report
hold-cells`` at the default thread counts (four, eight for routing), the
same that ``make signoff`` uses, so that a fresh clone rebuilds it exactly.
A rerun of its ECO stage from the same routed database gave a database and
DEF of the same SHA-256.

========================================  ==============================
figure (flow's extraction)                layout I
========================================  ==============================
synthesized cells, registers              76,576, 21,929
setup at SS, hold at FF                   +74.8 ps, +5.3 ps
hold cells                                4,293 (278.8 um2)
router markers (routing and ECO stages)   0, 0
electrical gate at SS                     0 pins over any limit
clock slew at TT, worst                   42.99 ps (core_clk)
core_clk insertion, skew at SS            301.9 ps max, 31.6 ps
lane trees insertion, skew at SS          202.9 ps max, 41.0 ps at most
scan chains                               32, 360 to 794 flops, 15 to 38 leaf changes
========================================  ==============================

On it, ``make liberty-check``, ``top-trial``, ``top-trial-flips``,
``ir-sources-check``, ``check-floorplan``, ``gray-report``, ``vt-share``,
``sim-scan`` and ``sim-reset-netlist`` passed. The trial top with
mirrored blocks (R0, MY, MX, R180), which had lost 1,844 pins' access on
layout C, routed all 8,004 nets with no marker.
``signoff run --only`` on layout I with the SRAM pins still drawn passed
size, structure, equiv, placement, rtl, crossings and lvs before the whole
run from a fresh clone was started.

The whole run of ``make signoff`` from a fresh clone of commit d6c6d58
(record "Whole sign-off run from a fresh clone") rebuilt layout I exactly
and passed 28 checks, DRC (0 markers judged), electrical and clocks
(42.32 ps at TT) among them. It failed routing on one M5 spacing marker at
the notch's south face, which the bounding-box routing of the notch let
through; that row stands in ``signoff/pending`` with its planned fix.

Notch faces, layout J
---------------------

Sign-off's router check takes the die outside the notch as an obstruction.
On layout I it marked an M5 wire 30 nm from the face, which is beyond M5's
plain spacing of 24 nm and within its spacing to a wide shape (72 nm, for
shapes of 25 nm or more), so the checker holds wires to the face as to a
wide shape. The router, running in the bounding
box, saw on the pin layers only the flow's obstruction 0.1 um beyond the
face. Three ways of telling the router about the face were tried:

=============================================================  ===================  ==========================================
notch face on the pin layers                                   router's report      sign-off routing
=============================================================  ===================  ==========================================
obstruction 0.1 um beyond the face (layouts D to I)            0 markers            1 M5 marker, a clock wire 30 nm short of
                                                                                    the south face (layout I)
obstruction at the face, cut open in front of each pin by the  5,527 markers        not run
pin's width and the layer's spacing on either side
every track that holds no pin blocked inside the die by a      0 markers at         passed, 0 violations (record "Whole
piece of the layer's width, 0.1 um long and 60 nm short of     routing and at the   sign-off run of the final layout")
the face (layout J)                                            ECO
=============================================================  ===================  ==========================================

The second try closed the face to other wires but put a wide obstruction
beside every pin: 1,032 metal spacing, end-of-line and corner spacing
markers each on M5 and 810 each on M6, two of each a pin, and one open.
The pieces of the third are narrow, so the pins beside them keep the plain
spacing, and they stand clear of the pins' end-of-line keep-out. A wire of
another net on those tracks now ends at least 0.2 um short of the face,
since it must keep its end-to-end spacing from a piece. M5 and M6 carry
wires across the face only, so none can reach it along the face. In the
routed DEF of layout J, every M5 and M6 wire end within 0.2 um of a notch
face belongs to the net of the pin there (a scratch script over the DEF's
routing points, not committed).

Layout J is the flow of layout I with these pieces (``flow/pins.tcl``,
commit be2275c) and the same netlist. The pieces come in at pin placement,
so every later stage changed. It was made with ``make pnr-gds views
electrical-gate clock-report hold-cells`` at the default thread counts, and
the first invocation of the whole run from a fresh clone rebuilt it with the
same DEF (SHA-256 305a9c8a7876).

========================================  ==============================  ==============================
figure (flow's extraction)                layout I                        layout J (final)
========================================  ==============================  ==============================
setup at SS, hold at FF                   +74.8 ps, +5.3 ps               +95.6 ps, +5.0 ps
hold cells                                4,293 (278.8 um2)               3,271 (217.2 um2)
router markers (routing and ECO stages)   0, 0                            0, 0
electrical gate at SS                     0 pins over any limit           0 pins over any limit
clock slew at TT, worst                   42.99 ps (core_clk)             57.57 ps (core_clk)
core_clk insertion, skew at SS            301.9 ps max, 31.6 ps           308.8 ps max, 43.2 ps
lane trees insertion, skew at SS          202.9 ps max, 41.0 ps at most   203.7 ps max, 42.9 ps at most
scan chains                               32, 360 to 794 flops            32, 360 to 794 flops, 13 to
                                                                          40 leaf changes
========================================  ==============================  ==============================

The worst clock slew at TT sits on one leaf of the core tree,
``clknet_leaf_58_core_clk``, a BUFx12 driving 54 registers of lane 2's
word register in the core domain (47 of its pins read over 50 ps, and
35 of ``clknet_leaf_27_core_clk``). It is within the 60 ps limit by
2.4 ps. The leaves were not split, because that would mean a new layout.

Hold cells of layout J by class, from ``make hold-cells`` (cells, area in
um2):

============================  ================  ================
class                         layout I          layout J (final)
============================  ================  ================
scan inputs                   374 (22.7)        417 (25.4)
SRAM inputs                   101 (5.9)         55 (3.2)
packer (decoder inputs)       1,344 (100.7)     1,072 (83.9)
symbol slip                   1,450 (86.4)      1,127 (66.0)
top level                     26 (1.6)          90 (6.1)
skew buffers                  583 (34.9)        59 (3.4)
lane receive units            344 (21.3)        348 (21.3)
other units and mixed         71 (5.2)          103 (7.7)
all                           4,293 (278.8)     3,271 (217.2)
============================  ================  ================
