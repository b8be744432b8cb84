The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail.

Floorplan and scan check
   ``flow/check_floorplan.py`` on a placed DEF with the block-buffer macro
   ``u_bbuf.u_bank1_lo`` moved into the notch exited 1:

   .. code-block:: text

      FAIL  macro u_bbuf.u_bank1_lo.u_macro: N at (200.000, 180.000) to (233.250, 226.800), outside the L
      32 passed, 2 failed

   On the first real netlist it also failed the chain limit (1,587 flops on
   each core chain), which led to the 32 scan ports.

Placement gate
   ``make pnr-gate`` with an SDC that leaves out the core port budgets, and
   with one that names a pin that does not exist:

   .. code-block:: text

      [ERROR STA-9764] check_setup: 1483 unconstrained endpoint(s), first cfg_in_ready.
      [ERROR STA-0363] pin 'u_nothing/D' not found.

   Both runs ended without a pass and exited non-zero.

Clock report
   ``make clock-report CLOCK_SKEW_LIMIT=20`` on a routed layout marked
   ``core_clk`` as a miss (39.2 ps of skew at the slow corner), printed that
   two tree and corner figures miss their limits, and exited 1.

Equivalence
   The synthesized netlist with the inverter that drives ``cfg_in_ready``
   changed into a buffer was found not equivalent at ``cfg_in_ready``
   (exit 1).

   The gate on the placed database with the VDD pin of one cell
   disconnected:

   .. code-block:: text

      supply pin _10185_/VDD is not connected
      unconnected supply pins: 1
      Error: gate.tcl, 31 1 supply pins are not connected
