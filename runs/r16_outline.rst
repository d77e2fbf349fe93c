r16: floorplan at the frozen outline
====================================

The layout of r10 and r11 kept a core of 356.4 x 216 um (die 79,474 um2,
54.6 %), while the outline frozen with the RTL is 72,400 um2 of die. The
region report of r11 showed where the room was: the east band (15 um) held
48 um2 of cells, the east field was 17.5 % used, and the four bank channels
of 10 um held bank logic only.

The floorplan was redrawn in ``flow/settings.tcl`` alone, since the macro,
pin and region scripts find everything by query. The core became 6200
sites by 774 rows (334.8 x 208.98 um), the bank channels 8 um, the east
band 4 um, the west band 82 um, the south band 34.56 um and the north strip
4.98 um; the spine kept its 59.04 um. The derivation of each width is in
``doc/floorplan.rst``. The synthesized netlist was the one of r11.

The first placement and global route were judged before routing: 62.1 %
utilization, no region over 51 %, 7 gcell edges over their adjusted
capacity with free tracks on each, and +5.8 ps setup and +1.9 ps hold on
the flow's estimate at global route. The run was then routed and taken
through the ECO stage to GDS without change (about 5 minutes on 8 threads)
and checked with the sign-off command on the slack, electrical, clocks,
placement and goals groups.

===========================  ===========  ==============
Figure                       r11          r16
===========================  ===========  ==============
Die (um2)                    79,474       72,334
Core (um)                    356.4 x 216  334.8 x 208.98
Cells without taps and fill  90,930       91,231
Hold cells                   about 8,000  7,868
Cell area (um2)              16,181       16,231
Router violations            0            0
Setup slack, sign-off (ps)   +11.9        +14.3
Hold slack, sign-off (ps)    +9.4         +9.3
Electrical and clocks        pass         pass
die_area_um2 goal (72,400)   fail         pass
===========================  ===========  ==============

Sign-off lines of r16 (``--only slack,electrical,clocks,placement,goals``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 523 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 1082 s
   figures: die_area_um2=72334 core_area_um2=69967 cell_area_um2=16231 period_ns=0.6779 setup_slack_ns=0.014284 hold_slack_ns=0.009258

The goals group could judge only the die area in this partial run, since
the throughput figure comes from the bench. Slack on paths through the
SRAMs rests on their typical-only views and is an estimate. The scan chains
are still stitched before the clock tree, so most hold cells still sit on
shift paths.
