Ceiba-TNR floorplan and clocking
================================

``ceiba_tnr`` is laid out as one flat ASAP7 block. Pixels enter on the west
edge and leave on the east edge, the state streams use the north edge, and
APB, scan, resets and both clocks come in on the south edge. The 44 SRAM
macros stand in columns that follow the data flow: the raw line buffer and
the binned reference in the west band, and the eight state window banks in
two bank fields on either side of a central spine.

Coordinates are in micrometres from the south-west corner of the core.

Outline
-------

The outline is the one frozen with the RTL: 42,015 um2 of cells and macros
at a starting utilization of 60 % need a core of 70,025 um2, which is
334.7 x 209.2 um at 1.6 to 1. The core is 6200 sites by 774 rows
(334.8 x 208.98 um, 62.0 % with the placed cells), with a margin of 2.16 um
(eight rows) to the die, which is 339.12 x 213.30 um (72,334 um2, under the
specification's 72,400 um2).

The height is one bank column of four ``fakeram_256x64`` (4 x 42.00 um and
three gaps of 0.48 um, 169.44 um), a south band of 34.56 um and a north
strip of 4.98 um. The width is the sum of the regions below.

Regions
-------

==========  ===============  =========================================================
Region      x (um)           Contents
==========  ===============  =========================================================
West band   0 to 82.00       Pixel intake, raw line buffer (8 macros), binning, binned
                             reference (4 macros), block matcher
West field  82.00 to 176.88  State window banks 0 to 3, stations in the channels
Spine       176.88 to        Prefetch intake (north), fetch unit and crossbar, update
            235.92           lanes, sequencer and APB (south)
East field  235.92 to        State window banks 4 to 7, Bayer output staging in the
            330.80           east channel
East band   330.80 to        Port buffers of the Bayer output
            334.80
==========  ===============  =========================================================

A bank field holds two pairs of banks. Each bank is one column of four
``fakeram_256x64`` (16.72 x 42.00 um each). The two banks of a pair face each
other across a channel of 8 um, and each macro keeps a halo of 2 um, so the
macro edges of a pair stand 12 um apart. The two pairs of a field stand back
to back, where no rows fit. A field is therefore

    4 x 16.72 + 2 x (8 + 2 x 2) + 2 x 2 = 94.88 um

wide, including the halos on its outer edges.

The west band holds the raw line buffer as two columns of four
``fakeram7_256x32`` (8.36 x 42.00 um) that face a shared 10 um channel, with
macros 2p and 2p + 1 of one line at the same height, and the binned reference
as one column of four behind them. Together with the halos this takes
43.08 um, which leaves 38.9 um by 169 um east of the reference column for
the block matcher, with its overflow in the south band under the west field.

The spine takes what remains, 334.8 - 82.0 - 2 x 94.88 - 4.0 = 59.04 um.

What crosses the channels and bands
-----------------------------------

The macros block M1 to M4 only, so wires on M5 to M7 run over them. A
channel must therefore hold the stations and the hold buffers of its two
banks, and give the macros' M4 pins room to be reached. It need not carry
every wire of the banks alone.

At its busiest cut, halfway up, a channel carries for each of its two banks
the write data (64 bits), the address, write enable and two chip enables
(11 bits) and the read data of the two macros on the far side of the read
multiplexer (128 bits), about 406 vertical wires for the pair. The fetch
addresses (13 bits a bank) and the prefetch write station (77 bits a bank)
enter it from the side on M4 and M6. The vertical tracks of an 8 um channel
are:

======  ==========  ======  =====================================
Layer   Pitch (nm)  Tracks  Left after the supply straps
======  ==========  ======  =====================================
M3      36          222     shared with the cell pins
M5      48          166     about 158 (one strap pair in 5.4 um)
M7      64          125     about 116 (one strap pair in 10.8 um)
======  ==========  ======  =====================================

M5 and M7 give about 274 tracks, two thirds of the cut. The rest runs over
the banks on M5 and M7, which offer 348 and 261 tracks over each 16.72 um
bank, less about a tenth for the straps. Each macro has 138 signal pins on
its channel side over 42 um, which takes 16 % of the 875 M4 tracks there.

The cells of a channel decide the rest. In the layout of run r16 the two
east channels, which hold only bank logic, carry 388 and 472 um2 of cells in
1,356 um2 of rows (29 % and 35 %), and the west channels, which also take
some of the block matcher, 606 and 695 um2 (45 % and 51 %). A 6 um channel
would put the west channels near 65 %, so 8 um is kept. The earlier 10 um
channel and 15 um east band were wider than either count needs.

The north strip carries the prefetch write bus (256 bits) from the prefetch
intake at the top of the spine to the head of every channel. It runs on M6
over the banks, where 2,640 tracks of 64 nm cross each field, so the strip
needs only room for the state ports' buffers: 4.98 um, of which 16 % is used.
The south band holds the overflow of the block matcher under the west field,
the update lanes, the sequencer, the APB registers and the buffers of the
south pins. At 34.56 um it is 38 % used.

Region utilisation
------------------

Utilisation counts standard cells and taps over the area of the rows in a
region, which leaves out the macros and their halos. No region may exceed
``region_use_limit`` of the settings, 60 % in the standard outline (the
default where the settings give none) and 72 % in the compact one. The
floorplan check keeps this bound. The figures after detailed placement of
run r18, the release 1.0 layout, and of run r42, the release 1.5 layout at
625 ps, are:

==========  ========  ==============  ==============
Region      Rows um2  r18 cells um2   r42 cells um2
                      (use %)         (use %)
==========  ========  ==============  ==============
West band   11,375    4,905 (43.1)    5,303 (46.6)
West field  6,112     2,906 (47.5)    2,348 (38.4)
Spine       12,316    6,102 (49.5)    6,359 (51.6)
East field  6,112     1,328 (21.7)    1,523 (24.9)
East band   826       43 (5.2)        65 (7.8)
==========  ========  ==============  ==============

Macros
------

Macros are found by their cell and instance names, so the placement needs no
list of instances. Every macro is placed in R0 or MY only, because its
pins are on M4 along its west edge (R0) and the mirror puts them on its east
edge (MY). In each pair the west bank is MY and the east bank R0, so both
face their channel. The line buffer's west column is MY and its east column
R0. The binned reference is MY and faces the block matcher.

A macro's origin is on the site grid in x, and the lowest macro of a
column stands on a row edge in y at which its first pin falls on an M4
track. Macros of one column stand 0.48 um apart (ten M4 tracks), because a
macro's lowest pin lies 48 nm from its edge, too close to the obstruction
of the macro below for a wire to reach it. Macro ``m`` of a bank and line
``p`` of the line buffer are counted from the south.

Columns that stand back to back (the two pairs of a field, and the line
buffer's east column with the binned reference) abut exactly. The second of
them is then off the site grid, since the macro widths are no whole number
of sites, but any sliver between the two would break the spacing rules of
their obstructions on M1 to M4.

Only wires without repeaters cross a macro, on M5 to M7.

Pins
----

========================  =====  ==========================================
Ports                     Edge   Place
========================  =====  ==========================================
``pix_in_*``              West   Along the south band
``bay_out_*``             East   Between the south band and the north strip
``st_rd_*``, ``st_wr_*``  North  Over the bank fields and the spine
``apb_*``, ``scan_*``,    South  Over the bank fields and the spine
``core_rst_n``
``core_clk``              South  Under the centre of the spine
``apb_pclk``              South  4 um east of ``core_clk``
========================  =====  ==========================================

Horizontal pins are on M4 and vertical pins on M5. Release 1.0 placed each
pin within its edge range for the shortest wires to its logic, and the two
clock pins by position, moved onto the die edge. From release 1.1 the pins
keep release 1.0's places, so that the abstract that the integrator holds
stays valid: ``scripts/pin_file.py`` wrote ``flow/pins_release_1.0.txt``
(name, layer, shape and place of each of the 438 signal pins) from release
1.0's final DEF, and the pin stage places every pin from that file
(``pin_file`` in ``flow/settings.tcl``; left empty, the stage places them
by edge as before). It stops on a pin that the design lacks, a pin named
twice, a layer that the technology lacks and a port left unplaced.
``make frozen-1.0`` compares the outline, the pins and their order with a
rebuild of release 1.0. Every port gets a buffer of its own in the
placement stage.

Taps
----

Taps and end caps are placed at a distance of 25 um in every row, so every
cell is within 30 um of a tap along both of its wells. Rows under 14 um, as
in the macro channels, get no taps from the stock step in some tools, so the
tap stage walks every row piece afterwards and adds a tap wherever a stretch
is out of reach.

Power grid
----------

======  ==========  ==========  =====  ============================
Layer   Direction   Width (um)  Pitch  Use
======  ==========  ==========  =====  ============================
M1, M2  Horizontal  0.018       row    Rails along the rows
M5      Vertical    0.12        5.4    Over the core and the macros
M6      Horizontal  0.288       5.4    Over the core and the macros
M7      Vertical    0.544       10.8   Between M6 and M8
M8      Horizontal  1.6         19.2   Block supply pins
M9      Vertical    1.6         19.2   Block supply pins
======  ==========  ==========  =====  ============================

The VDD and VSS straps of M8 and M9 stand 1.0 um apart, which the
technology asks of wires this wide.

The macros' supply pins are M4 bars across their width. A macro grid joins
them to the M5 straps that run over every macro. The vias from M6 to M7 and
from M8 to M9 use cut pitches of 0.078 um and 0.114 um, because the default
via arrays break the via spacing rules there. M8 and M9 get resistances of
8.4 and 8.9 mohm a square, which the platform leaves out.

Signals route on M2 to M7, and clocks on M4 to M7. M1 carries only the cell
pins and the rails.

Scan
----

Every flip-flop is a scan flip-flop. After the floorplan each ``DFFHQNx*``
is replaced by the ``SDFHx*`` of the same size and threshold, with its name
and connections kept. ``SDFH`` has only a QN output, so each chain inverts
from one flip-flop to the next.

There are 16 chains. Each clock domain gets chains in proportion to its
flip-flops, at least one. Chains never mix the two domains.

=============  ============  ========  =======================
Domain          Flip-flops    Chains    Length in flip-flops
=============  ============  ========  =======================
``core_clk``    24,577        15        1,638 or 1,639
``apb_pclk``    427           1         427
=============  ============  ========  =======================

The chains of one domain differ by at most one flip-flop, and the floorplan
check fails on a larger difference. The ``apb_pclk`` chain is shorter
because that domain holds only 427 flip-flops, 1.7 % of the design. An even
share of 16 chains would be 1,563 flip-flops, which the APB domain cannot
fill without taking ``core_clk`` flip-flops into its chain. The shift time
is therefore set by the ``core_clk`` chains, 1,639 cycles a load.

The chains are stitched twice. After a first placement they are cut by
position, in strips from west to east, so that timing-driven placement sees
short scan wires. Once the clock tree is built, the clock tree stage orders
them again (``scan_order.tcl``) before any timing repair. It walks each
domain's tree from the clock port, depth first, and at each branch takes the
branch whose flip-flops lie nearest to the last leaf. The flip-flops of one
leaf net follow each other, each next one the nearest left. The domain's
order is then cut into its chains.

A chain thus changes leaf only where it has used up one, and the next leaf
is mostly a sibling in the tree. This matters because the clock paths to
leaves on different branches part high in the tree. The 5 % derates on
their separate parts then count against hold on the shift path between
them, even where the two leaves have the same mean arrival. Chains stitched
by position changed leaf on most links, and hold repair put about 5,700
delay cells on shift paths. No lockup latch is used, because hold repair
pads the few leaf changes that still need it with about 140 delay cells.

The first stage of every synchronizer is kept right ahead of its second
stage, and no chain ends on it. The last flip-flop drives ``scan_out``
through the buffer that synthesis had tied low. ``scan_en`` drives every SE
pin, those of the clock gates included, through a buffer tree.

Clocking
--------

``core_clk`` enters at the south edge under the centre of the spine, where
the sequencer and the fetch unit sit, and ``apb_pclk`` enters beside it, next
to the APB registers. The clocks and their modes are in the specification.
The clock trees, the SRAM clocks and the routing are described in
``clocking.rst``.

Spare cells and the metal revision
----------------------------------

The base layers carry spare cells, so that a fix after the base masks are
made needs new metal and via masks alone. They come in clusters, each of
the same mix, taken from the design's own cell use:

=====================  =====  ===========================================
Cell                   Count  Typical use in a fix
=====================  =====  ===========================================
``INVx2``              2      invert a condition, build a multiplexer
``BUFx4f``             2      drive a new long wire or a changed load
``NAND2x1``            2      add or remove a term of an enable
``NOR2x1``             2      the same with inverted terms
``AOI21x1``            1      a gated term in one stage
``OAI21x1``            1      the same, inverted
``XOR2x1``             1      compare or flip a bit
``AO22x1``             1      a two-way multiplexer (the kit has no MUX2)
``SDFHx1``             2      a missing register or pipeline stage
``ICGx1``              1      gate a register group's clock
=====================  =====  ===========================================

A typical logic fix (a missed term in an enable or a reset, an inverted
condition, a wrong select) takes one or two two-input gates, one complex
gate and an inverter, and a register fix a flip-flop and a multiplexer, so
one cluster holds two such fixes. All cells are RVT.

Every logic cell lies within 60 um of a cluster's centre, measured
Manhattan. The clusters are placed in the detailed placement stage, once
the logic is legal: the logic is counted in 5 um bins, the cells of the
units where fixes are likely (block matcher, update lanes, prefetch, warp
fetch, write-back, APB and configuration) four times over. Each 10 um tile
outside the channels offers one candidate place, the legal logic cell
nearest to the centre of its logic. Clusters go one at a time to the
candidate that brings the most uncovered count within 40 um, which leaves
20 um for legalization and the cluster's own size; a bin that no
candidate reaches within 40 um takes the candidate nearest to it. The
spares are then legalized with the logic and fixed. Candidates taken from
the centres of global placement, as at first, could lie on a macro, and
legalization then carried whole clusters up to 45 um away, leaving 147
cells up to 67.4 um from a cluster once the pins of release 1.0 were
used.

The base of release 1.4 (run r36) holds 53 clusters, 795 spare cells and
265 tie cells, 129.8 um2 in all (0.8 % of the cell area), with the farthest
logic cell 43.1 um from a cluster when routed (``flow-check-final``), within
the 60 um rule. The count follows the placed logic: the base of release 1.3
(run r29) held 55 clusters with the farthest cell at 44.3 um, and the base
of release 1.1 (run r23) held 57
clusters, with the farthest cell 42.1 um from a cluster when placed and
46.6 um when routed, and two of its clusters served bins beyond
40 um (at 43.3 and 41.8 um), beside the bank channels. The placed picture
marks each cluster with a white frame.

Every spare input is tied low, a ``TIELOx1`` for each eight inputs, and
every output is open. The spares are named ``spare_cNN_<kind>_<n>`` and
their ties ``spare_cNN_tie_<k>``, each on a net ``spare_cNN_low_<k>``. They are fixed once legal. Gates and
ties are also marked dont-touch, so that no repair resizes or removes them.
The flip-flops and the clock gate are held by their fixed placement alone,
because the tree builder refuses cells marked dont-touch. Their clock pins
are tied, so they are on no clock tree, and the scan swap, stitch and order
leave them out by name.

A fix uses the spares as follows. It rewires the inputs of the spares that
it takes from their tie to the logic, and the spare's output to the loads
that it drives, on metal and vias alone. A spare flip-flop that is used
joins a chain by metal: its ``SI`` goes to the ``QN`` of the flip-flop
ahead of it in the nearest chain and its ``QN`` to the ``SI`` that flip-flop
fed, its ``SE`` to the ``scan_en`` net and its ``CLK`` to the nearest clock
leaf of its unit's tree. The chain then grows by one, and the scan shift
check must be run again. A used clock gate takes ``SE`` from ``scan_en``.
Change rev2 (release 1.2) took these steps for 9 spare gates and 4 spare
flip-flops. It chose chain links whose flip-flops drive the next ``SI``
directly and whose chains were of the shorter length, so that one domain's
chains still differ by one at most. No fix has used a spare clock gate
yet.

A change names the spares that it uses in ``eco/<change>/spares.txt``, one
spare a line with its function in the patched RTL, and ``#`` starts a
comment:

::

    # spare instance     function in the patched RTL
    spare_c03_sdfh_0     u_config_cdc.poor_collect
    spare_c03_nand2_0    poor_collect clear term

The floorplan check (``--used-spares``, or ``FLOW_USED_SPARES`` for
``make flow-check`` and ``flow-check-final``) and the scan shift check
(``OWN_USED_SPARES``) read this list, and ``make eco-checks`` passes it to
both when the change has one.

The metal revision field (``ID`` bits 15:12) has a ``TIEHIx1`` and a
``TIELOx1`` for each bit, placed side by side and fixed. The base drives
every bit from its low tie, and the high tie has no load. The scan stitch
keeps these unloaded ties (``revision_ties``), which it removes elsewhere.

Keeping logic out of the bank channels
--------------------------------------

The channels between two banks must carry the banks' wires and hold their
stations and hold buffers. A region over the core less the bank channels
takes every cell but those of the banks' own units (state window, warp
fetch stations, write-back and output staging) and of the sequencer's
position tokens, which the fetch stations read, when they stand in a
channel. The placers keep the region's cells out of the channels. The
fence is set after the first global placement, taken up to date before
every detailed placement, released for the tree builder and the filler
placement (which put their new cells outside every group) and set again
after the tree. A gate that synthesis named by number takes the unit of
most of its neighbours, as the floorplan check does.

Setup margin where fixes are likely
-----------------------------------

A metal-only fix cannot resize or move a cell, so its longer wires must fit
in the setup slack of the unit that it changes. The final stage reports the
worst slack by unit at the slow corner (``reports/final_units.txt``). On
the layout of run r42 (1.6 GHz) it is:

=======================  ==========  ==========
Unit                     r42 (ps)    r36 (ps)
=======================  ==========  ==========
``u_block_matcher``      5.3         14.4
``lane`` (update lanes)  5.3         14.5
``u_prefetch``           0.9         14.4
``u_warp_fetch``         7.5         14.5
``u_state_writeback``    7.8         14.7
``u_ref_builder``        5.4         14.5
``u_stripe_sequencer``   5.3         15.8
``u_state_window``       20.2        48.3
APB and configuration    over 70     over 90
=======================  ==========  ==========

From release 1.4 the last stage moves SLVT logic cells to LVT until the
design's worst setup slack would fall (``doc/clocking.rst``), so most units
end within a picosecond or two of that slack, 5.3 ps on run r42 by the
stage's own timing. A metal-only fix that adds some tens of um of wire in
any of them, and above all in the prefetch, may therefore need the router's
timing-driven repair of a new base, or a change of the registers around
it. This margin is measured, not reserved by a setting.

Compact outline
---------------

Release 1.6 also ships the block in a compact outline for an ISP floorplan
with less room. It has the same netlist, constraints, pins and pin order.
You build it with ``OUTLINE=compact`` (for example ``make flow-gds
OUTLINE=compact``), which lays out the standard outline's synthesized
netlist in ``build/compact``. Every stage reads ``flow/compact/settings.tcl``
after ``flow/settings.tcl``, and no stage of the standard outline reads it.

The die must be a rectangle of at most 65,000 um2 with its long side west
to east, an aspect of 1.5 to 1.7 and the standard outline's margin of
2.16 um. The bank fields (2 x 94.88 um) and the macros of the west band with
their halos (43.08 um) are fixed at 232.84 um, and so is the bank column
(169.44 um). The area therefore comes out of the matcher strip, the spine,
the east band and the two bands along the fields, where the regions of the
standard outline were 8 to 52 % used.

The compact outline takes the highest aspect allowed. At 1.6 to 1 (a core
of 318.0 x 196.8 um) the south band keeps 21.6 um and the matcher strip
29.7 um. The matcher, which puts about a third of its 6,300 um2 in the
south band under the west field in the standard outline, then filled its
strip, and the reference builder and the write stream were pushed out of
their places (run r47, trial 1). At 1.70 to 1 the height comes out of the
south band, whose cells lie far from the spine, and the width goes to the
matcher strip and the spine. The core is 6073 sites by 708 rows
(327.942 x 191.16 um), and the die 332.262 x 195.48 um (64,951 um2).

The height is the bank column, a south band of 17.28 um and a north strip
of 4.44 um. A column's lowest macro stands on a row edge on which its first
pin meets an M4 track, which happens every 2.16 um, so the south band is a
multiple of it. The north strip holds the state ports' buffers (16 % of the
standard outline's 4.98 um strip) and the prefetch write bus runs over the
banks on M6, so 16 rows serve.

=================  ==========  ==========
Width (um)         Standard    Compact
=================  ==========  ==========
West band macros   43.08       43.08
Matcher strip      38.92       36.62
West field         94.88       94.88
Spine              59.04       55.50
East field         94.88       94.88
East band          4.00        2.98
Core               334.80      327.94
=================  ==========  ==========

The matcher strip and the spine lose 6 % each. The east band holds only the
Bayer output's port buffers (65 um2 in run r42).

=============  ===============  ============  ===========  ==========
Region         Compact x (um)   Rows um2      Cells um2    Use %
=============  ===============  ============  ===========  ==========
West band      0 to 79.70       9,471         5,880        62.1
West field     79.70 to 174.58  4,421         1,657        37.5
Spine          174.58 to        10,593        6,651        62.8
               230.08
East field     230.08 to        4,421         1,405        31.8
               324.96
East band      324.96 to        559           58           10.4
               327.94
=============  ===============  ============  ===========  ==========

These are the figures after detailed placement of the compact layout of
release 1.7 (run r53). The floorplan check holds every region of the
compact outline to 72 % (``region_use_limit``), after placement and after
routing. That is the placement density, above which the placer spreads a
region's cells into its neighbours. The spine, the busiest region, is
62.8 % used after placement and 66.6 % after routing, since the repairs
at 625 ps add about 6 % to its cells (release 1.6's layout: 65.2 and
69.4 %). At that use it routed globally with 29 edges over their adjusted
capacity, each with free tracks left, and detailed routing ended with no
violation.

The placement density is 0.72. It leaves the regions at 61 to 65 % the
same room above their use as 0.60 left the standard regions at 47 to 52 %.
At 0.66 the placer spread every region to nearly its own use and the units
lost their order (run r47, trial 2). The first placement, from which the
scan chains are cut, runs with the pins (``place_first_with_pins``).
Without them it settled the write stream at the south edge, next to the
lanes, and the timing-driven placement kept it there, 160 um from its pins
(trial 3).

Repair may fill 75 % of the compact core, macros counted
(``repair_utilization``). Release 1.5's final cells and macros (42,831 um2)
fill 68.3 % of this core, so the standard outline's 70 % would have left
the repair about 1,050 um2. 75 % leaves 4,250 um2, a quarter of the cell
area. The growth was put at 5 % before the first routed run and came out
at 3.4 %: 15,549 um2 after placement, 16,083 um2 at the end, 68.2 % of the
core with the macros.

Both outlines start from the same synthesized netlist. The table gives
the standard cells at each stage, without taps and fill, and their area,
for release 1.6's netlist (75,182 cells, run r48's ``synth_cells``).
Release 1.7's netlist has 76,437 cells, and its final layouts hold 88,093
standard cells in the standard outline and 88,990 in the compact one (run
r53).

