Lateen-BMP integration notes
============================

The transport processor places four ``lateen_bmp`` blocks, one for each
client port. Each block is flat, an L in a 273.24 um square box, and the
port's RS(544,514) decoder sits in the notch of 109.08 x 123.12 um cut from
its north-east corner. The port's ODUflex framer lies to the east of the
block's lower arm, and its DPLL beside the block, which it clocks through
``core_clk``. The ports, registers and reset behaviour are given in the
Lateen-BMP interface, and the function in the Lateen-BMP specification.

Every figure in these notes comes from the layout of release 1.2 (trial S
of the run record Core skew, logic power and hold cells for release 1.2):
the RTL with the occupancy warning on the core side (design review S5) and
the clock gates that the power table calls for, four Gray buses,
single-layer notch faces, scan chains restitched after the clock tree, a
clock tree that hangs the SRAMs first and then each gated branch on the
tree's mean arrival, LVT leaves, threshold recovery and hold repair with
delay cells in the routed ECO at a margin of 12 ps. The figures were made
at commit 239f22b, from the working build of its layout (routed DEF
b11a7eaba1a9) or from the whole run of that commit from a fresh clone, and
each table names the command that made it. The sign-off figures, power and
IR among them, are those of that whole run (same record, section Whole
sign-off run of trial S). The pin table and the current map are generated
by ``make pin-table`` and ``make current-table`` and are refreshed by
running them again. The figures of release 1.1's layout are in the run
record Integration figures of the final layout.

Hand-off views
--------------

``make views`` writes the block's views into the final folder: the abstract
LEF, a Liberty timing model at SS, TT and FF (``lateen_bmp_slow.lib``,
``lateen_bmp_typical.lib``, ``lateen_bmp_fast.lib``), the constraints of
each mode (``lateen_bmp_func.sdc``, ``lateen_bmp_shift.sdc``), the routed
netlist, its parasitics and the GDS. ``make views-commit`` copies the
Liberty models, the abstract and the constraints to ``views/``. The Liberty
models are written from the routed block with its extracted parasitics and
the functional clocks, one corner in a session, because with several
corners loaded the fast model took the slow clock-to-output delays, and
with each gate input timed on its own, as sign-off's timer times the flat
block: read as switching together, two inputs on one net had taken up to
15 ps off a gate's early delay, and the SS model had asked 13.3 ps more
hold at ``cfg_out_ready`` than flat timing. The
mode constraints stand alone and source nothing. Each holds the mean clock
arrivals of the layout at the three corners, with the early and late
arrival at the register nearest each mean, and a top selects the corner by
setting ``view_corner`` to SS, TT or FF before reading the file (SS if
unset). ``make liberty-check`` compares the SS and FF models with the
block's flat timing, port group by port group. ``make top-trial`` places
the block by its abstract in a trial top, alone and in the transport
processor's column of four, with a stand-in for the decoder in the notch.

Pins
----

The pins lie on five of the six edges of the L, grouped as the floorplan of
the specification places them, and the north edge has none. Every port is
registered next to its pin. ``make pin-table-check`` fails as soon as the
table no longer matches the routed DEF.

.. include:: pins.rst

Abstract view
-------------

The abstract is ``lateen_bmp.lef`` in the final folder, copied to
``views/`` with the other views. ``make abstract`` writes it from the routed
DEF, and ``make views`` writes it in place of the router's own abstract,
which obstructs the notch and M8 and M9. It is a LEF 5.8 macro of class
BLOCK, 273.24 x 273.24 um, with ``SYMMETRY X Y``. The L is given as an
OVERLAP obstruction, a polygon of six corners, so that a placer reads the
block as rectilinear and can put the decoder in the notch. M1 to M7 and the
cuts between them are obstructed over the two arms of the L and nowhere
else. The notch is free on every layer, and M8, M9 and the cuts V7 and V8
are free over the whole block for the top's grid.

The 2,001 signal pins keep their routed shapes, 0.2 um long at the edge of
the L on the layers below. Each face carries one layer. VDD and VSS are
pins of use POWER and GROUND on their M7 straps (25 and 26 straps). The
generator fails when a pin of a group lies off its face or its layer. The
table is that of ``make abstract`` on the final layout (commit 9a416c8;
the abstracts of commits b8cf49f and 239f22b differ from it only in their
first line, which names the DEF):

