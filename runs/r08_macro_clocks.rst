r08: SRAM clocks balanced by the tree builder
=============================================

Hanging the SRAM clock pins on the finished tree (r05) left their leads
over the registers that drive them between -66 and +77 ps, because the
unit trees offered few nets near the top of banks 6 and 7, and the hold
repair could not add delay there without breaking setup (r07).

A BUFx8 now stands in front of every macro clock pin before the tree is
built, so that the builder balances the macros with the registers, and each
buffer then moves up its branch, at most three levels, to the net that puts
the macro closest to 40 ps ahead. A second round of moves was tried and
rejected: the upper nets run far from the macros and the leads fell to
-116 ps.

==================================  =================  =================
Figure                              hung on the tree   buffered first
==================================  =================  =================
Lead, min / median / max            -66 / +3 / +77 ps  +5 / +25 / +88 ps
Worst macro-input hold, FF, routed  +1.7 ps            +15.4 ps
==================================  =================  =================

On the next whole run, sign-off's slack, electrical, clocks and routing
checks all passed (setup +7.0 ps, hold +5.1 ps).
