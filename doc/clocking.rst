Ceiba-TNR clock trees and routing
=================================

``core_clk`` and ``apb_pclk`` each get a buffered tree after placement.
``core_clk`` enters at the south edge under the spine and first reaches the
ten unit clock gates, which stand next to the clock pin. Each unit gate
drives its own tree, and the gates that synthesis infers on register
enables hang on those trees. The SRAM clock pins hang on the same trees,
about 40 ps ahead of the registers that drive them. This page also covers
global and detailed routing, the changes made on the routed design, fill and
the final views. The floorplan is in ``floorplan.rst``.

Clock gating
------------

Synthesis turns every register enable shared by at least 16 bits into an
``ICGx1`` gate. At 8 bits the gates double (2,257 against 1,127) for about
1 % fewer cells, and each gate is one more branch that the tree builder
has to balance against the free registers. At 16 bits the 1,127 gates cover
16,210 of the 25,000 register bits, so most of the tree is already gated.

An inferred gate is clocked about 110 ps ahead of its registers and needs
about 70 ps of setup, so a register whose enable comes from a port keeps
its multiplexer. These are the write stream's output stage (enabled by
``st_wr_ready``, 370 ps into the cycle) and the Bayer output register
(``bay_out_ready``, 270 ps). At 625 ps their gates missed by up to 116 ps
in the first layout, and that one far miss stopped the timing repair early
on the whole clock. The read stream's skid buffer in the prefetch loads
its head whenever the head is free and its spare whenever the spare is
empty, not on ``st_rd_valid``, so it takes gates and its data comes
straight from the port.

The flow swaps every inferred gate to ``ICGx2`` in LVT before the tree is
built. The RVT ``ICGx1`` that synthesis uses is slow at SS and fast at FF
next to the LVT buffers of the tree, and the registers behind it were late
at SS and early at FF against the rest. The port budgets count from a
register near the mean arrival at both corners, so that spread cost the
port paths at both ends.

Synthesis ties the test enable (``SE``) of an inferred gate low. The scan
stage puts the ``SE`` pin of every ``ICG`` on ``scan_en`` and stops with an
error if any gate is left on a constant or on another net. The floorplan
check reads the placed design and fails on the same fault.

Tree structure
--------------

=====================  ==================================================
Item                    Setting
=====================  ==================================================
Buffers                 ``BUFx4``, ``BUFx8``, ``BUFx12f`` in LVT, no
                        inverters
Root buffer             ``BUFx16f`` in LVT
Skew limit              40 ps, a reserve for routing included
Slew at register pins   70 ps at SS (the tree aims at 4/5 of it)
Wire estimate           M5 resistance and capacitance
Unit gates              ``ICGx4`` in SLVT, in a row beside ``core_clk``
Inferred gates          ``ICGx2`` in LVT
Routing layers          M4 to M7, with the tree's own rules on its upper
                        levels
=====================  ==================================================

The unit gates are sized up to ``ICGx4`` because each one drives the root
of a whole unit's tree. Up to release 1.3 the tree was built in SLVT to
keep the insertion delay short, and its 2,310 buffers drew 0.97 mW of
leakage at full load (run r34), most of the SLVT leakage of the block. From
release 1.4 the buffers are LVT. The mean register arrival at SS rises from
about 323 to 389 ps, but the routed design closed with more setup slack
than the SLVT tree on the same netlist (+14.4 against +6.4 ps after the
last stage) and with 92 fewer hold cells. The unit gates and the macro
gates stay SLVT: a unit gate is clocked well ahead of the registers that
launch its enable, and a macro gate must drive its macro's 25 fF pin
within the slew limit, so both keep their faster edge.

A gate near the root is clocked well before the registers that launch its
enable, so a unit gate's enable must come from a register near the spine
with little logic behind it. The flow times these enables against the
built tree, and any miss shows at the gate's ``ENA`` pin.

SRAM clocks
-----------

Every macro is clocked through a gate of its own, which the RTL opens with
the macro's ``ce`` (for a state window macro, the OR of its read and write
station enables). The views charge each clock cycle 2.69 pJ whether or not
``ce`` is high, so a macro whose clock runs only in the cycles that access
it draws about a seventh of the clock power that it drew in release 1.3
(see ``power.rst``). ``ce`` stays on the macro as well, so a gate that
opened late or stayed open could never read or write a word that the RTL
does not. The gate's test enable is on ``scan_en``, and every gate sits
below its unit gate, so blanking and preview keep their stopped clocks.