===================================================  ===========  =====  =====
pins                                                 face         layer  count
===================================================  ===========  =====  =====
``serdesK_*``, ``rx_clkK``, ``rx_rstK_n``            west         M6     412
``dec_cw_*``                                         notch west   M6     405
``dec_blk_*``                                        notch south  M5     516
``frm_*``, ``dpll_phase``                            east         M6     530
``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_*``  south        M5     138
===================================================  ===========  =====  =====

The ASAP7 technology LEF has its OVERLAP layer commented out. A tool that
reads the abstract with it drops the OVERLAP obstruction with a warning and
sees a square block, so the top's technology LEF must define ``LAYER
OVERLAP TYPE OVERLAP``. The trial top uses a copy of the kit's LEF with the
layer.

An unmirrored block (R0) is placed at an origin on a multiple of 0.192 um,
the common step of the M4 to M7 tracks, which puts every pin on a track of
the top. Mirroring puts a layer's pins on the top's tracks only where the
origin lies at twice the track offset less the block's size from a track.
The block's pins use one horizontal layer (M6) and one vertical layer (M5),
so each mirrored axis has such an origin. An MX block's y origin lies 8 nm
above the 0.192 um grid, for M6, and an MY block's x origin lies on the
grid, for M5. Mirrored, the notch lies at the south-east (MX), the
north-west (MY) or the south-west (R180). The router needs every pin on a
track, because ASAP7 keeps wires in the preferred direction on the tracks.
``make top-trial`` and ``make top-trial-flips`` on the layout of commit
239f22b (and with the same result on the layouts of commits 9a416c8 and
b8cf49f) route every placement:

===========  ==========================  =====  =======  =======
arrangement  placements                  nets   markers  verdict
===========  ==========================  =====  =======  =======
single       R0                          2001   0        PASS
column       R0, R0, R0, R0              8004   0        PASS
paired       R0, MX, R0, MX              8004   0        PASS
square       R0, MY, MX, R180            8004   0        PASS
===========  ==========================  =====  =======  =======

In each arrangement the overlap check passes, every pin has access and no
routed net is left without wire. A mirrored block also needs the top's M8
straps at the mirrored offsets of the Power section.

Routing over the block
----------------------

The block routes its signals on M2 to M7 and has no shape on M8 or M9. The
top may use M8 and M9 over the block for its power grid only, and routes no
signal across the block on any layer. The M8 straps must follow the pitch
and offsets given under Power, because the block's IR drop was analysed
with its feed points there.

Clocks
------

