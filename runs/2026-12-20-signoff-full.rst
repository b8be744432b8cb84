Whole sign-off runs on the frozen outline
=========================================

Three layouts of the frozen RTL on the 273.24 um outline went to
``make signoff`` in turn. The first two were stopped once a fault or a
change of the flow made them stale; the third is the one the project
stands on.

First layout: IR drop on the lower arm's top rail
-------------------------------------------------

``signoff run signoff/lateen_bmp.toml -j 4`` reported for 100 minutes before
it was stopped in the DRC check, which had judged 62 of 157 windows with two
at a time:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 1508 s
   PASS  coverage     3 of 3 items passed, 1924 s
   PASS  lvs          7 of 7 items passed, 2007 s
   PASS  bench        18 of 18 items passed, 2422 s
   PASS  grid         7 of 7 items passed, 3080 s
   PASS  power        7 of 7 items passed, 3353 s
   PASS  electrical   13 of 13 items passed, 3984 s
   PASS  slack        42 of 42 items passed, 3991 s
   FAIL  ir           1 of 2 items passed, 4058 s
           fail drop/VSS: 53.823 % (at most 3), 377 mV at input9169 (269.838, 149.04)
   PASS  gatesim      22 of 22 items passed, 5230 s

The feed points stood where the top's M8 straps cross the block's M7 straps
(21.6 um a rail), so VDD, at 1.19%, met the 2% design figure. The worst VSS
point lay on the top row of the lower arm, under the notch. The M5 straps
there ended at 148.8 um, short of that row's VSS rail at 149.04 um, so the
rail had M2-M5 vias only in the west arm and hung on 100 um of M1 and M2.
The grid script closed the notch from the core's edge while pdngen ran; it
now closes it from half a margin outside, and the rail has vias every
5.4 um across the whole arm. The crossings and the port buffer of
``rx_rst2_n``, both failing in the partial run before the freeze, passed.

Second layout: hold after routing
---------------------------------

With the grid mended, detailed routing left four shift paths 0.4 to 3.3 ps
short of hold at FF in the flow's extraction, where global routing had seen
+14.8 ps. Raising the hold margin at global route to 25 ps cleared them only
with 17,047 more hold buffers, so the margin went back to 15 ps and a hold
ECO became a stage of its own (``flow/eco.tcl``): it extracts the routed
wires, rereads the port budgets from the routed tree, repairs hold to 5 ps
and routes the change incrementally. Its first version read the port
budgets before the parasitics and saw +10.9 ps where the final report saw
-2.7 ps.

A sign-off run on that layout was stopped after 30 minutes, all passing so
far, because the placed-design gate in CI refused the flow constraints:
with a false path from ``scan_en`` the 21,983 scan enable pins were
unconstrained endpoints. ``scan_en`` now has a 10 ns bound and no hold
check. Synthesis gives the same netlist, but timing-driven placement moved,
so the layout was built again.

