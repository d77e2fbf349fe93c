r35: power by unit, clock gate and register on release 1.3
==========================================================

``make power-breakdown`` was extended to split the standard cells by unit,
the clock tree by the gate it hangs below, and the registers by their gate
and by name, with the share of cycles in which each register's clock runs
and the share in which its output changes (commit ``8cab13a``). It ran on
the same inputs as run r34: r32's layout ``build/flow/final/ceiba_tnr.def``
(commit ``ee5030b``), r32's slow-corner parasitics and workload activity
from ``build/signoff/ceiba_tnr``, and the idle check's blanking and preview
activity from ``build/own_checks/power`` of the same ``make signoff``. It
took 1,140 s at four threads, against r34's 422 s, because each state is
summed a second time with the registers held still.

.. code-block:: text

   make power-breakdown POWER_THREADS=4

   power_breakdown: clock walk: 3459 tree cells, 25052 registers and macros on a clock
   power_breakdown: workload: 364730 of 364730 pins take their activity from the table, 0 more from another pin on their net
   power_breakdown: blanking: 359514 of 364730 pins take their activity from the table, 5128 more from another pin on their net
   power_breakdown: preview: 359514 of 364730 pins take their activity from the table, 5128 more from another pin on their net
   power_breakdown: PASS: 3 states broken down, figures in build/power_breakdown/breakdown.json

Every figure of r34 came out the same (45.841 mW of standard cells at full
load, 3.572 and 3.404 mW in blanking and preview). The tables below are cut
from ``build/power_breakdown/breakdown.txt``. The register table keeps the
workload rows, and the register groups the first 20.

