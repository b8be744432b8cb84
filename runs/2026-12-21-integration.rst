Integration figures of the final layout
=======================================

The integration notes were refreshed from the final layout at commit
9a416c8, in place of the final layout of commit 91bda73. The only change to
the flow between them is that every track of a notch face's pin layer that
holds no pin is blocked inside the die near the face. The layout changed
with it from pin placement on, so its clock trees, hold cells, timing and
views are new. The layout is that of ``build/pnr`` and ``build/final``:
the RTL with the occupancy warning on the core side, the flow with one pin
layer on each notch face and the free tracks of that layer blocked, scan
chains restitched after the clock tree and hold repair with delay cells.
The views in ``views/`` are byte for byte those of ``build/final``. Its DEF
begins with SHA-256 305a9c8a7876, which the abstract's first line repeats.

The layout folders belong to the layout flow, so nothing was written there
and no stage was run. Every make call was first run with ``-n`` and given
``-o`` for each layout file that it depends on. The clock and Gray-bus
reports write their logs into the folder of the database that they read,
so they were given ``build/v5`` through a link to ``build/pnr/10_eco.odb``.
``make hold-cells`` writes its table into the layout folder, so it was
given ``PNR_DIR=build/v5``. ``make ir-sources-check`` writes its copy of the
feed points into ``build/`` and ``make abstract`` writes into the final
folder, so their commands were run by hand into ``build/v5``.

Runs
----

======================================================  ================================================
command                                                 result
======================================================  ================================================
``make pin-table -o build/final/lateen_bmp.def``        2,001 signal pins, notch west M6, notch south M5
``make pin-table-check -o build/final/lateen_bmp.def``  the committed table matches the DEF
``make clock-report PNR_DIR=build/v5 -o ...``           every tree within its limits, as ``build/pnr``'s
``make gray-report GRAY_DIR=build/v5 -o ...``           pass, see the run record Gray-bus report
``make hold-cells PNR_DIR=build/v5 -o ...``             3,271 hold cells, 417 of them on scan inputs
``make sim-scan``                                       SCAN PASS, 32 chains and 21,919 flops traced
``flow/ir_sources.py`` on ``build/pnr/5_grid.def``      265 and 257 feed points, the committed sources
``flow/abstract.py`` on ``build/final/lateen_bmp.def``  byte for byte the abstract of ``build/final``
``make current-table``                                  11 rows of 11 tiles, 244.2 mA in all
======================================================  ================================================

The ``-o`` options of the two reports were ``-o build/v5/10_eco.odb -o
build/pnr/10_eco.odb -o build/final/lateen_bmp.spef``, and that of ``make
hold-cells`` was ``-o build/final/lateen_bmp.def``. The hold-cell counts
and the abstract are the same as those that the layout flow wrote. The
current map is the one that ``make signoff`` wrote at the end of the whole
run of commit cc6386e (run record Whole sign-off run of the final layout),
from that run's power per instance. It was copied into ``build/final`` and
``make current-table`` was run on it. The clock report gave the same output
as the one that the layout flow wrote into ``build/pnr`` after its final
stage:

.. code-block:: text

   clock trees of 10_eco, parasitics from build/final/lateen_bmp.spef
   insertion limit 350 ps, skew limit 80 ps over flip-flop clock pins, slew limit 60 ps at TT

   tree      corner  flops     mean      max     skew  verdict
   rx_clk0   slow     722    156.0    166.5     20.4  pass
   rx_clk0   fast     722     91.1    100.0     14.5  pass
   rx_clk1   slow     722    192.3    203.7     42.9  pass
   rx_clk1   fast     722    118.5    125.2     17.9  pass
   rx_clk2   slow     722    166.6    182.1     23.7  pass
   rx_clk2   fast     722     99.8    107.0     13.5  pass
   rx_clk3   slow     722    186.5    194.6     23.5  pass
   rx_clk3   fast     722    108.9    114.3      9.8  pass
   core_clk  slow   19041    283.1    308.8     43.2  pass
   core_clk  fast   19041    188.0    215.3     43.2  pass

   tree         pins    slew TT  verdict  worst pin
   rx_clk0       722      28.18  pass     u_rx0.input_data[56]$_DFF_P_/CLK
   rx_clk1       722      26.49  pass     u_rx1.slot[2].word[2]$_DFF_P_/CLK
   rx_clk2       722      28.08  pass     u_rx2.slot[2].word[48]$_DFF_P_/CLK
   rx_clk3       722      26.86  pass     u_rx3.slot[2].word[55]$_DFF_P_/CLK
   core_clk    19053      57.57  pass     u_rx2.word_data_reg[63]$_DFF_P_/CLK

   clock report: every tree meets its limits

