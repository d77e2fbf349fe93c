r61: compact outline of release 1.7, release bars again
=======================================================

A clean clone of commit ``f02b07c`` with ``build/`` a link to an empty
folder built synthesis and the compact layout to GDS (``make flow-gds
OUTLINE=compact``, 5 minutes at 8 threads). The final DEF, GDS and netlist
and the synthesized netlist matched ``eco/base_compact.sha256``, so this is
the layout of run r55. The sign-off command then ran the release bars at
four jobs, alone on the machine, in 81 minutes::

   signoff run signoff/ceiba_tnr_compact.toml --release -j 4 --out build/signoff/release-compact

   PASS  mutants      2 of 2 items passed, 4850 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=76393 die_area_um2=64951 core_area_um2=62689 cell_area_um2=16297 wire_length_um=9.2589e+05 power_mw=140.93 period_ns=0.625 setup_slack_ns=0.001381 hold_slack_ns=0.004295 ...
   SIGNOFF PASS ceiba_tnr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r55 had failed only ``record``, on the wire length. With the wire
length recorded anew in ``runs/signoff.csv`` (``--only routing --record``
after r55), every figure lies within 2 % of its row, and the compact base of
release 1.7 passes the release bars. The figures are those of r55:

======  ==============================================  ==============================================
Corner  Setup                                           Hold
======  ==============================================  ==============================================
SS      +1.4 ps, ``st_rd_data[42]`` to ``spare[42]``    +16.7 ps, a reference builder scan path
TT      +66.2 ps, ``st_wr_ready`` to ``out_entry``      +10.0 ps, ``st_rd_valid`` to ``spare_valid``
FF      +97.3 ps, ``st_wr_ready`` to ``out_entry``      +4.3 ps, ``st_rd_data[13]`` to ``head[13]``
======  ==============================================  ==============================================

The static drop is 1.58 % on VDD and 1.31 % on VSS (estimates), and the
mutant draw caught 27 of 30 (19 of 20 in control logic). The own checks
and the bus plan were not run again on this layout (r55 ran them on the
same files).
