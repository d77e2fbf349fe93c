r48: metal-only trial change on the compact base
================================================

The compact trial change (``tests/cases/metal_eco/compact_trial``) was made
with ``make eco ECO=compact_trial OUTLINE=compact`` on two compact layouts in
turn, both from the standard base's synthesized netlist (``34fe0ef831dc``),
and the standard trial and refusals were run again on the base of release
1.5. The layouts were built to GDS with ``make flow-gds OUTLINE=compact``
and not laid out again for this run.

================================  ====================  ====================
Compact layout                    first                 second (recorded)
================================  ====================  ====================
Die (um)                          332.262 x 195.48      332.262 x 195.48
Final DEF sum                     ``bdba909e989f``      ``02ab8d258707``
Setup, SS / FF (ps)               -22.9 / +68.5         +14.6 / +104.8
Setup TNS, SS (ps)                -5,296.7              0
Hold, SS / FF (ps)                +11.3 / +2.0          +17.8 / +3.5
Setup ends below zero, SS         521                   0
Cells                             86,409                87,157
================================  ====================  ====================

The second layout is built from the compact settings of this commit, whose
stage hashes match its own, and ``eco/base_compact.sha256`` records it.

Slack below zero at the start
-----------------------------

On the first layout the stage made and routed the trial change and then
refused it, because the base itself misses setup at the slow corner::

   eco: routed in 5.0 s, 0 router violations left
   eco: every cell keeps its master and place
   eco: slow corner, setup -22.9 ps, hold 11.3 ps
   eco: FAIL: negative slack: setup at slow

The change touches only the revision ties and a spare inverter. The base's
worst end was -22.946472 ps, and -22.947632 ps after the change, because
the stage extracts the whole layout again. The setup TNS moved from
-5,296.68 to -5,296.89 ps, and the FF corner's ends, which the change does
not reach either, by about 0.001 ps.

The stage now times its start on the start's parasitics and notes every end
below zero. It refuses an end that goes below zero and one that was below
zero and lost more than 0.1 ps (``eco_slack_tolerance``). With that rule
the trial was made on the first layout with 521 setup ends below zero at
the start, none added and none worse. A spare buffer on the net of
``_104613_`` took ``u_state_writeback.out_entry[70]`` from -19.3 to -30.9 ps
and ``out_entry[30]`` from -16.0 to -16.1 ps, and the stage refused it
(``ends worse than at the start: 2``).

Second layout
-------------

The trial and the refusals were pointed at the second layout with the
steps of ``doc/eco.rst``. On it the far spare of the first layout,
``spare_c00_inv_1``, lies 56.6 um from bit 1's low tie, within reach, so the
stale case would have been made. ``make eco-spares`` gave
``spare_c12_inv_0`` at 17.0 um for the trial and ``spare_c26_inv_0`` at
86.8 um for the far spare. The second layout meets timing, so the slack case
taps ``_102078_`` on its slowest setup path::

   eco: slow setup: lane[0].u_update_lane.error_4[15]$_DFF_P_/D -7.0 ps
   eco: FAIL: negative slack: setup at slow, new ends below zero: 1

=============================  ==============  ==============================
Figure                         Base            Compact trial
=============================  ==============  ==============================
Nets routed again              \-              7, in 4.2 s, 0 violations
Pins moved                     \-              5
Cells with a new master        \-              0
Cells moved                    \-              0
Setup, SS / FF (ps)            +14.6 / +104.8  +14.6 / +104.8
Hold, SS / FF (ps)             +17.8 / +3.5    +17.8 / +3.5
Stage and GDS merge            \-              99 s
=============================  ==============  ==============================

Results
-------

::

   eco: base build/compact/final/ceiba_tnr.def: OK
   eco: compact_trial final/ceiba_tnr.def: OK
   check_floorplan: all checks passed (the compact trial layout, with its used spares)
   tests/unit/metal_eco/compact.sh: 7 passed, 0 failed (37 s)
   tests/unit/metal_eco/run.sh: 11 passed, 0 failed (91 s after the trial)
   eco: trial final/ceiba_tnr.def: OK (the standard trial, trial.sha256 unchanged)

The standard refusals gained ``slack_below_zero`` (``u_prefetch.head[68]``
+0.9 to -6.2 ps) and ``slack_worse`` (the same tap on that layout, -6.2 to
-9.7 ps).

Not run here: ``make ci`` as a whole, and so neither a rebuild of the
compact layout from a clean ``build/`` against ``eco/base_compact.sha256``
nor the CI time of the compact part. The own checks, the bus plan and the
sign-off command were not run on the compact trial layout.
