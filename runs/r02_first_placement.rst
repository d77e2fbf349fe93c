r02: first placement of the full design
=======================================

The floorplan of the plan (core 356.4 x 216 um, bank fields of 98.88 um
with 10 um channels and 2 um halos) took the full design through scan swap,
stitching of 16 chains and detailed placement, with no timing repair.

========================  ===================
Figure                     Value
========================  ===================
Synthesized cells          98,273
Placed cells               105,582 and 12,651 taps
Utilization with macros    58 %
WNS, TNS at SS             -98.2 ps, -10,511 ps
Failing endpoints          282
Hold, ideal clocks         +16.5 ps
========================  ===================

Region utilization was 43 to 49 % everywhere but the east band, all under
the 60 % limit. The worst paths all started at the core reset synchronizer,
which drove about 25,000 registers: into the line buffer's SRAM address
(-98 ps) and raw pixel registers (-63 ps), and into the intake (-42 ps).
Each unit now registers its own copy of the reset, and data registers no
longer reset. Other misses were the sequencer's lane counter (-40 ps) and a
lane's noise table index (-26 ps).

Not checked in this run: clock tree, routing, hold at the fast corner.
