Integration figures of layout C
===============================

The integration notes take their figures from the current routed layout,
layout C, the third layout of the record Whole sign-off runs on the frozen
outline (runs/2026-12-20-signoff-full.rst). The layout flow was being run
again in the main build folders, so layout C's routed database, grid DEF
and final folder were copied into ``build/v3/`` and every command below was
given ``PNR_DIR=build/v3/pnr FINAL_DIR=build/v3/final``. The copied DEF has
the SHA-256 that sign-off recorded for layout C (920a78f3...).

The clock and Gray-bus rules depend on the layout stages. ``make -n`` showed
that on the copy they would have rebuilt every stage from synthesis on, so
they were run with ``-o build/v3/pnr/10_eco.odb -o
build/v3/final/lateen_bmp.spef``, which then left only the report itself.
The generators of the notes name no prerequisite and start no stage.

Runs
----

==========================================  ===================================================
command                                     result
==========================================  ===================================================
``make clock-report CLOCK_STAGE=10_eco``    every tree within 350 ps and 80 ps at SS and FF
``make gray-report``                        pass, see runs/2026-12-21-gray.rst
``make current-map``                        248.4 mA, the same file as the final folder's
``flow/ir_sources.py`` on ``5_grid.def``    265 and 257 feed points, the committed sources
``make pin-table``                          2,001 signal pins on five edges, 120 lines
``make current-table``                      11 rows of 11 tiles
``make pin-table-check``                    the committed table matches the DEF
==========================================  ===================================================

The two reports took 35 s and 34 s with 4 threads, and the rest a few
seconds each. ``make current-map`` read sign-off's power per instance of
the same whole run. The clock report's trees:

.. code-block:: text

   clock trees of 10_eco, parasitics from build/v3/final/lateen_bmp.spef
   insertion limit 350 ps, skew limit 80 ps over flip-flop clock pins

   tree      corner  flops     mean      max     skew  verdict
   rx_clk0   slow     735    158.6    165.9     13.0  pass
   rx_clk0   fast     735     93.1    105.1     17.7  pass
   rx_clk1   slow     735    172.6    180.1     28.9  pass
   rx_clk1   fast     735    107.9    112.4     11.1  pass
   rx_clk2   slow     735    165.8    173.1     15.7  pass
   rx_clk2   fast     735     99.3    107.0     17.7  pass
   rx_clk3   slow     735    178.8    185.3     18.6  pass
   rx_clk3   fast     735    105.4    109.8      9.8  pass
   core_clk  slow   19053    258.1    289.6     53.5  pass
   core_clk  fast   19053    172.0    193.2     38.0  pass

   clock report: every tree meets its limits at both corners

Its figures equal those of the own checks after the whole sign-off run
(``core_clk`` 289.6 ps and 53.5 ps, lanes 185.3 ps and 28.9 ps at SS). The
SRAMs' clocks are ahead of the registers that feed them by 47.3 to 71.6 ps
at SS. The typical mean arrivals in the notes are sign-off's figures of the whole
run, and the Liberty figures were read from layout C's slow and fast
models in its final folder, at the first entry of each table (sharp edges,
least load), worst over each port group.

Checks on bad inputs
--------------------

Each was run once on an input made wrong on purpose:

============================================================  ==========================================================
input                                                         result
============================================================  ==========================================================
DEF with ``cfg_in_data[0]`` moved 5 um into the block         exit 1, ``pin cfg_in_data[0] touches 0 edges``
pin table with one position of ``frm_data`` changed           exit 1, ``pins_stale.rst differs from the pins of ...``
``make pin-table-check`` with a final folder that has no DEF  exit 2, ``missing build/v3/missing/lateen_bmp.def``
current map with one tile raised by 9 mA                      exit 1, ``tiles add up to 257.3 mA, the header says 248.4``
============================================================  ==========================================================

The same DEF cut to its header, tracks and pins gives the committed table
but for its first line, which names the DEF.

Not used
--------

``flow/check_floorplan.py`` run on the routed DEF fails its utilization and
scan items (94.9%, and 5,340 of 21,983 flops traced), because it counts the
hold cells and cannot follow a chain through them. It is a check of the
placed design, so the notes take the chain figures from the sign-off
record and ``make sim-scan`` instead. Per-chain lengths of the core chains
were not read, and the typical corner has no clock report.
