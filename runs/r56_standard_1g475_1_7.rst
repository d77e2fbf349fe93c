r56: standard layout of release 1.7 at 1.475 GHz
================================================

``make signoff-1g475 SIGNOFF_JOBS=2`` ran on the clone of run r54 (commit
``53f720b``) with the layout of that run, beside the compact outline's
runs::

   SIGNOFF PARTIAL ceiba_tnr-1g475 (not signed off): 11 passed; not run: ...
   figures: ... power_mw=135.13 period_ns=0.6779 setup_slack_ns=0.047498 hold_slack_ns=0.003952 ...
   signoff-1g475: the workload ran at 0.6779 ns

All eleven checks that the grade takes passed: setup +47.5 ps at SS (a
scan input into the reference builder, whose budget is half the period),
hold +4.0 ps at FF as at 1.6 GHz, and ``power_mw`` 135.13 mW against the
grade's goal of 140 mW (an estimate), with the workload at 0.6779 ns.
Release 1.5's layout gave +56.7 ps and 133.96 mW (run r44). The checks
left out are those that do not depend on the core period, run in r54.
