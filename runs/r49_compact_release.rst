r49: release bars and hand-off views of the compact outline
===========================================================

In the clean clone of run r48 (commit ``b2e9f08``), on the same compact
layout and with the record that run r48 wrote:

- ``signoff run signoff/ceiba_tnr_compact.toml --release -j 4 --out
  build/signoff/ceiba_tnr-compact-release``,
- ``make handoff OUTLINE=compact`` into ``build/compact/handoff``,
- ``make handoff-compare OUTLINE=compact``.

::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=64951 ... power_mw=140.05 period_ns=0.625 setup_slack_ns=0.00245 hold_slack_ns=0.002677 ...
   SIGNOFF PASS ceiba_tnr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   handoff: PASS
   compare: wrote build/compact/handoff/compare/timing_model.rst, largest difference 98.2 ps

The release bars took 65 minutes, beside the 1.475 GHz run (r50), the
hand-off views, the power breakdown (r51) and a CI trial. Every figure
stayed within the record's 2 % of run r48 (the same layout), and nothing
was open, so there is no ``signoff/pending`` file for either outline.

The hand-off views were built from the compact layout's final database,
each corner's parasitics, constraints and timing model in a session of its
own, and each was checked: ``handoff: PASS``. The abstract gives ``SIZE
332.262 BY 195.48``, the pins of ``flow/compact/pins.txt`` and the same M8
and M9 supply pins as the standard outline's over the smaller die, so it
differs from release 1.5's abstract by design. The standalone constraints
read cleanly at every corner (866 port delays in ``func``, 932 in
``shift``, all numbers).

The SS timing model against flat timing of the compact block
(``build/compact/handoff/compare/timing_model.rst``):

====================  ======================  =================  ======  ============
Port                  Figure (ps)             Flat, project SDC  Model   Model - flat
====================  ======================  =================  ======  ============
``st_rd_data[61]``    setup slack             -0.4               -0.3    +0.1
``st_rd_data[61]``    hold slack              54.1               53.7    -0.4
``st_wr_ready``       setup slack             0.8                0.8     +0.0
``st_wr_ready``       hold slack              11.4               11.1    -0.3
``bay_out_ready``     hold slack              44.2               37.1    -7.1
``apb_pwdata[23]``    setup slack             1741.6             1734.4  -7.2
``apb_presetn``       setup slack             518.6              616.8   +98.2
====================  ======================  =================  ======  ============

The model is within 7.2 ps of flat timing at every port but
``apb_presetn``, whose 98.2 ps is the known limit of the reset pin's arc
(95.6 ps in the standard outline's run r43). The flat timing with the
project's constraints reads ``st_rd_data[61]`` into the prefetch at -0.4 ps
of setup, where the sign-off command read +2.45 ps for the whole design in
run r48: the comparison extracts the block again for the views, and its
reference register for the port budgets is the one that the timer picks
for the SS session. That is a known weakness of the compact outline
(``doc/release.rst``).
