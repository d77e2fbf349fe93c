r42: the 1.6 GHz base, whole sign-off from a clean checkout
===========================================================

``make signoff`` ran on a clean clone of commit ``71c9d59`` with an empty
``build/``: the flow to GDS (layout d of run r41, to the sums in
``eco/base.sha256``), the sign-off command with ``--record``, the own checks
and the bus plan check, at four jobs, in 95 minutes.

::

   SIGNOFF PASS ceiba_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=139.12 period_ns=0.625 setup_slack_ns=0.003769 hold_slack_ns=0.000691 ... pj_per_pixel=57.968
   slvt_share: PASS: SLVT 1651 of 87655 standard cells, 1.9% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9240 core and 1157 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6, core_clk at 0.625 ns
   scan_shift: PASS: 16 chains of 25009 flip-flops shift, 429 to 1639 long, and all 1309 clock gates are on scan_en; ...
   idle_power: PASS: idle standard-cell power 5.33% of full load in blanking against 15% (final)
   bus_plan: PASS, 12 buses, 0 failures
   signoff: 0 steps failed

Both goals of ``signoff/ceiba_tnr.toml`` hold: ``period_ns`` 0.625 (at most
0.625) and ``power_mw`` 139.12 mW (at most 145, an estimate, since the SRAM
views are typical only). ``pj_per_pixel`` is 57.97 pJ, against 60.09 pJ for
release 1.4 at 1.475 GHz (132.96 mW at 2.2127 Gpixel/s). The idle check's
blanking, preview and workload runs ran at 0.625 ns, as their log lines
show. The mutant draw caught 27 of 30 (19 of 20 in control logic), with the
survivors of release 1.4.

Against release 1.4
-------------------

Every figure of the sign-off command that moved by more than the record's
2 % from run r37 (release 1.4, 677.9 ps), with its reason:

==================================  ===========  ===========  ==========================================================
Figure                              r37          r42          Reason
==================================  ===========  ===========  ==========================================================
``period_ns``                       0.6779       0.625        the grade
``bench_gpixel_per_s``              2.2127       2.4000       the same frame in 31,740 cycles (31,668): ``apb_pclk``
                                                              stays at 5 ns, so the configuration before the frame
                                                              takes 72 more core cycles
Idle and preview windows (ns)       8,314 to     7,726 to     the same cycles at the shorter period
                                    11,026       10,230
``workload_ns``                     21,770       20,154       as above
``setup_slack_ns`` (SS)             +0.0119      +0.0038      the read stream into the prefetch's skid buffer, whose
                                                              clock comes 53 ps before the budgets' reference at SS
                                                              and 30 ps after it at FF (run r41)
``hold_slack_ns`` (FF)              +0.0095      +0.0007      the same paths, and a flow hold margin of 5 ps (10 ps)
Hold, SS and TT                     +25.1,       +17.1,       as above
                                    +15.1 ps     +7.1 ps
Setup, FF and TT                    +128.7,      +108.2,      the shorter period
                                    +91.2 ps     +74.0 ps
``clock_latency_ns``, core, SS      0.345        0.318        inferred gates are LVT ``ICGx2`` in place of RVT
                                                              ``ICGx1``, most of the 27 ps at SS
Core clock arrival, FF and TT       0.213,       0.201,       as above
                                    0.259        0.242
APB clock arrival, SS               0.149        0.110        the APB registers' inferred gates too
``clock_skew_ns``                   0.039        0.047        the tree within its 40 ps limit and the routing after it
``port_skew_ns``                    0.013        0.023        within the 31.25 ps (5 %) of the mean at every corner
``power_mw``                        132.96       139.12       every edge 1.085 times as often, and the repair's larger
                                                              cells; see the class table below
``internal_power_mw``               49.03        53.91        as above
``switching_power_mw``              14.48        15.62        as above
``clock_power_mw``                  12.94        14.30        as above, with the output stages on ``st_wr_ready`` and
                                                              ``bay_out_ready`` clocked every cycle
``sequential_power_mw``             17.02        18.83        as above
``combinational_power_mw``          9.63         10.67        as above
``leakage_power_mw``                6.25         6.40         689 more SLVT cells (1,651) and 601 more cells
``macro_power_mw``                  93.37        95.33        the SRAM views' clock power, 1.085 times as often
``workload_energy_nj``              2,894        2,804        the same work in 7.4 % less time, so less leakage
``ir_drop_pct``                     1.47         1.30         the worst point stays on a core clock buffer of the
                                                              spine, with less wire around it
``wire_length_um``                  950,018      923,446      M6 9.8 % shorter
``max_delays_ns``                   6.017        5.938        the crossing and reset bounds follow the core period
``rtl_simulation_s``                7.62         6.07         fewer simulated ns
==================================  ===========  ===========  ==========================================================

The standard cells take 43.80 mW at 1.6 GHz (139.12 less 95.33 mW of SRAM
group), against 39.59 mW at 1.475 GHz in release 1.4. The class budget of
``doc/power.rst`` gave 141.1 mW and 45.6 mW. ``runs/signoff.csv`` holds
the recorded figures of this run for ``ceiba_tnr``.

Not run here: the release bars (run r43), the same layout at 1.475 GHz
(run r44), the power breakdown (run r45).