=======================  ======================  ======================
Stage                    Standard (r42 base)     Compact (r48)
=======================  ======================  ======================
Placement and repair     82,007 (15,104 um2)     81,397 (15,065 um2)
Detailed placement,      83,087 (15,236 um2)     82,537 (15,204 um2)
with the spares
Clock tree and repair    86,499 (15,976 um2)     85,877 (15,915 um2)
Global routing, repair   87,626 (16,146 um2)     87,151 (16,082 um2)
Final                    87,655 (16,147 um2)     87,202 (16,082 um2)
Core                     334.8 x 208.98 um       327.942 x 191.16 um
Cells and macros         42,831 um2, 61.2 %      42,767 um2, 68.2 %
of the core
=======================  ======================  ======================

The pins keep release 1.0's edges and order. ``scripts/compact_pins.py``
writes ``flow/compact/pins.txt`` from ``flow/pins_release_1.0.txt``: the
pins within a micrometre of each other form a group (one interface, or
neighbouring interfaces), and each group keeps its spacing and moves to the
same place relative to the compact regions. Groups that would come closer
than the pin pitch are pushed apart in order. ``make frozen-1.0
OUTLINE=compact`` has the sign-off command compare each pin's edge and
order with the rebuilt release 1.0 layout.

========================  =====  ===================  ===================
Ports                     Edge   Standard (um)        Compact (um)
========================  =====  ===================  ===================
``pix_in_*``              West   y 32.89 to 35.48     y 16.48 to 19.07
``bay_out_*``             East   y 128.80 to 163.93   y 110.65 to 145.79
``st_rd_*``, ``st_wr_*``  North  x 155.20 to 242.08   x 152.89 to 236.22
South pins                South  x 84.25 to 332.89    x 81.95 to 327.04
``core_clk``              South  x 208.57             x 204.49
``apb_pclk``              South  x 212.56             x 208.24
========================  =====  ===================  ===================

