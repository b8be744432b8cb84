Hold cells with room after routing
==================================

Release 1.2.1 (trial S) takes 3,935 hold cells against the goal of at most
2,200. The record "Liberty views read one input at a time, and release
1.2.1", section Two probes of the hold cells, showed that neither a longer
hold cell nor the timer's reading of joint inputs moves the count. This
record reads where the cells' delay goes on the routed layout, changes the
routed ECO accordingly (trial T), and follows trial T through a whole
sign-off run.

Where the delay goes
--------------------

The routed database of trial S (``10_eco.odb``) was read in a scratch
session of the layout tool with the three corners and the final SPEF, and
the worst early slack at each hold cell's output was taken over all
corners. Of its 3,846 HB3xp67 and HB4xp67 cells named ``hold<N>``:

- the median cell keeps 44.8 ps of slack, where the ECO's margin is 12 ps
  and an HB3xp67 gives some 30 ps at FF; 1,467 cells keep 47 ps or more;
- by thousands of names, the cells up to ``hold13999`` keep medians of
  39.5 to 43.2 ps (the clock-tree and global-route stages' cells end at
  ``hold13200``), and those from ``hold14000`` on, all of the routed ECO's
  own repair, 48.9 and 53.1 ps;
- the ECO's repair found 564 endpoints under the margin and put in 2,394
  cells, about four for each, where one cell would have lifted most of
  them: its repair reads the parasitics from before its cells and wires.

One path, read in full at FF: ``u_config.word[27]`` to
``u_config.request_tag[11]`` through one NOR2 and ``hold15451`` keeps
51.1 ps of slack, of which the cell gives 31.9 ps, so without it the path
would keep 19.2 ps, over the margin.

So most of the count is delay that the repair gives beyond what the
routed block needs, and the rest is one cell at endpoints that need less
than a cell's delay.

Change (trial T)
----------------

The routed ECO, after its repair and detailed route, extracts the routed
block again and reads it at the three corners. Each hold cell whose worst
early path keeps the 12 ps margin and 3 ps more (``eco_hold_release_guard``)
without the cell's own delay at every corner is taken out, the roomiest
first, one at a time on the timing that the earlier removals left. An
endpoint that then stands under the margin gets one HB3xp67 at its pin, and
the changed nets are routed again. A first form, which took out every cell
with room at once and then ran the repair again, took out 1,118 and the
repair put 1,249 back for 24 endpoints; a second, one at a time but with
the repair after it, took out 1,209 and the repair put 1,305 back for 22
endpoints that stood at most 3 ps under the margin. Hence the endpoint
cells in place of the repair. Both were trial layouts in a copy of the
working build and are not kept.

==========================================  ====================  ====================
figure                                      trial S (1.2.1)       trial T
==========================================  ====================  ====================
hold cells taken out, put back              -                     1,209, 22
``make hold-cells``                         3,935 (348.6 um2)     2,748 (244.4 um2)
router markers, ECO's report                0                     0, 0 after the release
clock slew at TT, ``make clock-report``     48.46 ps              48.46 ps
core_clk skew SS, FF                        65.0 ps, 39.5 ps      65.0 ps, 39.5 ps
==========================================  ====================  ====================

The clock tree is untouched by the change, so the clock report is the same
line for line.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-cells`` on the routed DEF of each layout:

=========================  ==================  ==================
class                      trial S             trial T
=========================  ==================  ==================
functional, u_slip         1,330 (116.3 um2)   750 (65.6 um2)
functional, u_packer       793 (73.3 um2)      767 (70.7 um2)
scan inputs                433 (37.9 um2)      361 (31.6 um2)
functional, u_bbuf         330 (28.8 um2)      223 (19.4 um2)
functional, u_skew0 to 3   511 (44.7 um2)      204 (17.8 um2)
SRAM inputs                156 (13.6 um2)      154 (13.5 um2)
functional, u_rx0 to 3     331 (29.2 um2)      255 (22.7 um2)
functional, u_config       46 (4.1 um2)        30 (2.7 um2)
other                      5 (0.5 um2)         4 (0.4 um2)
all hold cells             3,935 (348.6 um2)   2,748 (244.4 um2)
=========================  ==================  ==================

