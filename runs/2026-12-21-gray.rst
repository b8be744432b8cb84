Gray-bus report on the current routed layout
============================================

The eight Gray pointer buses of the elastic buffers were measured for the
integration notes on the current routed layout, layout C. It is the third
layout of the record Whole sign-off runs on the frozen outline
(runs/2026-12-20-signoff-full.rst). Its routed database ``10_eco.odb`` and
final folder were copied to ``build/v3/``, and the copied DEF has the
SHA-256 that sign-off recorded for that run (920a78f3...).

.. code-block:: text

   make -o build/v3/pnr/10_eco.odb -o build/v3/final/lateen_bmp.spef gray-report \
     PNR_DIR=build/v3/pnr FINAL_DIR=build/v3/final

The two ``-o`` options keep make from rebuilding the copied database and
SPEF from their stages. The run took 34 s with 4 threads and read the
parasitics from the routed SPEF at both corners. Each bus has 4 bits at
``ELASTIC_DEPTH`` 6. Spread is the difference between the bits' arrivals at
the first synchronizer stage, launch clock latency included. Delay is the
longest path from launch register to first stage without clock latency,
the quantity that the crossing constraints bound at 800 ps.

.. code-block:: text

   gray pointer buses of 10_eco, parasitics from build/v3/final/lateen_bmp.spef
   4 bits a bus; spread limit 150 ps at the first stage D pins with launch latency, launch to first stage limit 800 ps without it

   bus               launch    capture   corner bits   spread    delay  verdict
   u_rx0.write_gray  rx_clk0   core_clk  slow     4     11.1    125.2  pass
   u_rx0.write_gray  rx_clk0   core_clk  fast     4      4.5     59.1  pass
   u_rx0.read_gray   core_clk  rx_clk0   slow     4     20.6    150.1  pass
   u_rx0.read_gray   core_clk  rx_clk0   fast     4      7.7     72.2  pass
   u_rx1.write_gray  rx_clk1   core_clk  slow     4     16.4    125.7  pass
   u_rx1.write_gray  rx_clk1   core_clk  fast     4      6.0     58.7  pass
   u_rx1.read_gray   core_clk  rx_clk1   slow     4     18.3    156.9  pass
   u_rx1.read_gray   core_clk  rx_clk1   fast     4      5.1     74.5  pass
   u_rx2.write_gray  rx_clk2   core_clk  slow     4     12.5    120.0  pass
   u_rx2.write_gray  rx_clk2   core_clk  fast     4      4.7     56.1  pass
   u_rx2.read_gray   core_clk  rx_clk2   slow     4     15.5    153.3  pass
   u_rx2.read_gray   core_clk  rx_clk2   fast     4      6.1     72.3  pass
   u_rx3.write_gray  rx_clk3   core_clk  slow     4      6.7    124.4  pass
   u_rx3.write_gray  rx_clk3   core_clk  fast     4      1.6     58.5  pass
   u_rx3.read_gray   core_clk  rx_clk3   slow     4     19.5    155.3  pass
   u_rx3.read_gray   core_clk  rx_clk3   fast     4      6.5     73.4  pass

   gray report: pass, every bus meets both limits at both corners

The worst figures are those of the own checks after the whole sign-off run:

============================  ==========  ==========  ==============
figure                        slow (SS)   fast (FF)   limit
============================  ==========  ==========  ==============
spread, worst bus             20.6 ps     7.7 ps      150 ps
launch to first stage, worst  156.9 ps    74.5 ps     800 ps
============================  ==========  ==========  ==============

The read pointers (``core_clk`` to ``rx_clkK``) are the slower buses at both
corners, because they run from the core's read side to the lane regions
at the west edge. None of these paths leaves the block, so the top adds
nothing to them. The report was not run at the typical corner, which the
flow's corners do not include.