.. code-block:: text

   Standard cells by unit, off the clock tree (workload in detail)

   =====================  =====  =========  ============  =================  ========  ========  ===========  ==========
   unit                   cells  registers  registers mW  inferred gates mW  logic mW  total mW  blanking mW  preview mW
   =====================  =====  =========  ============  =================  ========  ========  ===========  ==========
   u_block_matcher        35097  10031      5.873         0.275              3.120     9.268     0.279        0.231
   lane[0].u_update_lane  9265   2015       3.246         0.000              1.494     4.739     0.132        0.104
   lane[1].u_update_lane  8758   1991       3.203         0.000              1.412     4.615     0.117        0.090
   u_state_window         4592   1265       0.824         0.075              1.295     2.194     0.038        0.035
   u_state_writeback      6368   3401       1.107         0.119              0.713     1.939     0.046        0.045
   u_prefetch             3395   1024       1.093         0.071              0.439     1.604     0.053        0.052
   u_ref_builder          3973   1169       0.661         0.047              0.788     1.497     0.083        0.050
   u_warp_fetch           2968   837        0.771         0.085              0.424     1.280     0.056        0.037
   u_line_buffer          1835   635        0.757         0.029              0.350     1.137     0.008        0.006
   u_bayer_out            1416   697        0.250         0.025              0.174     0.449     0.012        0.011
   u_pix_intake           740    264        0.282         0.018              0.107     0.407     0.141        0.141
   u_stripe_sequencer     1029   317        0.306         0.013              0.075     0.395     0.250        0.249
   top                    336    118        0.196         0.000              0.037     0.233     0.048        0.047
   u_w_binning            267    39         0.066         0.000              0.044     0.110     0.007        0.005
   u_config_cdc           1747   782        0.035         0.020              0.006     0.061     0.055        0.055
   u_apb_regs             1055   413        0.012         0.001              0.002     0.016     0.016        0.016
   u_core_rst_sync        8      2          0.005         0.000              0.000     0.005     0.005        0.005
   u_east_rst_sync        4      2          0.003         0.000              0.000     0.003     0.003        0.003
   u_north_rst_sync       4      2          0.003         0.000              0.000     0.003     0.003        0.003
   u_west_rst_sync        4      2          0.003         0.000              0.000     0.003     0.003        0.003
   spares                 1100   110        0.000         0.000              0.001     0.002     0.002        0.002
   u_apb_rst_sync         4      2          0.001         0.000              0.000     0.001     0.001        0.001
   =====================  =====  =========  ============  =================  ========  ========  ===========  ==========

   Clock tree by the gate it hangs below (workload)

   ==================  =======  =======  =======  =======  =====  =============  ============  ===========  ============  ==========  ===============  ========
   below               buffers  BUFx16f  BUFx12f  smaller  sinks  worst sink ps  clock runs %  internal mW  switching mW  leakage mW  SLVT leakage mW  total mW
   ==================  =======  =======  =======  =======  =====  =============  ============  ===========  ============  ==========  ===============  ========
   u_gate_matcher      844      493      86       265      10031  29.5           96.0          2.112        2.161         0.401       0.401            4.673
   u_gate_window       284      98       54       132      1297   29.9           96.0          1.465        1.054         0.088       0.088            2.607
   u_gate_lanes        137      1        117      19       4032   31.0           76.8          1.046        1.282         0.034       0.034            2.363
   core_clk (root)     182      72       26       84       1368   29.4           100.0         0.598        0.476         0.064       0.064            1.138
   u_gate_fetch        150      50       17       83       878    28.8           96.0          0.653        0.388         0.038       0.038            1.079
   u_gate_writeback    279      234      23       22       3401   19.8           69.5          0.488        0.362         0.165       0.165            1.015
   u_gate_line_buffer  76       29       9        38       683    32.8           96.0          0.499        0.408         0.020       0.020            0.927
   u_gate_prefetch     87       45       6        36       1024   32.5           96.1          0.490        0.336         0.029       0.029            0.856
   u_gate_ref_builder  116      81       10       25       1173   27.1           96.0          0.372        0.357         0.059       0.059            0.788
   u_gate_bayer        78       53       6        19       697    17.9           67.2          0.154        0.083         0.039       0.039            0.276
   apb_pclk (root)     69       25       27       17       429    23.1           100.0         0.037        0.017         0.028       0.028            0.082
   u_gate_binning      8        1        0        7        39     22.3           96.0          0.046        0.032         0.001       0.001            0.079
   all                 2310     1182     381                                                   7.960        6.955         0.968       0.968            15.883
   ==================  =======  =======  =======  =======  =====  =============  ============  ===========  ============  ==========  ===============  ========

   Clock-tree cells by master (workload)

   ====================  =====  ===================  ==================  ==========  ========
   cell                  count  median load slew ps  worst load slew ps  leakage mW  total mW
   ====================  =====  ===================  ==================  ==========  ========
   BUFx12f_ASAP7_75t_SL  381    28.0                 71.4                0.111       6.409
   BUFx16f_ASAP7_75t_SL  1182   16.1                 63.8                0.755       4.568
   BUFx8_ASAP7_75t_SL    308    23.7                 60.5                0.050       3.482
   BUFx4_ASAP7_75t_SL    439    16.3                 66.7                0.050       1.378
   ====================  =====  ===================  ==================  ==========  ========

   Registers by the clock gate they hang behind

   ========  ==================  ============  =========  ========  =============  ============  ================  ============  ============
   state     below               nearest gate  registers  power mW  clock-only mW  clock runs %  output toggles %  idle edges %  idle-edge mW
   ========  ==================  ============  =========  ========  =============  ============  ================  ============  ============
   workload  u_gate_lanes        unit gate     4032       6.478     4.184          76.8          21.9              71.5          4.453
   workload  u_gate_matcher      unit gate     2731       4.314     3.540          96.0          10.1              89.5          4.801
   workload  u_gate_matcher      inferred      7300       1.560     0.510          5.4           2.1               60.3          0.633
   workload  u_gate_writeback    inferred      3378       1.066     0.345          7.7           3.0               61.6          0.437
   workload  u_gate_fetch        inferred      766        0.643     0.404          39.8          9.6               75.9          0.647
   workload  u_gate_line_buffer  unit gate     355        0.592     0.441          96.0          17.6              81.6          0.587
   workload  u_gate_prefetch     inferred      678        0.551     0.304          34.0          12.5              63.4          0.404
   workload  u_gate_prefetch     unit gate     346        0.542     0.456          96.1          10.8              88.8          0.630
   workload  u_gate_window       inferred      1088       0.537     0.259          17.9          6.4               64.1          0.363
   workload  core_clk (root)     none          279        0.470     0.387          100.0         8.9               91.1          0.621
   workload  u_gate_ref_builder  unit gate     226        0.421     0.294          96.0          19.1              80.1          0.365
   workload  u_gate_window       unit gate     177        0.287     0.234          96.0          9.2               90.4          0.387
   workload  u_gate_ref_builder  inferred      943        0.240     0.089          6.9           2.8               59.6          0.112
   workload  u_gate_line_buffer  inferred      320        0.222     0.124          29.7          11.2              62.2          0.155
   workload  u_gate_bayer        inferred      674        0.220     0.060          6.8           2.7               59.5          0.080
   workload  core_clk (root)     inferred      1089       0.203     0.108          7.2           2.1               70.8          0.164
   workload  u_gate_fetch        unit gate     112        0.196     0.145          96.0          14.8              84.6          0.210
   workload  u_gate_binning      unit gate     39         0.066     0.049          96.0          14.4              85.0          0.075
   workload  u_gate_writeback    unit gate     23         0.041     0.026          69.5          11.7              83.2          0.045
   workload  u_gate_bayer        unit gate     23         0.030     0.022          67.2          10.1              85.0          0.039
   workload  apb_pclk (root)     none          72         0.014     0.014          100.0         0.0               100.0         0.025
   workload  apb_pclk (root)     inferred      357        0.001     0.000          0.2           0.0               97.9          0.000
   workload  unclocked           none          110        0.000     0.000          0.0           0.0               -             0.000
   ========  ==================  ============  =========  ========  =============  ============  ================  ============  ============

   Register groups by power (workload, the first 30)

   =============================================  =========  ==========================  ========  ============  ================  ============  ============
   group                                          registers  behind                      power mW  clock runs %  output toggles %  idle edges %  idle-edge mW
   =============================================  =========  ==========================  ========  ============  ================  ============  ============
   u_block_matcher.sum_active                     1344       u_gate_matcher              2.007     96.0          8.5               91.2          2.361
   u_block_matcher.difference                     896        u_gate_matcher              1.456     96.0          11.4              88.1          1.551
   lane[0].u_update_lane.colour_line              528        u_gate_lanes                0.875     76.8          30.0              60.9          0.472
   lane[1].u_update_lane.colour_line              528        u_gate_lanes                0.871     76.8          29.9              61.0          0.465
   u_block_matcher.active                         936        u_gate_matcher, inferred    0.736     29.3          12.3              58.0          0.422
   u_state_writeback.entry                        3120       u_gate_writeback, inferred  0.693     2.8           1.1               58.9          0.143
   u_block_matcher.window                         2808       u_gate_matcher, inferred    0.519     0.6           0.2               59.1          0.028
   u_warp_fetch.data_station                      512        u_gate_fetch, inferred      0.347     33.5          6.2               81.5          0.393
   u_state_window.bank[*].wr_station_data         512        u_gate_window, inferred     0.270     19.1          6.9               63.8          0.173
   u_state_window.bank[*].rdata_q                 512        u_gate_window, inferred     0.243     16.6          6.2               62.7          0.162
   u_prefetch.head                                130        u_gate_prefetch             0.240     96.1          25.1              73.8          0.192
   u_prefetch.wr_data                             256        u_gate_prefetch, inferred   0.228     38.3          13.3              65.3          0.177
   u_block_matcher.pixel                          104        u_gate_matcher              0.196     96.0          16.8              82.5          0.178
   u_state_writeback.out_entry                    130        mixed                       0.194     69.5          25.4              63.5          0.152
   u_warp_fetch.lane_state                        128        u_gate_fetch, inferred      0.183     67.0          23.8              64.4          0.145
   u_state_writeback.spare                        130        u_gate_writeback, inferred  0.181     65.8          24.4              62.9          0.147
   u_prefetch.spare                               130        u_gate_prefetch             0.178     96.1          0.0               100.0         0.270
   u_prefetch.tap_data                            192        u_gate_prefetch, inferred   0.176     38.3          16.6              56.7          0.113
   lane[0].u_update_lane.prior_line               144        u_gate_lanes                0.174     76.8          5.8               92.5          0.209
   lane[1].u_update_lane.prior_line               144        u_gate_lanes                0.174     76.8          5.8               92.4          0.201
   =============================================  =========  ==========================  ========  ============  ================  ============  ============

