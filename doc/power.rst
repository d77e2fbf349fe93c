Power breakdown
===============

The sign-off command gives one power figure for the workload run, split
only into the timer's clock, sequential, combinational and macro groups.
``make power-breakdown`` splits the same power by where it is spent: the
three SRAM groups, the clock tree, the registers, the clock gates and the
logic, with leakage by threshold class. It does the same for the two idle
states of the idle power check, blanking and preview, so that you can see
what stays on when no pixels flow.

Power of release 1.8
--------------------

Release 1.8's layouts are release 1.7's with one spare gate rewired and
one load moved between two tie cells, so their power is the bases'. Run
r73 splits it at 1.6 GHz:

=========================  ==========  ==========  ==========
Part, full load (mW)       1.5 (r45)   Standard    Compact
=========================  ==========  ==========  ==========
SRAM groups                32.13       32.12       32.14
SRAM allowance (spec.)     63.20       63.20       63.20
Clock tree                 12.73       12.79       12.18
Clock gates                1.57        1.56        1.58
Registers                  18.83       19.67       19.47
Logic                      10.67       11.05       12.36
Total                      139.12      140.39      140.93
=========================  ==========  ==========  ==========

In blanking the standard cells of the standard layout draw 2.59 mW, 5.76 %
of full load, and 2.48 mW in preview. The compact layout's standard cells
draw 3.40 mW in blanking, 7.45 % of full load, and 3.10 mW in preview. The
leakage of its 13,441 SLVT cells alone takes 1.34 mW in blanking, against
0.16 mW for the standard layout's 1,425.

Power of release 1.4
--------------------

The sign-off command gives 132.96 mW at full load for release 1.4 (run
r37), against 283.1 mW for release 1.3 (run r32), both with the
specification's 63.2 mW SRAM allowance. Run r39 splits it:

=========================  ==========  ==========  =========================================
Part, full load (mW)       1.3 (r34)   1.4 (r39)   Change
=========================  ==========  ==========  =========================================
SRAM clock pins            167.7       24.0        each macro clocked only with ``ce`` high
SRAM other pins            0.7         0.5         read     data holds between accesses
SRAM leakage               5.7         5.7         \-
SRAM allowance (spec.)     63.2        63.2        \-
Clock tree                 15.8        11.8        LVT buffers, gated macro clock nets
Clock gates                0.8         1.1         44 macro gates, the matcher's new gates
Registers                  18.7        17.0        matcher sums and differences gated
Logic                      10.5        9.6         SLVT cells to LVT
Total                      283.1       133.0
=========================  ==========  ==========  =========================================

Every SRAM figure is an estimate. The kit's SRAM views are typical only,
and they charge each clock cycle 2.69 pJ (1.345 pJ a transition) with no
``when`` condition, so the 143.6 mW that the macro gates save comes from
how those views charge a cycle with ``ce`` low. A macro whose real power
in such a cycle were small would save correspondingly less. In blanking
and preview the standard cells draw 2.14 and 2.04 mW, 5.41 % and 5.16 % of
full load (3.57 and 3.40 mW in release 1.3), most of the fall being the
leakage of the tree, which runs in idle too.

Power budget of the 1.6 GHz grade
---------------------------------

The 1.6 GHz grade runs every clock edge 1.085 times as often. Internal and
switching power scale with it, while leakage and the specification's SRAM
allowance do not. Scaled so, runs r37 and r39 give 138.3 mW at full load
before the faster clock costs anything. The budget below was set before
the first routed layout at 625.0 ps and is checked against the breakdown
of the new base.

=========================  ==========  ==========  ===========  ============================================
Part, full load (mW)       1.4 (r39)   Scaled      Budget       Reason
=========================  ==========  ==========  ===========  ============================================
SRAM clock pins            24.0        26.1        26.1         same access pattern
SRAM other pins            0.5         0.5         0.5          \-
SRAM leakage               5.7         5.7         5.7          \-
SRAM allowance (spec.)     63.2        63.2        63.2         \-
Clock tree                 11.8        12.8        13.0         LVT tree kept, inferred gates LVT
Clock gates                1.1         1.2         1.2          \-
Registers                  17.0        18.4        18.6         a few registers ungated at the ports
Logic                      9.6         10.4        12.8         SLVT cells, larger cells, hold cells
Total                      133.0       138.3       141.1
=========================  ==========  ==========  ===========  ============================================

