r25: the release bars and hand-off views of release 1.1
=======================================================

The sign-off command ran once more on the changed layout of r24, in the
same tree, with ``--release`` at ``-j 4``
(``signoff run eco/rev1/ceiba_tnr.toml -D base=build/flow -D layout=build/eco
--release``, the first step of ``make eco-release``). It compared the run's
figures with the ``ceiba_tnr-rev1`` rows of ``runs/signoff.csv`` from r24:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ceiba_tnr-rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed again with r24's figures, and nothing is open. The run
took 70 minutes; its lines are in ``runs/signoff_r25_release_excerpt.txt``.

The hand-off views of release 1.1 were built from the same changed layout
(``make handoff HANDOFF_SOURCE=build/eco/final/ceiba_tnr
HANDOFF_DIR=build/eco/handoff``, the second step of ``make eco-release``,
run while r24's sign-off ran, in 3.4 minutes): every view present and read
cleanly (``handoff: PASS``), each timing model written in a session with
its own corner alone. The abstract equals release 1.0's ``ceiba_tnr.lef``
byte for byte. ``make handoff-compare`` timed the SS model against the flat
block: the largest difference is 95.9 ps of setup slack at ``apb_presetn``,
whose maximum delay the model cannot hold, as in release 1.0
(``runs/r15_timing_model.rst``); every other compared figure is within
4.7 ps (``build/eco/handoff/compare/timing_model.rst``).
