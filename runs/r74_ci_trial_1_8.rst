r74: CI trial of release 1.8 with metal revision 1
==================================================

``.ci/run`` ran on a clean clone of commit ``b9b733e`` with ``build/`` a
link to an empty folder, under ``env -i`` with only ``PATH``, an empty
``HOME`` and ``CI=true``, beside the release run r70, the own checks and
frame of run r69 and the 1.475 GHz run r72, which slowed it: 102 minutes.

::

   ci: ci-function
   ci: ci-checks ... poor_lead: 14 passed, outline_readers: 16 passed
   read_stall (drain_wait RTL): 10 passed, 0 failed
   read-stall: the base RTL failed, as it must
   bench-change: the bench on build/eco_drain_wait/src, expecting metal revision 1
   11 passed, 0 failed (0.6779 ns), 11 passed, 0 failed (0.625 ns)
   bench-change: the bench on build/eco_compact_drain_wait/src, expecting metal revision 1
   11 passed, 0 failed (0.6779 ns), 11 passed, 0 failed (0.625 ns)
   bench-change: the base RTL with the bench expecting metal revision 1, which must fail
   bench-change: the base RTL failed the check of ID, as it must
   ci: ci-flow
   flow_result: PASS (standard), metal_eco: 11 passed, 0 failed
   flow_result: PASS (compact), metal_eco compact: 7 passed, 0 failed
   eco: drain_wait final/ceiba_tnr.def: OK
   eco: compact_drain_wait final/ceiba_tnr.def: OK
   ci: ci-equivalence
   (equivalence proof of the final netlist: equivalent)
   4 passed, 0 failed

Both bases rebuilt to their recorded sums, and both released changes, with
the revision edit, were made again on them to ``eco/drain_wait.sha256`` and
``eco/compact_drain_wait.sha256`` (DEF, GDS and netlist). The three bench
builds on the changes' RTL and on the base RTL took about 7 minutes each.
Later commits change documents and run records only, and were not run
through CI before landing.
