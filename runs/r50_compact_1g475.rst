r50: the compact layout at 1.475 GHz
====================================

``make signoff-compact-1g475`` ran in the clean clone of run r48 (commit
``b2e9f08``) on the same compact layout, with ``core_clk`` at 677.9 ps
(``signoff/ceiba_tnr_compact_1g475.toml``) and the sign-off command at two
jobs beside run r48's own checks.

::

   SIGNOFF PARTIAL ceiba_tnr-compact-1g475 (not signed off): 11 passed; not run: lock, design, coverage, mutants, ...
   figures: ... die_area_um2=64951 ... power_mw=134.86 period_ns=0.6779 setup_slack_ns=0.05535 hold_slack_ns=0.002677 ...
   signoff-1g475: the workload ran at 0.6779 ns
   signoff-1g475: 0 steps failed

The checks that depend on the core period passed: timing at every corner
(setup +55.4 ps at SS, hold +2.7 ps at FF), clocks, electrical, power and
the goal ``power_mw`` at most 140 mW (134.86 mW, an estimate, since the
SRAM views are typical only), with the workload at 0.6779 ns. The other
checks are the 1.6 GHz run's (r48), as for the standard outline.

=========================  ===============  ===============
Figure at 1.475 GHz        Standard (r44)   Compact (r50)
=========================  ===============  ===============
Setup at SS                +56.7 ps         +55.4 ps
Hold at FF                 +0.7 ps          +2.7 ps
``power_mw``               133.96 mW        134.86 mW
SRAM group                 93.36 mW         93.39 mW
Standard cells             40.60 mW         41.47 mW
=========================  ===============  ===============

The standard cells take 0.87 mW more than in the standard outline, mostly
the leakage and internal power of the 12,133 SLVT cells that the compact
layout keeps (run r51). They stay under release 1.4's 42.0 mW target for
this grade.
