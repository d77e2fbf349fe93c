r27: release bars and hand-off views of release 1.2
===================================================

Run r27 ran ``make eco-release ECO=rev2 ECO_BASE_BUILD=0`` on the layout
of run r26, in the working tree of commit ``afb9795`` (the inputs of r26's
commit ``d585cbf``, with records and documents added). The sign-off
command ran every check with ``--release`` at ``-j 4`` in 69 minutes and
compared the recorded figures of r26:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS ceiba_tnr-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open. ``make handoff`` then built every view from
``build/eco_rev2/final`` into ``build/eco_rev2/handoff/`` and checked each
(``handoff: PASS``). Each timing model was written in a session of its own
corner. The abstract equals release 1.1's ``ceiba_tnr.lef`` byte for byte,
as a metal-only change on the same base must. The mean clock arrivals
that the constraints carry:

=============  ========  ========  ========
Clock          SS, ps    TT, ps    FF, ps
=============  ========  ========  ========
``core_clk``   283.1     218.7     184.8
``apb_pclk``   110.4     81.7      66.8
=============  ========  ========  ========

They are release 1.1's within 0.1 ps: the two spare flip-flops added to
``clknet_leaf_63_core_clk`` and the two added to ``clknet_leaf_9_apb_pclk``
moved no mean arrival measurably. ``make handoff-compare`` timed the
SS model against the flat block at 35 ports: the largest difference is
95.9 ps at ``apb_presetn``, the reset pin's maximum delay that the model
cannot hold (as for releases 1.0 and 1.1), and every other compared figure
is within 4.7 ps.

The lines are in ``runs/signoff_r27_release_excerpt.txt``.
