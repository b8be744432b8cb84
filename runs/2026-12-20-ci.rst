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
equiv-placed       25 s    placed scan netlist equivalent to the RTL
early                483 s   placement, exceptions, constrained and sdc pass
check-floorplan      6 s     34 of 34 items
===================  ======  ======================================================

The whole run took 19 minutes. In that run the mutants step failed only
because the pending list still held a row for mutants after the bench had
come to pass them; the row was removed.
