r47: floorplans of the compact outline
======================================

Run r47 laid out the netlist of release 1.5 (the synthesized netlist of run
r42, equal sums) in compact outlines of at most 65,000 um2, each from
``make flow-gds OUTLINE=compact`` (or an uncommitted copy of the settings
for the variants marked b) at eight threads, and judged each at global
routing with ``make flow-classes`` before it was routed. Figures are the
flow's own at SS unless marked, on global routes for the class columns.
The standard base of run r42 is given beside them. Every trial kept the
standard outline's bank fields, macro columns, channel fence, spare rules,
constraints and repair settings.

Before the first routed run the repair's growth was put at 5 % of the cell
area after placement (the standard base grew 3.5 %, from 15,598 to
16,147 um2), about 16,340 um2 of cells and 43,020 um2 with the macros, or
68.6 % of the compact core, under the compact ceiling of 75 %. Power was
put at about 139.0 mW, since the global routes of trial 3 were only 1.4 %
longer than the standard base's and the tree 18 um shorter. The last
layout grew 3.4 % (15,549 to 16,083 um2).

Trials
------

=====  ===============================  =======  ======  =======  =========  ==========  =============================  ==========
Trial  Outline and change               West     Spine   Global   Wire       Edges over  Worst class on global routes   End of
                                        band %   %       route    length     capacity    after its repair               flow (ps)
                                                         (ps)     (um)       (all free)
=====  ===============================  =======  ======  =======  =========  ==========  =============================  ==========
r42    standard, 339.12 x 213.30 um     46.6     51.6    \-       1,119,986  5           +4.0 ``st_rd_data``            +0.9
1      1.60 to 1, 322.33 x 201.15 um,   61.4     61.8    -43.9    1,210,695  16          -45.7 ``st_wr_ready`` (27      \-
       south band 21.6, density 0.66                                                     ends below -31.2)
2      1.70 to 1, 332.26 x 195.48 um,   61.0     61.4    -69.6 *  1,174,392  19          stopped by the 60 ps limit     \-
       south band 17.3, density 0.66
2b     as 1, density 0.72               64.0     63.3    -55.1    1,156,251  19          -49.0 ``st_wr_ready`` (72)     \-
3      as 2, density 0.72               62.6     65.1    -50.1    1,135,358  7           -50.2 ``st_rd_data`` (1)       -22.9
4b     as 2b, first placement with      59.3     65.0    +3.2     1,122,375  19          +2.0 ``st_rd_data``            +5.1
       the pins
4      as 3, first placement with       61.1     65.2    -26.1    1,102,541  10          -6.9 ``st_wr_valid`` (0)       +14.6
       the pins
=====  ===============================  =======  ======  =======  =========  ==========  =============================  ==========

The global route column is the worst slack before the stage's repair (a
star: over the flow's 60 ps limit, so the stage stopped). The use of the
fields stayed between 27 and 40 % and the east band under 12 % in every
trial with the higher density.

What limited each floorplan
---------------------------

Trial 1 took the outline that the plan suggested, a core of about 318 x
197 um. The south band fell from 34.6 to 21.6 um, and the matcher, which
in the standard outline puts a third of its 6,300 um2 in that band under
the west field, filled its strip of 29.7 um instead. The reference builder
then went to the top of the spine, the configuration registers to its
middle and the write stream to the south edge, 160 um from its pins, and
the wires grew 8 % over the standard base's. The classes showed it: the
ports of the write stream missed by up to 45.7 ps.

Trial 2 gave the width back to the strips where the logic lies (matcher
strip 36.6 um, spine 55.5 um) at 1.70 to 1 and took the height from the
south band. The placer still spread each region to the density of 0.66,
which is close to the regions' own use, and it placed the units as in
trial 1. The stage stopped at -69.6 ps.

Trials 2b and 3 raised the density to 0.72, which leaves a region at
62 to 65 % the same room above it as 0.60 left the standard regions at 47
to 52 %. The wires shortened, but the write stream stayed at the south
edge in both. In trial 3 the ports of the state read stream were worst on
global routes and the write stream's after routing (-22.9 ps, 49.6 ps of
clock between the budget's reference and the early ``out_entry``
registers at the south edge, with a path of 183 ps). The threshold
recovery then held every path down to that slack, so TNS reached -5,297 ps.

