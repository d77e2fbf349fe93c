r57: compact layout of release 1.7 at 1.475 GHz
===============================================

``make signoff-compact-1g475 SIGNOFF_JOBS=2`` ran on the clone of run r55
(commit ``aa61a69``) with the layout of that run, beside its release run::

   SIGNOFF PARTIAL ceiba_tnr-compact-1g475 (not signed off): 11 passed; not run: ...
   figures: ... power_mw=135.68 period_ns=0.6779 setup_slack_ns=0.054281 hold_slack_ns=0.004295 ...
   signoff-1g475: the workload ran at 0.6779 ns

All eleven checks that the grade takes passed: setup +54.3 ps at SS,
hold +4.3 ps at FF as at 1.6 GHz, and ``power_mw`` 135.68 mW against the
grade's goal of 140 mW (an estimate). Release 1.6's compact layout gave
+55.4 ps and 134.86 mW (run r50). The run took 49 minutes beside the
compact release run and its own checks.
