Lateen-BMP integration notes
============================

The transport processor places four ``lateen_bmp`` blocks, one for each
client port. Each block is flat, an L in a 273.24 um square box, and the
port's RS(544,514) decoder sits in the notch of 109.08 x 123.12 um cut from
its north-east corner. The port's ODUflex framer lies to the east of the
block's lower arm, and its DPLL beside the block, which it clocks through
``core_clk``. The ports, registers and reset behaviour are given in the
Lateen-BMP interface, and the function in the Lateen-BMP specification.

Every layout figure in these notes is of the layout of commit 05fe3b8
(routed DEF 55756c547025), at the default elastic depth of 12, with the
elastic buffers read from their centre and clock gates on the decoder
input, head, codeword output and framer data registers.
A figure comes either from a make target on the working build of that
commit or from the whole sign-off run of that commit, and each table and
figure names its source. The pin table and the current map are generated
by ``make pin-table`` and ``make current-table`` and are refreshed by
running them again.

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
block. Read as switching together, two inputs on one net take some
picoseconds off a gate's early delay, and the model then asks more hold
than flat timing. The mode constraints stand alone and source nothing.
Each holds the mean clock arrivals of the layout at the three corners,
with the early and late arrival at the register nearest each mean, and a
top selects the corner by setting ``view_corner`` to SS, TT or FF before
reading the file (SS if unset). ``make liberty-check`` compares the SS and FF models with the
block's flat timing, port group by port group. ``make top-trial`` places
the block by its abstract in a trial top, alone and in the transport
processor's column of four, with a stand-in for the decoder in the notch.

Pins
----

The pins lie on five of the six edges of the L, grouped as the floorplan of
the specification places them, and the north edge has none. Every port but
``cfg_in_ready`` is registered next to its pin (see Resets). ``make
pin-table-check`` fails as soon as the table no longer matches the routed
DEF.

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
table is that of ``make abstract`` (in ``make views``) on the working build
of commit 05fe3b8:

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
``make top-trial`` on the working build of commit fac8507 (the layout of
commit 05fe3b8) routes the block alone and in the transport processor's
column of four, and ``make top-trial-flips`` on the same build routes the
mirrored arrangements:

===========  ==========================  =====  =======  =======
arrangement  placements                  nets   markers  verdict
===========  ==========================  =====  =======  =======
single       R0                          2001   0        PASS
column       R0, R0, R0, R0              8004   0        PASS
paired       R0, MX, R0, MX              8004   0        PASS
square       R0, MY, MX, R180            8004   0        PASS
===========  ==========================  =====  =======  =======

In every arrangement the overlap check passes, every pin has access and no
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
``core_clk`` tree clocks everything else, the twelve SRAMs included. The
table below is over the flip-flop clock pins, from ``make clock-report`` on
the working build of commit 05fe3b8 with its routed parasitics. Insertion
and skew are given at SS and FF, and the clock slew at TT, which the report
takes over every clock pin, the SRAMs' included.

==========  =====  ========  ========  =======  ========  ========  =======  =======
tree        flops  SS mean   SS max    SS skew  FF mean   FF max    FF skew  TT slew
==========  =====  ========  ========  =======  ========  ========  =======  =======
rx_clk0      1330  190.9 ps  208.2 ps  61.9 ps  111.6 ps  125.4 ps  35.6 ps  32.8 ps
rx_clk1      1330  205.5 ps  222.4 ps  62.6 ps  126.2 ps  138.5 ps  34.1 ps  34.1 ps
rx_clk2      1330  184.2 ps  201.3 ps  61.6 ps  107.5 ps  121.2 ps  35.8 ps  37.5 ps
rx_clk3      1330  210.5 ps  229.8 ps  61.4 ps  123.1 ps  135.4 ps  33.3 ps  38.9 ps
core_clk    19326  278.6 ps  312.3 ps  68.9 ps  181.6 ps  206.3 ps  48.2 ps  50.4 ps
==========  =====  ========  ========  =======  ========  ========  =======  =======

The specification's limits are 350 ps of insertion and 80 ps of skew at SS
and FF, and 60 ps of clock slew at TT, and every tree meets them over its
flip-flops. The SRAMs are clocked ahead of the registers that feed them,
to meet the macros' 50 ps of input hold with few hold cells. The flow aims
at a lead of 100 ps at SS. ``make clock-report`` gives the lead of each
macro, from 77.3 to 111.5 ps at SS and from 38.0 to 62.0 ps at FF.

