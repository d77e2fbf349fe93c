r11: SRAM clock move bounded, ECO stage on the routed database
==============================================================

All three misses of r10 came from the step that moves each SRAM clock
buffer up its branch. It chose every level from arrivals timed before any
buffer moved and was not stopped at a clock gate's output, so 20 of the 32
window macros' buffers went up three levels straight onto the window gate's
output. That net then carried 20 buffers across the whole field (103.5 fF,
322 to 348 ps of slew at the far buffers) and arrived 70 ps later than the
move had assumed, so the whole window tree slid late (leads -159 to +32 ps).

The move now goes one level at a time with the buffer in place, estimates
the parasitics again and keeps a step only if the macro comes closer to its
40 ps lead and every pin of the new net stays within the 70 ps sink slew; a
net driven by a clock gate is never taken ("moved 29 levels in all, 36
steps refused"). A new stage on the routed database extracts, repairs slew,
setup and hold on the extracted wires, reroutes only the touched nets and
writes the final views; it buffers any clock net still over its limit
first, since ``repair_design`` leaves clock nets alone.

=====================  ==================  ===================  ===================
Figure                  r10 layout          new flow, routed     after the ECO stage
=====================  ==================  ===================  ===================
Setup at SS             -5.4 ps             -0.7 ps              +5.1 ps
Hold at SS / FF         +17.2 / +7.6 ps     +15.0 / +5.5 ps      +18.4 / +9.7 ps
Slew, cap misses        14 / 1              0 / 0                0 / 0
SRAM clock lead         -159 to +32 ps      -18 to +41 ps        \-
Cells                   91,242              \-                   90,930
Router markers          0                   0                    0
=====================  ==================  ===================  ===================

The ECO stage resized 16 cells for setup, added 557 hold buffers and
rerouted 1,154 nets. Sign-off's slack, electrical and clocks checks on the
result passed every item: setup +11.9 ps, hold +9.4 ps at FF.
