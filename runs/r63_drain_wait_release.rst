r63: change drain_wait on the standard base, release bars and views
===================================================================

``make eco-release ECO=drain_wait`` ran on the clone of run r62 (commit
``3243ae4``, with ``e82f5da``'s fix to the compact bus plan call, which
the standard change does not use), on the changed layout that r62 made
and recorded in ``eco/drain_wait.sha256``. The sign-off command read
``eco/drain_wait/ceiba_tnr.toml``: the patched copy's design description,
its synthesis, the changed layout, and the base's final DEF as the frozen
start. It ran at four jobs in 85 minutes, beside the 1.475 GHz runs and the
CI trial (runs r65 and r66)::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=75545 die_area_um2=72334 core_area_um2=69967 cell_area_um2=16375 wire_length_um=9.3237e+05 power_mw=140.39 period_ns=0.625 setup_slack_ns=0.006753 hold_slack_ns=0.003952 ...
   SIGNOFF PASS ceiba_tnr: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` finds no change of the base layers, pins, pin order or outline,
and the goals allow no cell added, removed, resized or moved (0 each).
``equiv`` proves the changed netlist equal to the synthesis of the patched
RTL (194 outputs, 25,059 registers' next states). The bench, gate-level
and mutant checks ran the locked bench on the patched RTL and its netlists;
the mutant draw caught 27 of 30 (19 of 20 in control logic). The record
compares with the standard outline's figures of run r42, as run r54 did.

======  =====================================================  ==============================================
Corner  Setup                                                  Hold
======  =====================================================  ==============================================
SS      +6.8 ps, ``tok_j[2]`` to ``u_warp_fetch.rd_word[13]``  +19.0 ps, ``st_wr_ready`` to ``out_entry[93]``
TT      +77.0 ps, ``st_rd_data[87]`` to ``head[87]``           +9.6 ps, ``st_wr_ready`` to ``out_entry[94]``
FF      +110.5 ps, ``st_wr_ready`` to ``out_entry[128]``       +4.0 ps, ``st_wr_ready`` to ``out_entry[100]``
======  =====================================================  ==============================================

The slacks and power equal run r54's on the base to the shown digits
(setup +6.8 ps, hold +4.0 ps, 140.39 mW), the wire length is 932,366 um
against 9.3235e+05 there (the change's nets), and the static drop is 1.32 %
on VDD and 1.39 % on VSS (estimates), as there. The synthesized cell count
(75,545, against the base's 76,393) is that of the patched RTL's own
synthesis, which only the proof and the record read; the layout keeps
every cell of the base.

The hand-off views were then built from the changed layout into
``build/eco_drain_wait/handoff/``: ``handoff: PASS``, with the ``core_clk``
mean arrival at 318.1, 239.3 and 196.4 ps (SS, TT, FF) and ``apb_pclk`` at
118.3 and 69.4 ps (SS, FF), the base's figures of run r58.

``make handoff-compare`` on those views
(``HANDOFF_DIR=build/eco_drain_wait/handoff``) finds the SS model within
6.5 ps of flat timing (hold of ``bay_out_ready``) but at ``apb_presetn``
(100.7 ps, the known limit of the reset pin's arc), and no compared port
below zero in flat timing with the project's constraints, as run r58 found
on the base.
