r44: the 1.6 GHz base at 1.475 GHz
==================================

``make signoff-1g475`` judged the layout of run r42 (clean checkout of
commit ``71c9d59``) at the 1.475 GHz grade: ``signoff/ceiba_tnr_1g475.toml``
sets the constraints' ``CORE_PERIOD`` to 677.9 ps in both modes, holds
``power_mw`` to 140 mW and runs the workload with ``+period_ns=0.6779``,
which the bench takes before the 0.625 ns that the command adds from
design.json. The run took about 16 minutes at four jobs.

::

   .../activity/obj/bench +verilator+seed+1 +period_ns=0.6779 +test=workload +period_ns=0.625 ...
   bench: core_clk period 0.6779 ns
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=133.96 period_ns=0.6779 setup_slack_ns=0.05667 hold_slack_ns=0.000691 ...
   SIGNOFF PARTIAL ceiba_tnr-1g475 (not signed off): 11 passed; not run: ...
   signoff-1g475: the workload ran at 0.6779 ns
   signoff-1g475: 0 steps failed

=========================================  ================  ================  ================
Figure                                     r42, 1.6 GHz      r44, 1.475 GHz    r37, release 1.4
=========================================  ================  ================  ================
Setup, SS                                  +3.8 ps           +56.7 ps          +11.9 ps
Hold, FF                                   +0.7 ps           +0.7 ps           +9.5 ps
``power_mw`` (goal)                        139.12 (145)      133.96 (140)      132.96 (140)
SRAM group, with the 63.2 mW allowance     95.33             93.36             93.37
Standard cells                             43.80             40.60             39.59
=========================================  ================  ================  ================

The 11 checks that ran (timing, clocks, electrical, power, the goals and
the bench they need) passed, and the workload log shows the 0.6779 ns
period. Hold does not depend on the period. At 1.475 GHz the standard
cells take 40.60 mW, under release 1.4's 42.0 mW target, and 1.01 mW more
than release 1.4, the larger cells, the LVT gates and the ungated output
stages of the faster layout. The ``sdc`` check was left out: it holds the
period to design.json's 0.625 ns target and is judged in run r42. Power
figures are estimates, the SRAM views being typical only. The bench
figure in this run (2.4 Gpixel/s) is the command's own bench check at
design.json's period. At 0.6779 ns the workload gives 2.2127 Gpixel/s in
31,668 cycles (``make bench`` on the same RTL).