Pin coordinates here are the pin centres in die coordinates.

The clock pins keep release 1.0's places relative to the spine, so
``core_clk`` enters under the middle of the compact spine, 204.49 um from
the die's west edge. The compact core is 17.8 um lower, so the branch to
the north strip, where the state streams' port registers stand, is
shorter. ``make flow-port-clocks CLOCK_STAGE=<stage>`` reports, a corner a
session, each port group's register clock arrival against the mean of the
``core_clk`` registers (the port budgets' reference), the port paths'
slack and the macro clock leads (``flow/port_clocks.tcl``). After the tree
(``9_cts``, on global routes) and on the final layout, with its extracted
parasitics:

=========================  ==================  ==================  ==================  ==================
Figure                     Standard, tree      Standard, final     Compact, tree       Compact, final
=========================  ==================  ==================  ==================  ==================
Read stream registers,     -1.6 to 28.6        -7.7 to 19.1        -12.8 to 9.0        -5.8 to 13.7
SS (ps from the mean)
Read stream registers, FF  -3.1 to 15.8        -9.4 to 5.9         -11.6 to 5.0        -5.8 to 8.6
Write stream registers,    -9.1 to 19.2        -8.3 to 19.6        -9.0 to 12.7        -4.4 to 17.7
SS
Write stream registers,    -2.7 to 12.7        -1.6 to 13.3        -5.5 to 8.2         -1.5 to 12.6
FF
Read ports, setup SS /     +16.2 / -6.8        -8.1 / +13.2        -0.3 / -3.7         +5.4 / +13.5
hold FF (ps)
Write ports, setup SS /    +15.6 / +0.7        +5.8 / +8.3         +1.3 / +9.1         +14.9 / +12.0
hold FF (ps)
Macro clock lead, SS (ps)  -36.3 to 55.1       -21.0 to 59.5       -24.8 to 53.4       -21.2 to 50.3
                           (median 11.2)       (median 13.0)       (median 15.9)       (median 15.8)
=========================  ==================  ==================  ==================  ==================

These are the layouts of release 1.7 (run r53). The slacks in this table
are the flow's own, timed a corner at a time against the reference
register that the flow picks in that session, and they differ from both
the flow's two-corner reading and the sign-off command's (the standard
layout's read ports read -8.1 ps here and pass at sign-off). The tree's
figures are before the repairs that follow it. The sign-off command's
figures are in runs r54 and r55. The worst macro clock slew is 46.9 ps at
SS and 25.6 ps at FF on the compact layout (standard: 46.8 and 25.0 ps),
and the macro gates' enables have 118.1 ps of setup and 70.5 ps of hold or
more (standard: 135.7 and 65.8 ps).

The power grid has the standard outline's layers, widths and pitches, with
the same offsets from the core's corner, so the M8 and M9 straps stand on
the same 19.2 um pitch for the ISP's grid to land on. The lower core has 17
M9 and 10 M8 straps a rail (18 and 11 in the standard outline). With every
M9 strap fed along its length and the macros at the specification's
powers, the static drop of the compact layout is 1.58 % on VDD and 1.31 %
on VSS (run r55, an estimate), against 1.32 and 1.39 % in the standard
outline (run r54). The worst points lie at clock buffers, at (109.9, 78.6)
um for VDD and (260.3, 63.2) um for VSS (standard: (264.5, 107.7) and
(266.2, 159.3) um), and the 3 % limit still leaves the ISP 1.42 %.

Running the flow
----------------

The stages are Tcl scripts in ``flow/`` with their settings in
``flow/settings.tcl``. Each stage starts from the database that the stage
before saved in ``build/flow/`` and saves its own. A stage is run again only
when the content of its inputs changes. The rules are in the make include
of the tools folder (see ``tools/``).

===========  =================  =====================================
Database     Script             Step
===========  =================  =====================================
1_floorplan  ``floorplan.tcl``  Netlist, outline, rows and tracks
2_macros     ``macros.tcl``     Macro placement by query
3_pins       ``pins.tcl``       Pins by edge, clocks by position
4_taps       ``taps.tcl``       Row cuts, taps and the channel taps
5_power      ``power.tcl``      Power grid
6_scan       ``scan_swap.tcl``  Scan flip-flop swap
7_place      ``place.tcl``      First placement, chains
                                (``scan_stitch.tcl``), timing-driven
                                placement, repair
8_detail     ``detail.tcl``     Detailed placement, DEF
9_cts        ``cts.tcl``        Clock trees, repair at both corners
10_groute    ``groute.tcl``     Global routing and repair
11_route     ``route.tcl``      Detailed routing
12_eco       ``eco.tcl``        Repair on extracted wires, routing of
                                the changed nets, fill
13_close     ``close.tcl``      Repair of what the extracted wires
                                still miss, final views, GDS
                                (``gds.py``)
===========  =================  =====================================

``report.tcl`` writes the slack at the slow corner and the region
utilisation to ``build/flow/reports/``, and ``picture.tcl`` draws the placed
and the routed layout from their DEF files.

You check the placed design against this page with

    python3 scripts/check_floorplan.py --def build/flow/8_detail.def --settings flow/settings.tcl

For another outline you give its own settings after the standard ones, as
``make flow-check OUTLINE=compact`` does. A setting in a later file
overrides the same setting in an earlier one:

    python3 scripts/check_floorplan.py --def build/compact/8_detail.def --settings flow/settings.tcl \
      --settings flow/compact/settings.tcl

The check fails on any of these:

- a die other than the core of ``core_sites`` by ``core_rows`` with
  ``core_margin`` on every side, which catches a layout checked with the
  settings of another outline,
- a region above ``region_use_limit`` (60 % by default), a cell in a macro
  halo or out of reach of a tap,
- a macro that is not R0 or MY, off the grid or with a macro in its pin
  channel,
- a pin on the wrong edge or above M7, a clock pin more than 30 um from the
  centre of the outline's spine, or routing layers outside M1 to M7,
- scan chains that are not 16, leave a flip-flop out, mix clock domains, are
  unbalanced or end on a synchronizer's first stage, and any scan flip-flop
  or clock gate whose ``SE`` pin is not driven by ``scan_en``,
- a cell in a bank channel of any unit but ``u_state_window``,
  ``u_warp_fetch``, ``u_bayer_out``, ``u_state_writeback`` and
  ``u_stripe_sequencer``, where a gate
  named by number takes the unit of most of its neighbours on signal nets of
  up to 40 pins, over four passes, as the fence gives it,
- a spare cell that is not listed as used (below) with an input off the
  ties of its cluster or an output on a net, a spare cell with a status
  other than ``FIXED`` or a place in a bank channel, a cluster whose count
  of any kind and master differs from ``spare_mix``, or a spare tie that
  drives anything but 1 to ``spare_tie_loads`` spare inputs on a net named
  after it (``spare_cNN_low_<k>``),
- a logic cell more than 60 um from the nearest spare cluster, measured
  Manhattan from the cell's centre to the mean of the cluster's cell
  centres,
- a metal revision bit whose ``u_high`` or ``u_low`` tie is missing, or
  whose ties do not have exactly one of the two driving loads.

Spare flip-flops and spare clock gates belong to no chain and no clock
domain, since their inputs are tied. With a list of used spares, a listed
spare is judged as logic instead: its inputs may be on logic nets, its
output drives loads, and a listed flip-flop or clock gate counts in the
chains, their lengths and balance, the clock domains, the synchronizer rule
and the ``scan_en`` rule as any other. Every input of a listed spare must
have a driver and its output at least one load. A spare tie left with no
load is accepted in a cluster that holds a listed spare, and the check
prints how many there are. The check fails on a listed name that is not in
the layout or is not a spare gate or flip-flop, and on any spare that is
used but not listed. Tap, filler and decap cells and the
macros need no spare in reach. The check prints the cells in the bank channels
by unit, the number of spare clusters, spare cells and ties with their area,
the largest distance to a spare cluster and the revision value that the
loaded ties give. The same check runs on the routed DEF with
``make flow-check-final``, where the fillers are left out of the
utilisation.