Over every sink, the SRAM clock pins included, the core tree misses the
specification's 80 ps of skew. ``make clock-sinks`` on the same build finds
153.7 ps at SS, with insertion from 158.6 to 312.3 ps, and 91.9 ps at FF,
over 19,338 sinks. ``signoff/pending`` lists this miss as clock-sinks. The
lane trees have no other sinks and give the same figures.

The mean arrivals at all three corners below are those that the mode
constraints carry, written by ``make views`` on the working build of
commit 05fe3b8 (header of ``lateen_bmp_func.sdc`` in ``views/``). They are
measured as sign-off and the port budgets count them, over every register
of the clock, with the early and late arrival at the register nearest the
mean:

==========  ========  ========  ========  ====================
tree        SS        TT        FF        nearest register, SS
==========  ========  ========  ========  ====================
rx_clk0     190.9 ps  138.8 ps  111.6 ps  173.6 to 208.1 ps
rx_clk1     205.5 ps  153.8 ps  126.2 ps  187.3 to 223.7 ps
rx_clk2     184.2 ps  134.0 ps  107.5 ps  167.3 to 201.0 ps
rx_clk3     210.5 ps  152.8 ps  123.1 ps  192.3 to 228.6 ps
core_clk    278.6 ps  215.4 ps  181.6 ps  256.5 to 300.6 ps
==========  ========  ========  ========  ====================

Core clock
   The top must balance its own ``core_clk`` tree of the port to the
   block's. The registers of the decoder, the framer, the DPLL's phase input
   and the top's configuration logic that exchange data with the block must be
   clocked at the block's mean arrival, counted from the block's
   ``core_clk`` pin: 278.6 ps later than that pin at SS, 215.4 ps at TT and
   181.6 ps at FF. Each port's clock comes from its own DPLL, so the four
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
models in ``views/`` of commit 05fe3b8 by ``make liberty-table``. Their
largest lies up to 23 ps below the clock report's largest for the lanes,
and within 1 ps of it for ``core_clk``.

==========  =================  =================  =================
clock pin   SS, least to most  TT, least to most  FF, least to most
==========  =================  =================  =================
rx_clk0     121.2 to 194.4 ps  94.4 to 147.6 ps   79.8 to 122.0 ps
rx_clk1     149.3 to 222.7 ps  116.7 to 168.8 ps  99.1 to 139.7 ps
rx_clk2     118.8 to 190.9 ps  91.3 to 144.0 ps   76.4 to 118.6 ps
rx_clk3     134.3 to 207.3 ps  105.5 to 157.2 ps  89.6 to 129.7 ps
core_clk    149.6 to 312.8 ps  124.7 to 238.3 ps  109.1 to 207.0 ps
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
layout's mean arrivals written out (table under Clocks).

``cfg_in_ready`` is the one output with a path from a reset pin, through
its gate (see Resets). In the functional mode ``core_rst_n`` reaches it
through the synchronizer's clear, within the 800 ps bound, so that 300 ps
remain inside the block after the 500 ps output budget. The layout tool's
timing of the routed block, which leaves ``scan_mode`` free, times the path
through the bypass at 180.7 ps at SS. Sign-off's functional mode reports
no path from ``core_rst_n`` to ``cfg_in_ready`` and times the gate from the
synchronizer's last stage as a clocked output. In the shift mode the bypass
would take the pin straight to the gate, a path that the 800 ps bound and
the 4 ns output budget can never both meet, so the shift constraints hold
``core_rst_n`` at 1, as the tester does while it shifts.

The whole sign-off run of commit fac8507 finds the layout's worst setup
slack at +22.4 ps (func, SS, into the phase word's register
``u_phase.dpll_phase[5]``) and its worst hold slack at +7.3 ps (FF, func
and shift), on the scan input of lane 2's slot register
``u_rx2.slot[1].word[40]``. Flat timing of a top reads hold inside a block
some picoseconds worse than the block alone, and the routed hold ECO's
margin of 10 ps leaves that room.

Hold cells
~~~~~~~~~~

The routed layout has 1,917 hold cells of 168.3 um2 in all, under the
specification's 2,200. ``make hold-cells`` on the working build of commit
05fe3b8 sorts them by the endpoints they delay:

