Liberty views read one input at a time, and release 1.2.1
=========================================================

Release 1.2 (commit c3495e9) left one open item besides the hold cells:
``make liberty-check`` failed at SS on one port group, with the SS model
asking 13.3 ps more hold at ``cfg_out_ready`` than flat timing of the
routed block (9.6 ps allowed; record "Core skew, logic power and hold
cells for release 1.2", section Views, Liberty check and top trial of
trial S). This record traces it, mends the views and follows them through
a whole sign-off run and a release run. The layout is that of release 1.2
(trial S) throughout: the working build remade it from commit c7ef8df with
the routed DEF, netlist, SPEF and GDS of release 1.2 byte for byte
(b11a7eaba1a9, 52f38eba130e, 024c28d88e34, 9806cf5cd308).

Cause
-----

The worst hold path from ``cfg_out_ready`` ends at ``u_config.out_last``
through ``u_config._1039_``, an AO32x1_ASAP7_75t_R, from A2 to Y. The
instance was read at SS in two scratch sessions with the same libraries,
the routed SPEF and ``constraints/lateen_bmp.views.sdc``, one in the layout
tool's timer on ``10_eco.odb`` (which writes the models) and one in OpenSTA
(``sta``) on the routed netlist (which the Liberty check and sign-off
use), with ``report_dcalc -min`` on the arc. Both read the same four
conditional arcs with the same table values; the least of them for A2
falling to Y falling is 39.66 ps at an input slew of 30.0 ps and 0.49 fF,
which with the 5% early derate is the flat check's 37.7 ps. The layout
tool's report adds to each arc a reduction of its own for inputs that
switch together, 15.25 ps on that one, which leaves 24.4 ps, or 23.2 ps
derated, the figure of the release 1.2 record. The excerpts of both
reports are kept with the tools' notes (Tools, section Logs).

A2 and A3 of the gate are on one net, and B2 comes from ``cfg_out_ready``
too. The layout tool's timer reads inputs of a gate that carry one signal
as switching together, which shortens the early delay by up to 15.3 ps on
this gate. OpenSTA reads each input on its own. The model therefore carried
14.5 ps less delay on the path than flat timing, of which the check found
13.3 ps at the port. It is not a conditional arc read differently, as the
release 1.2 record supposed: both timers take the same arcs.

Change
------

The layout tool has a setting that reads such inputs one at a time.
``flow/views.tcl`` now sources a timer file for the views' sessions
(``VIEW_TIMER_TCL``, kept with the tools' files, Tools, section Hand-off
views), which sets it before the model is written; a session read so gives
the same four delays as OpenSTA on this gate. The block's own closure is unchanged: placement, the
tree, repair and the ECO still read joint inputs, which is the pessimistic
side for hold inside the block. The views are now written as sign-off and
the Liberty check read the flat block.

Result on the layout of release 1.2
-----------------------------------

``make liberty-check`` in the working build (one OpenSTA session a corner,
about three minutes in all): every port group passes at SS and FF. At SS:

.. code-block:: text

   group                        clock     figure  ports   liberty      flat      gap  at               verdict
   dec_blk_data* dec_blk_valid* core_clk  hold      516     183.7     184.6     -0.9  dec_blk_data[313] pass
   cfg_in_data* cfg_in_valid cf core_clk  setup      35      -2.7      -1.2     -2.1  cfg_in_data[29]  pass
   cfg_in_data* cfg_in_valid cf core_clk  hold       35     181.3     182.1     -1.9  cfg_in_data[17]  pass
   scan_in[8] scan_in[9] scan_i core_clk  hold        9     157.8     158.7    -11.0  scan_in[29]      pass, 15 not timed flat
   SS: pass
   FF: pass

``cfg_out_ready``'s hold gap at SS went from +13.31 ps to -1.76 ps (9.61 ps
allowed). The largest gap left is -11.0 ps at SS on ``scan_in[29]``
(22.3 ps allowed there, from its driving cell) and -7.1 ps at FF on the
same port (11.6 ps allowed). The Liberty files change in 1,593 (SS),
3,633 (TT) and 4,463 (FF) of about 132,000 lines each; the LEF and the
constraints views are unchanged. The views were committed again with
``make views-commit`` (commit e343d23), and ``cfg_out_ready``'s row left
``signoff/pending``.

