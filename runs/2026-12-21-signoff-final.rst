Whole sign-off run of the final layout
======================================

Commit cc6386e was cloned into an empty checkout beside the working one,
with ``build`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` was run there once. It built the
netlist, layout J (record "Closure by violation class", section Notch
faces, layout J), its GDS and views in 11 minutes, ran the electrical gate
and the clock report, then ``signoff run`` in full, the current map and the
own checks. The whole command took 101 minutes and exited 0. The routed DEF
had the same SHA-256 (305a9c8a7876) as layout J of the working checkout.

An earlier clone, of commit 9a416c8, had been given ``SIGNOFF_ARGS="--record
--release"``. It built the same layout, and sign-off then stopped before
any check with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of its own``. The rule then failed to write the
run's status, because sign-off had not made its folder. Commit cc6386e
makes the folder first, and differs from 9a416c8 in the Makefile alone.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 11 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  structure    6 of 6 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  crossings    6 of 6 items passed, 419 s
   PASS  rtl          6 of 6 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 1100 s
   PASS  gatesim      22 of 22 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  grid         7 of 7 items passed, 1891 s
   PASS  parasitics   3 of 3 items passed, 1894 s
   PASS  electrical   13 of 13 items passed, 1894 s
   PASS  corners      11 of 11 items passed, 1899 s
   PASS  slack        42 of 42 items passed, 1900 s
   PASS  placement    4 of 4 items passed, 1903 s
   PASS  macros       11 of 11 items passed, 1997 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  power        7 of 7 items passed, 2419 s
   PASS  ir           2 of 2 items passed, 2872 s
   PASS  exceptions   3 of 3 items passed, 4378 s
   PASS  constrained  19 of 19 items passed, 4380 s
   PASS  clocks       34 of 34 items passed, 4380 s
   PASS  sdc          26 of 26 items passed, 4383 s
   PASS  routing      5 of 5 items passed, 5251 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lateen_bmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks that ``make signoff`` runs after sign-off all passed:

.. code-block:: text

   ir-sources-check: pass
   check-floorplan: pass
   clock-report: pass
   gray-report: pass
   vt-share: pass
   sim-scan: pass
   sim-reset: pass
   sim-reset-netlist: pass

Figures
-------

Sign-off's figures, from the run's ``report.json``:

================================  ======================================
figure                            value
================================  ======================================
setup slack at SS                 +105.2 ps func, +147.1 ps shift
hold slack at FF                  +4.0 ps func, +4.0 ps shift
clock slew at TT, worst           56.68 ps (limit 60)
clock latency, skew               286.3 ps, 46.8 ps
static IR drop, worst rail        1.25% (8.75 mV), VSS
power in the workload             170.9 mW (125.0 mW in the SRAMs, 1.66 mW leakage)
cell area, placed cells           14,727 um2, 88,681
die area                          74,660.1 um2
wire length, vias                 882,251 um, 1,003,935
router check                      0 violations, 0 shorts, 0 opens
throughput                        377.94 bits a cycle
mutants caught                    29 of 30, 19 of 20
DRC markers judged, stock         0, 80,073 in the stock rules
================================  ======================================

Against the whole run of layout I (record "Whole sign-off run from a fresh
clone"), routing passes, where it failed on one M5 marker at the notch's
south face. Setup gained 24.5 ps at SS, hold lost 0.3 ps at FF and the
clock slew at TT rose from 42.32 ps to 56.68 ps, on one leaf of the
``core_clk`` tree that drives 54 registers of lane 2's word register.
``runs/signoff.csv`` is the record that this run wrote (``--record``). The
current map adds up to 244.2 mA.

Worst paths
-----------

Sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, which hold the worst paths of each group), cut by
``flow/timing_excerpt.py``. In shift mode the worst hold path is the same
lane input as in func.