=======================  =====  ========
class                    cells  area um2
=======================  =====  ========
functional, u_packer       823      72.8
functional, u_slip         497      43.2
scan inputs                267      23.4
functional, u_rx3           91       8.0
functional, u_rx0           44       3.8
functional, u_rx1           38       3.4
SRAM inputs                 37       3.2
functional, u_deskew        30       2.5
functional, u_rx2           29       2.6
functional, u_bbuf          21       1.8
functional, u_skew3         20       1.7
functional, top              8       0.7
functional, u_config         7       0.6
mixed                        4       0.3
functional, u_phase          1       0.1
all hold cells            1917     168.3
=======================  =====  ========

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
clock-to-output delays of each group in the models in ``views/`` of commit
05fe3b8, as ``make liberty-table`` reads them, are:

===================================  ===================  ===================  ===================
inputs                               SS, setup and hold   TT, setup and hold   FF, setup and hold
===================================  ===================  ===================  ===================
``serdesK_data``, ``serdesK_valid``  36.8 ps, 110.8 ps    6.7 ps, 89.6 ps      -2.4 ps, 79.2 ps
``dec_blk_*``                        81.2 ps, 209.8 ps    35.6 ps, 168.3 ps    10.6 ps, 147.4 ps
``frm_pull``                         -79.8 ps, 174.3 ps   -78.6 ps, 141.4 ps   -75.3 ps, 128.1 ps
``cfg_in_*``, ``cfg_out_ready``      0.1 ps, 205.6 ps     -22.6 ps, 167.0 ps   -34.1 ps, 147.9 ps
===================================  ===================  ===================  ===================

===================================  ==================  ==================  ==================
outputs                              clock to output SS  clock to output TT  clock to output FF
===================================  ==================  ==================  ==================
``dec_cw_*``                         390.3 to 621.8 ps   293.9 to 443.9 ps   239.5 to 342.6 ps
``frm_data``, ``frm_valid``          393.4 to 617.3 ps   290.3 to 436.8 ps   233.6 to 337.3 ps
``dpll_phase``                       467.5 to 568.7 ps   340.0 to 414.2 ps   268.4 to 326.9 ps
``cfg_in_ready``, ``cfg_out_*``      394.7 to 487.4 ps   296.4 to 357.3 ps   240.5 to 287.7 ps
===================================  ==================  ==================  ==================

The ``cfg_in_ready`` row includes the output's gate. The same models also
carry a combinational arc from ``core_rst_n`` to ``cfg_in_ready``.

The hold checks are large because an input reaches its register sooner
than the clock reaches it through the tree. A lane word must therefore
reach the block's pins at least 172.2 ps before the ``rx_clkK`` edge that
samples it reaches the ``rx_clkK`` pin, and stay there until 119.5 ps after
it (SS; 39.3 ps and 87.8 ps at FF). Lane 1 sets these figures at both
corners (setup at ``serdes1_data[39]``, hold at ``serdes1_data[67]``).
Lanes 0, 2 and 3 need 76.1, 86.4 and 32.8 ps of setup at SS. A SerDes that
launches its words on the edge that it forwards needs that much hold at the
block's pins, or the top delays the words against the clock.

Gray buses
----------

The Gray pointer buses of the elastic buffers cross from each lane clock
to ``core_clk`` inside the block and need nothing from the top. The read
pointer stays in the core (design review S5), so there are four buses, the
write pointer of each lane. ``make gray-report``, one of the own checks of
the whole sign-off run of commit fac8507, with the routed parasitics, finds
every bus within both limits at both corners:

==============================  ==========  ==========  ======
worst over the four buses       SS          FF          limit
==============================  ==========  ==========  ======
spread at the first stage       17.2 ps     6.4 ps      150 ps
launch to first stage           127.9 ps    59.4 ps     800 ps
==============================  ==========  ==========  ======

Lane 1's bus sets the spread and the delay, at both corners.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS each on a pitch of
10.8 um, running north to south over each arm of the L (table Supply straps
under Pins). The top's M8 straps are expected east to west on a pitch of
21.6 um for each rail, VDD on y = 5.4 + 21.6 k um and VSS on y = 16.2 +
21.6 k um in the block's coordinates, with vias at every crossing of a
block strap of the same net. These are the figures of the Lateen-BMP
interface, section Power. ``make ir-sources`` places sign-off's feed points
at exactly those crossings. On the grid of commit 05fe3b8 they are 265 on
VDD and 257 on VSS, and ``make ir-sources-check`` on the working build
finds the committed sources equal to them.

