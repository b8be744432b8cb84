First whole sign-off run, stopped before its end
================================================

``signoff run signoff/lateen_bmp.toml -j 4`` was started on the depth 6
layout of 2026-12-20 (``make final``), built before the reset synchronizer's
bypass became kit cells and before the crossing entries were written. It had
not finished when the session ended; these are the checks it had reported.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2950 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
           to u_core_reset.stage2_q (core_clk), rx_rst0_n (asynchronous) to u_rx0.write_select[5] ...
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_rst2_n
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 29.055 % (at most 3), 203 mV at input9588 (244.809, 136.62)
   PASS  routing      5 of 5 items passed
   PASS  sdc          26 of 26 items passed
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 372.2 ns:
           error: configuration script request 47: reply '{'h3a6d0002}, the model gives '{'h3a6d3a97}

Worst slack read from the sign-off timing reports: setup +35.8 ps in
``func`` at SS, hold +9.8 ps at FF in both modes.

Diagnosis so far:

- Crossings: the raw lane reset pins reached 2,950 flops because synthesis
  had folded the reset bypass multiplexer into a consensus term that stays
  live under ``scan_mode`` = 0. The bypass is now two kit cells kept as
  instantiated, and the crossings are listed in the sign-off configuration.
  Neither change has been judged by sign-off yet.
- Electrical: the port buffer of ``rx_rst2_n`` is missing after repair,
  though ``buffer_ports`` runs at the start of the clock-tree stage. Not yet
  traced.
- IR drop: the worst VSS point lies just below the notch at the east end of
  the lower arm, where the grid is clipped along the notch. With the block fed
  only at its 23 M7 pin shapes per rail, the cells there hang on long thin
  paths. The grid along the notch and the feed points at the top's M8 pitch
  are the next work.

- Gate simulation: only the ``config`` run failed, on both netlists and
  from every start. The bench read its packet script until a line marked 0,
  and past the script's end its memory held whatever the simulator started
  it with, so request 47 was made of random lines. The bench now clears that
  memory before loading the script; with the bench's own state started at
  random values in the simulator, the old bench failed the same way and
  every run of the new one passes. Sign-off has not rerun gatesim.

The routing check passed, so the 1,842 markers that the router reports
between notch-face pins and the notch are not seen by sign-off's own check.
mutants, drc, clocks, constrained, exceptions and the remaining checks had
not reported.
