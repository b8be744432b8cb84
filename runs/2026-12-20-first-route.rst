First routed layout and a partial sign-off
==========================================

The depth 8 netlist was taken from placement through the clock tree,
repair at both corners, global and detailed routing, fill and the GDS merge
(``make final``, 4 threads, 8 for detailed routing), then judged by
``signoff run signoff/lateen_bmp.toml --only slack,electrical,clocks``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1321 s
           fail port_buffers: 114 ports meet logic with no buffer or pad between
   PASS  slack        42 of 42 items passed, 1325 s
   PASS  clocks       34 of 34 items passed, 4432 s
   figures: period_ns=0.941 setup_slack_ns=0.024952 hold_slack_ns=0.008117

=========  ==========  ==========  ==========  ==========  ==========  ==========
mode       setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +25.0 ps    +193.0 ps   +242.4 ps   +30.3 ps    +19.7 ps    +8.1 ps
shift      +343.1 ps   +480.3 ps   +548.6 ps   +30.3 ps    +19.7 ps    +8.1 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

Hold in ``shift`` at the fast corner passes, which answers the design
review's case of shift paths behind clock gates (R9): the flow's
constraints leave ``scan_en`` free and its hold repair reaches them.

Every clock tree meets 350 ps of insertion and 80 ps of skew over flip-flop
clock pins at both corners, by the project's clock report on the routed
database with extracted parasitics:

==========  ======  =========================  =========================
tree        flops   slow: mean, max, skew      fast: mean, max, skew
==========  ======  =========================  =========================
core_clk    19,061  233.7, 254.9, 35.6 ps      151.8, 163.1, 21.8 ps
rx_clk0     937     133.1, 136.8, 7.4 ps       81.0, 89.7, 12.8 ps
rx_clk1     937     130.1, 133.3, 11.2 ps      77.6, 81.7, 7.0 ps
rx_clk2     937     118.2, 122.9, 18.1 ps      71.0, 73.6, 6.2 ps
rx_clk3     937     133.4, 137.6, 10.6 ps      80.1, 83.8, 7.3 ps
==========  ======  =========================  =========================

The SRAM clocks lead their registers by 47 to 75 ps at the slow corner.

The port buffers were added at the start of the clock-tree stage
(``buffer_ports``) and the layout rebuilt; sign-off has not judged that
layout yet. Open from this run: the lane trees are not held inside their
lane groups (each lane's receive logic is placed by its pins on the west
edge), the trunks are not double width (ASAP7's wide rules taper them), and
about 13,900 hold buffers were inserted, over half on scan inputs stitched
before the tree existed. The router's checker reports 1,842 markers, every
one between a pin on the notch faces and the notch itself, which the router
counts as an obstruction; the full sign-off's routing check has not been run.
