Whole sign-off run with the 10 ps hold ECO margin
=================================================

The routed hold ECO (``flow/eco.tcl``) repaired hold to a margin of 5 ps,
and the whole run of commit cc6386e read +4.0 ps of hold at FF (record
"Whole sign-off run of the final layout"). Flat timing of a top that holds
the block reads hold inside it some picoseconds worse than the block alone,
so commit 0a088f8 raises the ECO's margin to 10 ps and changes nothing
else. Clock trees, placement and routing up to the ECO are those of the
final layout; the ECO then inserts 2,600 hold buffers where it inserted
1,482, and the router reports 0 markers after it. Commit b8cf49f commits
the views of the new layout (``make views-commit``).

Commit b8cf49f was cloned into an empty checkout with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` was
run there once. It built the netlist, the layout, its GDS and views in 11
minutes, ran the electrical gate (0 pins over any limit) and the clock
report, then ``signoff run`` in full, the current map and the own checks,
and exited 0 after 116 minutes. The routed DEF had the same SHA-256
(9e51fb8d83f0) as the working build of the same commit. ``runs/signoff.csv``
is the record that this run wrote, committed as f169064.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 11 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    6 of 6 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  crossings    6 of 6 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  placement    4 of 4 items passed, 1121 s
   PASS  lvs          7 of 7 items passed, 1250 s
   PASS  gatesim      22 of 22 items passed, 1990 s
   PASS  grid         7 of 7 items passed, 1994 s
   PASS  macros       11 of 11 items passed, 2084 s
   PASS  mutants      2 of 2 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2562 s
   PASS  power        7 of 7 items passed, 2600 s
   PASS  electrical   13 of 13 items passed, 2673 s
   PASS  parasitics   3 of 3 items passed, 2676 s
   PASS  slack        42 of 42 items passed, 2684 s
   PASS  corners      11 of 11 items passed, 2684 s
   PASS  ir           2 of 2 items passed, 3142 s
   PASS  exceptions   3 of 3 items passed, 5334 s
   PASS  clocks       34 of 34 items passed, 5337 s
   PASS  constrained  19 of 19 items passed, 5337 s
   PASS  sdc          26 of 26 items passed, 5342 s
   PASS  routing      5 of 5 items passed, 6106 s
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

Sign-off's figures, from the run's ``report.json``, against the whole run of
cc6386e:

================================  ==========================  ==========================
figure                            cc6386e (ECO margin 5 ps)   b8cf49f (ECO margin 10 ps)
================================  ==========================  ==========================
setup slack at SS                 +105.2 ps func, +147.1      +105.2 ps func, +147.1
                                  ps shift                    ps shift
hold slack at FF                  +4.0 ps func and shift      +7.9 ps func and shift
hold slack at SS, TT              not listed                  +28.2 ps, +19.3 ps
clock slew at TT, worst           56.68 ps (limit 60)         56.68 ps (limit 60)
clock latency, skew               286.3 ps, 46.8 ps           286.4 ps, 46.8 ps
static IR drop, worst rail        1.25% (8.75 mV), VSS        1.25% (8.75 mV), VSS
power in the workload             170.9 mW                    171.0 mW (125.0 in the
                                                              SRAMs, 1.66 leakage)
cell area, placed cells           14,727 um2, 88,681          14,793 um2, 89,799
wire length, vias                 882,251 um, 1,003,935       883,366 um, 1,008,626
router check                      0 violations                0 violations
DRC markers judged, stock         0, 80,073                   0, 80,389
mutants caught                    29 of 30, 19 of 20          29 of 30, 19 of 20
throughput                        377.94 bits a cycle         377.94 bits a cycle
================================  ==========================  ==========================

``make hold-cells`` on the same layout (working build of b8cf49f, DEF
9e51fb8d83f0) counts 4,389 hold cells (282.3 um2), against 3,271 (217.2
um2): the symbol slip 1,591, the packer 1,259, scan inputs 585, the lane
receivers 449, SRAM inputs 80 and 425 elsewhere. That is still under a
third of the 16,132 of layout C. The ten worst hold endpoints are all in the
lane receivers: the worst path runs between two elastic-buffer entries of
lane 1, and most of the others end on lane input registers behind the
``serdes*`` ports, whose minimum input delay is 0 ps.
The flow's own timing after the ECO read +10.07 ps at FF; sign-off reads
+7.9 ps. The clock report, the Gray-bus report and the clock trees are
unchanged, since the ECO touches no clock net: the Gray-bus table of the
record "Gray-bus report on the final layout" came out the same in this
run's own checks. The current map adds up to 244.3 mA.

Worst paths
-----------

Sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), cut by ``flow/timing_excerpt.py``. In shift mode the worst
hold path is the same lane input as in func, so only its endpoints are
listed.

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
        4   31.8627    0.0381    0.0316    0.1018 ^ clkbuf_2_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        7   44.2173    0.0498    0.0480    0.1499 ^ clkbuf_3_2__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       12   39.6258    0.0496    0.0581    0.2080 ^ clkbuf_leaf_7_core_clk/Y (BUFx12_ASAP7_75t_SL)
       13   34.7142    0.0436    0.0492    0.2572 ^ clkbuf_5_7__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
       58   34.2215    0.0414    0.0462    0.3034 ^ clkbuf_leaf_101_core_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0422    0.0032    0.3067 ^ u_phase.lane_bits2[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.1488    0.0584    0.1132    0.4198 v u_phase.lane_bits2[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    1.7894    0.0698    0.0840    0.5038 v u_phase._0659_/SN (FAx1_ASAP7_75t_L)
        2    1.6123    0.0647    0.0809    0.5847 v u_phase._0661_/SN (FAx1_ASAP7_75t_L)
        2    2.0020    0.0393    0.0230    0.6077 ^ u_phase._0663_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.6732    0.0428    0.0251    0.6328 v u_phase._0668_/CON (FAx1_ASAP7_75t_L)
        1    1.5470    0.0281    0.0191    0.6520 ^ u_phase._0669_/Y (INVx1_ASAP7_75t_SL)
        1    0.6553    0.0431    0.0222    0.6742 v u_phase._0674_/CON (FAx1_ASAP7_75t_L)
        1    1.5055    0.0278    0.0189    0.6931 ^ u_phase._0675_/Y (INVx1_ASAP7_75t_SL)
        1    0.6552    0.0455    0.0221    0.7152 v u_phase._0680_/CON (FAx1_ASAP7_75t_L)
        1    1.5057    0.0284    0.0193    0.7345 ^ u_phase._0681_/Y (INVx1_ASAP7_75t_SL)
        1    0.6543    0.0466    0.0223    0.7567 v u_phase._0685_/CON (FAx1_ASAP7_75t_L)
        2    1.1950    0.0256    0.0173    0.7740 ^ u_phase._0686_/Y (INVx1_ASAP7_75t_SL)
        2    1.1419    0.0170    0.0218    0.7959 ^ u_phase._0698_/Y (AO21x1_ASAP7_75t_SL)
        4    2.1388    0.0203    0.0138    0.8097 v u_phase._0699_/Y (INVx1_ASAP7_75t_SL)
        1    1.5120    0.0187    0.0348    0.8444 v u_phase._0704_/Y (MAJx2_ASAP7_75t_L)
        3    1.7612    0.0821    0.0374    0.8818 ^ u_phase._0705_/CON (FAx1_ASAP7_75t_L)
        1    1.5498    0.0205    0.0329    0.9147 ^ u_phase._0718_/Y (MAJx2_ASAP7_75t_SL)
        2    1.6286    0.0586    0.0274    0.9421 v u_phase._0719_/CON (FAx1_ASAP7_75t_L)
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
        2    8.4433    0.0154    0.0380    1.0016 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   30.7281    0.0370    0.0282    1.0298 ^ clkbuf_2_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        6   12.2725    0.0228    0.0479    1.0777 ^ clkbuf_3_3__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
        5   31.5759    0.0398    0.0317    1.1094 ^ clkbuf_4_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
       13   29.9264    0.0387    0.0426    1.1520 ^ clkbuf_5_8__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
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
      0.1146  u_config   core_clk     u_config.out_data[7]$_DFFE_PP_
      0.1149  u_config   core_clk     u_config.out_data[29]$_DFFE_PP_
      0.1747  u_rx1      rx_clk1      u_rx1.input_data[23]$_DFF_P_
      0.1939  port       rx_clk0      scan_out[1]
      0.2074  port       rx_clk0      scan_out[0]
      0.2135  u_rx2      rx_clk2      u_rx2.input_data[33]$_DFF_P_
      0.2144  port       rx_clk1      scan_out[3]
   (30 paths in the report, 10 endpoints listed)

   hold at FF, func

   Startpoint: u_rx1.slot[1].word[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by rx_clk1)
   Endpoint: u_rx1.slot[3].word[2]$_DFF_P_
             (rising edge-triggered flip-flop clocked by rx_clk1)
   Path Group: rx_clk1
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk1 (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.3822    0.0121    0.0052    0.0052 ^ rx_clk1 (in)
        1   17.7758    0.0082    0.0117    0.0169 ^ clkbuf_0_rx_clk1/Y (BUFx16f_ASAP7_75t_SL)
        7   13.5599    0.0120    0.0290    0.0459 ^ clkbuf_leaf_0_rx_clk1/Y (BUFx16f_ASAP7_75t_SL)
        1    5.7442    0.0393    0.0246    0.0706 ^ u_rx1.slot[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        6   14.5656    0.0115    0.0182    0.0888 ^ clkbuf_0_u_rx1__0766_/Y (BUFx16f_ASAP7_75t_SL)
       18   15.1093    0.0139    0.0170    0.1057 ^ clkbuf_leaf_5_u_rx1__0766_/Y (BUFx12_ASAP7_75t_SL)
                       0.0184    0.0039    0.1097 ^ u_rx1.slot[1].word[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    1.5988    0.0184    0.0392    0.1489 v u_rx1.slot[1].word[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0184    0.0001    0.1490 v u_rx1.slot[3].word[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1490   data arrival time

                                 0.0000    0.0000   clock rx_clk1 (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.9760    0.0130    0.0063    0.0063 ^ rx_clk1 (in)
        1   18.3696    0.0082    0.0132    0.0195 ^ clkbuf_0_rx_clk1/Y (BUFx16f_ASAP7_75t_SL)
        7   18.0631    0.0142    0.0335    0.0530 ^ clkbuf_leaf_0_rx_clk1/Y (BUFx16f_ASAP7_75t_SL)
        1    7.3748    0.0495    0.0333    0.0863 ^ u_rx1.slot[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        6   15.9045    0.0124    0.0210    0.1073 ^ clkbuf_0_u_rx1__0763_/Y (BUFx16f_ASAP7_75t_SL)
       15   13.8529    0.0127    0.0171    0.1244 ^ clkbuf_leaf_4_u_rx1__0763_/Y (BUFx12_ASAP7_75t_SL)
                       0.0225    0.0063    0.1307 ^ u_rx1.slot[3].word[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0100    0.1407   clock uncertainty
                                -0.0071    0.1336   clock reconvergence pessimism
                                 0.0074    0.1411   library hold time
                                           0.1411   data required time
   -------------------------------------------------------------------------------------
                                           0.1411   data required time
                                          -0.1490   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0079   slack (MET)

    slack ns  unit       group        endpoint
      0.0079  u_rx1      rx_clk1      u_rx1.slot[3].word[2]$_DFF_P_
      0.0082  u_rx2      rx_clk2      u_rx2.input_data[62]$_DFF_P_
      0.0085  u_rx2      rx_clk2      u_rx2.input_data[72]$_DFF_P_
      0.0086  u_rx1      rx_clk1      u_rx1.slot[3].word[23]$_DFF_P_
      0.0088  u_rx1      rx_clk1      u_rx1.input_data[26]$_DFF_P_
      0.0089  u_rx1      rx_clk1      u_rx1.slot[3].word[83]$_DFF_P_
      0.0089  u_rx2      rx_clk2      u_rx2.input_data[66]$_DFF_P_
      0.0091  u_rx0      rx_clk0      u_rx0.input_data[68]$_DFF_P_
      0.0094  u_rx2      rx_clk2      u_rx2.input_data[45]$_DFF_P_
      0.0094  u_rx2      rx_clk2      u_rx2.input_data[60]$_DFF_P_
   (25 paths in the report, 10 endpoints listed)

   hold at FF, shift

    slack ns  unit       group        endpoint
      0.0079  u_rx1      rx_clk1      u_rx1.slot[3].word[2]$_DFF_P_
      0.0082  u_rx2      rx_clk2      u_rx2.input_data[62]$_DFF_P_
      0.0085  u_rx2      rx_clk2      u_rx2.input_data[72]$_DFF_P_
      0.0086  u_rx1      rx_clk1      u_rx1.slot[3].word[23]$_DFF_P_
      0.0088  u_rx1      rx_clk1      u_rx1.input_data[26]$_DFF_P_
      0.0089  u_rx1      rx_clk1      u_rx1.slot[3].word[83]$_DFF_P_
      0.0089  u_rx2      rx_clk2      u_rx2.input_data[66]$_DFF_P_
      0.0091  u_rx0      rx_clk0      u_rx0.input_data[68]$_DFF_P_
      0.0094  u_rx2      rx_clk2      u_rx2.input_data[45]$_DFF_P_
      0.0094  u_rx2      rx_clk2      u_rx2.input_data[60]$_DFF_P_
   (25 paths in the report, 10 endpoints listed)

Hand-off checks
---------------

These were run on the working build of the same layout (commit 0a088f8 and
the commits after it, DEF 9e51fb8d83f0), not in the clean clone:

==================================  ==============================================================
command                             result
==================================  ==============================================================
``make liberty-check``              SS: pass, FF: pass
``make top-trial top-trial-flips``  single, column, paired and square placements: PASS, 0 router
                                    markers, overlap check pass (21 s)
``make pin-table-check``            the committed pin table matches the DEF
``make hold-cells``                 4,389 hold cells, 282.3 um2
==================================  ==============================================================

What was not run
----------------

The release run is recorded apart.
