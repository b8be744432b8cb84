Hand-off views on layout C
==========================

The block is handed to the top as a Liberty model at each of SS, TT and FF,
the abstract LEF, and the constraints of the ``func`` and ``shift`` modes.
These views were built on a copy of the routed layout C (``10_eco.odb``
27f33efa31ce, ``lateen_bmp.spef`` 4dba2ed97b5d) in ``build/v2``, while the
layout flow was rerun in ``build/final``, with

.. code-block:: text

   make view-files liberty-check PNR_DIR=build/v2/pnr FINAL_DIR=build/v2/final \
     -o build/v2/final/lateen_bmp.def -o build/v2/pnr/10_eco.odb \
     -o build/v2/final/lateen_bmp.spef -o build/v2/final/lateen_bmp.v

The ``-o`` options keep make from remaking the copied layout, whose earlier
stages are not in ``build/v2``. The view rules follow the layout by the hash
of its files, so they never remake a layout that is there.

Liberty
-------

Each corner's model is written in a timer session of its own, because with
several corners loaded the fast view takes the slow clock-to-output. The
model's constraints (``constraints/lateen_bmp.views.sdc``) hold the clocks,
the derates and the crossings only. The driving cell, the port budgets and
the clock uncertainty are the top's. ``scan_en`` and ``scan_mode`` are left
free and the resets keep their hold checks, so that every port of the three
models has its arcs:

.. code-block:: text

   build/v2/final/lateen_bmp_slow.lib: 2001 ports, 0 without their arcs
   build/v2/final/lateen_bmp_typical.lib: 2001 ports, 0 without their arcs
   build/v2/final/lateen_bmp_fast.lib: 2001 ports, 0 without their arcs

The setup and hold arcs of a reset pin stand for its recovery and removal
checks. The clock-to-output arcs carry no delay derates, which the top puts
on them as on any cell, while the setup and hold arcs carry the block's.

Mode constraints
----------------

``views/lateen_bmp_func.sdc`` and ``lateen_bmp_shift.sdc`` source no file.
``flow/views_sdc.tcl`` runs the mode's SDC in an interpreter that records
each constraint, unrolls the loops, keeps the comments, and writes every
budget as its figure plus a clock arrival. The arrivals are measured in the
Liberty sessions with the ports' driving cells, as sign-off measures them,
and stand in the file as a table by corner. The reader selects a corner
with ``view_corner`` before reading the file.

Sign-off's constraints give each budget the register nearest the clock's
mean arrival as its reference pin, and the timer takes that register's late
arrival for a ``-max`` budget and its early one for a ``-min`` budget. The
first version of the generator counted every budget from the mean itself.
Its port slacks at SS then differed from those of sign-off's constraints by
the derates on the reference arrival:

=======================  ======================  =====================
ports                    mean for both (first)   early and late (now)
=======================  ======================  =====================
core inputs, setup/hold  +20.6 / +20.7 ps        -0.08 / +0.08 ps
core outputs             -20.6 / -20.7 ps        +0.08 / -0.08 ps
lane inputs              +12.1 to +15.8 ps       -0.06 to +0.12 ps
=======================  ======================  =====================

Port slack under the stand-alone constraints less that under sign-off's, each
in an OpenSTA session on the routed netlist and SPEF at SS. All 3,997 port
slacks now agree within 0.12 ps; the rest is the timer in which the arrivals
were measured.

The generator now writes the early and late arrival at the reference
register, and the mean beside them in a comment:

========  =====================  =====================  =====================
clock     SS                     TT                     FF
========  =====================  =====================  =====================
rx_clk0   158.6 (144.5, 172.7)   115.5 (105.5, 125.4)   93.1 (85.2, 100.8)
rx_clk1   172.6 (157.6, 188.3)   130.2 (119.3, 141.1)   107.9 (99.1, 116.7)
rx_clk2   165.8 (153.8, 177.9)   121.9 (111.7, 132.1)   99.3 (91.3, 107.3)
rx_clk3   178.8 (163.4, 194.1)   130.1 (119.4, 140.9)   105.4 (96.9, 113.9)
core_clk  258.1 (237.4, 278.7)   201.6 (186.5, 216.7)   172.0 (159.6, 184.4)
========  =====================  =====================  =====================

Mean clock arrival at the registers in ps, with the early and late arrival
at the reference register, equal in both modes.

Liberty against flat timing
---------------------------

``make liberty-check`` times the routed netlist with its SPEF in OpenSTA
under the stand-alone ``func`` constraints, one corner a session (four and a
half minutes for both side by side), and writes each port's worst setup and
hold slack and its slews. From the slack and the same budget it derives the
setup, hold or clock-to-output figure at the port, and compares it with the
Liberty's table looked up at the flat slews and the 5 fF load. Two corrections make the two
comparable:

- The model starts at the pins, while the flat timing adds the driving
  cell's delay into the port net. That share, the driving cell's delay into
  the pin's capacitance less its delay into none, is added to the model.
- The top derates the model's delay arcs as it derates any cell, so the
  clock-to-output arcs are taken times 1.05 (late) and 0.95 (early).

The scan ports are judged in shift mode. The test controls are held by case
analysis in both modes and are not compared.