Every ``fakeram`` input needs 50 ps of hold at every corner, and its clock
pin takes 25 fF. If a macro is clocked with the registers, each of the
2,872 macro inputs needs several hold buffers, so each macro is clocked
about 40 ps ahead of the mean register arrival, as in release 1.3. The
clock tree stage handles the 44 gates in this order:

#. It finds each macro's gate as the driver of the macro's clock pin and
   stops if the gate is not the macro's own or drives anything else.
#. It places the gate in the channel in front of the clock pin. A placed
   gate belongs to no unit, so the bank channel fence leaves it there.
#. It sizes the gate by query. The candidates are the kit's SLVT ``ICG``
   cells in order of size, each timed with the tree's aim of 56 ps at its
   clock input, and the first that gives at most 65 ps at the macro pin at
   SS is kept (the tree's 70 ps sink slew less a reserve for the routed
   wire). The wrapper's ``ICGx1`` gives 251 ps there, ``ICGx4`` 68 ps and
   ``ICGx5`` 57 ps, so every gate becomes an ``ICGx5``, with about 47 ps
   of delay. The gates are then marked do-not-touch, which also keeps
   them out of the threshold recovery.
#. The tree builder balances each macro through its gate and gives the
   gate's output net a root buffer of its own. That buffer is taken off
   again, so that the gate drives its macro alone, which also brings the
   macro one buffer earlier.
#. Each gate's clock input is moved up its unit's tree, one tree buffer at
   a time and at most three levels, towards the net that puts the macro
   40 ps ahead of the mean register arrival. A step is kept only if the
   macro comes closer to the lead and every pin of the new net stays
   within the 70 ps sink slew. A net that a clock gate drives is never
   taken, so a gate never leaves its unit's tree.

The enable of a macro gate is launched by a station register on the same
unit tree and reaches ``ENA`` through one gate (the NAND of the two station
registers' ``QN`` outputs in the state window), so the gate can sit well
ahead of the registers. The table gives the budget at SS with OCV and
uncertainty. The estimate takes the views' figures (clock to output of
``SDFHx1`` at SS up to 124 ps, ``ICGx5`` setup 47 ps and delay 47 ps) and
release 1.3's mean register arrival of 321 ps. The measured column is the
worst path on the final layout of run r36.

=======================================  ==========  ===========
Item                                      Estimate    Measured
=======================================  ==========  ===========
Launch clock arrival, late                337 ps      391.3 ps
Station register, clock to output         124 ps      145.6 ps
Wire, buffers and the read/write OR       60 ps       208.0 ps
Arrival at ``ENA``                        521 ps      744.9 ps
Period                                    677.9 ps    677.9 ps
Gate clock arrival, early                 +222 ps     +284.0 ps
Uncertainty, setup                        -20 ps      -20.0 ps
Clock reconvergence pessimism             +20 ps      +35.0 ps
Gate setup at ``ENA``                     -47 ps      -43.7 ps
Required at ``ENA``                       853 ps      933.2 ps
Slack                                     332 ps      188.2 ps
=======================================  ==========  ===========

The estimate's gate clock arrival is the macro's (321 ps less the 40 ps
lead) less the gate's delay, derated early by 5 %. The measured path is
longer on both sides, because the LVT tree of release 1.4 adds about 65 ps
of insertion delay, and it has two inverters that the repair added and a
weak ``NAND2xp67`` that drives both the gate's ``ENA`` and the macro's
``ce_in``, which together take 208 ps. It still keeps 188 ps.

Each picosecond of lead costs the enable a picosecond of setup. Hold at
``ENA`` is met by about 100 ps at FF, because the gate is clocked ahead of
the register that launches its enable.

The stage writes each macro's clock pin slew at SS and FF and its gate's
setup and hold slack at ``ENA`` to ``reports/sram_clocks_cts.txt`` after
the tree, and the last stage does so again on the routed wires
(``sram_clocks_route.txt``) and at the end (``sram_clocks_final.txt``).
The stage log lists the lead of every macro and the net that feeds its
gate.

==============================  ===============  ================
Figure (run r36)                 After the tree   After routing
==============================  ===============  ================
Worst macro clock slew, SS       46.8 ps          46.4 ps
Worst macro clock slew, FF       25.3 ps          24.7 ps
Worst gate enable setup slack    111.7 ps         188.2 ps
Worst gate enable hold slack     84.7 ps          76.1 ps
Macro clock lead                 -22.3 to 50.9    \-
==============================  ===============  ================