The block has five clock trees. Each lane tree clocks its lane's input
register, the write side of its elastic buffer with the write pointer, the
lane side of the flush handshake and the lane's reset synchronizer. The
``core_clk`` tree clocks everything else, and the twelve SRAMs hang on it
81 to 127 ps (SS) ahead of the registers that feed them. The figures below
are over the flip-flop clock pins, from ``make clock-report`` on the layout
of commit 239f22b (in the whole run's ``make signoff``) with its routed
parasitics. Insertion and skew are
given at SS and FF, and the clock slew at TT, which the report takes over
every clock pin, the SRAMs' included.

==========  =====  ========  ========  =======  ========  ========  =======  =======
tree        flops  SS mean   SS max    SS skew  FF mean   FF max    FF skew  TT slew
==========  =====  ========  ========  =======  ========  ========  =======  =======
rx_clk0       722  160.1 ps  170.0 ps  33.3 ps  92.2 ps   105.4 ps  21.1 ps  29.3 ps
rx_clk1       722  176.9 ps  191.0 ps  36.8 ps  109.8 ps  116.5 ps  14.1 ps  32.9 ps
rx_clk2       722  170.0 ps  178.0 ps  25.5 ps  101.7 ps  110.1 ps  16.5 ps  30.8 ps
rx_clk3       722  189.9 ps  198.0 ps  16.5 ps  110.2 ps  119.7 ps  15.5 ps  28.9 ps
core_clk    19045  287.2 ps  322.0 ps  65.0 ps  189.9 ps  208.0 ps  39.5 ps  48.5 ps
==========  =====  ========  ========  =======  ========  ========  =======  =======

The limits are 350 ps of insertion and 80 ps of skew at SS and FF, and
60 ps of clock slew at TT. The mean arrivals at all three corners below
are those that the mode constraints carry, written by ``make views`` on the
layout of commit 239f22b. They are measured as sign-off and the port
budgets count them, over every register of the clock, with the early and
late arrival at the register nearest the mean:

==========  ========  ========  ========  ====================
tree        SS        TT        FF        nearest register, SS
==========  ========  ========  ========  ====================
rx_clk0     160.1 ps  115.5 ps  92.2 ps   145.8 to 174.4 ps
rx_clk1     176.9 ps  133.1 ps  109.8 ps  161.1 to 192.6 ps
rx_clk2     170.0 ps  125.0 ps  101.7 ps  155.1 to 185.0 ps
rx_clk3     189.9 ps  137.2 ps  110.2 ps  174.0 to 205.7 ps
core_clk    287.2 ps  223.8 ps  189.9 ps  264.4 to 309.9 ps
==========  ========  ========  ========  ====================

Core clock
   The top must balance its own ``core_clk`` tree of the port to the
   block's. The registers of the decoder, the framer, the DPLL's phase input
   and the top's configuration logic that exchange data with the block must be
   clocked at the block's mean arrival, counted from the block's
   ``core_clk`` pin: 287.2 ps later than that pin at SS, 223.8 ps at TT and
   189.9 ps at FF. Each port's clock comes from its own DPLL, so the four
   blocks are not balanced against each other.

Lane clocks
   ``rx_clk0`` to ``rx_clk3`` are source-synchronous. They arrive from the
   SerDes with their data and are not balanced to any tree of the top. The
   top must route each lane clock and its ``serdesK_data`` and
   ``serdesK_valid`` so that the data meets the window that the block
   needs at its pins (see Timing). The four lanes have no phase relation to
   each other or to ``core_clk``.

The Liberty models carry each tree as the clock pin's least and largest
clock-tree path, which a tree builder at the top takes as the pin's
insertion. The least figure includes the SRAMs' clock pins. These are the
models' own figures for a sharp rising edge at the pin, read from the
models in ``views/`` of the layout of commit 239f22b by ``make
liberty-table``. Their largest lies up to 27 ps below the clock report's
largest for the lanes, and within 3 ps of it for ``core_clk``.

==========  =================  =================  =================
clock pin   SS, least to most  TT, least to most  FF, least to most
==========  =================  =================  =================
rx_clk0     111.7 to 153.5 ps  87.3 to 115.4 ps   74.1 to 98.9 ps
rx_clk1     141.9 to 187.6 ps  112.4 to 140.8 ps  96.3 to 115.5 ps
rx_clk2     121.7 to 156.3 ps  95.8 to 120.4 ps   81.8 to 102.3 ps
rx_clk3     144.5 to 170.6 ps  110.1 to 128.2 ps  89.7 to 110.8 ps
core_clk    157.8 to 319.8 ps  132.1 to 242.3 ps  116.2 to 207.9 ps
==========  =================  =================  =================

Timing
------

Every clock has a period of 941 ps in the functional mode and of 10 ns in
the shift mode. The five clocks are asynchronous to each other. The
block is signed off with 28 ps of setup and 10 ps of hold uncertainty on
every clock, derates of 5% early and late on cells and wires (10% on the
SRAMs, which have only typical views), a ``BUFx4f_ASAP7_75t_R`` driving each
input and 5 fF on each output.

Port budgets
~~~~~~~~~~~~

The budgets below are the share of the cycle that the top may use outside
the block. They count from the mean clock arrival (Lateen-BMP interface,
section Ports), which sign-off's SDC procedures take over every register of
the port's clock. An input budget is the latest arrival of the data at the pin after the
launching edge has reached that mean. An output budget is the time that the
top needs from the pin to its capturing register, setup included. Every
minimum is 0 ps, so an input must not change before the edge has reached
the mean, and an output does not change before it either.

=====================================  ========  ============  =============  =====
port group                             clock     input (func)  output (func)  shift
=====================================  ========  ============  =============  =====
``serdesK_data``, ``serdesK_valid``    rx_clkK   400 ps                       4 ns
``dec_blk_*``, ``dec_cw_*``            core_clk  375 ps        375 ps         4 ns
``frm_*``                              core_clk  470 ps        470 ps         4 ns
``dpll_phase``                         core_clk                500 ps         4 ns
``cfg_*``                              core_clk  500 ps        500 ps         4 ns
``scan_in``, ``scan_out`` 2K and 2K+1  rx_clkK   376.4 ps      376.4 ps       4 ns
``scan_in``, ``scan_out`` 8 to 31      core_clk  376.4 ps      376.4 ps       4 ns
=====================================  ========  ============  =============  =====

The scan ports take 40% of their chain's clock period in both modes, as do
all functional ports in the shift mode. ``scan_en`` and ``scan_mode`` are
held constant by case analysis in each mode (0 in func, 1 in shift), so
they have no timing at speed. The reset pins ``rx_rstK_n`` and
``core_rst_n`` are asynchronous. Each is bounded at 800 ps from its pin to
the first stage of its synchronizer, clock latency ignored, and has no hold
check. The mode constraints in ``views/`` carry these budgets with the
layout's mean arrivals written out (table under Clocks). Sign-off finds
the layout's worst setup slack at +38.5 ps (func, SS, in the configuration
port's underflow counter) and its worst hold slack at +10.7 ps (FF, func
and shift), on a scan input of lane 3's input slots (run record Core skew,
logic power and hold cells for release 1.2, section Whole sign-off run of
trial S). Flat timing of a top reads hold inside a block some picoseconds
worse than the block alone; the routed hold ECO's margin of 12 ps leaves
that room.

