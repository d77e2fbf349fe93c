r14: scan chains ordered by clock leaf
======================================

On the r11 flow, 5,712 of the 8,174 ``HB`` delay cells of the final layout
sat on scan shift paths, between the QN of one flip-flop and the SI of the
next. The chains were stitched by position after the first placement, so
neighbours in a chain mostly hung on different clock leaves. Of the 24,725
links from one flip-flop to the next, 16,972 changed leaf, and 4,544 of
those carried hold cells. Only 13 links within one leaf did. The chains of
``core_clk`` also ran from 1,638 to 1,643 flip-flops, because they were cut
by units and a synchronizer pair is one unit.

A first order took the leaves as clusters along the old strips and left
715 delay cells on shift paths (3,569 in all). A second let the path pick
among the next four leaves by arrival. Only 85 of its 1,772 leaf changes
then went to a leaf clocked more than 10 ps later, yet 489 still needed
hold cells, and the total did not fall (3,600). A leaf change costs hold
even at equal arrival, because the 5 % derates act on each clock path from
the point where the two part, so the order was made to follow the tree.

The clock tree stage now orders the chains again once the tree is built,
before any repair (``flow/scan_order.tcl``). It walks each domain's tree
depth first from the clock port, taking at every branch the branch nearest
to the last leaf, lists each leaf's flip-flops together, nearest first, and
cuts the order into chains of equal length. A synchronizer pair that would
straddle a cut trades places with the flip-flop ahead of it. The first
stitch after placement uses the same cut, so its chains are equal too. The
stage log reads::

    flow: core_clk has 1736 clock leaves for 24572 scan units
    flow: 1773 chain links change clock leaf, 1216 of them change clock gate
    flow: removed 135 buffers left without loads on the old chains
    flow: ordered 25004 flip-flops into 16 chains by clock leaf

Both runs went from placement to the final database on 4 threads, on the
same netlist. The hold cells on shift paths are counted from the final DEF,
following each SI back through buffers to the flip-flop that drives it.

================================  =====================  =====================
Figure                             Before                 After
================================  =====================  =====================
``HB`` cells on shift paths        5,712                  136
``BUF`` cells on shift paths       294                    167
``HB`` cells in all                8,174                  3,052
Standard cells                     90,930                 85,130
Cell area                          16,168 um2             15,746 um2
Setup, SS / FF                     +5.1 / +135.4 ps       +10.3 / +140.3 ps
Hold, SS / FF                      +18.4 / +9.7 ps        +25.5 / +5.4 ps
``core_clk`` chains                1,638 to 1,643         1,638 or 1,639
``apb_pclk`` chain                 427                    427
Routed wire length                 863,209 um             890,759 um
Router violations                  0                      0
================================  =====================  =====================

The slack figures are the flow's own, on extracted wires after the last
stage, and paths at the SRAMs rest on their typical view, so they are
estimates. The routed wire grew by 3.2 %, while the distances from each
flip-flop to the next along the chains add up to about 75 mm in both runs.
Where the added wire lies has not been traced. At the first timing after
the tree, 113 ends failed setup against 66 before, the worst an SI pin at
-99 ps, and repair closed them.

With the balanced first stitch alone and no new order, the same flow gave
7,868 hold cells and 89,952 cells. Against that run, the hold cells that
end at one functional pin rose from 1,946 to 2,529, most of them at
flip-flop D pins in every unit. The cause has not been found.

The floorplan check passes on the placed and on the final DEF, and it fails
on the DEF of the run before, with the new rule of one flip-flop::

    check_floorplan: FAIL chains of core_clk are unbalanced: [1638, 1638, 1638, 1638, 1638, 1638, 1638, 1638, 1638, 1638, 1638, 1638, 1639, 1639, 1643]

The scan shift simulation on the final DEF passes: "16 chains of 25004
flip-flops shift, 427 to 1639 long". Not run on this layout: the sign-off
command, the equivalence check and the idle power check.
