r33: the release bars and hand-off views of release 1.3
=======================================================

The sign-off command ran once more on the layout of r32, in the same clean
checkout of commit ``ee5030b``, with ``--release`` at ``-j 4``
(``signoff run signoff/ceiba_tnr.toml --release --out
build/signoff/ceiba_tnr-release``). It compared the run's figures with the
``ceiba_tnr`` rows that r32 wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ceiba_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with r32's figures, and nothing is open. The run
took 62 minutes; its lines are in ``runs/signoff_r33_release_excerpt.txt``.

The hand-off views were built from the same layout (``make handoff``, in
the same checkout while the release run ran, 5.6 minutes with the
comparison): every view present and read cleanly (``handoff: PASS``), each
timing model written in a session with its own corner alone. The abstract
``ceiba_tnr.lef`` equals release 1.2's byte for byte (compared with
``cmp`` against the views of run r27). ``make handoff-compare`` timed the
SS model against the flat block at 32 port figures: the largest difference
is 130.7 ps of setup slack at ``apb_presetn``, whose maximum delay the
model cannot hold (95.9 ps in release 1.2, run r15 gives the reason); every
other figure is within 5.5 ps (``st_rd_data[50]`` hold slack, 4.7 ps in
release 1.2).

The mean clock arrivals that the sign-off command measured (r32) are
287.8 / 223.6 / 190.2 ps for ``core_clk`` and 158.6 / 117.5 / 95.9 ps for
``apb_pclk`` at SS / TT / FF. ``apb_pclk`` arrives about 49 ps later at SS
than in release 1.2 (``runs/r32_base_1_3_signoff.rst``), so an integrator
who balanced the APB clock to release 1.2's views must read the new
constraints.
