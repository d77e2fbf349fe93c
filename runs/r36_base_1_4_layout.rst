r36: the base layout of release 1.4
===================================

Run r36 laid out the RTL of release 1.4 with the base flow of release 1.3
(the same floorplan script, pins from ``flow/pins_release_1.0.txt``, spare
clusters at their reach rule with none used, the revision ties at 0 and the
bank-channel fence), on commit ``831ab93`` and again, to the same sums, on
the clean checkout of run r37. It changed three things, each measured with
the sign-off command's power check (``signoff run signoff/ceiba_tnr.toml
--only power``, about 11 minutes at four jobs) on the layout of that step:

#. A clock gate per macro, opened by the macro's ``ce`` (RTL), sized and
   placed by the clock tree stage, and SLVT logic cells with 40 ps of
   setup slack moved to LVT after the routed repair.
#. The matcher's 1,344 active-sum and 896 difference registers load only
   when they can change. Run r35 put 2.9 mW in their clock edges alone,
   while their outputs toggled in 4 to 6 % of the cycles.
#. The clock tree built from LVT buffers, in place of SLVT. Run r35 gave
   the SLVT tree 0.97 mW of leakage at full load.

=======================================  ===========  ===========  ===========  ===========
Figure                                   r32 (1.3)    Step 1       Step 2       Step 3 (r36)
=======================================  ===========  ===========  ===========  ===========
``power_mw``                             283.1        137.0        135.5        133.0
SRAM group, with the 63.2 mW allowance   237.3        93.4         93.4         93.4
Standard cells                           45.8         43.6         42.1         39.6
Clock group                              16.7         15.8         15.6         12.9
Sequential group                         18.7         18.4         16.9         17.0
Combinational group                      10.5         9.5          9.6          9.6
Setup, SS, end of flow                   +15.2 ps     +3.4 ps      +6.4 ps      +14.4 ps
Hold, FF, end of flow                    +9.8 ps      +6.9 ps      +9.5 ps      +7.7 ps
Hold cells                               2,430        2,511        3,024        2,932
Standard cells (count)                   86,285       86,931       87,022       87,054
SLVT cells                               8,841        3,584        3,771        962
=======================================  ===========  ===========  ===========  ===========

All power figures are in mW at full load and SS. The SRAM figures rest on
the kit's typical-only views and are estimates: the saving of step 1 comes
from how those views charge a clock cycle (2.69 pJ whatever ``ce`` is).
The sign-off command's clock group is the timer's, which counts the clock
gates with the tree; ``make power-breakdown`` splits it further.

Macro clock gates
-----------------

The clock tree stage sized every gate by query, with the tree's 56 ps aim
at its input and at most 65 ps at the macro pin at SS:

.. code-block:: text

   flow: ICGx1_ASAP7_75t_SL gives up to 251.4 ps at the macro pins, 0 gates take it
   flow: ICGx2_ASAP7_75t_SL gives up to 128.5 ps at the macro pins, 0 gates take it
   flow: ICGx3_ASAP7_75t_SL gives up to 88.1 ps at the macro pins, 0 gates take it
   flow: ICGx4_ASAP7_75t_SL gives up to 68.1 ps at the macro pins, 0 gates take it
   flow: ICGx5_ASAP7_75t_SL gives up to 57.4 ps at the macro pins, 44 gates take it
   flow: 44 tree buffers taken off the macro gates
   flow: mean register clock arrival 388.6 ps over 25009 registers
   flow: SRAM clock gates moved 17 levels in all, 44 steps refused
   flow: SRAM clock lead -22.3 to 50.9 ps, median 9.7 ps
   flow: worst macro clock slew 46.8 ps SS, 25.3 ps FF; worst gate enable slack 111.7 ps setup, 84.7 ps hold

After routing (``reports/sram_clocks_final.txt``) the worst macro clock
slew is 46.4 ps at SS and 24.7 ps at FF, and the worst gate enable slack
+188.2 ps setup and +76.1 ps hold.

Three tries came before: the first let the tree builder put a ``BUFx16f``
behind every gate; the second took the macro
pins off their gates while the tree was built, and the tree, which then
saw no load behind the gates, clocked some window macros 74 ps behind the
registers with up to 82 ps of slew; the third pushed gates out of the bank
channels, since each gate then belonged to its unit, and the two worst
window macros had 81.5 ps of slew. The stage now balances the macros
through their gates, takes the tree's buffer off again and keeps a placed
gate out of every unit.

Threshold recovery
------------------

.. code-block:: text

   flow: 3809 clock network cells kept, 8692 SLVT cells may go to LVT, 263 keep SLVT for slack; floors 14.4 ps setup, 3.0 ps hold
   flow: 8047 SLVT cells moved to LVT in 2943 tries, worst slack 14.4 ps setup, 7.7 ps hold

The clock network (tree buffers, unit gates, macro gates and inferred
gates) keeps its thresholds. 962 SLVT cells are left, 1.1 % of the cells.

LVT against SLVT tree
---------------------

On the same netlist the LVT tree raised the mean register arrival at SS
from 323.4 to 388.6 ps and started global routing 11.7 ps further behind
(-10.6 ps against +1.1 ps before repair), but the routed design ended
with more setup slack (+14.4 against +6.4 ps) and fewer hold cells. The
layout is the same at four and at eight threads (equal DEF). An estimate
from run r35's data put the next saving in the roots of the gated trees:
1,061 ``BUFx16f`` sit right behind an inferred gate and drive a median of 15
registers at 16 ps of slew, and ``BUFx4`` there would save about 1.9 mW
(SLVT tree, r32's layout). It was not tried.

Checks on the layout
--------------------

- ``make flow-check-final``: every check passed; 53 spare clusters, 795
  spare cells and 265 ties (129.8 um2), the farthest logic cell 43.1 um
  from a cluster (rule 60 um), metal revision 0 from the low ties.
- ``make eco-base-record`` wrote ``eco/base.sha256``; the clean checkout of
  run r37 rebuilt the base to the same four sums.
- The trial change (``tests/cases/metal_eco/trial``) took the same named
  inverter, 46.0 um from bit 1's tie, and routed five nets in 6.7 s with
  every cell in place; its sums were recorded anew. Two refusal cases that
  named spares by their place on the old base (``taken_twice``,
  ``far_spare``) now name spares 11.8 um and 100.9 um from their target,
  and all nine refusals fail as they should.
- The sign-off command's mutant draw on the RTL of step 1
  (``--only mutants``, 713 s) caught 27 of 30 and 19 of 20 in control logic,
  the same survivors as release 1.3's draw.