Each lane tree has 13 flops fewer than on layout C (722 against 735),
because the read-pointer synchronizers and the warning's crossing left the
lanes, and ``core_clk`` has 12 fewer (19,041 against 19,053). The SRAMs'
clocks lead the registers that feed them by 82.6 to 121.8 ps at SS, against
72.9 to 148.5 ps on the layout of commit 91bda73 and 47.3 to 71.6 ps on
layout C. The worst clock slew at TT is 57.6 ps, within the limit of 60 ps,
against 43.0 ps on the layout of commit 91bda73 and 60.95 ps on layout C.

The other figures of the notes were read from files of the final layout:

=======================================  ==============================================================
figure                                   source
=======================================  ==============================================================
mean arrivals at SS, TT and FF           ``views/lateen_bmp_func.sdc``, written by ``flow/views_sdc.tcl``
Liberty insertion, checks, clock to out  ``views/lateen_bmp_{slow,typical,fast}.lib``, first entry of
                                         each table (sharp edges, least load), worst of each group
scan chains                              ``build/pnr/8_cts.chains``, ``make sim-scan``
hold cells                               ``build/v5/hold_cells.txt`` (``make hold-cells``)
pins by face                             ``build/v5/abstract.log`` (``flow/abstract.py``)
trial top                                ``build/toptrial/{single,column,paired,square}.log``
=======================================  ==============================================================

The Liberty figures were read by a short script that is not committed. Run
on the views committed for the layout of commit 91bda73, it gives every
Liberty figure of the previous notes. The Liberty insertion is the rising
edge of the clock-tree path tables. With the falling edge the ``core_clk``
largest would read 327.9 ps at SS, 19 ps above the clock report's largest.

``make top-trial`` and ``make top-trial-flips`` were not run for this
refresh, since another run of them into ``build/toptrial`` was in progress.
That run had ended when the notes were refreshed, and its four logs read
this layout's abstract and end on a pass, with no marker and every net
routed:

.. code-block:: text

   top trial single: PASS, 1 blocks, 2001 nets, 0 markers
   top trial column: PASS, 4 blocks, 8004 nets, 0 markers
   top trial paired: PASS, 4 blocks, 8004 nets, 0 markers
   top trial square: PASS, 4 blocks, 8004 nets, 0 markers

The decoder stand-in in that folder is byte for byte the one that
``flow/standin_decoder.py`` writes from the abstract of ``build/final``.

The power and IR figures of the notes are those of the whole run's
``report.json``: the items of ``ir`` (drop, worst instance and its place
for each rail) and the figures ``power_mw``, ``macro_power_mw`` and
``leakage_power_mw``.

Checks on bad inputs
--------------------

``flow/pin_table.py --check`` was run on a copy of the new table with the
position of ``serdes0_valid`` moved by 8 nm, and exited 1 with
``pins_stale.rst differs from the pins of build/final/lateen_bmp.def: run
make pin-table``.

Not checked
-----------

The clock report has no typical corner, so the typical figures are the
mean arrivals of the mode constraints. ``make liberty-check`` on this
layout (``-o`` for the routed database, DEF and SPEF) found all 2,001 ports
with their arcs in the three models, and passed at SS and at FF within its
tolerance of 3.0 ps and half the driving cell's delays at the pins. As on
the layout before, scan ports that shift mode alone times are not timed
flat and are listed so in its output.
