r06: first routed design and GDS
================================

Global routing was clean from the first run (5 edges over the adjusted
capacity, all with free tracks). Detailed routing needed two fixes:

======  ==================================================  ======================================
Run     Router markers                                       Fix
======  ==================================================  ======================================
R1      43: corner spacing between abutting macro columns    columns abut exactly, strap spacing
        (a 10 nm sliver from site snapping), 30 metal         1.0 um
        spacing between 1.6 um M8/M9 straps
R2      39: M4 at the joints of stacked macros, whose         0.48 um (ten M4 tracks) between the
        lowest pin lies 48 nm from the edge                   macros of a column
R3      0                                                     \-
======  ==================================================  ======================================

The whole flow then ran from synthesis to GDS on the current RTL in
3 min 51 s on 8 threads, with 2.6 GB at its peak.

=====================  =========================
Figure                  Value
=====================  =========================
Synthesized cells       75,125
Final cells             91,198, 12,694 taps
Hold delay cells        8,173
Clock buffers           2,280, and 1,169 gates
Cell area               16,195 um2
SLVT share              12.0 %
Setup, hold at SS       +6.6 ps, +16.9 ps
Setup, hold at FF       +148.9 ps, +6.6 ps
Router markers          0
Overflow                0
=====================  =========================

These figures are the flow's own timing on its extracted parasitics with
the SRAMs' typical view derated by 10 %, so every SRAM path is an estimate.
The sign-off run is the next step.
