r54: standard outline of release 1.7, release bars from a clean checkout
========================================================================

A clean clone of commit ``53f720b`` with ``build/`` a link to an empty
folder built synthesis and the standard layout to GDS (``make flow-gds``,
the same DEF as the working build of run r53), then ran the sign-off
command with ``--release`` at four jobs, and the own checks and the bus plan
check on the same layout. The signoff command refuses ``--release`` beside
``--record``, so this one run gave the whole sign-off and the release bars,
and ``runs/signoff.csv`` keeps the figures of run r42, which it met within
the record's 2 %.

::

   SIGNOFF PASS ceiba_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=76393 die_area_um2=72334 core_area_um2=69967 cell_area_um2=16375 wire_length_um=9.3235e+05 power_mw=140.39 period_ns=0.625 setup_slack_ns=0.006753 hold_slack_ns=0.003952 ... pj_per_pixel=58.494
   slvt_share: PASS: SLVT 1425 of 88648 standard cells, 1.6% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9240 core and 1157 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6, core_clk at 0.625 ns
   scan_shift: PASS: 16 chains of 25012 flip-flops shift, 429 to 1639 long, and all 1309 clock gates are on scan_en; ...
   idle_power: PASS: idle standard-cell power 5.57% of full load in blanking against 15% (final)
   bus_plan: PASS, 12 buses, 0 failures

The signoff command took 77 minutes (``drc`` alone ended at 74), beside
the layout trials of run r53. The goals hold: ``period_ns`` 0.625,
``power_mw`` 140.39 mW (an estimate, at most 145) and a throughput of 2.4
Gpixel/s. The mutant draw caught 27 of 30 (19 of 20 in control logic),
with release 1.4's survivors. ``crossings`` passed 9 of 9 with the 13
synchronizer pairs kept off the chain ends; the first whole run of this
outline (on commit ``7d1aef6``, stopped after the failure) had failed it.

Worst slacks at each corner in ``func``:

======  ============================================  ============================================
Corner  Setup                                         Hold
======  ============================================  ============================================
SS      +6.8 ps, ``tok_j[2]`` to warp fetch           +19.0 ps, ``st_wr_ready`` to ``out_entry``
TT      +77.2 ps, ``st_rd_data[87]`` to ``head[87]``  +9.7 ps, ``st_wr_ready`` to ``out_entry``
FF      +110.5 ps, ``st_wr_ready`` to ``out_entry``   +4.0 ps, ``st_wr_ready`` to ``out_entry``
======  ============================================  ============================================

Against run r42 (release 1.5, the last whole run of this outline), the
figures that moved by more than 2 %, with their reasons:

==============================  ===========  ===========  ==========================================================
Figure                          r42          r54          Reason
==============================  ===========  ===========  ==========================================================
``setup_slack_ns`` (SS)         +0.0038      +0.0068      the closing stage repairs on extracted wires (run r53)
``hold_slack_ns`` (FF)          +0.0007      +0.0040      another placement; the state write stream's ports
Static drop, VSS                1.22 %       1.39 %       another placement of the clock buffers of the east field
SLVT cells                      1,651        1,425        the recovery on a layout that closed with more room
==============================  ===========  ===========  ==========================================================

``synth_cells`` rose by 1.6 % (75,182 to 76,393) with the new netlist and
``power_mw`` by 0.9 % (139.12 to 140.39 mW).

Not run here: the 1.475 GHz grade (run r56), the hand-off views (run r58)
and the power breakdown by class, which was last made on release 1.6's
layouts (runs r45 and r51).