The lead falls short of 40 ps on most macros (median 9.7 ps, against
17.0 ps in release 1.3). Of the steps up the tree, 17 were kept and 44
refused by the rule above, one refusal ending each macro's climb. Hold
repair pads the macro inputs that need it, and the final layout has 2,932
hold cells in all, against 3,024 for the SLVT tree on the same netlist and
2,430 in release 1.3.

At 625 ps the macro paths keep plenty of room on both sides, so the lead
stays aimed at 40 ps. After placement and the tree of the 1.6 GHz base
(run r41, layout d), the worst paths of each macro group were:

================  ===============  ================  ===================  ===================
Group             Read data,       Read data,        Address and write    Address and write
                  setup SS         hold FF           data, setup SS       data, hold FF
================  ===============  ================  ===================  ===================
Line buffer       +216.8 ps        +170.6 ps         +155.7 ps            +14.0 ps
Reference         +91.2 ps         +199.4 ps         +137.3 ps            +18.6 ps
State window      +80.5 ps         +159.5 ps         +73.0 ps             +15.1 ps
================  ===============  ================  ===================  ===================

The state window is the tightest group, and its read data and its address
lie within 8 ps of each other, so an earlier or later macro clock would
only move slack from one side to the other. The hold of the macro inputs
is met by hold cells, as before. Each macro path's budget is the period
less the 20 ps of uncertainty and the view's access or setup time with its
10 % derate, and the table gives what the station registers and wires leave
of it. On the same layout the leads
came out at -26.9 to +59.9 ps (median 20.7 ps), the worst macro clock slew
at 47.0 ps SS and 25.3 ps FF after the tree and 46.4 and 24.8 ps after
routing, and the worst gate enable slack at +114.1 ps setup and +76.4 ps
hold after the tree and +155.6 and +79.4 ps after routing.

The tree's buffers stay LVT at 625 ps. On the same netlist an SLVT tree
ended the flow at +13.7 ps against +3.7 ps for the LVT tree (run r41,
layouts I and H), but the LVT tree closes, the limiting paths are port
paths whose budgets count from the registers' own mean arrival, and an
SLVT tree would cost about 3.5 mW, most of it leakage that also runs in
idle (``power.rst``).

In scan shift every gate is open, so the macros are clocked in every
shift cycle with whatever ``ce``, ``we`` and address the chains hold, and
their contents are lost, as at power-up. Shift runs at 200 MHz, so the 44 macros then draw 44 x 2.69 pJ x 200 MHz,
about 24 mW from their clock pins (views, estimate).

Scan order
----------

Once the SRAM clocks are settled, and before any repair, the stage orders
the scan chains again along the built tree, so that neighbours in a chain
hang on the same leaf net or on sibling leaves. The hold repair that
follows then sees short shift paths with little clock path apart. The
chains and their lengths are described in ``floorplan.rst``.

Timing after the tree
---------------------

Once the tree stands, the flow reads the constraints again with
``clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival at each corner. It then repairs slew and load,
setup at both corners and hold at both corners, with a hold margin of
5 ps on top of the 8 ps of hold uncertainty in the constraints (10 ps up
to release 1.4; at 625 ps the hold cells on the read stream's port paths
cost more setup than that margin was worth, run r41). The
``HB`` delay cells are allowed for hold. Detailed placement follows.

=========  ==============================  =======================
Corner      Libraries                       Used for
=========  ==============================  =======================
slow        SS, every Vt, SRAM views        setup and hold repair
fast        FF, every Vt, SRAM views        setup and hold repair
=========  ==============================  =======================

The SRAMs have one typical view, which both corners read. The constraints
derate it by 10 % early and late.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only pins and
rails, and M8 and M9 only the supply straps. Global routing keeps back a
share of each layer for the router.

=======  ==========
Layer     Kept back
=======  ==========
M2        50 %
M3        35 %
M4, M5    20 %
M6, M7    15 %
=======  ==========

After global routing the flow times the design on the routes and stops if
setup misses by more than 60 ps, since repair on routes cannot close a
miss of that size. Otherwise it repairs setup and hold incrementally,
legalizes the changed cells and routes the touched nets again. Detailed
routing runs on 8 threads and fails the stage if any router violation is
left.

