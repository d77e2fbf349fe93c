r37: make signoff on a clean checkout of the release 1.4 base
==============================================================

Run r37 is one ``make signoff`` on a clean checkout of commit ``4d70025``,
with ``build/`` a link to an empty folder: the flow to GDS, the sign-off
command with ``--record``, the own checks and the bus plan check in the
same call. The rebuilt base equals ``eco/base.sha256`` (four sums, the
DEF, GDS and both netlists), and so equals the layout of run r36.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  crossings    9 of 9 items passed, 313 s
   PASS  grid         7 of 7 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 731 s
   PASS  coverage     3 of 3 items passed, 865 s
   PASS  bench        16 of 16 items passed, 948 s
   PASS  placement    4 of 4 items passed, 1235 s
   PASS  rtl          7 of 7 items passed, 1322 s
   PASS  power        4 of 4 items passed, 1489 s
   PASS  macros       11 of 11 items passed, 1680 s
   PASS  electrical   13 of 13 items passed, 1711 s
   PASS  parasitics   3 of 3 items passed, 1712 s
   PASS  slack        36 of 36 items passed, 1716 s
   PASS  corners      11 of 11 items passed, 1716 s
   PASS  ir           2 of 2 items passed, 1856 s
   PASS  exceptions   3 of 3 items passed, 2466 s
   PASS  clocks       16 of 16 items passed, 2466 s
   PASS  constrained  19 of 19 items passed, 2466 s
   PASS  sdc          21 of 21 items passed, 2466 s
   PASS  routing      6 of 6 items passed, 3071 s
   PASS  gatesim      24 of 24 items passed, 3202 s
   PASS  drc          3 of 3 items passed, 3920 s
   PASS  mutants      2 of 2 items passed, 4028 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ceiba_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals power_mw pass 132.96 (at most 140)

The own checks and the bus plan check of the same call:

.. code-block:: text

   slvt_share: PASS: SLVT 962 of 87054 standard cells, 1.1% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9217 core and 1250 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6
   scan_shift: PASS: 16 chains of 25009 flip-flops shift, 429 to 1639 long, and all 1301 clock gates are on scan_en; 106 spare flip-flops and 53 spare clock gates are tied off outside the chains
   idle_power: PASS: idle standard-cell power 5.25% of full load in blanking against 15% (final)
   5 passed, 0 failed
   bus_plan: token u_stripe_sequencer.tok_j -> u_warp_fetch.rd_word: 15.1 ps slack
   bus_plan: PASS, 12 buses, 0 failures
   signoff: 0 steps failed

The whole call took 93 minutes (``real 93m16s``). The idle check, with its
parasitics now read back from SPEF (run r35), gave 2.14 mW in blanking,
2.04 mW in preview and 40.73 mW over its workload window, 5.25 % and
5.01 %. Release 1.3 gave 7.84 % and 7.47 % by the same check (run r35):
the LVT tree takes most of the tree's leakage, which runs in idle too.
The same checks on the layout of run r36 in the working tree gave the
same figures.

Against release 1.3
-------------------

The table gives every figure of the sign-off command that moved by more
than the record's tolerance (2 %, and 2 % of the period for a slack),
against run r32 on commit ``ee5030b``, with the main figures for
reference. Shift mode repeats the ``func`` clock arrivals and is left out.