Main figures
------------

- Of the 45.8 mW of standard cells at full load, the clock tree with the
  unit gates takes 15.9 mW, and the registers, inferred gates and logic of
  the units 30.0 mW. The block matcher is the largest unit (9.3 mW off the
  tree, 4.7 mW of tree below ``u_gate_matcher``), then the two update
  lanes (4.7 and 4.6 mW, 2.4 mW of tree).
- 1,182 of the tree's 2,310 buffers are BUFx16f, and 1,061 of these sit
  right after an inferred gate with a median of 15 registers and a median
  slew of 16 ps at them, against the 70 ps limit. The whole tree is SLVT
  and draws 0.97 mW of leakage at full load and 1.23 mW in blanking.
- The registers' clocks have idle edges, which load a value that is
  already held, in 60 % to 100 % of their clocked cycles. Their clock-only
  power with each register's share of the cell driving its clock pin is
  15.2 mW, an upper bound for any gating. Most of it is in registers that
  hang right behind a unit gate and load every cycle: 4,032 in the lanes
  (clock 76.8 %, output 21.9 %, 4.45 mW) and 2,731 in the matcher (clock
  96.0 %, output 10.1 %, 4.80 mW), of which ``sum_active`` and
  ``difference`` alone make 3.9 mW.
- In blanking and preview every unit gate but the prefetch one stays
  closed. What stays on is the tree from ``core_clk`` to the gates
  (1.0 mW), the 279 registers on the ungated clock (0.43 mW, mostly
  ``u_stripe_sequencer`` and ``u_pix_intake``), and leakage.

