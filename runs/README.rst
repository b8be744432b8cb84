Runs
====

One row per run that decided something. Slack is the worst at the slow
corner for setup and at the fast corner for hold, in the flow's own timing
unless marked. Area is that of the placed standard cells and taps, from
``make check-floorplan``, or sign-off's cell area where marked (S).

==========  =====  =============  =============  =========  ===========  ========  ==========  ==========  ==============================
date        depth  stage reached  setup WNS      setup TNS  hold WNS     overflow  router DRC  area (um2)  record
==========  =====  =============  =============  =========  ===========  ========  ==========  ==========  ==============================
2026-12-20  8      placement      -69.0 ps       not kept   not judged   n/a       n/a         not kept    2026-12-20-placement-trial.rst
2026-12-20  8      placement      -40.8 ps       -41 ps     not judged   n/a       n/a         not kept    2026-12-20-placement-trial.rst
2026-12-20  8      routed         +25.0 ps (S)   0          +8.1 ps (S)  0         1,842 (N)   not kept    2026-12-20-first-route.rst
2026-12-20  6      placement      -42.1 ps       -45.2 ps   -12.0 ps     n/a       n/a         not kept    2026-12-20-synthesis.rst
2026-12-20  6      routed         +26.3 ps       0          +9.9 ps      0         1,842 (N)   not kept    this table
2026-12-20  6      placement      -24.1 ps       -18.4 ps   +15.0 ps     n/a       n/a         14,241      2026-12-20-freeze.rst
2026-12-20  6      routed         +86.9 ps       0          +6.1 ps      0         1,842 (N)   not kept    2026-12-20-freeze.rst
2026-12-20  6      routed, ECO    +94.1 ps       0          +9.5 ps      0         1,842 (N)   not kept    2026-12-20-signoff-full.rst
2026-12-21  6      placement      +3.1 ps        0          n/a          n/a       n/a         14,231      2026-12-20-signoff-full.rst
2026-12-21  6      routed, ECO    +113.5 ps (S)  0          +5.3 ps (S)  0         1,842 (N)   15,804 (S)  2026-12-20-signoff-full.rst
2026-12-21  6      routed, ECO    +41.1 ps       0          +6.4 ps      0         0           not kept    2026-12-21-closure.rst (D)
2026-12-21  6      routed, ECO    +70.7 ps       0          +5.0 ps      0         0           not kept    2026-12-21-closure.rst (E)
2026-12-21  6      routed, ECO    +106.7 ps      0          +5.3 ps      0         0           not kept    2026-12-21-closure.rst (F)
2026-12-21  6      routed, ECO    +54.9 ps       0          +4.9 ps      0         0           not kept    2026-12-21-closure.rst (G)
2026-12-21  6      routed, ECO    +106.3 ps      0          +5.0 ps      0         0           not kept    2026-12-21-closure.rst (H)
2026-12-21  6      routed, ECO    +74.8 ps       0          +5.3 ps      0         0           not kept    2026-12-21-closure.rst (I)
2026-12-21  6      routed, ECO    +80.7 ps (S)   0          +4.3 ps (S)  0         0 (1 S)     14,765 (S)  2026-12-21-signoff-fresh.rst
2026-12-21  6      routed         not kept       not kept   not kept     not kept  5,527 (F)   not kept    2026-12-21-closure.rst (notch)
2026-12-21  6      routed, ECO    +95.6 ps       0          +5.0 ps      190 (A)   0           not kept    2026-12-21-closure.rst (J)
2026-12-21  6      routed, ECO    +105.2 ps (S)  0          +4.0 ps (S)  190 (A)   0 (0 S)     14,727 (S)  2026-12-21-signoff-final.rst
2026-12-21  6      routed, ECO    +105.2 ps (S)  0          +4.0 ps (S)  190 (A)   0 (0 S)     14,727 (S)  2026-12-21-release.rst
2026-12-21  6      routed, ECO    +95.6 ps       0          +10.1 ps     190 (A)   0           not kept    2026-12-21-signoff-hold-margin.rst
2026-12-21  6      routed, ECO    +105.2 ps (S)  0          +7.9 ps (S)  190 (A)   0 (0 S)     14,793 (S)  2026-12-21-signoff-hold-margin.rst
2026-12-21  6      routed, ECO    +105.2 ps (S)  0          +7.9 ps (S)  190 (A)   0 (0 S)     14,793 (S)  2026-12-21-release-1.1.rst
2026-12-21  6      routed, ECO    +73.1 ps       0          n/a          n/a       0           not kept    2026-12-21-hold-clock-power.rst (D)
2026-12-21  6      routed, ECO    +48.0 ps       0          +10.1 ps     n/a       0           not kept    2026-12-21-hold-clock-power.rst (I)
2026-12-22  6      routed, ECO    +38.4 ps (S)   0          +8.0 ps (S)  n/a       0           not kept    2026-12-22-skew-power.rst (O)
2026-12-22  6      routed, ECO    +38.5 ps (S)   0          +7.5 ps (S)  n/a       0           not kept    2026-12-22-skew-power.rst (R)
2026-12-22  6      routed, ECO    +38.5 ps (S)   0          +10.7 (S)    n/a       0 (0 S)     14,727 (S)  2026-12-22-skew-power.rst (S)
2026-12-22  6      routed, ECO    +38.5 ps (S)   0          +10.7 (S)    n/a       0 (0 S)     14,727 (S)  2026-12-22-liberty-views.rst
2026-12-22  6      routed, ECO    +38.5 ps (S)   0          +10.7 (S)    n/a       0 (0 S)     14,623 (S)  2026-12-22-hold-release.rst (T)
2026-12-23  6      routed, ECO    -13.3 ps       -13.3 ps   +12.0 ps     n/a       0           not kept    2026-12-23-buffer-reset.rst
2026-12-23  6      routed, ECO    +33.6 ps       0          +12.2 ps     n/a       0           not kept    2026-12-23-buffer-reset.rst
2026-12-23  6      routed, ECO    -3,381 ps (S)  -3,381 ps  +10.3 (S)    n/a       0 (0 S)     14,560 (S)  2026-12-23-buffer-reset.rst
2026-12-23  6      routed, ECO    +41.6 ps (S)   0          +10.3 (S)    n/a       0 (0 S)     14,560 (S)  2026-12-23-buffer-reset.rst (sdc)
2026-12-23  6      routed, ECO    +41.6 ps (S)   0          +10.3 (S)    n/a       0 (0 S)     14,560 (S)  2026-12-23-buffer-reset.rst (whole run)
2026-12-23  12     routed, ECO    +19.4 ps       0          +8.4 ps      180 (A)   0           not kept    2026-12-23-elastic-centre.rst
2026-12-23  12     routed, ECO    +22.4 ps (S)   0          +7.3 (S)     180 (A)   0 (0 S)     15,968 (S)  2026-12-23-elastic-centre.rst (whole run)
==========  =====  =============  =============  =========  ===========  ========  ==========  ==========  ==============================

Placement rows are read with ideal clocks and placement parasitics, so
their hold figures come before any hold repair. (S) sign-off's figure; (1 S) one marker of sign-off's router check, (0 S) none. (A) gcell edges over the global router's adjusted capacity (0.25 off M2 to M5, 0.15 off M6 and M7), all
with free tracks. (F) markers between the notch pins and an obstruction that closed the
face beside them; the ECO stage then stopped on one open net. (N) every marker lies between a pin on a notch face
and the notch, which the router counts as an obstruction; none is between
two wires.
