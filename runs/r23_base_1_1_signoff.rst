r23: the base of release 1.1, laid out and signed off from a clean checkout
===========================================================================

Run r23 is one ``make signoff`` on a clean checkout of commit ``1f89255``
with an empty build folder, at ``-j 4``, in 90 minutes. It laid out the
base of release 1.1 to GDS (spare clusters, both ties of every metal
revision bit, logic fenced out of the bank channels, priming on the ``sof``
beat alone, and the pins of release 1.0), ran the sign-off command with
``--record``, then the own checks and the bus plan check on the final
layout. Every step passed:

.. code-block:: text

   SIGNOFF PASS ceiba_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed
   bus_plan: PASS, 12 buses, 0 failures
   signoff: 0 steps failed

The lines of each step are in ``runs/signoff_r23_excerpt.txt`` and the
figures in ``runs/signoff.csv``. The layout's DEF, GDS and netlists equal,
byte for byte, those of the working build from which ``eco/base.sha256`` was
recorded, and a CI trial on the same commit (``.ci/run`` with an empty
HOME, 4 passed, 0 failed, 27.7 minutes) rebuilt the same base and made
change rev1 on it.

=============================  ==================================  ==================
Figure                         r23                                 r19 (release 1.0)
=============================  ==================================  ==================
Setup, ``func``, SS / TT / FF  +19.3 / +103.5 / +142.3 ps          +11.1 / +95.1 / +137.0
Hold, ``func``, SS / TT / FF   +25.0 / +15.3 / +8.0 ps             +24.3 / +15.4 / +9.4
Setup, ``shift``, SS           +1,485 ps                           +1,542
Worst setup path, SS           lane 0 divider, ``divisor[1]`` to
                               ``remainder[13]``
Worst slew and capacitance     286.5 ps of 320, 13.7 fF of 23.0    231.6, 11.9
Static IR drop                 1.77 % VDD, 1.84 % VSS (estimate)   2.06, 1.89
Power, workload run            283.8 mW (estimate)                 283.6
Workload run                   31,668 cycles, 2.2127 Gpixel/s      31,672, 2.2127
Coverage                       100 % of lines, 99.2 % of branches  the same
Mutants                        27 of 30 and 19 of 20               the same
RTL against the final netlist  117 of 78,122 points on random      114 of 78,125
                               cycles only
DRC                            0 violations                        0
Die area                       72,334 um2 (goal at most 72,400)    72,334
Placed cells                   85,999 (1,140 spares and ties)      85,255
Cell area                      15,829 um2                          15,700
SLVT share (own)               10.5 %                              11.2
Idle power (own)               8.30 % blanking, 7.93 % preview     8.43, 8.04
Warp fetch latency (own)       6 cycles, all 10,752 fetches        the same
Scan (own)                     16 chains shift, longest 1,639      the same
=============================  ==================================  ==================

Figures on paths through the SRAMs, the power and the IR drop rest on the
SRAMs' typical-only views and are estimates.

The layout's flow figures: global route -52.9 ps before repair, 0 router
violations, setup +5.5 ps SS and hold +9.5 ps FF after the routed-design
stage (the flow's own extraction, 14 ps under sign-off's at SS), 2,046
hold cells. The floorplan check passes on the placed and the routed DEF:
57 spare clusters, 855 spare cells and 285 ties (139.6 um2), the farthest
logic cell 42.1 um (placed) and 46.6 um (routed) from a cluster, revision
value 0.

Against a rebuild of release 1.0 (commit ``17b3cd2``), ``make frozen-1.0``
passed ``frozen`` 3 of 3: outline, pins and pin order are unchanged, and the
abstract written from this layout equals release 1.0's byte for byte.

Two tries came before it, on the same scripts with release 1.0's pins. In
the first, global route stopped at -71.9 ps (limit 60) on one cone, from
the sequencer's ``tok_lane_y[0]`` to the warp fetch's ``rd_word``. In a
scratch copy, a larger margin for the repair after the tree (30 ps for 5)
left -64.3 ps; letting the stage repair (limit 80) closed the layout at
+4.6 ps. The second try's floorplan check failed: 147 logic cells stood up
to 67.4 um from a spare cluster, since legalization had carried clusters
placed on the centres of global placement up to 45 um away. Placing the
clusters once the logic is legal fixed that (finding E8 in
``doc/design_review.rst``), and the layout that it gave met the 60 ps limit
(-52.9 ps), so the limit stayed at 60. A first ``make signoff`` of commit
``cdb2823`` was stopped after 36 minutes, with every check so far passing,
because the bus plan check, which it runs last, could not elaborate the
new tie cells of the metal revision (fixed in ``b0d407f``).
