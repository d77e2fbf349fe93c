r59: CI trial of release 1.7
============================

``.ci/run`` ran on a clean clone of commit ``92b3d37`` with ``build/`` a
link to an empty folder, under ``env -i`` with only ``PATH``, an empty
``HOME`` and ``CI=true``, beside the compact outline's sign-off run (r55),
which slowed it: 63 minutes, against 44 for release 1.6's trial.

::

   ci: ci-function ... PASS mutants 2 of 2 items passed, 624 s
   ci: ci-checks ... state_shift 7 passed, floorplan_check 34 passed, flow_result 7 passed
   ci: ci-flow
   flow_result: ceiba_tnr from build/flow/reports ... slow_setup_ps +8.0 ... fast_hold_ps +4.3 ... PASS
   metal_eco: 11 passed, 0 failed
   flow_result: ceiba_tnr-compact from build/compact/reports ... slow_setup_ps +0.2 ... fast_hold_ps +4.5 ... PASS
   metal_eco compact: 7 passed, 0 failed
   ci: ci-equivalence ... eqcheck final: Verdict: EQUIVALENT (exit 0)
   4 passed, 0 failed

Both layouts rebuilt to the recorded sums, so the flow is deterministic at
its pinned thread count on a second machine state. Later commits change
documents only, and were not run through CI before landing.
