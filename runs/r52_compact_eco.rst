r52: metal-only trial change on the compact base
================================================

The compact trial change (``tests/cases/metal_eco/compact_trial``) was made
with ``make eco ECO=compact_trial OUTLINE=compact`` on three compact layouts
in turn, all from the standard base's synthesized netlist
(``34fe0ef831dc``), and the standard trial and refusals were run again on
the base of release 1.5. The layouts were built to GDS with ``make flow-gds
OUTLINE=compact`` and not laid out again for this run. The third is the
layout of commit ``b2e9f08`` (step 15 of run r47). It was copied from a
build of that commit, and ``make flow-gds OUTLINE=compact`` reran no stage
on it, because every stage hash matched.

================================  ==================  ==================  ==================
Compact layout                    first               second              third (recorded)
================================  ==================  ==================  ==================
Die (um)                          332.262 x 195.48    332.262 x 195.48    332.262 x 195.48
Final DEF sum                     ``bdba909e989f``    ``02ab8d258707``    ``e8a6da2586a1``
Setup, SS / FF (ps)               -22.9 / +68.5       +14.6 / +104.8      -0.7 / +102.6
Setup TNS, SS (ps)                -5,296.7            0                   -0.7
Hold, SS / FF (ps)                +11.3 / +2.0        +17.8 / +3.5        +16.3 / +2.9
Setup ends below zero, SS         521                 0                   1
Setup, SS, as the stage times it  -22.9               +14.6               -7.7 (77 ends)
Cells                             86,409              87,157              87,202
================================  ==================  ==================  ==================

The figures are the flow's final reports, except the last but one row.
``eco/base_compact.sha256`` records the third layout.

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

On the second layout the far spare of the first one, ``spare_c00_inv_1``,
lies 56.6 um from bit 1's low tie, within reach, so the stale case would
have been made. ``make eco-spares`` gave ``spare_c12_inv_0`` at 17.0 um for
the trial and ``spare_c26_inv_0`` at 86.8 um for the far spare. The second
layout meets timing, and the slack case tapped ``_102078_`` on its slowest
setup path::

   eco: slow setup: lane[0].u_update_lane.error_4[15]$_DFF_P_/D -7.0 ps
   eco: FAIL: negative slack: setup at slow, new ends below zero: 1

Third layout
------------

The third layout's last repair times the state streams' inputs against a
reference 7 ps earlier (``eco_state_reference_shift`` of
``flow/compact/settings.tcl``), and its final reports are timed the same
way. The metal-only stage reads ``constraints/ceiba_tnr.sdc`` as written,
so it reads these paths 7 ps lower. At the start it finds 77 setup ends
below zero at SS, all of them prefetch registers (35 ``head``, 24
``spare``) and write-back ``out_entry`` registers (18). The worst is
``u_prefetch.head[61]`` from ``st_rd_data[61]``, at -0.7 ps in
``final_setup_slow.rpt`` and -7.7 ps in the stage. The stage also reads FF
setup +95.6 ps and FF hold +6.6 ps, against +102.6 and +2.9 ps in the
flow. The split of the 77 ends and the stage's TNS below were taken by
timing the final database and parasitics with the constraints as the stage
reads them, in a script kept outside the repository. The trial kept the 77
ends as they were, which the stage allows.

``make eco-spares`` listed the same spare inverters at the same distances
as on the second layout, so ``compact_trial/change.tcl``,
``compact_trial/spares.txt`` and ``compact_far_spare.tcl`` are unchanged.
The slack case on ``_102078_`` was made instead of refused (its net went
from +65.5 to +43.1 ps at SS), and ``compact.sh`` ended with ``6 passed,
1 failed``. The case now taps ``_086065_``, the AO32x1 with a single load on
the path of least slack in ``final_setup_slow.rpt``::

   eco: tap BUFx4f spare_c23_buf_1 18.3 um from _086065_
   eco: slow setup: u_prefetch.head[105]$_DFFE_PP_/D -0.1 ps
   eco: slow setup: u_prefetch.head[61]$_DFFE_PP_/D -33.8 ps, was -7.7 ps
   eco: FAIL: negative slack: setup at slow, new ends below zero: 1, setup at slow, ends worse than at the start: 1

``u_prefetch.head[105]`` is not on the tapped net. It was at 0.0 ps at the
start and crossed zero by 0.1 ps after the whole layout was extracted again.

=============================  ==============  ==============================
Figure (third layout)          Base            Compact trial
=============================  ==============  ==============================
Nets routed again              \-              7, in 5.1 s, 0 violations
Pins moved                     \-              5
Cells with a new master        \-              0
Cells moved                    \-              0
Setup, SS / FF (ps), stage     -7.7 / +95.6    -7.7 / +95.6
Setup TNS, SS (ps), stage      -196.7          -196.7
Hold, SS / FF (ps), stage      +19.3 / +6.6    +19.3 / +6.6
Setup ends below zero, SS      77              77, none added or worse
Stage and GDS merge            \-              106 s
=============================  ==============  ==============================

Results
-------

::

   eco: base build/compact/final/ceiba_tnr.def: OK
   eco: compact_trial final/ceiba_tnr.def: OK
   check_floorplan: all checks passed (the compact trial layout, with its used spares)
   tests/unit/metal_eco/compact.sh: 7 passed, 0 failed (35 s)
   tests/unit/metal_eco/run.sh: 11 passed, 0 failed (206 s, the trial made again)
   eco: base final/ceiba_tnr.def: OK (the standard base, eco/base.sha256 unchanged)
   eco: trial final/ceiba_tnr.def: OK (the standard trial, trial.sha256 unchanged)

The standard refusals gained ``slack_below_zero`` (``u_prefetch.head[68]``
+0.9 to -6.2 ps) and ``slack_worse`` (the same tap on that layout, -6.2 to
-9.7 ps) in this run, and gave the same figures again at commit
``b2e9f08``.

Not run here: ``make ci`` as a whole, and so neither a rebuild of the
compact layout from a clean ``build/`` against ``eco/base_compact.sha256``
nor the CI time of the compact part. The own checks, the bus plan and the
sign-off command were not run on the compact trial layout, and the 77 ends
that the stage reads below zero were not compared with sign-off's timing.