Idle figures of the idle check
------------------------------

The idle check of r32 gave 3.332 mW in blanking where the breakdown gives
3.572 mW on the same activity. The two were run on the same layout and
blanking activity with one setting changed at a time, with the check's own
mapping of net activity to pins (SAIF) unless noted:

================================================================  ===========
 Setting                                                          Blanking mW
================================================================  ===========
 idle check as in r32: its extraction, ideal clocks, kit views    3.3319
 the same with no parasitics read at all                          3.3319
 the same, propagated clocks                                      3.3270
 sign-off parasitics (``SS.spef``), ideal clocks                  3.5495
 sign-off parasitics, propagated clocks                           3.5720
 and the SRAM views whose read data has activity                  3.5830
 and the breakdown's pin table, which is the breakdown            3.5720
 idle check after the fix (its extraction read back)              3.5668
================================================================  ===========

The check's parasitics never reached the timer. It extracted them with
``extract_parasitics`` in the same session as the power report, and the
timer then saw no wire on any net: ``report_net`` gave 0 fF of wire on
``clknet_leaf_0_core_clk`` after the extraction, against 41.5 fF from the
same extraction written to SPEF and read back. The figures were those of a
run without parasitics to four digits. That accounts for 0.218 of the
0.240 mW. The ideal clocks account for 0.022 mW, and the SRAM views and the
pin mapping cancel (+0.011 and -0.011 mW). The extraction itself matches
the sign-off run's: the SPEF that it writes holds the same total
capacitance on every net (133.952 pF on the signal nets, 8.577 pF on the
clock nets).

The check now writes its extraction to a SPEF file and reads it back,
requires that at most 1 % of the nets with loads are left without wires,
and propagates the clocks of a routed layout (commit ``5bae95f``). Run on
r32's layout, netlist and activity it gives:

.. code-block:: text

   make -f tools/checks.mk idle-power-report OWN_BUILD=<new folder> \
     OWN_POWER_NETLIST=<r32>/own_checks/netlist/ceiba_tnr.v OWN_POWER_LAYOUT=<r32>/flow/final/ceiba_tnr.def \
     OWN_POWER_BLANKING=<r32>/own_checks/power/blanking.saif OWN_POWER_PREVIEW=<r32>/own_checks/power/preview.saif \
     OWN_POWER_LOAD=<r32>/own_checks/power/workload.saif

   idle_power: parasitics leave 0 of 90735 nets with loads without wires (1318 drivers unannotated in all)
   cells                3.5668       3.3996      45.4879
   FIGURE idle_power_pct 7.84
   idle_power: PASS: idle standard-cell power 7.84% of full load in blanking against 15% (final)

==================  ================  ================  ==========
 Figure              Idle check, r32   Idle check, r35   Breakdown
==================  ================  ================  ==========
 Blanking mW         3.332             3.567             3.572
 Preview mW          3.171             3.400             3.404
 Full load mW        39.922            45.488            45.841
 Blanking %          8.35              7.84              7.79
 Preview %           7.94              7.47              7.43
==================  ================  ================  ==========

The 1,318 drivers without wires drive nothing (spare cells, unused half
adder carries and SRAM read bits). The report took 864 s on one thread.
The remaining 0.005 mW in blanking comes from the resistance of the two
extractions, whose capacitance is the same: the sign-off run sets the via
resistances and the check does not, so the slews differ a little. The check's full
load is its own workload run from the first pixel beat to the last output
beat, 0.8 % below the sign-off activity of the whole run. The r32 figure of
8.35 % was the ratio of two figures without wires, so it was low on both
sides and stayed under the limit.

Not run: the idle check's simulations, which were taken from r32 as they
were, the sign-off command, and any layout change. The breakdown's
bad-input test (15 cases) and the own checks' bad-input test (11 cases,
one new) pass. Glitches are not counted, and the SRAM figures rest on
typical-only views and are estimates.
