r48: the compact outline, whole sign-off from a clean checkout
==============================================================

``make signoff-compact`` ran on a clean clone of commit ``b2e9f08`` with an
empty ``build/``: synthesis into ``build/flow/synth``, the compact flow to
GDS in ``build/compact`` (the layout of step 15 of run r47, to the same
sums as the repository's build), the sign-off command on
``signoff/ceiba_tnr_compact.toml`` with ``--record``, the own checks and the
bus plan check on the compact layout, at four jobs. In ``build/flow`` the
run left only ``synth/``, ``hash/synth.sha`` and ``logs/synth.log``: no
stage of the standard layout was built, and every reader took the compact
files (review row J1).

::

   SIGNOFF PASS ceiba_tnr-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=64951 core_area_um2=62689 cell_area_um2=16082 wire_length_um=9.0111e+05 power_mw=140.05 period_ns=0.625 setup_slack_ns=0.00245 hold_slack_ns=0.002677 ...
   slvt_share: PASS: SLVT 12133 of 87202 standard cells, 13.9% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9240 core and 1157 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6, core_clk at 0.625 ns
   scan_shift: PASS: 16 chains of 25009 flip-flops shift, 429 to 1639 long, and all 1309 clock gates are on scan_en; ...
   idle_power: PASS: idle standard-cell power 6.87% of full load in blanking against 15% (final)
   bus_plan: outline compact, die 332.262 x 195.48 um, core 327.942 x 191.16 um in build/compact/bus_plan/layout.def
   bus_plan: PASS, 12 buses, 0 failures
   signoff: 0 steps failed

The whole call took 85 minutes, beside the CI trial of commit ``79db678``
and, from its 45th minute, the 1.475 GHz run (r50). ``make frozen-1.0
OUTLINE=compact`` on the same layout gave each pin's edge and order equal
to release 1.0's (``pin_order``, 1 of 1), and the floorplan check on the
routed layout passed with the spine at 69.4 % against the limit of 72 %,
57 spare clusters and every logic cell within 43.3 um of one.

All three goals of the compact configuration hold: ``die_area_um2`` 64,951
(at most 65,000), ``period_ns`` 0.625 (at most 0.625) and ``power_mw``
140.05 mW (at most 145, an estimate, since the SRAM views are typical
only). ``pj_per_pixel`` is 58.35 pJ. The record wrote the run's 20 main
figures to ``runs/signoff.csv`` under ``ceiba_tnr-compact``. The mutant draw
caught 27 of 30 (19 of 20 in control logic), as for the standard outline.
The idle share rose from 5.33 to 6.87 % with the SLVT cells that this
layout keeps, whose leakage runs in idle too (run r51).

Against the standard outline
----------------------------

Every figure that moved by more than the record's 2 % from run r42 (the
standard outline of release 1.5, the same netlist), with its reason:

==============================  ===========  ===========  ==========================================================
Figure                          r42          r48          Reason
==============================  ===========  ===========  ==========================================================
``die_area_um2``                72,334       64,951       the outline (``doc/floorplan.rst``)
``utilisation_pct``             61.7         68.8         the same cells and macros in a 10.4 % smaller core
``setup_slack_ns`` (SS)         +0.0038      +0.0025      the read stream's ports into the prefetch's skid buffer,
                                                          whose hold pads cost setup (run r47)
``hold_slack_ns`` (FF)          +0.0007      +0.0027      the state inputs timed against the sign-off reference in
                                                          the last repair, and 36 pads
Hold, SS and TT                 +17.1,       +13.3,       the same paths
                                +7.1 ps      +4.1 ps
Setup, TT                       +74.0 ps     +64.0 ps     the same paths
``port_skew_ns``                0.023        0.013        the port registers' clock nearer the mean at every corner
                                                          (the shorter branch to the north strip)
``clock_power_mw``              14.30        13.79        a shorter tree in the lower core
``combinational_power_mw``      10.67        11.78        no threshold recovery on this layout: 12,133 SLVT cells
                                                          (13.9 %) stay, against 1,651 in release 1.5
``leakage_power_mw``            6.40         7.00         as above
``ir_drop_pct``                 1.30         1.54         the same straps over a denser spine; worst point on VSS at
                                                          a clock buffer at (260.2, 145.8) um
``wire_length_um``              923,446      901,106      M2 9.4 % and M4 8.0 % shorter, M5 3.0 % longer
APB clock arrival, each corner  0.110 ns SS  0.114 ns SS  the APB registers farther from ``apb_pclk``
==============================  ===========  ===========  ==========================================================

``power_mw`` rose by 0.93 mW (+0.7 %), under the 2 % of the record. The
prediction before the first routed run was 139.0 mW (run r47); it assumed
the threshold recovery of release 1.5, which this layout does not get, and
``make power-breakdown OUTLINE=compact`` splits the difference by class
(run r51).

Static drop
-----------

The grid is the standard outline's, with 17 M9 straps a rail over the
lower core (18 in the standard outline) and 10 M8 straps a rail (11). With
every M9 strap fed along its length and the macros at the specification's
powers, the drop is 1.29 % on VDD, at ``clkbuf_2_1__f__027445_`` (260.3,
129.9) um, and 1.54 % (9.7 mV) on VSS, at ``clkbuf_0__027490_`` (260.2,
145.8) um in die coordinates, both clock buffers in the first bank channel
of the east field, against 1.30 and 1.22 % in run r42.

Not run here: the release bars (run r49), the 1.475 GHz grade (run r50),
the power breakdown (run r51) and the metal-only trial (run r52).
