Continuous integration on a clean checkout
==========================================

``.ci/run`` was run on a fresh clone of main with an empty HOME, as CI runs
it. It calls ``make`` for each step and prints the closing count.

===================  ======  ======================================================
step                 time    result
===================  ======  ======================================================
bench                155 s   design 14 of 14, bench 18 of 18, 377.94 bits a cycle
mutants              395 s   28 of 30 and 18 of 20 caught
synth                34 s    75,541 cells
place                51 s    floorplan to stitched global placement
pnr-gate             4 s     no unmatched SDC object; placement, grid, clocks and
                             timed endpoints pass
equiv-placed         25 s    placed scan netlist equivalent to the RTL
early                483 s   placement, exceptions, constrained and sdc pass
check-floorplan      6 s     34 of 34 items
===================  ======  ======================================================

The whole run took 19 minutes. In that run the mutants step failed only
because the pending list still held a row for mutants after the bench had
come to pass them; the row was removed.

Clean clone of the frozen design
--------------------------------

``.ci/run`` on a clean clone of commit aec2c95, with an empty ``HOME``,
while other runs shared the machine:

===================  ======  ======================================================
step                 time    result
===================  ======  ======================================================
bench                216 s   design 14 of 14, bench 18 of 18
mutants              414 s   28 of 30 and 19 of 20 caught
coverage             220 s   lines and branches 100%
synth                35 s    75,789 cells
place                49 s    floorplan to stitched global placement
pnr-gate             6 s     no unmatched SDC object and no unconstrained endpoint
equiv-placed         26 s    placed scan netlist equivalent to the RTL
early                491 s   early checks pass
check-floorplan      6 s     34 of 34 items
===================  ======  ======================================================

9 passed, 0 failed, 24 minutes in all. An earlier clone of commit a3e26e9
failed pnr-gate: the false path on ``scan_en`` left 22,067 endpoints
unconstrained, which led to the 10 ns bound in the flow constraints.

``.ci/run`` on a clean clone of commit b8dd298 (the whole sign-off run's
record on main), with an empty ``HOME``, passed 9 of 9 in 25 minutes:
bench 196 s (design 14 of 14, bench 18 of 18), mutants 392 s, coverage
225 s, synth 33 s, place 46 s, pnr-gate 6 s, equiv-placed 26 s
(equivalent), early 458 s, check-floorplan 6 s (34 of 34).

``.ci/run`` on a clean clone of commit b1d9e9e (the record of the whole run
of the final layout), with an empty ``HOME`` and at low priority beside the
release run, passed 9 of 9 in 30 minutes: bench 241 s, mutants 472 s,
coverage 271 s, synth 38 s, place 53 s, pnr-gate 6 s, equiv-placed 29 s,
early 672 s, check-floorplan 6 s (34 of 34). The place stage there
includes the blocked notch tracks.

``.ci/run`` on a clean clone of commit 9d99d37, which adds ``make
sim-random-sync`` to the list, with an empty ``HOME`` and a bare
environment, at low priority beside the release run of commit f169064,
passed 10 of 10 in 47 minutes: bench 323 s (design 14 of 14, bench 18 of
18), sim-random-sync 247 s (33 of 33), mutants 636 s, coverage 482 s,
synth 61 s, place 135 s, pnr-gate 7 s, equiv-placed 34 s, early 871 s,
check-floorplan 29 s.

``.ci/run`` on a clean clone of commit 5755301 (release 1.1 recorded, the
bench with the skew runs' depth turns), with an empty ``HOME`` and a bare
environment, on an otherwise idle machine, passed 10 of 10 in 34 minutes:
bench 299 s, sim-random-sync 249 s, mutants 574 s (survivor 96 alone),
coverage 298 s, synth 39 s, place 61 s, pnr-gate 7 s, equiv-placed 29 s,
early 483 s, check-floorplan 4 s (34 of 34).

Steps side by side
------------------

``.ci/run`` now runs its ten steps in three lanes: synthesis and placement,
then early beside pnr-gate, equiv-placed, check-floorplan and
sim-random-sync; bench, then coverage; and mutants. It is pinned for 15
cores (4 threads for synthesis and placement, early at ``-j 6`` beside 2
threads for the chain, bench and coverage at ``-j 2``, mutants at ``-j 5``).
A step whose input failed is reported as failed without a second try.

The first form of the script, which passed the pins through the sign-off
configuration and the simulator's command rather than ``SIGNOFF_JOBS`` and
``SIM_THREADS``, was run on clean clones of commit 6e97368 with an empty
``HOME`` and a bare environment. With the pins scaled down to 7 cores
beside other runs it passed 10 of 10 in 21.0 minutes (1,262 s), against 34
minutes one step at a time. With placement broken on purpose in a scratch
clone, it ended "5 passed, 5 failed" and exited 1, the four steps after
placement reported as not run.

On a clean clone of commit 0b5f8a6 (the RTL clock gates and the clock-tree
work toward release 1.2) with an empty ``HOME`` and a bare environment, at
the committed pins, beside a layout run and a sign-off run on the same
machine, it passed 10 of 10 in 650 s: synth 36 s, place 52 s, pnr-gate 7 s,
equiv-placed 37 s (equivalent), check-floorplan 7 s (34 of 34), early
470 s, sim-random-sync 226 s (33 of 33), bench 316 s (18 of 18, 377.94 bits
a cycle), coverage 334 s, mutants 616 s (survivor 91 alone). The lanes took
558 s (layout), 650 s (bench) and 616 s (mutants).

On a clean clone of commit 6a889f7 (the outline fixed at 273.24 um, main's
layout settings) with an empty ``HOME`` and a bare environment, at the
committed pins, beside a layout run and a sign-off run, it passed 10 of 10
in 821 s: synth 63 s, place 85 s, pnr-gate 8 s, equiv-placed 64 s
(equivalent), check-floorplan 9 s (34 of 34), early 568 s,
sim-random-sync 262 s, bench 393 s, coverage 428 s, mutants 731 s
(survivor 91 alone).

On a clean clone of commit 11d8f42 (release 1.2.1's records, the views'
timer file) with an empty ``HOME`` and a bare environment, at the committed
pins, on an otherwise idle machine, it passed 10 of 10 in 401 s (6 minutes
41 seconds in all): synth 21 s, place 28 s, pnr-gate 4 s, equiv-placed
21 s, check-floorplan 5 s, early 273 s, sim-random-sync 119 s, bench
198 s, coverage 203 s, mutants 400 s (survivor 91 alone). The lanes took
322 s (layout), 401 s (bench) and 400 s (mutants).
