Ceiba-TNR integration notes
===========================

``ceiba_tnr`` is one flat ASAP7 hard block with 44 SRAM macros. You place it
as a single macro in the camera ISP, feed its supply from the ISP's M8 and
M9 grid, and time it with the Liberty model or with its netlist, parasitics
and constraints. The behaviour at the ports is specified in
``interface.rst``, and the clocks, resets and modes in ``plan.rst``.

Figures that depend on the layout (size, pin positions, chain lengths,
clock arrival) are collected in the last table for both outlines of
release 1.8, whose metal-only change leaves all of them as on the bases
of runs r54 and r61.
They change with the layout, and you read them again from its views: size, pins and straps from the abstract, the clock arrival from
the constraints logs of ``make handoff``, and the chains from the scan
check.

Outline and pins
----------------

The block is a rectangle, long side west to east. Signal pins sit on the
die edge, on M4 on the west and east edges and on M5 on the north and south
edges.

========================================  =====  =====  =============================
Ports                                     Edge   Layer  Neighbour
========================================  =====  =====  =============================
``pix_in_*``                              West   M4     sensor-interface stage
``bay_out_*``                             East   M4     demosaic
``st_rd_*``, ``st_wr_*``                  North  M5     memory-fabric port
``apb_*``, ``scan_*``, ``core_rst_n``,    South  M5     APB, test and clock sources
``core_clk``
========================================  =====  =====  =============================

Releases 1.1 and 1.2 keep release 1.0's outline, pins and pin order: the pin stage
places every signal pin from a file taken from release 1.0's final DEF,
and the sign-off command's frozen check of pins, pin order and outline
against a rebuild of release 1.0 passes (``make frozen-1.0``, run r23). The
abstract written from the base layout of release 1.1 equals release 1.0's
``ceiba_tnr.lef`` byte for byte, so there is no LEF difference, and a
floorplan made for release 1.0 holds. Release 1.2 changes metal and vias
alone over release 1.1, so its abstract is the same too. The timing model,
netlist and parasitics do change with the layout, and must be taken again.

The abstract blocks M1 to M7 over the whole outline, so the ISP routes
nothing across the block below M8 and reaches each pin from outside its
edge. The block needs no halo of its own, because its rows, taps and
straps end inside a margin of 2.16 um. The ISP's cells may therefore stand
next to the outline as far as the ISP's own rules allow.

Power
-----

``VDD`` and ``VSS`` are pins on M8 (horizontal straps) and M9 (vertical
straps) that cover the outline. Each rail's straps are 1.6 um wide at a
pitch of 19.2 um, and the two rails stand 1.0 um apart. The ISP's M8 and M9
grid must continue over the block at the same pitch, each of its straps on
a block pin of its own net, so that every block strap is joined along its
length. Nothing else of the block lies on M8 or M9.

The static drop of the block was computed with every M9 pin fed along its
whole length, which stands for an ISP grid whose M9 straps or bumps join
each of the block's M9 straps at its 19.2 um pitch. In the whole sign-off
run r70 of release 1.8 it read 1.32 % on VDD and 1.39 % on VSS (8.8 mV of
0.63 V at most) at full load at 1.6 GHz, with 1.6 mW per 256x64 and 1.0 mW
per 256x32 macro. The figure is an estimate, because the SRAM power is
only what their views state. The worst points lie at clock buffers in the
east field's bank channel, at (264.5, 107.7) um for VDD and (266.2, 159.3)
um for VSS. The specification's limit of 3 % covers the ISP and the block
together, so the ISP's own drop up to the block's M9 pins must stay under
1.61 % (10.1 mV). A
sparser feed, such as bumps 50 um apart, adds drop along the block's thin
M9 straps, which you must count into the ISP's share.

The compact outline has the same straps over a lower core, 17 M9 and 10 M8
straps a rail. In its sign-off run r71 the drop read 1.58 % on VDD and
1.31 % on VSS (9.9 mV at most) under the same conditions, an estimate,
with the worst points at clock buffers, at (109.9, 78.6) um for VDD and
(260.3, 63.2) um for VSS. The ISP's own drop up to the compact block's M9
pins must therefore stay under 1.42 % (8.9 mV).

Clocks and resets
-----------------

========  ============  ==========  =========  =======================
Clock     Port          ``func``    ``shift``  Relation
========  ============  ==========  =========  =======================
core      ``core_clk``  1.6 GHz     200 MHz    asynchronous to the APB
APB       ``apb_pclk``  200 MHz     200 MHz    asynchronous to the core
========  ============  ==========  =========  =======================

The same layout also runs ``core_clk`` at 1.475 GHz, the grade of release
1.4, with every figure of that release or better.

