Release run of 1.1
==================

Commit f169064, which holds ``runs/signoff.csv`` of the whole run of
commit b8cf49f (record "Whole sign-off run with the 10 ps hold ECO
margin"), was cloned into an empty checkout with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12``
was run there. It ran beside a CI run and two partial sign-off runs of the
bench, which slowed it. The rule built the netlist, the layout, its GDS and
views, ran the electrical gate and the clock report, then ``signoff run
signoff/lateen_bmp.toml -j 12 --release``, the current map and the own
checks. The routed DEF, netlist, SPEF and GDS had the same SHA-256 as those
of the whole run and of the working build of the same layout (release
notes, section Release 1.1). With ``--release`` an open item fails, and the
figures are compared with the committed record, and all 19 met it, each at
the value recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 19 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    6 of 6 items passed, 134 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 433 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  crossings    6 of 6 items passed, 544 s
   PASS  rtl          6 of 6 items passed, 1440 s
   PASS  electrical   13 of 13 items passed, 2048 s
   PASS  parasitics   3 of 3 items passed, 2055 s
   PASS  corners      11 of 11 items passed, 2064 s
   PASS  slack        42 of 42 items passed, 2065 s
   PASS  lvs          7 of 7 items passed, 2091 s
   PASS  placement    4 of 4 items passed, 2098 s
   PASS  grid         7 of 7 items passed, 2206 s
   PASS  gatesim      22 of 22 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 2648 s
   PASS  drc          3 of 3 items passed, 3026 s
   PASS  power        7 of 7 items passed, 3094 s
   PASS  macros       11 of 11 items passed, 3096 s
   PASS  ir           2 of 2 items passed, 3592 s
   PASS  exceptions   3 of 3 items passed, 5012 s
   PASS  clocks       34 of 34 items passed, 5016 s
   PASS  constrained  19 of 19 items passed, 5016 s
   PASS  sdc          26 of 26 items passed, 5020 s
   PASS  routing      5 of 5 items passed, 5976 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lateen_bmp: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   record cell_area_um2 14793, recorded as 14792 (within 296)
   record hold_slack_ns 0.007943, recorded as 0.007943 (within 0.0188)
   record power_mw 171.01, recorded as 171.01 (within 3.42)
   record setup_slack_ns 0.10517, recorded as 0.10517 (within 0.0188)
   record wire_length_um 8.8337e+05, recorded as 8.8337e+05 (within 1.77e+04)

The own checks that ``make signoff`` ran after sign-off all passed, and
the command exited 0 after 123 minutes:

.. code-block:: text

   ir-sources-check: pass
   check-floorplan: pass
   clock-report: pass
   gray-report: pass
   vt-share: pass
   sim-scan: pass
   sim-reset: pass
   sim-reset-netlist: pass

The release run used the bench of commit f169064. The skew runs' depth
turns of commit 40650db came later and are not part of it.