.. code-block:: text

   figure                                        r32 (1.3)      r37 (1.4)       change      change
   cell_area_um2                                     15919.5229     15982.3919     +62.8690    +0.39% 
   clock_arrival_apb_pclk_func_FF_ns                     0.0959         0.0832      -0.0127   -13.24% *
   clock_arrival_apb_pclk_func_SS_ns                     0.1586         0.1489      -0.0097    -6.10% *
   clock_arrival_apb_pclk_func_TT_ns                     0.1175         0.1066      -0.0109    -9.30% *
   clock_arrival_core_clk_func_FF_ns                     0.1902         0.2126      +0.0224   +11.77% *
   clock_arrival_core_clk_func_SS_ns                     0.2878         0.3450      +0.0571   +19.85% *
   clock_arrival_core_clk_func_TT_ns                     0.2236         0.2593      +0.0357   +15.94% *
   clock_latency_ns                                      0.2878         0.3450      +0.0571   +19.85% *
   clock_power_mw                                       16.6633        12.9381      -3.7252   -22.36% *
   clock_skew_ns                                         0.0416         0.0392      -0.0023    -5.56% *
   clock_slew_ps                                        24.0860        25.0480      +0.9620    +3.99% *
   combinational_power_mw                               10.4814         9.6337      -0.8477    -8.09% *
   hold_slack_func_SS_ns                                 0.0225         0.0251      +0.0026   +11.67% *
   hold_slack_func_TT_ns                                 0.0145         0.0151      +0.0006    +3.88% *
   hold_slack_ns                                         0.0084         0.0095      +0.0011   +13.68% *
   internal_power_mw                                   196.9912        49.0278    -147.9634   -75.11% *
   ir_drop_mv                                           11.5300         9.2740      -2.2560   -19.57% *
   ir_drop_pct                                           1.8302         1.4721      -0.3581   -19.57% *
   leakage_power_mw                                      7.2937         6.2519      -1.0418   -14.28% *
   macro_power_mw                                      237.2716        93.3672    -143.9043   -60.65% *
   pad_power_mw                                          0.0000         0.0000      +0.0000     +nan% 
   placed_cells                                      86285.0000     87054.0000    +769.0000    +0.89% 
   port_skew_ns                                          0.0173         0.0135      -0.0038   -22.07% *
   power_mw                                            283.1130       132.9579    -150.1550   -53.04% *
   rtl_simulation_s                                      5.9880         7.6200      +1.6320   +27.25% *
   sequential_power_mw                                  18.6967        17.0188      -1.6778    -8.97% *
   setup_slack_func_FF_ns                                0.1397         0.1287      -0.0111    -7.91% *
   setup_slack_func_SS_ns                                0.0225         0.0119      -0.0105   -46.92% *
   setup_slack_func_TT_ns                                0.1030         0.0912      -0.0118   -11.45% *
   setup_slack_ns                                        0.0225         0.0119      -0.0105   -46.92% *
   switching_power_mw                                   15.6281        14.4783      -1.1498    -7.36% *
   synth_cells                                       74595.0000     74990.0000    +395.0000    +0.53% 
   vias                                             931733.0000    951692.0000  +19959.0000    +2.14% *
   wire_capacitance_FF_pf                              142.5293       148.8170      +6.2877    +4.41% *
   wire_capacitance_SS_pf                              142.5293       148.8170      +6.2877    +4.41% *
   wire_capacitance_TT_pf                              142.5293       148.8170      +6.2877    +4.41% *
   wire_length_M2_um                                 97033.6560    102358.1210   +5324.4650    +5.49% *
   wire_length_M3_um                                215363.4510    221997.9000   +6634.4490    +3.08% *
   wire_length_M4_um                                149362.1140    156761.5480   +7399.4340    +4.95% *
   wire_length_M5_um                                185299.6600    192948.1240   +7648.4640    +4.13% *
   wire_length_M6_um                                160114.8600    167783.3880   +7668.5280    +4.79% *
   wire_length_M7_um                                104754.4960    108169.4080   +3414.9120    +3.26% *
   wire_length_um                                   911928.2370    950018.4890  +38090.2520    +4.18% *
   workload_energy_nj                                 6163.2457      2894.4361   -3268.8095   -53.04% *

Reasons for the moves:

- Power: the macro gates take the SRAM group from 237.3 to 93.4 mW (the
  views' clock pins), which is most of the internal power's fall. The LVT
  tree and the threshold recovery take 1.0 mW of leakage, and the clock
  group (LVT tree, gated macro clock nets) falls by 3.7 mW; the matcher's
  gated sums take 1.7 mW from the sequential group. All SRAM figures are
  estimates.
- Clock arrivals: the LVT tree adds 57 ps to the ``core_clk`` arrival at
  SS (36 ps at TT, 22 ps at FF). The ``apb_pclk`` tree, also LVT now, came
  out 10 to 13 ps earlier on the new placement; this was not studied
  further. Port budgets follow the arrival, and port skew fell to 10.6 ps.
- Static IR drop fell from 1.83 % to 1.47 % (VSS) with the lower cell and
  view power; the SRAM allowance in the drop analysis is unchanged.
- Wire length (+4.2 %), via count (+2.1 %) and wire capacitance (+4.4 %):
  769 more cells (hold cells and the matcher's gates), a larger tree, and
  the macro gates' wires.
- Setup at SS fell from +22.5 to +11.9 ps, within the tolerance; the worst
  path is now the read stream's input into the prefetch's ``head``
  register. Shift setup, an APB input path at 5 ns, rose by 137 ps to 1.48 ns; it was not studied further. Hold at FF is
  +9.5 ps (from +8.4 ps).
- The bench's RTL time rose by 1.6 s, from the 44 macro gates in the
  simulation and a busier machine; cycle counts are unchanged.
