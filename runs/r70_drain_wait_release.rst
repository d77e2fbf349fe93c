r70: change drain_wait with metal revision 1, release bars and views
====================================================================

``make eco-release ECO=drain_wait ECO_BASE_BUILD=0`` ran on the clone of
run r69 (commit ``b9b733e``), on the changed layout that r69 made and
recorded in ``eco/drain_wait.sha256``. The sign-off command read
``eco/drain_wait/ceiba_tnr.toml``: the patched copy's design description
(with ``BENCH_METAL_REVISION=1`` for the bench), its synthesis, the changed
layout, and the base's final DEF as the frozen start. It ran at four jobs in
101 minutes with the hand-off views, beside the own checks of run r69, the
1.475 GHz run of run r72 and the CI trial of run r74::

   PASS  frozen       4 of 4 items passed, 734 s
   PASS  equiv        6 of 6 items passed, 1057 s
   PASS  bench        16 of 16 items passed, 1384 s
   PASS  gatesim      24 of 24 items passed, 4621 s
   PASS  mutants      2 of 2 items passed, 5777 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=75594 die_area_um2=72334 core_area_um2=69967 cell_area_um2=16375 wire_length_um=9.3237e+05 power_mw=140.39 period_ns=0.625 setup_slack_ns=0.006753 hold_slack_ns=0.003952 ...
   SIGNOFF PASS ceiba_tnr: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` finds no change of the base layers, pins, pin order or outline,
and the goals allow no cell added, removed, resized or moved (0 each).
``equiv`` proves the changed netlist, with revision bit 0 on its high tie,
equal to the synthesis of the patched RTL with ``METAL_REVISION`` at 1 (194
outputs, 25,059 registers' next states). The bench, gate-level and mutant
checks ran the locked bench with the define on the patched RTL and its
netlists, so every run read ``ID`` as 0xCE1B1202; the mutant draw caught 27
of 30 (19 of 20 in control logic). The record compares with the standard
outline's figures of run r42.

======  =====================================================  ==============================================
Corner  Setup                                                  Hold
======  =====================================================  ==============================================
SS      +6.8 ps, ``tok_j[2]`` to ``u_warp_fetch.rd_word[13]``  +19.0 ps, ``st_wr_ready`` to ``out_entry[93]``
TT      +77.0 ps, ``st_rd_data[87]`` to ``head[87]``           +9.6 ps, ``st_wr_ready`` to ``out_entry[94]``
FF      +110.5 ps, ``st_wr_ready`` to ``out_entry[128]``       +4.0 ps, ``st_wr_ready`` to ``out_entry[100]``
======  =====================================================  ==============================================

Shift mode: setup +1,554 ps at SS (``apb_paddr[4]`` to a clock gate). The
slacks, power (140.39 mW) and wire length (932,367 um) equal run r63's on
the layout without the revision move to the shown digits, and the static
drop is 1.32 % on VDD and 1.39 % on VSS (estimates). The synthesized cell
count (75,594, against the base's 76,393) is that of the patched RTL's own
synthesis, which only the proof and the record read; the layout keeps every
cell of the base.

The hand-off views were then built from the changed layout into
``build/eco_drain_wait/handoff/``: ``handoff: PASS`` (438 signal pins,
845 timing groups in each model, 866 and 932 port delays in the ``func``
and ``shift`` constraints), with the ``core_clk`` mean arrival at 318.1,
239.3 and 196.4 ps (SS, TT, FF) and ``apb_pclk`` at 118.3, 86.6 and 69.4
ps, the base's figures of run r58.

``make handoff-compare HANDOFF_DIR=build/eco_drain_wait/handoff
HANDOFF_SOURCE=build/eco_drain_wait/final/ceiba_tnr`` finds the SS model
within 6.5 ps of flat timing (hold of ``bay_out_ready``) but at
``apb_presetn`` (100.7 ps, the known limit of the reset pin's arc), and no
compared port below zero in flat timing with the project's constraints
(least ``st_rd_data[4]``, setup +6.1 ps), as run r63 found on the layout
without the revision move. ``make eco-picture`` drew
``runs/eco_drain_wait.png`` again from this layout (the spare and its three
signal nets; the revision bit's two tie nets lie elsewhere, 0.6 um of
wire).