.. code-block:: text

   setup at SS, func
   
   Startpoint: u_phase.lane_bits2[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_phase.elastic_bits[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.1064    0.0174    0.0063    0.0063 ^ core_clk (in)
        1   17.2563    0.0150    0.0206    0.0268 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    9.0106    0.0160    0.0434    0.0702 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   31.8624    0.0381    0.0316    0.1018 ^ clkbuf_2_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        7   44.2043    0.0498    0.0480    0.1499 ^ clkbuf_3_2__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       12   39.6262    0.0496    0.0581    0.2080 ^ clkbuf_leaf_7_core_clk/Y (BUFx12_ASAP7_75t_SL)
       13   34.7143    0.0436    0.0492    0.2572 ^ clkbuf_5_7__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       58   34.2215    0.0414    0.0462    0.3034 ^ clkbuf_leaf_101_core_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0422    0.0032    0.3067 ^ u_phase.lane_bits2[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.1488    0.0584    0.1132    0.4198 v u_phase.lane_bits2[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    1.7894    0.0698    0.0840    0.5038 v u_phase._0659_/SN (FAx1_ASAP7_75t_L)
        2    1.6123    0.0647    0.0809    0.5847 v u_phase._0661_/SN (FAx1_ASAP7_75t_L)
        2    2.0020    0.0393    0.0230    0.6077 ^ u_phase._0663_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.6732    0.0428    0.0251    0.6328 v u_phase._0668_/CON (FAx1_ASAP7_75t_L)
        1    1.5470    0.0281    0.0191    0.6519 ^ u_phase._0669_/Y (INVx1_ASAP7_75t_SL)
        1    0.6553    0.0431    0.0222    0.6741 v u_phase._0674_/CON (FAx1_ASAP7_75t_L)
        1    1.5055    0.0278    0.0189    0.6931 ^ u_phase._0675_/Y (INVx1_ASAP7_75t_SL)
        1    0.6552    0.0455    0.0221    0.7152 v u_phase._0680_/CON (FAx1_ASAP7_75t_L)
        1    1.5057    0.0284    0.0193    0.7344 ^ u_phase._0681_/Y (INVx1_ASAP7_75t_SL)
        1    0.6543    0.0466    0.0223    0.7567 v u_phase._0685_/CON (FAx1_ASAP7_75t_L)
        2    1.1950    0.0256    0.0173    0.7740 ^ u_phase._0686_/Y (INVx1_ASAP7_75t_SL)
        2    1.1419    0.0170    0.0218    0.7959 ^ u_phase._0698_/Y (AO21x1_ASAP7_75t_SL)
        4    2.1388    0.0203    0.0138    0.8096 v u_phase._0699_/Y (INVx1_ASAP7_75t_SL)
        1    1.5120    0.0187    0.0348    0.8444 v u_phase._0704_/Y (MAJx2_ASAP7_75t_L)
        3    1.7612    0.0821    0.0374    0.8818 ^ u_phase._0705_/CON (FAx1_ASAP7_75t_L)
        1    1.5498    0.0205    0.0329    0.9147 ^ u_phase._0718_/Y (MAJx2_ASAP7_75t_SL)
        2    1.6286    0.0586    0.0274    0.9420 v u_phase._0719_/CON (FAx1_ASAP7_75t_L)
        3    1.9077    0.0191    0.0453    0.9873 v u_phase._0728_/Y (MAJx2_ASAP7_75t_L)
        1    0.5962    0.0135    0.0117    0.9990 ^ u_phase._0729_/Y (INVx1_ASAP7_75t_L)
        1    1.7965    0.0212    0.0289    1.0279 ^ u_phase._0879_/Y (MAJx2_ASAP7_75t_L)
        1    0.6367    0.0134    0.0202    1.0482 ^ u_phase._0880_/Y (AND2x2_ASAP7_75t_SL)
                       0.0134    0.0000    1.0482 ^ u_phase.elastic_bits[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.0482   data arrival time
   
                                 0.9410    0.9410   clock core_clk (rise edge)
                                 0.0000    0.9410   clock source latency
        1    2.5131    0.0152    0.0046    0.9456 ^ core_clk (in)
        1   16.6629    0.0149    0.0181    0.9637 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    8.4432    0.0154    0.0380    1.0016 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   30.7278    0.0370    0.0282    1.0298 ^ clkbuf_2_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        6   12.2725    0.0228    0.0479    1.0777 ^ clkbuf_3_3__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
        5   31.5759    0.0398    0.0317    1.1094 ^ clkbuf_4_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
       13   29.9251    0.0387    0.0426    1.1520 ^ clkbuf_5_8__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       60   27.0300    0.0342    0.0413    1.1933 ^ clkbuf_leaf_116_core_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0348    0.0023    1.1956 ^ u_phase.elastic_bits[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.1676   clock uncertainty
                                 0.0130    1.1807   clock reconvergence pessimism
                                -0.0273    1.1534   library setup time
                                           1.1534   data required time
   -------------------------------------------------------------------------------------
                                           1.1534   data required time
                                          -1.0482   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1052   slack (MET)
   
    slack ns  unit       group        endpoint
      0.1052  u_phase    core_clk     u_phase.elastic_bits[13]$_DFF_P_
      0.1116  u_bbuf     core_clk     u_bbuf.fill_words[6]$_DFF_P_
      0.1137  u_config   core_clk     u_config.word[3]$_DFF_P_
      0.1149  u_phase    core_clk     u_phase.elastic_bits[12]$_DFF_P_
      0.1153  u_phase    core_clk     u_phase.dpll_phase[6]$_DFF_P_
      0.1939  port       rx_clk0      scan_out[1]
      0.2082  port       rx_clk0      scan_out[0]
      0.2146  port       rx_clk1      scan_out[3]
      0.2231  port       rx_clk1      scan_out[2]
      0.2432  u_rx2      rx_clk2      u_rx2.input_data[72]$_DFF_P_
   (30 paths in the report, 10 endpoints listed)

   hold at FF, func
   
   Startpoint: serdes0_data[35] (input port clocked by rx_clk0)
   Endpoint: u_rx0.input_data[35]$_DFF_P_
             (rising edge-triggered flip-flop clocked by rx_clk0)
   Path Group: rx_clk0
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk0 (rise edge)
                                 0.0000    0.0000   clock source latency
        1    9.3521    0.0190    0.0093    0.0093 ^ rx_clk0 (in)
        7   12.6825    0.0105    0.0134    0.0228 ^ clkbuf_0_rx_clk0/Y (BUFx16f_ASAP7_75t_SL)
        1    4.6698    0.0319    0.0227    0.0455 ^ u_rx0.slot[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        6   14.2312    0.0109    0.0161    0.0616 ^ clkbuf_0_u_rx0__0763_/Y (BUFx16f_ASAP7_75t_SL)
       14   10.4722    0.0116    0.0195    0.0811 ^ clkbuf_leaf_3_u_rx0__0763_/Y (BUFx12_ASAP7_75t_SL)
                       0.0139    0.0023    0.0834 ^ u_rx0.slot[3].word[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.0834 v input external delay
        1    4.0809    0.0090    0.0036    0.0870 v serdes0_data[35] (in)
        1    1.1884    0.0121    0.0161    0.1031 v hold13866/Y (HB1xp67_ASAP7_75t_R)
        1    1.0278    0.0052    0.0099    0.1131 v input9076/Y (BUFx3_ASAP7_75t_SL)
        1    1.2810    0.0068    0.0131    0.1262 v u_rx0._2209_/Y (AND2x2_ASAP7_75t_R)
                       0.0068    0.0003    0.1265 v u_rx0.input_data[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.1265   data arrival time
   
                                 0.0000    0.0000   clock rx_clk0 (rise edge)
                                 0.0000    0.0000   clock source latency
        1    9.9459    0.0201    0.0109    0.0109 ^ rx_clk0 (in)
        7   17.1857    0.0127    0.0154    0.0264 ^ clkbuf_0_rx_clk0/Y (BUFx16f_ASAP7_75t_SL)
        1    1.6086    0.0077    0.0146    0.0410 ^ clkbuf_1_0_0_rx_clk0/Y (BUFx12_ASAP7_75t_SL)
        1    8.4676    0.0097    0.0146    0.0556 ^ clkbuf_2_0_0_rx_clk0/Y (BUFx12_ASAP7_75t_SL)
        7   20.6822    0.0156    0.0220    0.0776 ^ clkbuf_3_0__f_rx_clk0/Y (BUFx12_ASAP7_75t_SL)
       12    9.9614    0.0120    0.0269    0.1045 ^ clkbuf_leaf_1_rx_clk0/Y (BUFx12_ASAP7_75t_SL)
                       0.0152    0.0033    0.1078 ^ u_rx0.input_data[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0100    0.1178   clock uncertainty
                                 0.0000    0.1178   clock reconvergence pessimism
                                 0.0046    0.1225   library hold time
                                           0.1225   data required time
   -------------------------------------------------------------------------------------
                                           0.1225   data required time
                                          -0.1265   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0040   slack (MET)
   
    slack ns  unit       group        endpoint
      0.0040  u_rx0      rx_clk0      u_rx0.input_data[35]$_DFF_P_
      0.0043  u_rx0      rx_clk0      u_rx0.input_data[69]$_DFF_P_
      0.0044  u_rx0      rx_clk0      u_rx0.input_data[36]$_DFF_P_
      0.0045  u_rx0      rx_clk0      u_rx0.input_valid$_DFF_P_
      0.0045  u_rx3      rx_clk3      u_rx3.slot[4].word[34]$_DFF_P_
      0.0050  u_rx0      rx_clk0      u_rx0.input_data[66]$_DFF_P_
      0.0051  u_rx1      rx_clk1      u_rx1.input_data[69]$_DFF_P_
      0.0051  u_rx2      rx_clk2      u_rx2.input_data[64]$_DFF_P_
      0.0052  u_rx2      rx_clk2      u_rx2.input_data[94]$_DFF_P_
      0.0053  u_rx2      rx_clk2      u_rx2.input_data[63]$_DFF_P_
   (25 paths in the report, 10 endpoints listed)

   hold at FF, shift
   
    slack ns  unit       group        endpoint
      0.0040  u_rx0      rx_clk0      u_rx0.input_data[35]$_DFF_P_
      0.0043  u_rx0      rx_clk0      u_rx0.input_data[69]$_DFF_P_
      0.0044  u_rx0      rx_clk0      u_rx0.input_data[36]$_DFF_P_
      0.0045  u_rx0      rx_clk0      u_rx0.input_valid$_DFF_P_
      0.0045  u_rx3      rx_clk3      u_rx3.slot[4].word[34]$_DFF_P_
      0.0050  u_rx0      rx_clk0      u_rx0.input_data[66]$_DFF_P_
      0.0051  u_rx1      rx_clk1      u_rx1.input_data[69]$_DFF_P_
      0.0051  u_rx2      rx_clk2      u_rx2.input_data[64]$_DFF_P_
      0.0052  u_rx2      rx_clk2      u_rx2.input_data[94]$_DFF_P_
      0.0053  u_rx2      rx_clk2      u_rx2.input_data[63]$_DFF_P_
   (25 paths in the report, 10 endpoints listed)

What was not run
----------------

The release run is recorded apart (record "Release run of 1.0"). The top
trial and the Liberty check are not part of ``make signoff``. They were run
on the same layout in the working checkout (record "Integration figures of
the final layout").