Both clock pins are on the south edge, 4 um apart. Each clock has its own
tree inside the block, whose mean arrival at the registers is in the last
table. The port budgets count from that arrival, so the neighbours'
registers on these ports must be clocked to match it. The timing model
carries the arrival in its arcs.

Both resets are active low and asynchronous at the pin, and each passes a
two-stage synchronizer in its own domain. The wire from the pin to the first
stage is bounded to one ``core_clk`` period (625 ps at 1.6 GHz, 677.9 ps at
1.475 GHz). The minimum lengths below hold at both grades, as
``doc/plan.rst`` derives.

===============  =========================  ===================================
Reset            Minimum length at the pin  Ports that stop accepting
===============  =========================  ===================================
``core_rst_n``   4 ``core_clk`` cycles      pixel, state and output streams
``apb_presetn``  4 ``apb_pclk`` cycles      APB (``pready`` held low)
===============  =========================  ===================================

A transfer can still complete at the first and second rising edge after
the pin falls. From the third edge on the block accepts and offers nothing
on the ports that the reset stops, and the first transfer is accepted no
earlier than the third edge after the pin rises.

After a core reset alone, the block returns its active configuration to the
register defaults and asks the APB side for its configuration again, and
``pix_in_ready`` stays low until the transfer has landed. Both input
streams then discard beats until their own ``sof``. The memory fabric must
abort the read and write frames in flight and start both again at the next
frame, with ``st_rd_sof`` on the first beat. An APB reset alone leaves the
core running on its active configuration.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers, with ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output.

=================================  =================  ===========
Ports                              ``func``           ``shift``
=================================  =================  ===========
``pix_in_*``, ``bay_out_*``        270 ps each way    2.5 ns
``st_rd_*``, ``st_wr_*``           370 ps each way    2.5 ns
``apb_*``                          2.5 ns each way    2.5 ns
``scan_in``, ``scan_en``           static             2.5 ns
``scan_out``                       not timed          2.5 ns
``core_rst_n``, ``apb_presetn``    625 ps to the      \-
                                   first stage
=================================  =================  ===========

The minimum delay of every budget is 0, so the neighbours' hold is met when
their data changes no earlier than the clock edge at the block's registers.

The Liberty models (``ceiba_tnr_ss.lib``, ``_tt``, ``_ff``) describe
``func`` mode. They were written without input drivers, so you give the
ports your own drivers and loads. Use them for the ISP's timing at each
corner. Two limits apply to them:

- The reset pins' bound ignores clock latency, which the model cannot
  express. Its arc from ``apb_presetn`` reads 100.7 ps more slack than
  flat timing at SS on the standard layout of release 1.7 (93.9 ps on the
  compact one, run r58), so time the reset wires with the netlist. Every
  other compared figure is within 6.5 ps of flat timing.
- Exceptions that end at a port are left out of the model, so it times
  ``scan_out`` in ``func`` although nothing reads it there.

The standalone constraints (``ceiba_tnr_func_ss.sdc`` and the others, one
file for each mode and corner) time the block's own netlist and parasitics
in your timer. They hold every port delay as a number in ps, with the
block's clock arrival at that corner already added, so they need no file of
this repository. Because the arrival is taken at the same reference
register as the block's own constraints, late or early as each check
needs, they are never looser than those. On outputs they are tighter, by
up to 43 ps of slack at SS (``runs/r15_timing_model.rst``).

Paths into and out of the SRAMs rest on their typical view at every
corner, so the models and flat timing there are estimates.

Released layouts
----------------

Each outline ships as its release 1.7 base with the metal-only change
``drain_wait`` (``compact_drain_wait`` on the compact base), which changes
one spare gate and four nets and moves metal revision bit 0 onto its high
tie, on metal and vias and nothing else (``doc/eco.rst``). ``ID`` reads
0xCE1B1202 (metal revision 1) on both outlines, and 0xCE1B0202 on the
release 1.7 bases, so software can tell a layout with the mend from one
without it. Its RTL is ``rtl/`` with ``eco/drain_wait/drain_wait.patch``
applied. With the change, the drain of a frame waits until the prefetch has
written the frame's last state line, so a stall of the state read stream at
a frame's end, of any length, only delays the frame's last output beats.
The base alone, without the change, sends stale side words and stops until
a core reset when the read stream stalls for a few thousand cycles while
the last 14 state lines of a frame are still to come.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable of every scan flip-flop and clock gate.
Shift runs at 200 MHz on both clocks with ``scan_en`` high. A chain never
mixes the two clock domains, and some chains invert from end to end (last
table). In operation ``scan_en`` must be held low as a static level and be
changed only with both clocks stopped, and ``scan_in`` must be static.

Building the views
------------------