The block's grid is designed for 2% of static drop from those points, so
that the top's mesh keeps the rest of the 3% limit. The whole sign-off run
of commit fac8507 measured the layout at TT in the workload run:

====  ====================  ==========================================
rail  static IR drop        worst instance, at (um)
====  ====================  ==========================================
VDD   1.10% (7.68 mV)       ``rx_clk3`` clock buffer ``clkbuf_leaf_1_u_rx3__1436_``, (78.0, 3.5)
VSS   1.54% (10.8 mV)       ``rx_clk3`` clock buffer ``clkbuf_leaf_2_rx_clk3``, (78.0, 3.2)
====  ====================  ==========================================

The power per instance of that run, with every clock at 941 ps and a
fixed power for each SRAM, is 165.5 mW, of which 125.0 mW is the SRAMs'
and 1.6 mW leakage. The SRAMs' figure rests on their typical views and a
fixed power for each macro, so it and the drop are estimates.

The top's mesh must carry the current of each region. ``make current-map``
spreads sign-off's power per instance over tiles of 27 um at 0.7 V, and
``make current-table`` writes the table below from it. The notch's tiles
carry none.

.. include:: current.rst

Decoder and framer
------------------

The block takes decoded blocks without back-pressure and holds them in its
128-word block buffer, so the decoder's return pattern must leave room
above the priming level. The decoder returns the blocks in order, 0, 1 or 2
a cycle, and may run late by up to 80 blocks (two codeword pairs) against a
steady return at the codeword stream's rate of 40 blocks in 27.2 cycles:
over any span of *c* cycles it returns at most 40 *c* / 27.2 + 80 blocks. A
decoder of fixed latency that returns each pair's 40 blocks two a cycle once
the pair is complete uses about 16 of the 80. The framer pulls at the
client rate, 205,600 pulls in 278,528 cycles, at most one pull behind an
even spread.

Once the buffer is primed, its fill is at most the priming level (SETPOINT
/ 512 words, rounded down) plus the 80 blocks that a late decoder catches
up at once (20,560 bits, 40.2 words) and 4 words for the priming step, the
packer's partial word and the pull pattern. A set point of up to 65,536 -
20,560 - 2,048 = 42,928 bits therefore keeps the fill within 128 words,
which is the working range of SETPOINT in the Lateen-BMP interface
(section Registers). The same 80 blocks must fit below the priming level,
or a decoder that falls late after priming leaves underflows, so the set
point should not be below about 22,600 bits. The default of 32,768 bits
leaves room both ways.

Client-recovery DPLL
--------------------

The DPLL steers ``core_clk`` so that ``dpll_phase`` stays near 0 (Lateen-BMP
specification, section Units and pipeline, phase_detector). The elastic
buffers then sit at their centre, 3 lane words a lane at the default depth,
so a core that runs ahead of the lanes lowers the word by 376 bits for each
word a lane before any lane runs dry, and one that runs behind raises it by
as much before the occupancy warning is near. A core that runs more than 3
words a lane ahead takes words out of the skew buffers, which the word also
shows, and once a read round is skipped the buffers can take the round's 16
lane words back only as elastic gain, which the 4 words a lane of room above
the centre hold. At 50 ppm a lane word passes in 20,000 cycles, so a loop
that answers the word within a few thousand cycles never uses that room.
Before alignment and until the block buffer is primed the word is the elastic
term alone, which is signed, so the loop can lock the core to the lanes from
power-up.

The DPLL model in the testbench (runs ``loop_reset``) acts on a 1,024-cycle
moving average of the word with 0.3 ppm a bit proportional and 2 x 10^-6 ppm
a bit a cycle integral gain, limited to 400 ppm either side of the lanes,
and steers the core from power-up. With it, a lane reset in mid-traffic is
followed by a new alignment and by running with no skipped read round, no
elastic overflow and no underflow, at lane offsets from -250 to +150 ppm, at
the default depth and at depths 6, 8 and 16 (``make sim-loop``). At depths
below 12 the room above the centre cannot hold a skipped round, so there the
loop must keep a core that runs ahead within the reserve, which the model
does in those runs.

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
              elastic buffer, but the core starts from the write pointer it sees two to
              six core cycles after the release and reads once the lane's centre is
              filled, so the words from before are dropped. A
              lane reset drops the alignment of all sixteen PCS lanes, and the block aligns
              again within two marker periods.
============  ==============================================================================

