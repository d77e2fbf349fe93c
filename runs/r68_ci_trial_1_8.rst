r68: CI trial of release 1.8
============================

``.ci/run`` ran on a clean clone of commit ``5092ddf`` with ``build/`` a
link to an empty folder, under ``env -i`` with only ``PATH``, an empty
``HOME`` and ``CI=true``, beside the release runs r63 and r64, the
1.475 GHz runs r65 and the power breakdown r67, which slowed it: 74
minutes.

::

   ci: ci-checks ... poor_lead: 14 passed, outline_readers: 16 passed
   read_stall (drain_wait RTL): 10 passed, 0 failed
   read-stall: the base RTL failed, as it must
   ci: ci-flow
   flow_result: ceiba_tnr from build/flow/reports ... slow_setup_ps +8.0 ... fast_hold_ps +4.3 ... PASS
   metal_eco: 11 passed, 0 failed
   flow_result: ceiba_tnr-compact from build/compact/reports ... slow_setup_ps +0.2 ... fast_hold_ps +4.5 ... PASS
   metal_eco compact: 7 passed, 0 failed
   eco: drain_wait final/ceiba_tnr.def: OK
   eco: compact_drain_wait final/ceiba_tnr.def: OK
   ci: ci-equivalence
   4 passed, 0 failed

Both bases rebuilt to their recorded sums, and both released changes were
made again on them to ``eco/drain_wait.sha256`` and
``eco/compact_drain_wait.sha256`` (DEF, GDS and netlist). Later commits
change documents and run records only, and were not run through CI before
landing.
