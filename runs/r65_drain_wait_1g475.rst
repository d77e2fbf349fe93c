r65: both changed layouts at 1.475 GHz
======================================

``make eco-1g475 ECO=drain_wait SIGNOFF_JOBS=2`` and ``make eco-1g475
ECO=compact_drain_wait OUTLINE=compact SIGNOFF_JOBS=2`` ran on the clone of
run r62 (commit ``3243ae4``), with the changed layouts that r62 recorded,
beside the release runs r63 and r64. The grade's configurations took the
patched copy's design description and synthesis and the change's layout::

   SIGNOFF PARTIAL ceiba_tnr-1g475 (not signed off): 11 passed; not run: ...
   figures: ... power_mw=135.13 period_ns=0.6779 ...
   signoff-1g475: the workload ran at 0.6779 ns

   SIGNOFF PARTIAL ceiba_tnr-compact-1g475 (not signed off): 11 passed; not run: ...
   figures: ... power_mw=135.68 period_ns=0.6779 ...
   signoff-1g475: the workload ran at 0.6779 ns

=====================  ===================  ===================  ===================  ===================
Figure                 drain_wait           standard base (r56)  compact_drain_wait   compact base (r57)
=====================  ===================  ===================  ===================  ===================
Setup, SS (ps)         +47.5                +47.5                +54.3                +54.3
Hold, FF (ps)          +4.0                 +4.0                 +4.5                 +4.3
``power_mw``           135.13               135.13               135.68               135.68
=====================  ===================  ===================  ===================  ===================

All eleven checks that the grade takes passed on both, with ``power_mw``
under the grade's goal of 140 mW (estimates). The standard run took 43
minutes and the compact one 50. The compact hold at FF is
``st_rd_data[13]`` into ``u_prefetch.head[13]`` in both runs, 0.2 ps more
on the changed layout; the cause was not traced.
