r20: the release bars
=====================

The sign-off command ran once more on the layout of r18 and r19, in the
same checkout of commit ``90bf0cc``, with ``--release`` at ``-j 4``. It
compared the run's figures with ``runs/signoff.csv`` of r19 and gave:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ceiba_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again, with the same slack, IR drop and power as r19,
and nothing is open. The lines of each check are in
``runs/signoff_r20_release_excerpt.txt``. The run took 62 minutes.

A first attempt of this run, started while r19's own checks and a CI trial
ran, stopped after 5 minutes when the disk filled up (``No space left on
device``). It judged nothing and is not counted.