Liberty models
~~~~~~~~~~~~~~

The models come from ``write_timing_model`` on the routed block with the
functional clocks, with no driving cell on the inputs, since the model would
count it into every arc and hide hold misses at the top. Each input has a
setup and a hold check against its clock pin, and each output a
clock-to-output delay from its clock pin. The block's clock tree lies inside
every arc. The block's port budgets are not in the models. The top times
the arcs against its own clock at the block's pins, with its own
uncertainty, and needs no budget of the block's.

With sharp edges and no load, the worst checks and the spread of the
clock-to-output delays of each group in the models of the final layout
(``views/``, commit e343d23; the models of commit 239f22b give the same
table), as ``make liberty-table`` reads them, are:

===================================  ===================  ===================  ===================
inputs                               SS, setup and hold   TT, setup and hold   FF, setup and hold
===================================  ===================  ===================  ===================
``serdesK_data``, ``serdesK_valid``  123.9 ps, 98.0 ps    61.5 ps, 81.9 ps     29.8 ps, 74.5 ps
``dec_blk_*``                        13.3 ps, 179.5 ps    -27.9 ps, 151.3 ps   -46.7 ps, 140.8 ps
``frm_pull``                         -64.1 ps, 161.6 ps   -70.4 ps, 134.5 ps   -72.3 ps, 122.9 ps
``cfg_in_*``, ``cfg_out_ready``      -9.5 ps, 181.6 ps    -27.3 ps, 155.2 ps   -41.3 ps, 142.9 ps
===================================  ===================  ===================  ===================

===================================  ==================  ==================  ==================
outputs                              clock to output SS  clock to output TT  clock to output FF
===================================  ==================  ==================  ==================
``dec_cw_*``                         385.1 to 601.2 ps   287.6 to 436.4 ps   234.2 to 343.4 ps
``frm_data``, ``frm_valid``          392.9 to 633.0 ps   291.6 to 445.6 ps   236.4 to 341.2 ps
``dpll_phase``                       514.3 to 604.6 ps   375.1 to 441.2 ps   294.9 to 350.1 ps
``cfg_in_ready``, ``cfg_out_*``      405.4 to 497.2 ps   298.4 to 359.8 ps   238.7 to 284.7 ps
===================================  ==================  ==================  ==================

The hold checks are large because an input reaches its register sooner
than the clock reaches it through the tree. A lane word must therefore
reach the block's pins at least 123.9 ps before the ``rx_clkK`` edge that
samples it reaches the ``rx_clkK`` pin, and stay there until 98.0 ps after
it (SS; 29.8 ps and 74.5 ps at FF). The setup figure at SS is that of lane
3 (``serdes3_data[48]``); lanes 0, 1 and 2 need 117.5, 78.1 and 119.4 ps
at SS, and at FF lane 0 needs the most (``serdes0_data[80]``, 29.8 ps). The
hold cells of the routed ECO on the lane inputs set these figures (release
1.1: 147.8 ps at SS). A SerDes that launches its words
on the edge that it forwards needs that much hold at the block's pins, or
the top delays the words against the clock.

Gray buses
----------

