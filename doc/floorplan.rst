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

The core is 6600 sites by 800 rows (356.4 x 216.0 um, 1.65 to 1), with a
margin of 2.16 um (eight rows) to the die, which is 360.72 x 220.32 um.
The height comes from one bank column of four ``fakeram_256x64`` (168 um
and three gaps of 0.48 um) plus a band of about 40 um along the south edge
for the fetch stations and a strip of about 8 um along the north edge for
the prefetch write stations.
The width is the sum of the regions below.

Synthesis with registers kept and register enables turned into clock gates
gives about 74,500 cells and 12,000 um2 of standard cells. After the scan
swap, port buffers, placement repair and taps there are about 15,300 um2 of
cells and taps, against 43,800 um2 of rows left between the macros and
their halos. The placed core is therefore at 55 % with the macros
(26,685 um2) counted, and the rows at 35 %. The clock trees, hold repair
and routing repair bring the standard cells to about 89,000 and 16,000 um2.

Regions
-------

==========  ===============  =========================================================
Region      x (um)           Contents
==========  ===============  =========================================================
West band   0 to 85.00       Pixel intake, raw line buffer (8 macros), binning, binned
                             reference (4 macros), block matcher
West field  85.00 to 183.88  State window banks 0 to 3, stations in the channels
Spine       183.88 to        Prefetch intake (north), fetch unit and crossbar, update
            242.52           lanes, sequencer and APB (south)
East field  242.52 to        State window banks 4 to 7
            341.40
East band   341.40 to        Bayer output staging
            356.40
==========  ===============  =========================================================

A bank field holds two pairs of banks. Each bank is one column of four
``fakeram_256x64`` (16.72 x 42.00 um each). The two banks of a pair face each
other across a channel of 10 um, and each macro keeps a halo of 2 um, so the
macro edges of a pair stand 14 um apart. The two pairs of a field stand back
to back, where no rows fit. A field is therefore

    4 x 16.72 + 2 x (10 + 2 x 2) + 2 x 2 = 98.88 um

wide, including the halos on its outer edges.

The west band holds the raw line buffer as two columns of four
``fakeram7_256x32`` (8.36 x 42.00 um) that face a shared 10 um channel, with
macros 2p and 2p + 1 of one line at the same height, and the binned reference
as one column of four behind them. Together with the halos this takes
43.08 um, which leaves 41.9 um by 168 um east of the reference column for
the block matcher, with its overflow in the south band under the west field.

The spine takes what remains, 356.4 - 85.0 - 2 x 98.88 - 15.0 = 58.64 um.

The columns start 38.88 um above the south edge of the core (41.04 um in
die coordinates is the nearest row edge on which the macro pins fall on M4
tracks) and end at 208.32 um, which leaves 7.68 um for the north strip.

Region utilisation
------------------

Utilisation counts standard cells and taps over the area of the rows in a
region, which leaves out the macros and their halos. No region may exceed
60 %. The figures after detailed placement of the current netlist are:

==========  ========  =========  =====
Region      Rows um2  Cells um2  Use %
==========  ========  =========  =====
West band   12,594    4,531      36.0
West field  7,642     3,785      49.5
Spine       12,648    5,859      46.3
East field  7,642     1,151      15.1
East band   3,233     48         1.5
==========  ========  =========  =====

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

Horizontal pins are on M4 and vertical pins on M5. Within its edge range
each pin is placed for the shortest wires to its logic. The two clock pins
are placed by position and then moved onto the die edge. Every port gets a
buffer of its own in the placement stage.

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

There are 16 chains, stitched after a first placement by position. Each
clock domain gets chains in proportion to its flip-flops, at least one. The
flip-flops of a domain are cut into strips from west to east, one chain a
strip, and a chain runs north along the west half of its strip and back
south along the east half, so that it starts and ends near its ports on the
south edge. Chains of one domain differ by at most one flip-flop. The first
stage of every synchronizer is kept right ahead of its second stage, and no
chain ends on it. The last flip-flop drives ``scan_out`` through the buffer
that synthesis had tied low. ``scan_en`` drives every SE pin, those of the
clock gates included, through a buffer tree.

Clocking
--------

``core_clk`` enters at the south edge under the centre of the spine, where
the sequencer and the fetch unit sit, and ``apb_pclk`` enters beside it, next
to the APB registers. The clocks and their modes are in the specification.
The clock trees, the SRAM clocks and the routing are described in
``clocking.rst``.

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
                                the changed nets, fill, final views,
                                GDS (``gds.py``)
===========  =================  =====================================

``report.tcl`` writes the slack at the slow corner and the region
utilisation to ``build/flow/reports/``, and ``picture.tcl`` draws the placed
and the routed layout from their DEF files.

You check the placed design against this page with

    python3 scripts/check_floorplan.py --def build/flow/8_detail.def --settings flow/settings.tcl

which fails on a region above 60 %, a cell in a macro halo or out of reach
of a tap, a macro that is not R0 or MY, off the grid or with a macro in its
pin channel, a pin on the wrong edge or above M7, a clock pin away from the
spine, routing layers outside M1 to M7, and on scan chains that are not 16,
leave a flip-flop out, mix clock domains, are unbalanced or end on a
synchronizer's first stage. It also fails on any scan flip-flop or clock
gate whose ``SE`` pin is not driven by ``scan_en``. The same check runs on
the routed DEF with ``make flow-check-final``, where the fillers are left
out of the utilisation.
