Release run of 1.0
==================

Commit 6d3e8d1, which holds ``runs/signoff.csv`` of the whole run of the
final layout, was cloned into an empty checkout with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12``
was run there. The rule built the netlist, the layout, its GDS and views,
ran the electrical gate and the clock report, then ``signoff run
signoff/lateen_bmp.toml -j 12 --release``, the current map and the own
checks. The routed DEF, netlist, SPEF and GDS had the same SHA-256 as those
of the working checkout and of the whole run (release notes, section
Views). With ``--release`` an open item fails, and the figures are compared
with the committed record, which every one of the 19 met exactly.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 9 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  design       14 of 14 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  bench        18 of 18 items passed, 357 s
   PASS  crossings    6 of 6 items passed, 400 s
   PASS  rtl          6 of 6 items passed, 470 s
   PASS  placement    4 of 4 items passed, 798 s
   PASS  lvs          7 of 7 items passed, 842 s
   PASS  grid         7 of 7 items passed, 1273 s
   PASS  gatesim      22 of 22 items passed, 1822 s
   PASS  power        7 of 7 items passed, 2212 s
   PASS  macros       11 of 11 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 2623 s
   PASS  electrical   13 of 13 items passed, 2675 s
   PASS  parasitics   3 of 3 items passed, 2679 s
   PASS  slack        42 of 42 items passed, 2687 s
   PASS  corners      11 of 11 items passed, 2687 s
   PASS  ir           2 of 2 items passed, 2921 s
   PASS  exceptions   3 of 3 items passed, 5467 s
   PASS  constrained  19 of 19 items passed, 5468 s
   PASS  clocks       34 of 34 items passed, 5468 s
   PASS  sdc          26 of 26 items passed, 5472 s
   PASS  routing      5 of 5 items passed, 6130 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` was empty. The own checks that follow sign-off in
``make signoff`` all passed:

.. code-block:: text

   ir-sources-check: pass
   check-floorplan: pass
   clock-report: pass
   gray-report: pass
   vt-share: pass
   sim-scan: pass
   sim-reset: pass
   sim-reset-netlist: pass

The whole command took 120 minutes and exited 0. The current map of the
release run adds up to 244.2 mA, as the whole run's does.