``cfg_in_ready`` is the one output that is not taken straight from a
register: it is its register ANDed with the core's internal reset, which
``core_rst_n`` asserts without a clock edge. It falls within the cycle in
which ``core_rst_n`` falls and is 0 at every ``core_clk`` edge from the
first after the assertion until the core leaves reset, so a request word
offered in that cycle is not taken. At that first edge the other outputs
still show the values that they took at the edge before the assertion.
From the second edge until the core leaves reset ``cfg_out_valid``,
``cfg_out_last``, ``cfg_out_data``, ``dec_cw_*``, ``frm_valid``,
``frm_data`` and ``dpll_phase`` are 0. A core reset ends a request or reply
in progress without its remaining words, so the next request starts with
its header.

Scan test
---------

Every flop except the reset synchronizers' is a scan flop, on one of 32
chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain
mixes clocks. The chain ports alternate along the south edge (table South
edge under Pins). The chains are stitched after placement and stitched
again after the clock tree, in the order of the tree's leaves: the leaves
of a clock are taken in a serpentine over bands of the block, and the flops
of each leaf in a nearest-neighbour walk. Each lane clock has 1,328 scan
flops, its 1,330 flip-flops less the two of its reset synchronizer, and
``core_clk`` has 19,324 of its 19,326. The chains of the working build of
commit 05fe3b8, from the clock-tree stage's chain record ``8_cts.chains``:

==========  ========  ==========  ================  =====================================
chains      clock     scan flops  flops a chain     ports
==========  ========  ==========  ================  =====================================
0 and 1     rx_clk0   1,328       664               ``scan_in[1:0]``, ``scan_out[1:0]``
2 and 3     rx_clk1   1,328       664               ``scan_in[3:2]``, ``scan_out[3:2]``
4 and 5     rx_clk2   1,328       664               ``scan_in[5:4]``, ``scan_out[5:4]``
6 and 7     rx_clk3   1,328       664               ``scan_in[7:6]``, ``scan_out[7:6]``
8 to 31     core_clk  19,324      805, 806 on 4     ``scan_in[31:8]``, ``scan_out[31:8]``
==========  ========  ==========  ================  =====================================

``make sim-scan`` shifted through all 32 chains of the routed netlist and
traced the 24,636 scan flops (own checks of the whole run of commit
fac8507). The core chains 13, 19, 25 and 31 hold 806 flops. The flops have
only an inverting output, so the data inverts at each flop along a chain.

The test runs with ``scan_mode`` at 1 throughout, so that every reset
synchronizer passes its pin and the tester drives the resets directly.
``scan_en`` at 1 shifts, and the clock gates then pass the clock. The
tester holds ``core_rst_n`` at 1 while it shifts, as the shift mode of
sign-off assumes, because the bypass would otherwise pass a change of the
pin straight to ``cfg_in_ready``. Shift is
timed at 10 ns (100 MHz) on all five clocks, the shift mode of sign-off,
and a load of the longest chain takes 806 cycles. ``scan_en`` changes only
while the tester holds every clock still between shift and capture, because
it is bounded at the shift period and not timed at speed. Capture takes
``scan_en`` at 0.

Open items
----------

- Over every sink, the SRAM clock pins included, the core tree misses the
  specification's 80 ps of skew at SS and FF (section Clocks).
  ``signoff/pending`` lists it as clock-sinks. The hold cells are within
  the specification's limit (section Timing, Hold cells).
- ``make liberty-check`` on the working build of commit 05fe3b8 passes
  every port group at SS and FF.
- The SRAM cells are empty in the GDS, as the kit has no layout for them.
  The top's DRC sees the block's wires up to the SRAM pins and nothing
  inside the SRAMs.
- The SRAM views are typical only, so SRAM timing, the SRAMs' power and the
  IR drop are estimates.
- The block has 32 scan chains rather than twenty, and its outline is larger
  than the plan's 250 um, because it holds 1.45 times the plan's cells.
- A capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a mode
  of its own at sign-off. Its functional paths are timed in func, where
  ``scan_mode`` is 0.
- Three mutants of sign-off's mutation run survive (29 of 30 and 18 of 20
  caught in the whole run of commit fac8507): number 17 holds a bit of lane
  2's elastic resync pointer at 1, number 91 holds the reset term of a skew
  buffer's write-load logic at 0, and number 105 loads a marker lock's lane
  number outside the cycle of a completed word. The block's ports do not
  show 17 or 105 in the bench runs; the unit testbenches of ``lane_rx`` and
  ``lane_align`` catch both when applied by hand.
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