Third layout
------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from the committed
flow:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 102 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  structure    6 of 6 items passed, 155 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 415 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 621 s
   PASS  crossings    6 of 6 items passed, 661 s
   PASS  lvs          7 of 7 items passed, 1275 s
   PASS  placement    4 of 4 items passed, 1615 s
   PASS  rtl          6 of 6 items passed, 1950 s
   PASS  gatesim      22 of 22 items passed, 2158 s
   PASS  mutants      2 of 2 items passed, 2467 s
   FAIL  electrical   9 of 13 items passed, 2714 s
           fail slew/func/SS: 2 pins over; worst u_core_reset.u_bypass/A2 0.5639 ns (at most 0.32), u_rx0.u_rx_reset.u_bypass_invert/Y 0.5335 ns (at most
   PASS  parasitics   3 of 3 items passed, 2718 s
   PASS  slack        42 of 42 items passed, 2732 s
   PASS  corners      11 of 11 items passed, 2734 s
   PASS  power        7 of 7 items passed, 2736 s
   PASS  grid         7 of 7 items passed, 2774 s
   FAIL  drc          3 of 5 items passed, 3067 s
           fail rule/M4.S.2: 78 of 'Min. horizontal spacing between M4 : 40nm' at (41.85, 44.94) in lateen_bmp, (41.82, 44.94) in lateen_bmp, (41.85, 43.
           fail rule/M4.W.5: 46 of 'Min. horizontal width of M4 : 44nm' at (41.82, 222.49) in lateen_bmp, (41.80, 222.49) in lateen_bmp, (41.82, 222.78) 
   PASS  macros       11 of 11 items passed, 3105 s
   PASS  ir           2 of 2 items passed, 3306 s
   PASS  exceptions   3 of 3 items passed, 5516 s
   PASS  constrained  19 of 19 items passed, 5519 s
   FAIL  clocks       32 of 34 items passed, 5519 s
   PASS  sdc          26 of 26 items passed, 5522 s
   PASS  routing      5 of 5 items passed, 6250 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lateen_bmp (not signed off): 25 passed; failed: drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 104 minutes with 12 jobs; the exceptions and constrained
checks, one timer session a mode, took the last 40 of them. It read no
``signoff/pending``, which was written while it ran, so its verdict is FAIL
rather than OPEN. The three failing checks stand in ``signoff/pending``:

- electrical: the bypass inverter of one reset synchronizer drives the
  inverted ``scan_mode`` net, which synthesis shares among all five, across
  the die. The clock-tree stage repairs timing but runs no ``repair_design``
  afterwards. A trial build with one after the hold repair (not committed,
  because it would change the signed-off layout) left no pin over the limit,
  worst 247 ps, with setup +35.4 ps and hold +7.5 ps in the flow.
- drc: 78 M4 spacing and 46 M4 width markers, most within 30 nm of the M4
  pin edges of the skew-buffer SRAMs. The SRAM's LEF pins are 24 nm squares
  on M4 at a 48 nm pitch, narrower than the deck's 44 nm width and closer
  than its 40 nm spacing, and the markers sit where wires meet them. The
  router reports none, and stock blocks have no SRAMs. The markers away
  from the SRAMs are not yet traced, and no fix was tried.
- clocks: 9 of 21,993 clock pins at up to 60.95 ps of slew at TT against
  60 ps; the tree is built to -max_slew 60 with nothing kept back for
  routing.

Sign-off figures: setup +113.5 ps (func, SS), hold +5.3 ps (FF, both modes),
IR drop VDD 1.79% and VSS 1.25% from the 522 feed points, core clock skew
54.0 ps, clock slew 60.95 ps, 101,356 placed cells of 15,804 um2, 173.8 mW in
the workload (125.0 mW of it the SRAMs), 915,517 um of signal wire.
``--record`` wrote these figures to ``runs/signoff.csv``.

Own checks after it (``make own-checks``):

.. code-block:: text

   ir-sources-check: pass
   check-floorplan: pass      utilization over the L 52.8%, 32 chains of at most 794 flops
   clock-report: pass         core_clk 289.6 ps max, 53.5 ps skew (SS); lanes 185.3 ps, 28.9 ps
   gray-report: pass          spread 20.6 ps at most, launch to first stage 156.9 ps at most
   vt-share: pass             SLVT 4.2% of 101,356 cells
   sim-scan: pass             32 chains, 21,983 flops
   sim-reset: pass
   sim-reset-netlist: pass    also with the lanes released 40 core cycles late

==============================  ==================  ==================  ==================
flow figure                     first layout        second layout       third layout
==============================  ==================  ==================  ==================
placed setup WNS                -24.1 ps            -24.1 ps            +3.1 ps
routed setup WNS, SS            +86.9 ps            +94.1 ps            +100.9 ps
routed hold WNS, FF             +6.1 ps             +9.5 ps (ECO)       +6.2 ps (ECO)
hold cells                      13,588              17,359              16,132
global-route overflow           0                   0                   0
router markers (notch only)     1,842               1,842               1,842
==============================  ==================  ==================  ==================

Global routing ends with 11 to 14 gcell edges over the adjusted capacity,
all with free tracks, so no edge is short of tracks. The router's 1,842
markers all lie between a pin on a notch face and the notch, which it
counts as an obstruction.