The tolerance is 3 ps plus half of the driving cell's delay shares at the
two pins of the figure. The groups whose pins are light (``dec_blk_*``,
``frm_pull``, ``core_clk`` at 2.5 fF and every output) agree within 2 ps at
both corners, which is the error of looking up the model's tables between
their breakpoints; the third picosecond is margin. The rest grows with the
pin's capacitance: ``rx_clk2`` and ``rx_clk3`` reach 13 and 16 fF, and
some SerDes and scan inputs up to 19 fF, where the gap reaches 11 ps. There
the timer drives the port wire's resistance with an effective load, while
the correction takes the whole pin capacitance, so it overstates the driving
cell's share. Half of that share bounds every gap seen. At SS a SerDes bit is
allowed 6 to 24 ps, a decoder input 6 to 7 ps and an output 5.3 ps; at FF
about half of that.

=============================  =======  ==========  ==========
group                          figure   gap at SS   gap at FF
=============================  =======  ==========  ==========
``serdes0_*``                  setup    -3.6        -2.4
                               hold     -3.1        -1.4
``serdes1_*``                  setup    +6.3        +4.5
                               hold     -11.3       -6.5
``serdes2_*``                  setup    -4.8        -3.6
                               hold     +1.2        +2.3
``serdes3_*``                  setup    -6.2        -4.4
                               hold     +2.0        +2.9
``dec_blk_*``                  setup    -2.0        -0.8
                               hold     -1.1        -0.5
``dec_cw_*``                   late     +0.4        +0.4
                               early    +1.5        +0.6
``frm_pull``                   setup    -1.9        -0.9
                               hold     -0.9        -0.3
``frm_*`` out                  late     +0.6        +0.3
                               early    +1.4        +0.6
``dpll_phase``                 late     +0.4        +0.2
                               early    +1.4        +0.6
``cfg_*`` in                   setup    +3.9        -0.9
                               hold     +2.4        -1.3
``cfg_*`` out                  late     +0.4        +0.4
                               early    +1.4        +0.6
``scan_in`` (shift)            setup    +5.1        +3.1
                               hold     -9.2        -5.5
``scan_out`` (shift)           late     +3.4        +3.7
                               early    +5.8        +4.3
=============================  =======  ==========  ==========

Largest gap between the Liberty and the flat figure in ps, over each group's
ports. Every port lies within its tolerance at both corners.

On bad inputs
-------------

The slow model with 25 ps added to the rising setup table of
``dec_blk_data[100]`` failed (its setup is the larger of the rising and the
falling one, so its gap went from -1.9 to +9.7 ps, against 6.3 allowed), and
so did one with the hold arc of ``frm_pull`` removed:

.. code-block:: text

   dec_blk_data* dec_blk_valid* core_clk  setup     516       3.9       5.8     +9.7  dec_blk_data[100] FAIL, 1 outside
   SS: FAIL in 1 figures

   MISSING  frm_pull: no hold_rising arc from core_clk
   /tmp/v2work/bad/lateen_bmp_slow_noarc.lib: 2001 ports, 1 without their arcs
   frm_pull                     core_clk  hold        1         -         -        -  -                FAIL, 1 without the arc

The model written before this change, with ``scan_en`` and ``scan_mode`` held
at 0 and the resets' hold checks false, failed the arc check on seven ports:

.. code-block:: text

   MISSING  core_rst_n: no hold_rising arc from core_clk
   MISSING  rx_rst0_n: no hold_rising arc from rx_clk0
   ...
   MISSING  scan_mode: no hold_rising arc from a clock
   /tmp/v2work/old/lateen_bmp_slow.lib: 2001 ports, 7 without their arcs

Every run exited 1.

Committed views
---------------

The views are committed from the final layout only, by ``make
views-commit``. Sign-off's ``rebuilt`` check compares them with the ones in
``$final``. With copies of these views and layout C's own abstract in
``views/`` it passed. With the edited model, and a budget of the decoder
inputs changed from 375 to 365 ps, it failed:

.. code-block:: text

   signoff run signoff/lateen_bmp.toml --only rebuilt -D final=build/v2/final --out build/v2/signoff-rebuilt
   PASS  rebuilt      6 of 6 items passed, 11 s
   FAIL  rebuilt      4 of 6 items passed, 11 s
     fail views/lateen_bmp_slow.lib: 1 entries differ from build/v2/final/lateen_bmp_slow.lib:
          lateen_bmp/bus/dec_blk_data[100]/timing/rise_constraint/values (-30.21 against -55.21)
     fail views/lateen_bmp_func.sdc: differs from build/v2/final/lateen_bmp_func.sdc

Until the final views are committed the check finds no file and is listed in
``signoff/pending``.

Open
----

- The abstract is written by ``flow/abstract.py`` from the routed DEF. On
  layout C it stops, because 203 decoder outputs and 258 decoder inputs lie
  off the notch layers that the script expects for the new layout, so no
  abstract of layout C was checked here.
- In shift mode the clock gates pass no rising edge in OpenSTA, so 19 of the
  32 scan inputs and 19 of the 32 scan outputs have no flat path and are
  not compared.
- The TT model is checked for its arcs only.
- ``liberty-check`` is not yet among the own checks of ``make signoff``.