The packer's 514 decoder inputs keep their cells: each needs about 30 ps
at the mean arrival (record "Core skew, logic power and hold cells for
release 1.2", section Hold cells by cause), which one HB3xp67 just gives.

Whole sign-off run of trial T
-----------------------------

Commit c85d66a, which builds trial T and holds its views, was cloned into
an empty checkout with ``build`` a link to an empty folder, and ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` was run there on an
otherwise idle machine. It built the netlist, the layout, its GDS and
views, ran the electrical gate, then ``signoff run signoff/lateen_bmp.toml
-j 14 --record``, the current map and the own checks, and exited 0 after
51 minutes. The routed DEF had the SHA-256 of trial T in the working build
(632b3c0b2888); the routed netlist is 212ff58723ed, the SPEF d5a93b3374f9
and the GDS 53f5d3558773, and every view of the build equalled
``views/``. Its ``runs/signoff.csv`` is committed, and ``make power-table``
and ``make current-table`` were run in its build.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  power        7 of 7 items passed, 952 s
   PASS  electrical   13 of 13 items passed, 1015 s
   PASS  slack        42 of 42 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  clocks       34 of 34 items passed, 2264 s
   PASS  routing      5 of 5 items passed, 2534 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed in the same run: ir-sources-check, check-floorplan,
clock-report, gray-report, vt-share, sim-scan, sim-reset,
sim-reset-netlist.

=====================================  ========================  ========================
sign-off figure                        trial S (release 1.2.1)   trial T
=====================================  ========================  ========================
setup at SS, func and shift            +38.5 ps, +141.6 ps       +38.5 ps, +141.6 ps
hold at FF, func and shift             +10.7 ps, +10.7 ps        +10.7 ps, +10.7 ps
hold at SS                             +34.9 ps                  +20.7 ps
clock slew at TT                       47.91 ps                  47.91 ps
core_clk skew, port skew               69.5 ps, 38.0 ps          69.5 ps, 38.0 ps
logic power, total (TT, workload)      41.140 mW, 166.149 mW     41.027 mW, 166.036 mW
hold cells' power                      0.54 mW                   0.43 mW
clock, sequential, combinational       7.61, 19.45, 14.07 mW     7.61, 19.45, 13.96 mW
leakage (SRAMs included)               1.589 mW                  1.589 mW
IR drop                                1.70% (11.91 mV)          1.70% (11.89 mV)
cell area                              14,727.2 um2              14,623.0 um2
placed cells                           87,662                    86,475
wire length                            891,341 um                890,710 um
router markers (sign-off routing)      0                         0
=====================================  ========================  ========================

The power by class and unit of trial T is in the Lateen-BMP manual,
section Power by class and unit (``make power-table`` on this run): the
hold cells draw 0.43 mW where they drew 0.54 mW, and every other class is
unchanged. Hold cells stay the one open item of ``signoff/pending``, now at
2,748 against the goal of 2,200, with this as its fourth attempt.

Release run
-----------

Commit a6262e9 (the whole run's ``runs/signoff.csv`` committed) was cloned
into an empty checkout with ``build`` a link to an empty folder, and ``make
signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14`` was run there. It exited 0
after 52 minutes. The routed netlist, SPEF, DEF and GDS had the SHA-256 of
the whole run's build (212ff58723ed, d5a93b3374f9, 632b3c0b2888,
53f5d3558773), and every view of the build equalled ``views/``.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  clocks       34 of 34 items passed, 2300 s
   PASS  routing      5 of 5 items passed, 2637 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed in the same run (ir-sources-check, check-floorplan,
clock-report, gray-report, vt-share, sim-scan, sim-reset,
sim-reset-netlist). It is recorded as release 1.3 in the release notes.

CI
--

``.ci/run`` on a clean clone of commit 2e65ad8 with an empty ``HOME`` and a
bare environment, at the committed pins, on an otherwise idle machine,
passed 10 of 10 in 316 s: synth 19 s, place 28 s, pnr-gate 3 s,
equiv-placed 17 s, check-floorplan 3 s, early 189 s, sim-random-sync 84 s,
bench 150 s, coverage 165 s, mutants 312 s.