The cause was the first placement, which the flow runs without the pins
so that the scan chains can be cut by position. With room for the units
only in one arrangement, it settled the write stream by its internal nets
next to the lanes in the south, and the timing-driven placement that
follows starts from there. Trials 4 and 4b run the first placement with
the pins (``place_first_with_pins``). The write stream then stands at the
top of the spine under its pins, as in the standard outline, the
configuration and APB registers at the bottom, and the reference builder
between the prefetch and the lanes. The wires are 1.6 % shorter than the
standard base's.

Trial 4 is taken: it ends 9.5 ps better than 4b and 13.7 ps better than
the standard base, with the same repair at 625 ps. It is the compact
layout of release 1.6, rebuilt to the same sums after the settings file
got its region limit.

=========================  ==================  ==================
Figure                     Standard (r42)      Compact (trial 4)
=========================  ==================  ==================
Die (um)                   339.12 x 213.30     332.262 x 195.48
Die area (um2)             72,334              64,951
Core (um)                  334.8 x 208.98      327.942 x 191.16
Cells and macros (um2)     42,831 (61.2 %)     42,767 (68.2 %)
Cells                      87,655              86,409
Hold cells                 2,499               2,586
Setup SS, end of flow      +0.9 ps             +14.6 ps
Hold FF, end of flow       +4.5 ps             +3.5 ps
SLVT share                 1.9 %               3.0 %
=========================  ==================  ==================

Hold at the state streams' inputs
---------------------------------

The sign-off command's slack check of trial 4 (``--only
slack,clocks,electrical,power``) passed setup (+11.3 ps at SS, on a lane),
clocks, electrical and power (138.52 mW), and failed hold at FF by 3.8 ps on
23 paths from ``st_rd_data`` into the prefetch's skid buffer, which the flow
read at +3.5 ps. The command chooses the budgets' reference register at each
corner alone, the flow one register for both corners. Compared end by end,
the flow read the state inputs' paths 3.8 to 10.1 ps (median 6.1) worse for
setup at SS and 3.4 to 8.8 ps (median 7.1) better for hold at FF, as if its
reference were about 7 ps later at both corners. The paths short of hold
had 41 to 57 ps of setup at SS at sign-off. Each step below started from
trial 4's settings and was judged by the sign-off slack check:

=====  ================================================  ============  ============
Step   Change                                            Setup SS      Hold FF
=====  ================================================  ============  ============
4      none                                              +11.3         -3.8 (23)
6      last repair keeps 10 ps of hold everywhere        -2.0          -3.9 (5)
7      every repair: inputs' minimum delay +8 ps         +18.2         -4.2 (23)
       (the sign was wrong, which asks for less hold)
9      every repair: inputs' minimum delay -8 ps         -16.9 (flow)  \-
10     last repair: inputs' minimum delay -8 ps          -2.0          -1.8 (6)
13     last stage: an LVT buffer at each of the 36       +0.8          -3.4 (3)
       capture pins that step 4 found under 1 ps
14     last repair: state inputs against a reference     -2.0          -2.9 (2)
       7 ps earlier, at both corners
15     14, the pads of 13 held with their drivers        see run r48
       through the repair, recovery floor 4 ps
=====  ================================================  ============  ============

A margin for every end (step 6) or a tighter input budget in every repair
(step 9) spends setup on paths that sign-off does not find short, and the
threshold recovery that follows lowers the rest of the design to the worst
of them. In step 13 the setup repair bought back the pads' delay on three
paths by making their hold cells smaller. In step 14 the flow's timing of
the state inputs came close to sign-off's, but the spread of the difference
left two ends short, and the recovery took a lane's path to the flow's
floor of 0.1 ps, which sign-off read 2.1 ps lower. The lane path
``obs_0[10]`` to ``noise_1[0]`` came out at -2.0 ps in every step that
let the recovery run to a floor near zero, so the flow reads 2 to 3 ps more
setup than sign-off on the compact layout's own paths.

Step 15 combines the calibrated budgets of step 14 with the pads of step
13, whose buffers and driving cells the repair may not change, and stops
the recovery 4 ps above zero. ``scripts/hold_pads.py`` wrote the pad list
(``flow/compact/hold_pads.txt``) from step 4's timing tables. It names pins
of the layout up to routing, which is trial 4's, so it must be written
again from a new sign-off run whenever an earlier stage changes.

Not done: each trial was judged by the flow's own timing; only trial 4 went
through the sign-off command (runs r48 and r49). Trials 1, 2, 2b and 4b
were not routed past global routing, or not signed off.