You build the views of the released standard layout with

    make eco ECO=drain_wait
    make handoff HANDOFF_SOURCE=build/eco_drain_wait/final/ceiba_tnr HANDOFF_DIR=build/eco_drain_wait/handoff

and those of the compact one with ``ECO=compact_drain_wait OUTLINE=compact``
and its folders. ``make eco-release`` builds them too, after the sign-off
run. Without the two options ``make handoff`` writes the views of the base
into ``build/handoff/`` (``build/compact/handoff/`` for the compact
outline).

``make handoff`` does not rerun the layout. It writes every view afresh
and fails if one is missing or empty, if the abstract
lacks a port, the die size, the M8 and M9 supply pins or the obstructions on
M1 to M7, or if a constraints file still needs this repository or names an
object that the netlist lacks when the timer reads it.

===============================  ========================================================
File                             Content
===============================  ========================================================
``ceiba_tnr.gds``                layout, merged with the cell layouts (SRAMs as pin views)
``ceiba_tnr.lef``                abstract
``ceiba_tnr.v``                  netlist without taps and fillers
``ceiba_tnr_physical.v``         netlist with taps, fillers and supply connections
``ceiba_tnr_CORNER.lib``         timing model of ``func``, CORNER ``ss``, ``tt`` or ``ff``
``ceiba_tnr_CORNER.spef``        parasitics from the kit's one set of extraction rules
``ceiba_tnr_MODE_CORNER.sdc``    standalone constraints, MODE ``func`` or ``shift``
===============================  ========================================================

``make handoff-compare`` times the SS model against the flat block at a few
ports of each interface (``runs/r15_timing_model.rst``).

Figures of each outline
-----------------------

Release 1.8 ships the block in two outlines with the same netlist,
constraints, pins and pin order along each edge. The standard outline has
release 1.0's pins and straps. The compact outline, for a floorplan with
less room, is 7 um narrower and 18 um lower, and its pins stand in release
1.0's order on the same edges, moved for the shorter edges
(``doc/floorplan.rst``). The figures come from the bases of runs r54 and
r61, and the clock arrivals are the mean arrivals that ``make handoff``
wrote into the standalone constraints of each base (run r58), which the
views of the changed layouts repeat (runs r70 and r71).

==============================================  ===========================  ===========================
Figure                                          Standard                     Compact
==============================================  ===========================  ===========================
Die                                             339.12 x 213.30 um           332.262 x 195.48 um
                                                (72,334 um2)                 (64,951 um2)
West pins (``pix_in_*``, 28)                    y 32.9 to 35.5 um            y 16.5 to 19.1 um
East pins (``bay_out_*``, 28)                   y 128.8 to 163.9 um          y 110.7 to 145.8 um
North pins (``st_rd_*``, ``st_wr_*``, 264)      x 155.2 to 242.1 um          x 152.9 to 236.2 um
South pins (118)                                x 84.2 to 332.9 um           x 81.9 to 327.0 um
``core_clk``, ``apb_pclk``                      x 208.6 and 212.6 um, south  x 204.5 and 208.2 um, south
``VSS`` straps, M9 and M8                       first at x 6.16 and y 6.16   first at x 6.16 and y 6.16
                                                um, pitch 19.2               um, pitch 19.2
``VDD`` straps, M9 and M8                       first at x 8.76 and y 8.76   first at x 8.76 and y 8.76
                                                um, pitch 19.2               um, pitch 19.2
M9 straps, extent                               y 2.15 to 211.15 um (18 a    y 2.15 to 193.33 um (17 a
                                                rail)                        rail)
M8 straps, extent                               x 2.16 to 336.96 um (11 a    x 2.16 to 330.10 um (10 a
                                                rail)                        rail)
``core_clk`` mean arrival, SS / TT / FF         318.1 / 239.3 / 196.4 ps     311.3 / 235.7 / 194.1 ps
``apb_pclk`` mean arrival, SS / TT / FF         118.3 / 86.6 / 69.4 ps       108.9 / 79.8 / 63.9 ps
Chains on ``core_clk``                          15, of 1,638 or 1,639        15, of 1,638 or 1,639
                                                flip-flops                   flip-flops
Chains on ``apb_pclk``                          1 (``scan_in[4]``), of 429   1 (``scan_in[4]``), of 429
                                                flip-flops                   flip-flops
Chains that invert end to end                   0 to 10, 12, 14 and 15       0 to 9, 11 to 13 and 15
Shift cycles for one load                       1,639 (the longest chain)    1,639
==============================================  ===========================  ===========================

Because the straps keep their offsets from the die's south-west corner and
their pitch, the ISP's M8 and M9 grid lands on the compact block's straps
as it does on the standard block's. An ISP floorplan that moves from one
outline to the other keeps every bus in its order and moves the pins along
their edges only.
