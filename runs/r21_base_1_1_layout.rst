r21: the base layout of release 1.1
===================================

Run r21 laid out the base of release 1.1 (commit ``2707051``, layout
scripts and RTL unchanged since): spare cell clusters, both ties of every
metal revision bit, the logic units fenced out of the bank channels, and the
RTL that starts priming on the ``sof`` beat alone. The flow's own figures
after the stage on the routed design:

=================  ===============================  ===============
Figure             r21                              r18 (1.0)
=================  ===============================  ===============
Standard cells     85,305 (840 of them spares)      85,255
Cell area          15,805 um2                       15,700 um2
Hold cells         2,230                            3,463
SLVT share         11.5 %                           11.2 %
Setup, SS / FF     +6.6 / +136.0 ps                 +9.5 / +137.1 ps
Hold, SS / FF      +25.2 / +6.6 ps                  +24.4 / +9.6 ps
Router violations  0                                0
ECO stage          79 cells added or resized,       98, 192
                   161 nets routed again
=================  ===============================  ===============

The floorplan check passes on the placed and the routed DEF: 42 spare
clusters of 15 cells and 5 ties each (102.9 um2), the farthest logic cell
57.4 um from a cluster against the 60 um rule, revision value 0 from the
low ties, and only the banks' own units, the output staging and the
sequencer in the bank channels.

Two earlier tries failed and shaped the fence. With the region in place for
the tree builder, every clock buffer was legalized into the channels, which
are the only room outside the region: the tree's wire grew from 62,647 to
208,330 um and its skew to 279 ps. The fence is now released around the
tree builder and set again after it. With the sequencer kept out of the
channels, its position tokens reached the fetch stations 76 ps late at
global route (``u_stripe_sequencer.tok_lane_slot`` to ``u_warp_fetch.rd_word``),
over the stage's 60 ps limit, so the sequencer joined the units that may
stand in a channel.

Sign-off checks run on this layout with ``--only`` (not a whole run): size,
design, bench, coverage, placement, LVS, grid, macros, electrical (13 of
13), slack (36 of 36) and corners pass. Parasitics failed at SS, TT and FF
on all 210 spare tie nets, because each net had the name of its tie cell,
which also stopped the netlist reading of ``equiv``. With the nets renamed
(commit ``de28a2d``, otherwise the same layout) parasitics (3 of 3),
structure (7 of 7) and equiv (6 of 6) pass. The own checks, the bus plan,
the hand-off views and the whole sign-off run were not run on it.
