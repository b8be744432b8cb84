Integration figures of the final layout
=======================================

The integration notes were refreshed from the final layout at commit
91bda73, in place of layout C. The layout is that of ``build/pnr`` and
``build/final``: the RTL with the occupancy warning on the core side, the
flow with one pin layer on each notch face, scan chains restitched after
the clock tree and hold repair with delay cells. The views in ``views/``
are byte for byte those of ``build/final``. Its DEF begins with SHA-256
b4a2b0ded5ba, which the abstract's first line repeats.

The layout folders belong to the layout flow, so nothing was written there
and no stage was run. Every make call was first run with ``-n`` and given
``-o`` for each layout file that it depends on. The clock and Gray-bus
reports write their logs into the folder of the database that they read,
so they were given ``build/v4`` through a link to ``build/pnr/10_eco.odb``.
``make ir-sources-check`` writes its copy of the feed points into
``build/``, so its command was run by hand into ``build/v4``.

Runs
----

======================================================  ================================================
command                                                 result
======================================================  ================================================
``make pin-table -o build/final/lateen_bmp.def``        2,001 signal pins, notch west M6, notch south M5
``make pin-table-check -o build/final/lateen_bmp.def``  the committed table matches the DEF
``make clock-report PNR_DIR=build/v4 -o ...``           every tree within its limits, as ``build/pnr``'s
``make gray-report GRAY_DIR=build/v4 -o ...``           pass, see the run record Gray-bus report
``flow/ir_sources.py`` on ``build/pnr/5_grid.def``      265 and 257 feed points, the committed sources
``flow/current_map.py`` on the partial run's power      244.6 mA in all, into ``build/v4``
``make current-table FINAL_DIR=build/v4 -o ...``        11 rows of 11 tiles
======================================================  ================================================

The ``-o`` options of the two reports were ``-o build/v4/10_eco.odb -o
build/pnr/10_eco.odb -o build/final/lateen_bmp.spef``. ``make current-map``
reads the power per instance of the last whole run, so its command was run
by hand with ``--power build/signoff/onlyI/power/instances.tsv``, the power
of the partial sign-off run on the final layout, and wrote
``build/v4/lateen_bmp.current.txt``. ``make current-table`` was then given
``FINAL_DIR=build/v4`` and ``-o build/final/lateen_bmp.def``. The clock
report gave the same output as the one that the layout flow wrote into
``build/pnr`` after its final stage:

.. code-block:: text

   clock trees of 10_eco, parasitics from build/final/lateen_bmp.spef
   insertion limit 350 ps, skew limit 80 ps over flip-flop clock pins, slew limit 60 ps at TT

   tree      corner  flops     mean      max     skew  verdict
   rx_clk0   slow     722    152.7    161.0     15.3  pass
   rx_clk0   fast     722     90.0    101.4     18.5  pass
   rx_clk1   slow     722    192.3    202.9     41.0  pass
   rx_clk1   fast     722    118.4    124.2     16.2  pass
   rx_clk2   slow     722    162.5    169.0     13.2  pass
   rx_clk2   fast     722     97.7    107.5     18.5  pass
   rx_clk3   slow     722    181.8    190.3     28.8  pass
   rx_clk3   fast     722    106.5    111.1      8.8  pass
   core_clk  slow   19041    286.6    301.9     31.6  pass
   core_clk  fast   19041    192.5    211.8     33.3  pass

   tree         pins    slew TT  verdict  worst pin
   rx_clk0       722      26.70  pass     u_rx0.slot[1].word[81]$_DFF_P_/CLK
   rx_clk1       722      26.19  pass     u_rx1.slot[0].word[82]$_DFF_P_/CLK
   rx_clk2       722      27.11  pass     u_rx2.slot[5].word[95]$_DFF_P_/CLK
   rx_clk3       722      31.13  pass     u_rx3.slot[1].word[87]$_DFF_P_/CLK
   core_clk    19053      42.99  pass     u_rx2.lane_ready_reg$_DFF_P_/CLK

   clock report: every tree meets its limits

Each lane tree has 13 flops fewer than on layout C (722 against 735),
because the read-pointer synchronizers and the warning's crossing left the
lanes, and ``core_clk`` has 12 fewer (19,041 against 19,053). The SRAMs'
clocks lead the registers that feed them by 72.9 to 148.5 ps at SS (47.3 to
71.6 ps on layout C). The worst clock slew at TT is 43.0 ps, against 60.95
ps on layout C.

The other figures of the notes were read from files of the final layout:

=======================================  ==============================================================
figure                                   source
=======================================  ==============================================================
mean arrivals at SS, TT and FF           ``views/lateen_bmp_func.sdc``, written by ``flow/views_sdc.tcl``
Liberty insertion, checks, clock to out  ``views/lateen_bmp_{slow,typical,fast}.lib``, first entry of
                                         each table (sharp edges, least load), worst of each group
scan chains                              ``build/pnr/8_cts.chains``, ``make sim-scan``
hold cells                               ``build/pnr/hold_cells.txt`` (``make hold-cells``)
trial top                                ``build/own_top-trial.log``, ``build/own_top-trial-flips.log``
IR drop, power                           ``build/signoff/onlyI/ir/{VDD,VSS}.log`` and ``.voltage.csv``,
                                         ``build/signoff/onlyI/power/instances.tsv``
=======================================  ==============================================================

The partial run had not written its ``report.json`` when the notes were
committed, although its log showed power and ir passed. The drop of each
rail is that of the rail's own log, the worst instance is the lowest
(VDD) or highest (VSS) voltage of its ``.voltage.csv``, and the power is the
current map's total at 0.7 V, with the leakage summed from the power per
instance. The breakdown of the power by group was not read.

The Liberty insertion is the rising edge of the clock-tree path tables.
With the falling edge the ``core_clk`` largest would read 321.6 ps at SS,
20 ps above the clock report's largest.

Checks on bad inputs
--------------------

``flow/pin_table.py --check`` was run on a copy of the new table with the
position of ``serdes0_valid`` moved by 8 nm, and exited 1 with
``pins_stale.rst differs from the pins of build/final/lateen_bmp.def: run
make pin-table``.

Not checked
-----------

The clock report has no typical corner, so the typical figures are the
mean arrivals of the mode constraints. The worst setup and hold slacks are
left to the run record Whole sign-off run from a fresh clone, which was
being made at the same time.