The Gray pointer buses of the elastic buffers cross from each lane clock
to ``core_clk`` inside the block and need nothing from the top. The read
pointer stays in the core (design review S5), so there are four buses, the
write pointer of each lane. ``make gray-report`` on the layout of commit
239f22b (in the own checks of its whole run), with its routed parasitics,
finds every bus within both limits at both corners:

==============================  ==========  ==========  ======
worst over the four buses       SS          FF          limit
==============================  ==========  ==========  ======
spread at the first stage       36.8 ps     15.1 ps     150 ps
launch to first stage           154.2 ps    71.6 ps     800 ps
==============================  ==========  ==========  ======

Lane 3's bus sets every figure. The figures of each bus of release 1.1's
layout are in the run record Gray-bus report on the final layout.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS each on a pitch of
10.8 um, running north to south over each arm of the L (table Supply straps
under Pins). The top's M8 straps are expected east to west on a pitch of
21.6 um for each rail, VDD on y = 5.4 + 21.6 k um and VSS on y = 16.2 +
21.6 k um in the block's coordinates, with vias at every crossing of a
block strap of the same net. These are the figures of the Lateen-BMP
interface, section Power. ``make ir-sources`` places sign-off's feed points
at exactly those crossings. On the grid of commit 239f22b, unchanged since
commit 9a416c8, they are 265 on VDD and 257 on VSS, the same as the
committed sources, as ``make ir-sources-check`` compares them (own checks
of the whole run of commit 239f22b).

The block's grid is designed for 2% of static drop from those points, so
that the top's mesh keeps the rest of the 3% limit. The whole sign-off run
of commit 239f22b measured the layout at TT in the workload run:

====  ====================  ==========================================
rail  static IR drop        worst instance, at (um)
====  ====================  ==========================================
VDD   1.56% (10.9 mV)       lane 3's clock buffer ``clkbuf_3_0__f_rx_clk3``, (78.2, 13.8)
VSS   1.70% (11.9 mV)       lane 3's clock buffer ``clkbuf_2_0_0_rx_clk3``, (78.0, 55.1)
====  ====================  ==========================================

The power per instance of that run, with every clock at 941 ps and a
fixed power for each SRAM, is 166.1 mW, of which 125.0 mW is the SRAMs'
and 1.6 mW leakage (release 1.1: 171.0 mW). The current map below adds it
up to 237.4 mA at 0.7 V. The SRAMs' figure rests on
their typical views and a fixed power for each macro, so it and the drop
are estimates.

The top's mesh must carry the current of each region. ``make current-map``
spreads sign-off's power per instance over tiles of 27 um at 0.7 V, and
``make current-table`` writes the table below from it. The notch's tiles
carry none.

.. include:: current.rst

Resets
------

Each of the five clock domains has its own active-low reset pin, asserted
asynchronously and released through a synchronizer in its domain. Every
other flop resets synchronously, so a reset takes effect only while its
clock runs. A core reset of any width lasts at least two core cycles inside
the block, because the synchronizer stretches it.

At power-up the resets are asserted with every clock running. The
four-state reset check holds all five for eight core cycles, releases
``core_rst_n``, and releases the lanes a few cycles later or, in a second
run on the netlist, 40 core cycles later (``make sim-reset``, ``make
sim-reset-netlist``). The top must release them in that order, the core
first and then the lanes in any order. Each reset may later be asserted
alone.

============  ==============================================================================
reset         first cycle after its release
============  ==============================================================================
core          The synchronizer releases on a rising ``core_clk`` edge, and the core
              leaves reset at the next one. ``cfg_in_ready`` rises at that edge, the first
              after the release, so a request word presented in the first cycle is taken at
              the second edge. A pull sampled at the first edge is answered with
              ``frm_valid`` low, since the block buffer is not primed. ``dpll_phase`` leaves 0.
lane K        The synchronizer releases on a rising ``rx_clkK`` edge, and the lane leaves
              reset at the next one. The SerDes word sampled at that edge is written to the
              elastic buffer, but the core starts reading the lane at the write pointer it
              sees two to six core cycles after the release, so the lane starts empty. A
              lane reset drops the alignment of all sixteen PCS lanes, and the block aligns
              again within two marker periods.
============  ==============================================================================

While the core is in reset, ``cfg_in_ready``, ``cfg_out_valid``,
``dec_cw_valid`` and ``frm_valid`` are 0 and ``dpll_phase`` is 0.

Scan test
---------

