r64: change compact_drain_wait on the compact base, release bars and views
==========================================================================

``make eco-release ECO=compact_drain_wait OUTLINE=compact`` ran on the
clone of run r62 (commit ``e82f5da``), on the changed compact layout that
r62 made and recorded in ``eco/compact_drain_wait.sha256``, right after run
r63 and beside the end of the CI trial (r68). The sign-off command read
``eco/compact_drain_wait/ceiba_tnr.toml``, with the compact base's final DEF
as the frozen start, at four jobs in 98 minutes::

   PASS  frozen       4 of 4 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=75545 die_area_um2=64951 core_area_um2=62689 cell_area_um2=16297 wire_length_um=9.2594e+05 power_mw=140.93 period_ns=0.625 setup_slack_ns=0.001381 hold_slack_ns=0.004531 ...
   SIGNOFF PASS ceiba_tnr-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` finds no change of the base layers, pins, pin order or outline,
no cell was added, removed, resized or moved, ``equiv`` proves the changed
netlist equal to the synthesis of the patched RTL, and the goals
``die_area_um2`` at most 65,000 (64,951), ``period_ns`` at most 0.625 and
``power_mw`` at most 145 mW (140.93 mW) are met. The mutant draw caught 27
of 30 (19 of 20 in control logic). The record compares with the compact
rows of ``runs/signoff.csv``, as run r61 did.

======  ==============================================  ==============================================
Corner  Setup                                           Hold
======  ==============================================  ==============================================
SS      +1.4 ps, ``st_rd_data[42]`` to ``spare[42]``    +16.7 ps, a reference builder scan path
TT      +65.2 ps, ``st_wr_ready`` to ``out_entry``      +9.0 ps, ``st_rd_valid`` to ``spare_valid``
FF      +97.5 ps, ``st_wr_ready`` to ``out_entry``      +4.5 ps, ``st_rd_data[13]`` to ``head[13]``
======  ==============================================  ==============================================

Against the base (run r61) the worst setup and the power are the same, the
hold at FF is 0.2 ps better, TT reads 1.0 ps less of both, and the wire
length is 925,940 um against 925,892 um. The static drop is 1.58 % on VDD
and 1.31 % on VSS (estimates), as on the base.

The hand-off views were then built from the changed layout into
``build/eco_compact_drain_wait/handoff/``: ``handoff: PASS``, with the
``core_clk`` mean arrival at 311.3, 235.7 and 194.1 ps (SS, TT, FF), the
base's figures of run r58.

``make handoff-compare OUTLINE=compact`` on those views finds the SS model
within 5.3 ps of flat timing (hold of ``st_wr_ready``) but at
``apb_presetn`` (93.9 ps), and no compared port below zero in flat timing
with the project's constraints: ``st_rd_data[42]`` reads +0.5 ps of setup
there, where the base's views read -0.0 ps (run r58).
