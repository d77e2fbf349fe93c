r43: release bars and views of release 1.5
==========================================

On the clean checkout of run r42 (commit ``71c9d59``, ``runs/signoff.csv``
as r42's ``--record`` left it), ``signoff run signoff/ceiba_tnr.toml
--release -j 4 --out build/signoff/ceiba_tnr-release`` ran every check
again with the release bars, in 66 minutes:

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=139.12 period_ns=0.625 setup_slack_ns=0.003769 hold_slack_ns=0.000691 ... pj_per_pixel=57.968
   SIGNOFF PASS ceiba_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open. The record check compared the 22 recorded figures with
r42's and found every one within its tolerance.

Hand-off views
--------------

``make handoff`` built the views from the same final layout (``handoff:
PASS``): GDS, LEF, netlists, and the SPEF, constraints of both modes and
timing model of each corner, each model written in a session of its own.
The abstract ``ceiba_tnr.lef`` equals release 1.4's byte for byte, as the
pins, outline and straps are release 1.0's.

``make handoff-compare`` timed the SS model against flat timing of the
routed block: the largest difference is 95.6 ps, at ``apb_presetn`` (the
reset pin's bound ignores clock latency, which the model cannot express;
192.1 ps on release 1.4), and every other compared figure is within
8.0 ps (``bay_out_ready`` hold, 82.5 against 74.5 ps).

``make frozen-1.0`` on the same base: ``PASS frozen 3 of 3`` (outline,
pins and pin order of release 1.0).
