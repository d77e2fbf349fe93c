r03: clock gates inferred in synthesis
======================================

About 17,000 of the 25,567 registers load through an enable, and each such
bit carried a hold multiplexer. Letting synthesis turn enables shared by at
least 16 bits into integrated clock gates took the design from 98,273 to
75,406 cells, with 1,127 inferred gates. With a minimum of 8 bits it gave
76,483 cells and 2,257 gates, so 16 was kept to halve the gated branches
that the clock tree must balance for 1,100 cells more.

Synthesis ties the test enable of an inferred gate low, so a flow step after
the floorplan moves every gate's test enable to ``scan_en`` and fails on any
gate left on a constant.