The logic line carries the speed. An SLVT logic cell adds about 0.062 uW
of leakage at SS (run r34: 0.402 mW for 6,531 cells outside the tree), so
20,000 of them, near the 32 % limit of about 28,000 cells, add 1.2 mW.
Larger cells and buffers from the timing repair add about 1.0 mW of
switching and internal power, and hold cells 0.2 mW. The clock tree stays
LVT: an SLVT tree would add about 3.5 mW at 1.6 GHz (0.80 mW of leakage
and 2.48 mW of internal power at 1.475 GHz, runs r34 and r39), and its
leakage runs in idle too.

From this budget the same layout draws about 135.5 mW at 1.475 GHz (goal
140 mW), and 141.1 mW at 1.6 GHz (goal 145 mW). In blanking the standard
cells then draw about 3.9 mW, 2.1 mW of clock and register power scaled to
1.6 GHz and about 1.6 mW of SLVT leakage, which rises by about 30 % in idle
(run r39), or about 8.6 % of the 45.1 mW that the standard cells draw at
full load, against the limit of 15 %. These are estimates, as every SRAM
figure is.

The new base came out under the budget (run r45, against run r39 class by
class in ``runs/r45_power_breakdown_1_5.rst``): 139.12 mW at 1.6 GHz, the
standard cells 43.80 mW (clock tree 12.73, clock gates 1.57, registers
18.83, logic 10.67 mW), with only 1,651 SLVT cells left by the threshold
recovery. The LVT ``ICGx2`` gates took 0.37 mW more than their line. At
1.475 GHz the same layout draws 133.96 mW, 40.60 mW of it in the standard
cells (run r44). In blanking the standard cells draw 2.41 mW, 5.51 % of
full load (the idle check of run r42 gives 5.33 %).

What it reads
-------------

The breakdown reads one signed-off layout and the files that the sign-off
run made from it:

===================  ===================================================  ==========================
 Input                Default                                              Variable
===================  ===================================================  ==========================
 Layout (DEF)         ``build/flow/final/ceiba_tnr.def``                   ``POWER_LAYOUT``
 Parasitics           ``build/signoff/ceiba_tnr/parasitics/SS.spef``       ``POWER_SPEF``
 Constraints          ``constraints/ceiba_tnr.sdc``, mode ``func``         ``POWER_SDC``
 Workload activity    ``build/signoff/ceiba_tnr/activity/activity.tcl``    ``POWER_ACTIVITY``
 Sign-off figures     ``build/signoff/ceiba_tnr/report.json``              ``POWER_SIGNOFF_REPORT``
 Blanking activity    ``build/own_checks/power/blanking.cells.saif``       ``POWER_BLANKING``
 Preview activity     ``build/own_checks/power/preview.cells.saif``        ``POWER_PREVIEW``
===================  ===================================================  ==========================

The blanking and preview files are the idle power check's (``make
check-idle-power``, see doc/own_checks.rst), made from the same layout. The
layout must be one of the inputs that ``report.json`` lists, so the
parasitics and the activity belong to it. The Liberty files are the slow
corner's from ``flow/settings.tcl``, as in the sign-off power run.

Running it
----------

From the project's root, after ``make signoff``::

    make power-breakdown
    make power-breakdown-bad      # the script on its bad inputs

For a release whose layout came from a metal-only change, point the
variables at that change's folders, for example::

    make power-breakdown POWER_LAYOUT=build/eco_drain_wait/final/ceiba_tnr.def \
      POWER_SIGNOFF_DIR=build/signoff/ceiba_tnr-drain_wait-release \
      POWER_IDLE_DIR=build/eco_drain_wait/own_checks/power \
      POWER_BUILD=build/eco_drain_wait/power_breakdown

after ``make eco-release`` and ``make eco-checks`` of the change

The tables go to the screen and to ``build/power_breakdown/breakdown.txt``,
and the figures to ``breakdown.json`` in the same folder. The timer needs
about 19 minutes with four threads (``POWER_THREADS``), most of it to sum
the 86,000 instances twice for each state, once with the registers held
still (see below).

How it splits the power
-----------------------

``scripts/power_breakdown.py activity`` turns each activity file into a
table of pin activity. ``scripts/power_breakdown.tcl`` reads the layout,
the parasitics and the constraints into OpenROAD, sets every pin's activity
from the table and writes each instance's internal, switching and leakage
power with the timer's own ``instance_power``. A pin that the table lacks
takes the activity of another pin on its net. The script fails when fewer
than 95 % of the pins get their activity in either way or are held
constant by the constraints. ``scripts/power_breakdown.py report``
then sums the instances.

The classes are:

* Macros by their instance path: ``u_line_buffer`` (line buffer),
  ``u_ref_builder`` (reference) and ``u_state_window`` (state window). A
  macro in no group fails the script.
* Clock tree: the buffers and inverters reached from a clock port through
  buffers, inverters and clock gates only.
