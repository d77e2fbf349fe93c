r04: placement with repair
==========================

Synthesis now infers clock gates (r03) and a flow step after the floorplan
puts every gate's test enable on ``scan_en`` ("1137 clock gates, 1127 test
enables moved to scan_en", none left on a constant). Placement runs
``repair_design`` and then ``repair_timing -setup`` after timing-driven
global placement.

=====================  ====================  =================
Figure                  r02 (no repair)       r04
=====================  ====================  =================
Synthesized cells       98,273                75,194
Placed cells            105,582               81,158
WNS at SS               -98.2 ps              0.0 ps (worst +6.6)
TNS at SS               -10,511 ps            0
SLVT share              \-                    13.4 %
Region use (%)          43/46/49/32/1         35/50/46/19/1
=====================  ====================  =================

The repair added 782 buffers, removed 1,056, resized 2,929 cells (2,408 by
Vt) and rebuilt 2,587 cones in 5.6 s. No path fails at placement.

Its look ahead to the clock tree flagged the prefetch unit's clock gate: the
enable came from the ``st_rd_valid`` port through two gates straight into a
gate clocked near the root, so after the tree it loses the whole insertion
delay (-81 ps). Only the RTL could fix it, and the gate's enable now comes
from registers alone.
