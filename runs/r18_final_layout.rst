r18: the release layout
=======================

Run r18 rebuilt the layout from placement with the fix of r17 (commit
``9e38f1d``): the outline of r16, the chains ordered along the clock tree,
and the new RTL. It routed clean with no change to the flow's settings. The
flow's own figures after the ECO stage:

=================  ================================================
Figure             r18
=================  ================================================
Standard cells     85,255
Cell area          15,700 um2
Hold cells         3,463
Setup, SS / FF     +9.5 / +137.1 ps
Hold, SS / FF      +24.4 / +9.6 ps
Router violations  0
ECO stage          98 cells added or resized, 192 nets routed again
=================  ================================================

On the routed netlist, the register-by-register comparison with the
synthesized netlist and the proof against the RTL (with the RTL's unknowns
free) both pass, the latter in 56 s, and the four-state ``blanking`` run
passes, which r17 failed.

Checks on this layout before the whole run (``--only``): placement,
crossings, slack (setup +11.1 ps, hold +9.4 ps), electrical and clocks
pass. The own checks passed: SLVT 11.2 %, four-state run with 0 unknown
samples, warp fetch in 6 cycles over 10,752 fetches, 16 chains that shift
(427 to 1,639 flip-flops) and idle power of 7.56 % of full load in both
idle states (with the blanking window still before the first frame). The
bus plan check passed on 12 buses, and ``make handoff`` built and checked
every view (``runs/r15_timing_model.rst``).

Run r19 rebuilt this layout from a clean checkout, and the DEF and netlist
came out byte for byte the same.
