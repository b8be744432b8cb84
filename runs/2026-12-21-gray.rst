Gray-bus report on the final layout
===================================

The Gray pointer buses of the elastic buffers were measured for the
integration notes on the final layout, at commit 9a416c8. Its RTL keeps
the read pointer in the core (design review S5), so each lane has one bus,
its write pointer, and the block has four where layout C had eight. The
run read the layout's routed database in ``build/pnr`` and its SPEF in
``build/final`` and wrote its log into ``build/v5``, through a link to the
database there:

.. code-block:: text

   make gray-report GRAY_DIR=build/v5 -o build/v5/10_eco.odb -o build/pnr/10_eco.odb \
     -o build/final/lateen_bmp.spef

``make -n`` showed the report alone, with no layout stage. Each bus has 4
bits at ``ELASTIC_DEPTH`` 6. Spread is the difference between the bits'
arrivals at the first synchronizer stage, launch clock latency included.
Delay is the longest path from launch register to first stage without
clock latency, the quantity that the crossing constraints bound at 800 ps.

.. code-block:: text

   gray pointer buses of 10_eco, parasitics from build/final/lateen_bmp.spef
   4 bits a bus; spread limit 150 ps at the first stage D pins with launch latency, launch to first stage limit 800 ps without it

   bus               launch    capture   corner bits   spread    delay  verdict
   u_rx0.write_gray  rx_clk0   core_clk  slow     4     15.2    127.6  pass
   u_rx0.write_gray  rx_clk0   core_clk  fast     4      3.9     59.1  pass
   u_rx1.write_gray  rx_clk1   core_clk  slow     4      9.0    121.7  pass
   u_rx1.write_gray  rx_clk1   core_clk  fast     4      2.8     57.3  pass
   u_rx2.write_gray  rx_clk2   core_clk  slow     4     13.3    122.7  pass
   u_rx2.write_gray  rx_clk2   core_clk  fast     4      5.2     57.9  pass
   u_rx3.write_gray  rx_clk3   core_clk  slow     4      7.2    118.7  pass
   u_rx3.write_gray  rx_clk3   core_clk  fast     4      1.3     55.7  pass

   gray report: pass, every bus meets both limits at both corners

The layout flow did not run the report in ``build/pnr`` on this layout, so
there is no run of its own to compare with.

============================  =========  =========  =========  =========  =======
figure                        C, SS      C, FF      final, SS  final, FF  limit
============================  =========  =========  =========  =========  =======
spread, worst bus             20.6 ps    7.7 ps     15.2 ps    5.2 ps     150 ps
launch to first stage, worst  156.9 ps   74.5 ps    127.6 ps   59.1 ps    800 ps
============================  =========  =========  =========  =========  =======

Layout C's worst figures were those of its read pointers, which ran from
the core's read side to the lane regions at the west edge. The write
pointers that remain took up to 125.7 ps on layout C, against 127.6 ps on
the final layout. None of these paths leaves the block, so the top adds
nothing to them. The report was not run at the typical corner, which the
flow's corners do not include.

The own checks of the whole run of commit b8cf49f, whose routed hold ECO
works to a margin of 10 ps (record "Whole sign-off run with the 10 ps hold
ECO margin"), ran ``make gray-report`` on that layout and printed the same
table, figure for figure.
