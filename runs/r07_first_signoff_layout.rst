r07: first sign-off of the routed layout, layout and timing groups
===================================================================

``signoff run --only layout,decks,timing -j 4`` on a copy of the first
routed layout took 46 minutes. Every check of those groups passed but
three:

==========  =====================================================================
Check        Result
==========  =====================================================================
slack        hold at FF -1.0 ps, 2 of 53,971 ends, a bank 7 write-station bit
             into its SRAM (an estimate, typical-only SRAM view)
lvs, drc     the GDS did not hold the database's cells and wires
==========  =====================================================================

The GDS and the DEF of that copy came from two different flow runs, because
the copy was taken while the flow was writing. On a copy of one run (the
flow run on the matcher's decode fix), ``--only lvs`` passed 7 of 7 items.
The hold miss came from SRAM clock pins hung on the tree after it was built
(r08).

Passed: placement, parasitics, electrical, corners, grid, power (283 mW
from the workload, an estimate for the SRAMs), macros, ir, exceptions,
constrained, clocks, sdc and routing (851,120 um of signal wire).