* Clock gates: the ``ICG`` cells on that walk.
* Registers: the flip-flops that the timer lists as registers.
* Logic: every other cell with a Liberty view. Fill, tap and decap cells
  have none and draw nothing.

A macro's clock-pin power is the energy of its clock pin's
``internal_power`` groups in its Liberty view times the pin's transition
density. The other pins' power is the rest of its internal power plus the
switching power of the nets that it drives. The script sums the Liberty
energies of every input pin and requires them to give the timer's internal
power within 1 %, so a view that the script reads wrongly fails it. The
share of cycles in which a macro's clock runs is its clock pin's transition
density over ``core_clk``'s, and the share with ``ce`` high is the duty of
``ce_in``. Both are averaged over the group.

The views also give the address and write data buses an energy per
transition (0.013 pJ), but at the level of the whole bus, and the timer
charges none of it. The sign-off figure leaves it out as well. The macro
table lists it in its own column, which no total includes.

Units, clock tree and registers
-------------------------------

After the totals, the report splits the standard cells of each state three
more ways, so that you can see where a saving must be made.

Units
    A cell belongs to the unit that its instance path names
    (``u_block_matcher``, ``lane[0].u_update_lane``), and the top's own
    registers to ``top``. Synthesis and repair give the logic flat names
    (``_012345_``, ``rebuffer12``), so such a cell goes to the unit of the
    nearest register, macro or inferred clock gate that it feeds through
    logic. A cell that feeds none goes to the unit of the nearest one that
    feeds it. An inferred gate goes to the unit of most of its registers,
    and the spare cells make up the unit ``spares``. The clock tree is left
    out of the units.

Clock tree
    The walk from the clock ports records the nearest clock gate above each
    cell. A row holds one gate of the RTL (``u_gate_*``) with the buffers
    between it and the next such gate, or the buffers between a clock port
    and the first gate (``core_clk (root)``). Inferred gates are passed
    through, so the buffers below them count with the unit gate above. The
    row gives the buffers by size, the register and macro clock pins below
    it with their worst slew at the slow corner, and the share of cycles in
    which the gate's output runs. A second table gives each master of the
    tree with the median and worst slew at the pins that it drives, against
    which the 70 ps limit on clock pins can be read.

Registers
    The registers are grouped by the gate they hang behind. A row names the
    unit gate or root above and whether the nearest gate is that unit gate,
    an inferred gate or none. A second table groups them by name, with the
    bits and the indices below the unit folded (``u_state_writeback.entry``
    holds every ``entry[i][j]``), and lists the largest groups.

For each register group the report gives:

==================  =======================================================
 Column              Meaning
==================  =======================================================
 clock runs %        transition density of the clock pin over that of its
                     clock root (``core_clk`` or ``apb_pclk``)
 output toggles %    transitions of the output per cycle of the root, which
                     is the share of cycles in which D differs from Q at a
                     clocked edge
 idle edges %        share of the clocked cycles whose load changes nothing
 clock-only mW       the registers' internal power with every pin but the
                     clock held still (duties kept), from the timer
 idle-edge mW        clock-only power of the idle edges, with each
                     register's share of the cell that drives its clock pin
==================  =======================================================

The idle-edge power is what a gate that opens only for loads that change
something would save at most. A real enable is coarser, so a saving taken
from this column is an upper bound. The clock-only power comes from a pass
of the timer in which all the registers' data pins and outputs are held
still at once. The logic that they drive is not read in that pass.

Reconciliation
--------------

The sign-off command adds the specification's full-load SRAM power (the
``macro_mw`` entries of ``signoff/ceiba_tnr.limits.toml``: 1.6 mW per
256x64 and 1.0 mW per 256x32 macro) to each macro's Liberty power. The
breakdown shows that allowance as its own column and adds it only when it
compares the workload state with ``power_mw``. The two must agree within
0.5 %, or the script fails.

Two settings of the timer differ from a plain reading and are handled as
follows:

* The kit's SRAM views time the read data from a clock edge and give it no
  function, and the timer then drops the activity given for it. The script
  reads a copy of each view in which that arc is combinational, which
  changes no delay or power table.
* The timer gives the pins between a clock port and the first gate the
  ideal clock's activity rather than the file's. The script compares the
  two and fails when they differ by more than 1 %.

Idle figures and the idle power check
-------------------------------------

The idle power check (``make check-idle-power``, doc/own_checks.rst) and
the breakdown read the same layout and the same blanking and preview
activity, and their standard-cell figures agree within 0.2 %. The check
judges the specification's limit of 15 % against its own workload run on
the layout's netlist, from the first pixel beat to the last output beat.
The breakdown divides by its workload state, the sign-off run's activity of
the whole run, and prints the result below the standard-cell table. Run r35
gave on release 1.3:

