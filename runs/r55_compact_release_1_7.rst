r55: compact outline of release 1.7, release bars from a clean checkout
=======================================================================

A clean clone of commit ``aa61a69`` with ``build/`` a link to an empty
folder built synthesis and the compact layout to GDS (``make flow-gds
OUTLINE=compact``, the same DEF as run r53's taken layout), then ran the
sign-off command on ``signoff/ceiba_tnr_compact.toml`` with ``--release``
at three jobs, beside the CI trial (r59) and the 1.475 GHz runs. It took
about 100 minutes::

   FAIL  record       21 of 22 items passed
         wire_length_um: 9.2589e+05, recorded as 9.0111e+05 (within 1.8e+04)
   figures: ... synth_cells=76393 die_area_um2=64951 core_area_um2=62689 cell_area_um2=16297 wire_length_um=9.2589e+05 power_mw=140.93 period_ns=0.625 setup_slack_ns=0.001381 hold_slack_ns=0.004295 ...
   SIGNOFF FAIL ceiba_tnr-compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed, the goals among them: ``die_area_um2``
64,951 (at most 65,000), ``period_ns`` 0.625 and ``power_mw`` 140.93 mW
(at most 145, an estimate). The record compares the figures with release
1.6's compact run r48, and the routed wire length of the new netlist's
layout is 2.75 % longer, over the 2 % it allows. The compact outline of
release 1.7 is therefore not signed off. ``signoff run ... --only routing
--record`` then wrote the new wire length to ``runs/signoff.csv``; the
release bars were not run again before the release.

======  ==============================================  ==============================================
Corner  Setup                                           Hold
======  ==============================================  ==============================================
SS      +1.4 ps, ``st_rd_data[42]`` to ``spare[42]``    +16.7 ps, a reference builder scan path
TT      +66.2 ps, ``st_wr_ready`` to ``out_entry``      +10.0 ps, ``st_rd_valid`` to ``spare_valid``
FF      +97.3 ps, ``st_wr_ready`` to ``out_entry``      +4.3 ps, ``st_rd_data[13]`` to ``head[13]``
======  ==============================================  ==============================================

The static drop is 1.58 % on VDD at a clock buffer of the west field
(109.9, 78.6) um and 1.31 % on VSS at (260.3, 63.2) um, an estimate. The
mutant draw caught 27 of 30 (19 of 20 in control logic). ``crossings``
passed with the 13 synchronizer pairs.

Against run r48 (release 1.6's compact layout), the figures that moved by
more than 2 %:

==============================  ===========  ===========  ==========================================================
Figure                          r48          r55          Reason
==============================  ===========  ===========  ==========================================================
``wire_length_um``              901,110      925,892      the new netlist's placement, and the state inputs' setup
                                                          shift in place of 36 pads
``setup_slack_ns`` (SS)         +0.0025      +0.0014      the state input shifts sit just inside their bounds
``hold_slack_ns`` (FF)          +0.0027      +0.0043      the hold shift of 1.5 ps
Static drop, VDD                1.29 %       1.58 %       another placement of the west field's clock buffers
``synth_cells``                 75,182       76,393       the new netlist (+1.6 %)
==============================  ===========  ===========  ==========================================================

The own checks ran on the same layout after the sign-off command::

   slvt_share: PASS: SLVT 13441 of 88990 standard cells, 15.1% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9240 core and 1157 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6, core_clk at 0.625 ns
   scan_shift: PASS: 16 chains of 25012 flip-flops shift, 429 to 1639 long, and all 1309 clock gates are on scan_en; 110 spare flip-flops and 55 spare clock gates are tied off outside the chains
   idle_power: PASS: idle standard-cell power 7.22% of full load in blanking against 15% (final)
   bus_plan: PASS, 12 buses, 0 failures

The threshold recovery moved no SLVT cell, because the repairs left the
worst setup under its floor of 4 ps, so 13,441 SLVT cells stay (15.1 %,
against release 1.6's 13.9 %).
