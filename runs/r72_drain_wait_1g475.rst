r72: both changes with metal revision 1 at 1.475 GHz
====================================================

``make eco-1g475 ECO=drain_wait ECO_BASE_BUILD=0 SIGNOFF_JOBS=2`` and
``make eco-1g475 ECO=compact_drain_wait OUTLINE=compact ECO_BASE_BUILD=0
SIGNOFF_JOBS=2`` ran on the clone of run r69 (commit ``b9b733e``), with the
changed layouts that r69 recorded, beside the release runs r70 and r71. The
grade's configurations took the patched copy's design description (the
bench with ``BENCH_METAL_REVISION=1``) and synthesis and the change's
layout::

   SIGNOFF PARTIAL ceiba_tnr-1g475 (not signed off): 11 passed; not run: ...
   figures: ... power_mw=135.13 period_ns=0.6779 setup_slack_ns=0.047498 hold_slack_ns=0.003952 ...
   signoff-1g475: the workload ran at 0.6779 ns

   SIGNOFF PARTIAL ceiba_tnr-compact-1g475 (not signed off): 11 passed; not run: ...
   figures: ... power_mw=135.68 period_ns=0.6779 setup_slack_ns=0.054281 hold_slack_ns=0.00453 ...
   signoff-1g475: the workload ran at 0.6779 ns

=====================  ===================  ===================  ===================  ===================
Figure                 drain_wait           standard base (r56)  compact_drain_wait   compact base (r57)
=====================  ===================  ===================  ===================  ===================
Setup, SS (ps)         +47.5                +47.5                +54.3                +54.3
Hold, FF (ps)          +4.0                 +4.0                 +4.5                 +4.3
``power_mw``           135.13               135.13               135.68               135.68
=====================  ===================  ===================  ===================  ===================

All eleven checks that the grade takes passed on both, with ``power_mw``
under the grade's goal of 140 mW (estimates), the same figures as run r65
on the layouts without the revision move. The standard worst setup is
``scan_in[11]`` into ``u_ref_builder.hold[15][5]`` (SI), the compact one
``st_rd_data[42]`` into ``u_prefetch.spare[42]``; the compact hold at FF is
``st_rd_data[13]`` into ``u_prefetch.head[13]``, 0.2 ps more than on the
base, whose cause was not traced. The standard run took about 53 minutes
and the compact one 56.