=============================  ==============  ==============
 Figure                         Idle check      Breakdown
=============================  ==============  ==============
 Blanking, standard cells       3.567 mW        3.572 mW
 Preview, standard cells        3.400 mW        3.404 mW
 Full load, standard cells      45.488 mW       45.841 mW
 Blanking over full load        7.84 %          7.79 %
 Preview over full load         7.47 %          7.43 %
=============================  ==============  ==============

The check extracts its own parasitics, without the via resistances that
the sign-off run sets, which lowers blanking by 0.005 mW. Its full load
leaves out the cycles before the first pixel and after the last output
beat, 0.8 % less than the sign-off activity.

Up to release 1.3 the check gave 3.332 mW in blanking, 3.171 mW in preview
and 39.922 mW at full load (8.35 %). It extracted the parasitics in the
same session as the power report, and an extraction made so does not reach
the timer, so every net counted the capacitance of its pins alone (the same
figures to four digits as with no parasitics at all). It also left the
clocks ideal, which gave 0.022 mW less in blanking. The check now writes
the extraction to a file and reads it back, fails when nets with loads are
left without wires, and propagates the clocks of a routed layout. Run r35
has the measurement.

Bad inputs
----------

``tests/unit/power_breakdown/run.sh`` (``make power-breakdown-bad``, part
of ``ci-checks``) builds the timer's tables of three macros and six cells
with ``make_tables.py``, passes them once, and then requires each bad
input below to fail with its own line.

=====================================================  ==============================================
 Bad input                                              Expected verdict
=====================================================  ==============================================
 ``report.json`` without ``power_mw``                   ``has no power_mw``
 ``power_mw`` 5 mW above the breakdown                  ``differs from power_mw by -5.000 mW``
 a layout that ``report.json`` does not list            ``is not among the inputs``
 an instance row cut short                              ``line 3 has 3 fields, not 4``
 a macro's clock pin missing from the activity          ``no activity for ...u_macro/clk``
 a view whose clock pin depends on ``ce_in``            ``the Liberty energies give``, and the rule
                                                        names the ``when`` condition
 a sign-off activity line that is no activity           ``line 3 is not understood``
 a register table without one of the registers          ``list different registers``
 a register whose clock walk ends at a logic cell       ``which is no clock gate or clock port``
 a SAIF file whose cells lie outside the scope          ``is outside the scope``
 the make target without its parasitics                 ``no file .../missing.spef``
 the timer without its parasitics                       ``SPEF_FILE names no file``
=====================================================  ==============================================

Compact outline
---------------

Before the first routed run of the compact outline, its power at 1.6 GHz
was put at about 139.0 mW against release 1.5's 139.12 mW (run r45). The
switching parts of the standard cells (6.65 mW in the clock tree, 1.94 mW
in the registers and 6.47 mW in the logic) follow the wire capacitance.
The compact floorplan's global routes were 1.4 % longer than the standard
base's in trial 3 of run r47 (1,135,358 against 1,119,986 um), worth about
+0.1 mW, and its tree is 18 um lower, about -0.2 mW. The SRAM figures do
not move with the outline.

The compact layout signed off at 140.05 mW (run r48), 0.93 mW above the
standard outline, and ``make power-breakdown OUTLINE=compact`` (run r51)
splits it against run r45:

==================  ===========  ===========  ==============================================
Standard cells, mW  r45          r51          Reason
==================  ===========  ===========  ==============================================
Clock tree          12.73        12.21        fewer buffers and shorter wires in the lower
                                              core
Clock gates         1.57         1.58         \-
Registers           18.83        19.12        SLVT flip-flops kept
Logic               10.67        11.78        12,133 SLVT cells kept (1,651 in r45): +0.47
                                              leakage, +0.73 internal, -0.10 switching
All                 43.80        44.70        \-
==================  ===========  ===========  ==============================================

The shorter wires and tree saved what the prediction assumed, but the
compact flow's threshold recovery stops 4 ps above zero and moved no cell
on this layout, so the SLVT cells' leakage and internal power outweigh it.
Blanking takes 7.09 % of full load (5.51 % in r45), still under the 15 %
limit. At 1.475 GHz the compact layout gives 134.86 mW, 41.47 mW of it in
the standard cells (run r50).

Limits
------

The SRAM views have a typical corner only, characterized at 0.7 V and
25 C, so every SRAM figure is an estimate. The activity comes from
simulations without delays, so glitches are not counted. The idle states'
activity comes from the idle check's run of the bench on the layout's
netlist, which does not record the SRAMs' read data, so those pins take
the activity of the pins they drive.
