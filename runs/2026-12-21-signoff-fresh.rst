Whole sign-off run from a fresh clone
=====================================

Commit d6c6d58 was cloned into an empty checkout beside the working one,
with ``build`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` was run there. The rule builds the
netlist, the layout, its GDS and views, runs the electrical gate and the
clock report, then ``signoff run`` in full, the current map and the own
checks.

The first invocation built everything from synthesis in 13 minutes; its
routed database and DEF had the same SHA-256 as layout I of the working
checkout (b82468ef8bdf and b4a2b0ded5ba), made with the same thread counts.
Its ``signoff run`` passed every check it had judged after 2,660 s (lock,
rebuilt, design, size, structure, bench, coverage, equiv, crossings, rtl,
placement, grid, lvs, gatesim, power, mutants, macros, drc, electrical,
parasitics, slack, corners) and was then killed by the kernel for memory,
as a second whole run (the release run, below) was sharing the machine.
The own checks then all passed. The second invocation of ``make signoff``
in the same clone found every stage up to date by content, ran the gate and
the clock report again, and ran ``signoff run`` in full alone.

The second run took 5,948 s (99 minutes) with twelve jobs. Its verdict
lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  design       14 of 14 items passed, 87 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  crossings    6 of 6 items passed, 334 s
   PASS  rtl          6 of 6 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 985 s
   PASS  grid         7 of 7 items passed, 1218 s
   PASS  placement    4 of 4 items passed, 1277 s
   PASS  gatesim      22 of 22 items passed, 1663 s
   PASS  macros       11 of 11 items passed, 2153 s
   PASS  electrical   13 of 13 items passed, 2212 s
   PASS  parasitics   3 of 3 items passed, 2215 s
   PASS  corners      11 of 11 items passed, 2223 s
   PASS  slack        42 of 42 items passed, 2223 s
   PASS  mutants      2 of 2 items passed, 2334 s
   PASS  power        7 of 7 items passed, 2446 s
   PASS  drc          3 of 3 items passed, 2530 s
   PASS  ir           2 of 2 items passed, 2847 s
   PASS  exceptions   3 of 3 items passed, 4784 s
   PASS  constrained  19 of 19 items passed, 4785 s
   PASS  clocks       34 of 34 items passed, 4786 s
   PASS  sdc          26 of 26 items passed, 4789 s
   FAIL  routing      4 of 5 items passed, 5948 s
           fail rules/Metal_Spacing/M5: 1 in /var/cache/fresh-build/signoff/full/routing/violations.txt: clknet_5_10__f_core_clk and obstruction: and obs
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lateen_bmp (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

The one failure is a single M5 spacing marker of the router's checker at
(168.636, 150.090) um, 30 nm below the notch's south face (y = 150.12 um),
between a wire of ``clknet_5_10__f_core_clk`` and the die outside the
notch, which the checker takes as an obstruction. Detailed routing runs
with the die set to its bounding box (so that the notch pins carry no
marker in the router's own report), and on the pin layers the notch
obstruction stands 0.1 um off the face, so that the pins keep their
spacing to it. On M5, a pin layer of the south face, that gap let the
router end a wire of another net at the face. The fix planned is an
obstruction that meets the face on the pin layers, with a cut-out only in
front of each pin. It was found at the end of the session and is listed in
``signoff/pending``; no layout was made with it.

The release run (``signoff run --release`` in a second clean clone of the
same commit) ran beside the first invocation, at lower priority, and was
stopped when the kernel ran out of memory. It was not run again.


Worst paths
-----------

The timing reports are sign-off's (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, which hold the worst paths of each group), cut by
``flow/timing_excerpt.py``. They are of the first invocation's run; the
second read the same layout.

.. code-block:: text

   setup at SS, func

   Startpoint: u_phase.held_bits[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_phase.buffer_phase[16]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4728    0.0150    0.0049    0.0049 ^ core_clk (in)
        1   18.9660    0.0177    0.0204    0.0253 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        3   35.7594    0.0277    0.0469    0.0722 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   56.9915    0.0641    0.0640    0.1361 ^ clkbuf_2_0__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
        3   18.5686    0.0292    0.0463    0.1824 ^ clkbuf_3_1__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
        5   19.6203    0.0286    0.0367    0.2191 ^ clkbuf_leaf_10_core_clk/Y (BUFx12_ASAP7_75t_SL)
        7   21.2111    0.0300    0.0382    0.2573 ^ clkbuf_5_8__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       49   27.8341    0.0344    0.0386    0.2959 ^ clkbuf_leaf_86_core_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0345    0.0012    0.2971 ^ u_phase.held_bits[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2949    0.0381    0.0933    0.3904 v u_phase.held_bits[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.8668    0.0299    0.0201    0.4105 ^ u_phase._0582_/Y (INVx1_ASAP7_75t_SL)
        2    2.0041    0.0329    0.0214    0.4319 v u_phase._0600_/Y (NOR2x1_ASAP7_75t_L)
        1    1.5268    0.0684    0.0390    0.4709 ^ u_phase._0601_/CON (FAx1_ASAP7_75t_L)
        1    1.5229    0.0509    0.0379    0.5088 v u_phase._0602_/CON (FAx1_ASAP7_75t_L)
        1    1.4678    0.0689    0.0431    0.5519 ^ u_phase._0603_/CON (FAx1_ASAP7_75t_L)
        2    1.5746    0.0517    0.0384    0.5903 v u_phase._0604_/CON (FAx1_ASAP7_75t_L)
        1    1.8052    0.0187    0.0436    0.6339 v u_phase._0607_/Y (MAJx2_ASAP7_75t_L)
        1    1.5015    0.0692    0.0353    0.6692 ^ u_phase._0608_/CON (FAx1_ASAP7_75t_L)
        2    1.1494    0.0464    0.0344    0.7036 v u_phase._0609_/CON (FAx1_ASAP7_75t_L)
        2    1.1359    0.0250    0.0169    0.7205 ^ u_phase._0610_/Y (INVx1_ASAP7_75t_SL)
        3    1.8416    0.0199    0.0322    0.7527 ^ u_phase._0615_/Y (MAJx2_ASAP7_75t_L)
        2    1.1344    0.0157    0.0288    0.7814 ^ u_phase._0619_/Y (MAJx2_ASAP7_75t_L)
        2    1.5393    0.0158    0.0112    0.7927 v u_phase._0620_/Y (INVx1_ASAP7_75t_SL)
        2    1.6221    0.0175    0.0353    0.8280 v u_phase._0622_/Y (MAJx2_ASAP7_75t_L)
        2    1.6022    0.0176    0.0344    0.8623 v u_phase._0624_/Y (MAJx2_ASAP7_75t_L)
        1    1.8445    0.0187    0.0351    0.8975 v u_phase._0626_/Y (MAJx2_ASAP7_75t_L)
        2    1.5855    0.0700    0.0361    0.9336 ^ u_phase._0806_/CON (FAx1_ASAP7_75t_L)
        1    1.8691    0.0204    0.0409    0.9745 ^ u_phase._0807_/Y (MAJx2_ASAP7_75t_L)
        1    1.5204    0.0479    0.0260    1.0005 v u_phase._0808_/CON (FAx1_ASAP7_75t_L)
        1    1.0255    0.0596    0.0374    1.0379 ^ u_phase._0809_/CON (FAx1_ASAP7_75t_L)
        1    0.5291    0.0391    0.0187    1.0567 v u_phase._0809_/SN (FAx1_ASAP7_75t_L)
        1    0.5507    0.0126    0.0305    1.0871 v u_phase._0885_/Y (AND2x2_ASAP7_75t_L)
                       0.0126    0.0000    1.0871 v u_phase.buffer_phase[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.0871   data arrival time

                                 0.9410    0.9410   clock core_clk (rise edge)
                                 0.0000    0.9410   clock source latency
        1    1.8794    0.0129    0.0034    0.9444 ^ core_clk (in)
        1   18.3726    0.0176    0.0180    0.9624 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        3   34.9084    0.0272    0.0411    1.0035 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   66.0985    0.0657    0.0413    1.0448 ^ clkbuf_2_1__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
        6   19.5192    0.0311    0.0549    1.0997 ^ clkbuf_leaf_3_core_clk/Y (BUFx12_ASAP7_75t_SL)
        3   16.0172    0.0253    0.0397    1.1394 ^ clkbuf_4_2_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        6   13.1966    0.0217    0.0301    1.1695 ^ clkbuf_5_22__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       54   24.1682    0.0306    0.0318    1.2013 ^ clkbuf_leaf_180_core_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0311    0.0019    1.2032 ^ u_phase.buffer_phase[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.1752   clock uncertainty
                                 0.0097    1.1849   clock reconvergence pessimism
                                -0.0171    1.1678   library setup time
                                           1.1678   data required time
   -------------------------------------------------------------------------------------
                                           1.1678   data required time
                                          -1.0871   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0807   slack (MET)

    slack ns  unit       group        endpoint
      0.0807  u_phase    core_clk     u_phase.buffer_phase[16]$_DFF_P_
      0.0875  u_deskew   core_clk     u_deskew.check_late_offsets[0]$_DFF_P_
      0.0894  u_phase    core_clk     u_phase.elastic_bits[13]$_DFF_P_
      0.0907  u_deskew   core_clk     u_deskew.check_early_offsets[2]$_DFF_P_
      0.0933  u_phase    core_clk     u_phase.dpll_phase[9]$_DFF_P_
      0.1598  port       rx_clk0      scan_out[1]
      0.1782  port       rx_clk1      scan_out[2]
      0.2105  u_rx2      rx_clk2      u_rx2.input_data[67]$_DFF_P_
      0.2148  u_rx2      rx_clk2      u_rx2.input_data[57]$_DFF_P_
      0.2179  u_rx2      rx_clk2      u_rx2.input_data[58]$_DFF_P_
   (30 paths in the report, 10 endpoints listed)

.. code-block:: text

   hold at FF, func

   Startpoint: serdes2_data[56] (input port clocked by rx_clk2)
   Endpoint: u_rx2.input_data[56]$_DFF_P_
             (rising edge-triggered flip-flop clocked by rx_clk2)
   Path Group: rx_clk2
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk2 (rise edge)
                                 0.0000    0.0000   clock source latency
        1   13.1174    0.0250    0.0142    0.0142 ^ rx_clk2 (in)
        7   12.3324    0.0111    0.0148    0.0290 ^ clkbuf_0_rx_clk2/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4112    0.0172    0.0162    0.0452 ^ u_rx2.slot[4].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        1    3.3476    0.0067    0.0120    0.0571 ^ clkbuf_0_u_rx2__0762_/Y (BUFx16f_ASAP7_75t_SL)
        6   14.5592    0.0101    0.0120    0.0692 ^ clkbuf_2_0__f_u_rx2__0762_/Y (BUFx16f_ASAP7_75t_SL)
       12    9.2700    0.0111    0.0194    0.0886 ^ clkbuf_leaf_1_u_rx2__0762_/Y (BUFx12_ASAP7_75t_SL)
                       0.0135    0.0025    0.0911 ^ u_rx2.slot[4].word[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.0911 v input external delay
        1    0.7245    0.0042    0.0006    0.0917 v serdes2_data[56] (in)
        1    6.8959    0.0140    0.0111    0.1028 v input9266/Y (BUFx3_ASAP7_75t_SL)
        1    0.3454    0.0047    0.0185    0.1213 v u_rx2._2209_/Y (AND2x2_ASAP7_75t_R)
        1    0.5785    0.0075    0.0123    0.1336 v hold13994/Y (HB1xp67_ASAP7_75t_R)
                       0.0075    0.0000    0.1337 v u_rx2.input_data[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.1337   data arrival time

                                 0.0000    0.0000   clock rx_clk2 (rise edge)
                                 0.0000    0.0000   clock source latency
        1   13.7112    0.0260    0.0164    0.0164 ^ rx_clk2 (in)
        7   16.8356    0.0132    0.0172    0.0336 ^ clkbuf_0_rx_clk2/Y (BUFx16f_ASAP7_75t_SL)
        1    1.9036    0.0079    0.0166    0.0502 ^ clkbuf_1_0_0_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
        1    9.6878    0.0103    0.0149    0.0651 ^ clkbuf_2_0_0_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
        7   19.9692    0.0159    0.0232    0.0883 ^ clkbuf_3_0__f_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
       20   17.9624    0.0152    0.0208    0.1090 ^ clkbuf_leaf_4_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
                       0.0184    0.0039    0.1129 ^ u_rx2.input_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0100    0.1229   clock uncertainty
                                 0.0000    0.1229   clock reconvergence pessimism
                                 0.0065    0.1294   library hold time
                                           0.1294   data required time
   -------------------------------------------------------------------------------------
                                           0.1294   data required time
                                          -0.1337   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0043   slack (MET)

    slack ns  unit       group        endpoint
      0.0043  u_rx2      rx_clk2      u_rx2.input_data[56]$_DFF_P_
      0.0046  u_rx0      rx_clk0      u_rx0.input_data[15]$_DFF_P_
      0.0047  u_rx2      rx_clk2      u_rx2.input_data[52]$_DFF_P_
      0.0048  u_rx2      rx_clk2      u_rx2.input_data[61]$_DFF_P_
      0.0049  u_rx2      rx_clk2      u_rx2.input_data[35]$_DFF_P_
      0.0050  u_rx0      rx_clk0      u_rx0.input_data[19]$_DFF_P_
      0.0051  u_rx0      rx_clk0      u_rx0.input_data[73]$_DFF_P_
      0.0053  u_rx0      rx_clk0      u_rx0.input_data[70]$_DFF_P_
      0.0054  u_rx0      rx_clk0      u_rx0.input_data[24]$_DFF_P_
      0.0054  u_rx2      rx_clk2      u_rx2.input_valid$_DFF_P_
   (25 paths in the report, 10 endpoints listed)

.. code-block:: text

   hold at FF, shift

   Startpoint: serdes2_data[56] (input port clocked by rx_clk2)
   Endpoint: u_rx2.input_data[56]$_DFF_P_
             (rising edge-triggered flip-flop clocked by rx_clk2)
   Path Group: rx_clk2
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk2 (rise edge)
                                 0.0000    0.0000   clock source latency
        1   13.1174    0.0250    0.0142    0.0142 ^ rx_clk2 (in)
        7   12.3324    0.0111    0.0148    0.0290 ^ clkbuf_0_rx_clk2/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4112    0.0172    0.0162    0.0452 ^ u_rx2.slot[4].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        1    3.3476    0.0067    0.0120    0.0571 ^ clkbuf_0_u_rx2__0762_/Y (BUFx16f_ASAP7_75t_SL)
        6   14.5592    0.0101    0.0120    0.0692 ^ clkbuf_2_0__f_u_rx2__0762_/Y (BUFx16f_ASAP7_75t_SL)
       12    9.2700    0.0111    0.0194    0.0886 ^ clkbuf_leaf_1_u_rx2__0762_/Y (BUFx12_ASAP7_75t_SL)
                       0.0135    0.0025    0.0911 ^ u_rx2.slot[4].word[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.0911 v input external delay
        1    0.7245    0.0042    0.0006    0.0917 v serdes2_data[56] (in)
        1    6.8959    0.0140    0.0111    0.1028 v input9266/Y (BUFx3_ASAP7_75t_SL)
        1    0.3454    0.0047    0.0185    0.1213 v u_rx2._2209_/Y (AND2x2_ASAP7_75t_R)
        1    0.5785    0.0075    0.0123    0.1336 v hold13994/Y (HB1xp67_ASAP7_75t_R)
                       0.0075    0.0000    0.1337 v u_rx2.input_data[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.1337   data arrival time

                                 0.0000    0.0000   clock rx_clk2 (rise edge)
                                 0.0000    0.0000   clock source latency
        1   13.7112    0.0260    0.0164    0.0164 ^ rx_clk2 (in)
        7   16.8356    0.0132    0.0172    0.0336 ^ clkbuf_0_rx_clk2/Y (BUFx16f_ASAP7_75t_SL)
        1    1.9036    0.0079    0.0166    0.0502 ^ clkbuf_1_0_0_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
        1    9.6878    0.0103    0.0149    0.0651 ^ clkbuf_2_0_0_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
        7   19.9692    0.0159    0.0232    0.0883 ^ clkbuf_3_0__f_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
       20   17.9624    0.0152    0.0208    0.1090 ^ clkbuf_leaf_4_rx_clk2/Y (BUFx12_ASAP7_75t_SL)
                       0.0184    0.0039    0.1129 ^ u_rx2.input_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0100    0.1229   clock uncertainty
                                 0.0000    0.1229   clock reconvergence pessimism
                                 0.0065    0.1294   library hold time
                                           0.1294   data required time
   -------------------------------------------------------------------------------------
                                           0.1294   data required time
                                          -0.1337   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0043   slack (MET)

    slack ns  unit       group        endpoint
      0.0043  u_rx2      rx_clk2      u_rx2.input_data[56]$_DFF_P_
      0.0046  u_rx0      rx_clk0      u_rx0.input_data[15]$_DFF_P_
      0.0047  u_rx2      rx_clk2      u_rx2.input_data[52]$_DFF_P_
      0.0048  u_rx2      rx_clk2      u_rx2.input_data[61]$_DFF_P_
      0.0049  u_rx2      rx_clk2      u_rx2.input_data[35]$_DFF_P_
      0.0050  u_rx0      rx_clk0      u_rx0.input_data[19]$_DFF_P_
      0.0051  u_rx0      rx_clk0      u_rx0.input_data[73]$_DFF_P_
      0.0053  u_rx0      rx_clk0      u_rx0.input_data[70]$_DFF_P_
      0.0054  u_rx0      rx_clk0      u_rx0.input_data[24]$_DFF_P_
      0.0054  u_rx2      rx_clk2      u_rx2.input_valid$_DFF_P_
   (25 paths in the report, 10 endpoints listed)

Figures
-------

================================  ======================================
figure                            value
================================  ======================================
setup slack at SS                 +80.7 ps func, +136.3 ps shift
hold slack at FF                  +4.3 ps func, +4.3 ps shift
clock slew at TT, worst           42.32 ps
clock latency, skew (sign-off)    290.1 ps, 43.7 ps
static IR drop, worst rail        1.33% (9.3 mV)
power in the workload             171.2 mW (125.0 mW in the SRAMs, 1.66 mW leakage)
cell area, placed cells           14,765 um2, 90,144
die area                          74,660.1 um2
wire length, vias                 882,654 um, 1,006,476
throughput                        377.94 bits a cycle
mutants caught                    28 of 30, 19 of 20
DRC markers judged, stock         0, 79,179 in the stock rules
================================  ======================================

``runs/signoff.csv`` is the record that this run wrote (``--record``). The
own checks at the end of ``make signoff`` all passed (ir-sources-check,
check-floorplan, clock-report, gray-report, vt-share, sim-scan, sim-reset,
sim-reset-netlist), and the current map adds up to 244.6 mA.