Changes on the routed design
----------------------------

The last stage works on the routed database. It extracts the wires, reads
the parasitics at both corners and writes the routed figures to
``build/flow/reports/route_summary.txt``. It then mends what the extracted
wires show, in this order:

#. A clock net with a pin over its slew or capacitance limit gets a
   ``BUFx16f`` right behind its driver, because the repair of limits leaves
   clock nets alone.
#. Slew and load are repaired with a 10 % margin, setup with a 5 ps margin
   and hold with a 3 ps margin, then slew and load once more. The hold
   margin is small because most ends that meet hold narrowly are scan paths,
   which a larger margin fills with delay cells.
#. Every cell that the repair left alone is locked during legalization, so
   only new and resized cells move.
#. The wires of every net on a new, resized or moved cell are removed, and
   global and detailed routing connect those nets again. The stage fails on
   any router violation.

Every gap in the rows is then filled with ``FILLER`` and ``FILLERxp5`` cells
of the flavour of the neighbouring cells, since each Vt flavour has its own
implant layer. The database is saved before extraction, which drops the
router's patches, and the stage then extracts the wires again and writes
its figures to ``build/flow/reports/eco_summary.txt``.

The nets that these changes touched were timed with estimates, which can
read a few picoseconds long. A closing stage therefore reads the stage's
database with the extracted wires, and where setup or hold is under 1 ps it
takes out the fillers, repairs setup to a 3 ps margin and hold to 2 ps,
legalizes and routes the changed cells as above, and fills again. It writes
the final database, DEF and netlist, extracts the wires, and writes setup,
hold and the count of slew and capacitance violations at both corners to
``build/flow/reports/final_summary.txt``.

The GDS is merged with KLayout from the final DEF and the kit's cell
layouts, with the platform's technology file for the layer map. The SRAMs
have no layout in the kit and stay as their pin views. The merge fails if a
standard cell has no layout.

Running the stages
------------------

================  ==================  ==========================================
Output             Script              Step
================  ==================  ==========================================
9_cts              ``cts.tcl``         Unit gates at the root, trees, SRAM
                                       clocks, scan order by clock leaf
                                       (``scan_order.tcl``), repair at both
                                       corners
10_groute          ``groute.tcl``      Global route, timing check, incremental
                                       repair
11_route           ``route.tcl``       Detailed route
12_eco             ``eco.tcl``         Repair on extracted wires, routing of
                                       the changed nets, threshold recovery,
                                       fill
13_close           ``close.tcl``       Repair of what the extracted wires
                                       still miss, final database, DEF,
                                       netlist and parasitics
final GDS          ``gds.py``          GDS merge in KLayout
================  ==================  ==========================================

You run them with ``make flow-gds``, which also draws
``build/flow/reports/routed.png``. The outputs that sign-off reads are
``build/flow/synth/ceiba_tnr.v``, ``build/flow/final/ceiba_tnr.def`` and
``build/flow/final/ceiba_tnr.gds``.

Results
-------

The table gives a run of the flow on the frozen netlist, from synthesis to
GDS, and the sign-off command's slack, electrical and clock checks on its
final DEF. Paths into and out of the SRAMs rest on their typical view and
are estimates.

================================  ==============  ==============  ===========
Figure                             Routed          After changes   Sign-off
================================  ==============  ==============  ===========
Setup, slow corner                 -0.7 ps         +5.1 ps         +11.9 ps
Hold, fast corner                  +5.5 ps         +9.7 ps         +9.4 ps
Slew and capacitance violations    0               0               none
Tree latency, ``core_clk``         314 to 342 ps   \-              \-
Tree skew, ``core_clk``            28 ps           \-              \-
SRAM clock lead                    -18 to +41 ps   \-              \-
Standard cells                     \-              90,930          \-
Hold cells (``HB``)                \-              8,174           \-
Clock buffers                      \-              2,404           \-
SLVT share                         \-              13.7 %          \-
Router violations                  0               0               \-
================================  ==============  ==============  ===========

On this run the last stage resized 16 cells for setup and added 557 hold
buffers, and routed 1,154 nets again.

On that run, with the chains still in their order from placement, most of
the hold cells sat on scan paths between flip-flops on different clock
leaves. Ordered by clock leaf, the same netlist needed 3,052 hold cells in
all, of which 136 sit on scan paths.