On the same working build: ``make top-trial top-trial-flips`` passes every
arrangement (single, column, paired, square; 0 router markers, every pin
with access), and ``make pin-table-check`` finds ``doc/pins.rst`` equal to
the routed DEF.

Whole sign-off run of commit e343d23
------------------------------------

Commit e343d23 (the views written again, ``cfg_out_ready``'s row out of
``signoff/pending``) was cloned into an empty checkout with ``build`` a link
to an empty folder, and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=14`` was run there on an otherwise idle machine. It built the
netlist, the layout, its GDS and views, ran the electrical gate, then
``signoff run signoff/lateen_bmp.toml -j 14 --record``, the current map and
the own checks, and exited 0 after 47 minutes. The routed DEF, netlist,
SPEF and GDS had the SHA-256 of release 1.2 (b11a7eaba1a9, 52f38eba130e,
024c28d88e34, 9806cf5cd308), every view of the build equalled ``views/``,
and the ``runs/signoff.csv`` that it wrote is byte for byte the committed
one, so it stands unchanged.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        42 of 42 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1056 s
   PASS  clocks       34 of 34 items passed, 2067 s
   PASS  routing      5 of 5 items passed, 2407 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are those of release 1.2: setup +38.5 ps (func, SS) and
+141.6 ps (shift, SS), hold +10.7 ps at FF in both modes, clock slew
47.91 ps at TT, port skew 38.0 ps, logic power 41.140 mW of 166.149 mW,
IR drop 1.70% (11.9 mV), cell area 14,727.2 um2, 87,662 placed cells. The
own checks passed in the same run: ir-sources-check, check-floorplan,
clock-report, gray-report, vt-share, sim-scan, sim-reset,
sim-reset-netlist.

Two probes of the hold cells
----------------------------

Two layouts were made from the placement of main in a copy of the working
build (``make final``, the default 4 layout and 8 routing threads, beside
the release run), to see whether the cause of the views' miss, or the
delay of each hold cell, sets the count of hold cells. Neither is
committed.

==========================================  ==========  ============  ============  =====================
layout                                      hold cells  CTS stage     routed ECO    setup at SS, routed
==========================================  ==========  ============  ============  =====================
trial S (main)                              3,935       14 + 1,453    2,394         +108.8 ps
gate inputs read one at a time in every     3,926       15 + 1,449    2,413         not read
stage (the views' setting)
HB4xp67 alone as the hold cell              3,868 HB4   14 + 1,450    2,418         +54.4 ps
==========================================  ==========  ============  ============  =====================

The columns are ``make hold-cells`` on the routed DEF, the hold buffers
that the clock-tree stage's two repairs and the routed ECO's repair
report, and the flow's own setup slack at SS once routed, before the ECO.
Trial S's hold cells are 3,578 HB3xp67 and 270 HB4xp67, all RVT, besides
87 earlier cells.

- Timing joint inputs one at a time changes the count by 9: few hold paths
  run through a gate whose inputs share a net.
- With HB4xp67 alone, each cell giving about a third more delay than
  HB3xp67, the count stays where it was (3,868 cells against 3,848 of HB3
  and HB4), and the routed setup at SS loses 54 ps. The count follows the
  number of endpoints that need any delay (2,606 behind hold cells in
  ``make hold-trace`` on main), at one to two cells each, not the delay of
  the cell. What sets that number is the clock side: the packer's 514
  decoder inputs, and the short paths between gated branches of the symbol
  slip, the skew buffers and the block buffer (record "Core skew, logic
  power and hold cells for release 1.2", section Hold cells by cause).

Release run
-----------

Commit 9d21157 (this record up to the whole run, with ``runs/signoff.csv``
unchanged) was cloned into an empty checkout with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14``
was run there. It exited 0 after 56 minutes (the two probes above ran
beside it for part of the time). The routed netlist, SPEF, DEF and GDS had
the SHA-256 of release 1.2 (52f38eba130e, 024c28d88e34, b11a7eaba1a9,
9806cf5cd308), and every view of the build equalled ``views/``.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  slack        42 of 42 items passed, 1167 s
   PASS  clocks       34 of 34 items passed, 2357 s
   PASS  routing      5 of 5 items passed, 2794 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed in the same run (ir-sources-check, check-floorplan,
clock-report, gray-report, vt-share, sim-scan, sim-reset,
sim-reset-netlist). ``make liberty-check`` in the release run's build, after the run, passes
at SS and FF. It is recorded as release 1.2.1 in the release notes.
