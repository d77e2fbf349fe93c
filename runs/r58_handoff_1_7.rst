r58: hand-off views and frozen checks of release 1.7
====================================================

``make handoff`` and ``make handoff-compare`` ran on the clones of runs
r54 (standard) and r55 (compact, ``OUTLINE=compact``), on the layouts that
those runs judged. ``make frozen-1.0`` ran on the same layouts in the
working build, which has the same DEFs.

===================================  ======================================  ======================================
Item                                 Standard                                Compact
===================================  ======================================  ======================================
``make handoff``                     ``handoff: PASS``                       ``handoff: PASS``
Model against flat timing, SS        within 6.5 ps but ``apb_presetn``       within 5.3 ps but ``apb_presetn``
                                     (100.7 ps)                              (93.9 ps)
Flat timing with the project's SDC   every compared port at or above zero    ``st_rd_data[42]`` setup -0.0 ps, the
                                                                             rest above zero
``core_clk`` mean arrival            318.1 / 239.3 / 196.4 ps                311.3 / 235.7 / 194.1 ps
SS / TT / FF
``make frozen-1.0``                  outline, pins and pin order of          each pin's edge and order of release
                                     release 1.0 (3 of 3)                    1.0 (1 of 1)
===================================  ======================================  ======================================

The reset pin's arc stays the model's known limit (``doc/integration.rst``).
The compact layout's ``st_rd_data[42]``, which sign-off reads at +1.4 ps,
reads -0.0 ps in flat timing of the hand-off views with the project's
constraints, as release 1.6's ``st_rd_data[61]`` read -0.4 ps.