Every flop except the reset synchronizers' is a scan flop, on one of 32
chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain
mixes clocks. The chain ports alternate along the south edge (table South
edge under Pins). The chains are stitched after placement and stitched
again after the clock tree, in the order of the tree's leaves: the leaves
of a clock are taken in a serpentine over bands of the block, and the flops
of each leaf in a nearest-neighbour walk. Each lane clock has 720 scan
flops, its 722 flip-flops less the two of its reset synchronizer, and
``core_clk`` has 19,043 of its 19,045. The chains of the layout of commit
239f22b, from the clock-tree stage's chain record ``8_cts.chains``:

==========  ========  ==========  ================  =====================================
chains      clock     scan flops  flops a chain     ports
==========  ========  ==========  ================  =====================================
0 and 1     rx_clk0   720         360               ``scan_in[1:0]``, ``scan_out[1:0]``
2 and 3     rx_clk1   720         360               ``scan_in[3:2]``, ``scan_out[3:2]``
4 and 5     rx_clk2   720         360               ``scan_in[5:4]``, ``scan_out[5:4]``
6 and 7     rx_clk3   720         360               ``scan_in[7:6]``, ``scan_out[7:6]``
8 to 31     core_clk  19,043      793, 794 on 11    ``scan_in[31:8]``, ``scan_out[31:8]``
==========  ========  ==========  ================  =====================================

``make sim-scan`` shifted through all 32 chains of the routed netlist and
traced the 21,923 scan flops (own checks of the whole run of commit
239f22b). The core chains 10, 12, 14, 16, 18, 21, 23, 25, 27, 29 and 31
hold 794 flops. The flops have only an inverting output, so the data
inverts at each flop along a chain.

The test runs with ``scan_mode`` at 1 throughout, so that every reset
synchronizer passes its pin and the tester drives the resets directly.
``scan_en`` at 1 shifts, and the clock gates then pass the clock. Shift is
timed at 10 ns (100 MHz) on all five clocks, the shift mode of sign-off,
and a load of the longest chain takes 794 cycles. ``scan_en`` changes only
while the tester holds every clock still between shift and capture, because
it is bounded at the shift period and not timed at speed. Capture takes
``scan_en`` at 0.

Open items
----------

- The whole sign-off run of commit 239f22b ended SIGNOFF PASS (run record
  Core skew, logic power and hold cells for release 1.2), and so did that
  of commit e343d23, which writes the Liberty models again on the same
  layout (run record Liberty views read one input at a time, and release
  1.2.1). ``signoff/pending`` lists one item of the project's own: the
  hold cells (3,935 against at most 2,200). ``make liberty-check`` passes
  every port group at SS and FF since the models are written with each
  gate input read on its own, as sign-off's timer reads them; before, the
  SS model asked 13.3 ps more hold at ``cfg_out_ready`` than flat timing.
  The clock slew at TT is 47.9 ps.
- The SRAM cells are empty in the GDS, as the kit has no layout for them.
  The top's DRC sees the block's wires up to the SRAM pins and nothing
  inside the SRAMs.
- The SRAM views are typical only, so SRAM timing, the SRAMs' power and the
  IR drop are estimates.
- The block has 32 scan chains rather than twenty, and its outline is larger
  than the plan's 250 um, because it holds 1.45 times the plan's cells.
- Hold takes 3,935 cells (``make hold-cells`` on the layout of commit
  239f22b), 433 of them on scan inputs.
- A capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a mode
  of its own at sign-off. Its functional paths are timed in func, where
  ``scan_mode`` is 0.
- One mutant of sign-off's mutation run survives, in the skew buffers
  (30 of 30 and 19 of 20 caught in the whole run of commit 239f22b; the
  survivor takes the reset out of a write-address gate's enable).
- With a synchronizer model that takes a change late within the 0.8 ns
  bound, three bench runs of release 1.0 fail after a lane reset, because
  that bench expects the reset status at a fixed core edge (run record Lane
  reset runs with the late synchronizer model). The bench after 1.0 allows
  for it, and all its runs pass with that model at three seeds (same
  record, section Fix applied); the design is unchanged.
- The kit has Verilog models of its R cells only. The netlist simulations
  use renamed copies of them for the L and SL cells.
- The clock report gives insertion and skew at the slow and fast corners,
  and clock slew at TT. The typical mean arrivals above are those of the
  mode constraints.
