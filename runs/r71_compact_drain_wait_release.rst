r71: change compact_drain_wait with metal revision 1, release bars and views
============================================================================

``make eco-release ECO=compact_drain_wait OUTLINE=compact ECO_BASE_BUILD=0``
ran on the clone of run r69 (commit ``b9b733e``), on the changed compact
layout that r69 made and recorded in ``eco/compact_drain_wait.sha256``,
right after run r70 and beside the 1.475 GHz run of run r72. The sign-off
command read ``eco/compact_drain_wait/ceiba_tnr.toml``, with the compact
base's final DEF as the frozen start and the bench built with
``BENCH_METAL_REVISION=1``, at four jobs in 93 minutes with the views::

   PASS  frozen       4 of 4 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 5276 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=75594 die_area_um2=64951 core_area_um2=62689 cell_area_um2=16297 wire_length_um=9.2594e+05 power_mw=140.93 period_ns=0.625 setup_slack_ns=0.001381 hold_slack_ns=0.00453 ...
   SIGNOFF PASS ceiba_tnr-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` finds no change of the base layers, pins, pin order or outline,
no cell was added, removed, resized or moved, ``equiv`` proves the changed
netlist, with revision bit 0 on its high tie, equal to the synthesis of the
patched RTL with ``METAL_REVISION`` at 1, and the goals ``die_area_um2`` at
most 65,000 (64,951), ``period_ns`` at most 0.625 and ``power_mw`` at most
145 mW (140.93 mW) are met. The mutant draw caught 27 of 30 (19 of 20 in
control logic). The record compares with the compact rows of
``runs/signoff.csv``.

======  ==============================================  ==============================================
Corner  Setup                                           Hold
======  ==============================================  ==============================================
SS      +1.4 ps, ``st_rd_data[42]`` to ``spare[42]``    +16.7 ps, a reference builder scan path
TT      +64.8 ps, ``st_wr_ready`` to ``out_entry``      +8.6 ps, ``st_rd_valid`` to ``spare_valid``
FF      +97.5 ps, ``st_wr_ready`` to ``out_entry``      +4.5 ps, ``st_rd_data[13]`` to ``head[13]``
======  ==============================================  ==============================================

Shift mode: setup +1,598 ps at SS. Against run r64, on the layout without
the revision move, the SS and FF figures, the power and the wire length
(925,940 um) are the same, and TT reads 0.4 ps less of setup and of hold.
The static drop is 1.58 % on VDD and 1.31 % on VSS (estimates), as on the
base.

The hand-off views were then built from the changed layout into
``build/eco_compact_drain_wait/handoff/``: ``handoff: PASS``, with the
``core_clk`` mean arrival at 311.3, 235.7 and 194.1 ps (SS, TT, FF) and
``apb_pclk`` at 108.9, 79.8 and 63.9 ps, the base's figures of run r58.

``make handoff-compare OUTLINE=compact
HANDOFF_DIR=build/eco_compact_drain_wait/handoff
HANDOFF_SOURCE=build/eco_compact_drain_wait/final/ceiba_tnr`` finds the SS
model within 5.3 ps of flat timing (hold of ``st_wr_ready``) but at
``apb_presetn`` (93.9 ps, the known limit of the reset pin's arc), and no
compared port below zero in flat timing with the project's constraints:
``st_rd_data[42]`` reads +0.5 ps of setup there, as in run r64.
