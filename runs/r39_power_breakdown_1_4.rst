r39: power breakdown of release 1.4
===================================

``make power-breakdown`` split the power of the release 1.4 base in the
clean checkout of run r37, with its defaults: the final DEF of the flow,
r37's slow-corner parasitics and workload activity, and the idle check's
blanking and preview activity of the same ``make signoff``. It took 890 s
at four threads (``real 14m50s``) and ended with ``power_breakdown: PASS:
3 states broken down``; its workload total equals r37's ``power_mw`` to
the microwatt (132.958 mW). Every SRAM figure rests on the kit's
typical-only views and is an estimate. The tables compare each group and
class with run r34 (release 1.3, the same script before it split by unit).

SRAM macros at full load
------------------------

==============  =============  ===================  ===================  ==================  ==================
Group           Macros         Clock pins mW        Other pins mW        Clock runs %        ``ce`` high %
                               r34 / r39            r34 / r39            r34 / r39           r34 / r39
==============  =============  ===================  ===================  ==================  ==================
Line buffer     8              30.486 / 7.592       0.113 / 0.085        96.05 / 23.92       23.92 / 23.92
Reference       4              15.243 / 5.101       0.145 / 0.092        96.05 / 32.14       32.14 / 32.14
State window    32             121.946 / 11.340     0.467 / 0.285        96.05 / 8.93        8.93 / 8.93
All             44             167.675 / 24.033     0.725 / 0.462        \-                  \-
==============  =============  ===================  ===================  ==================  ==================

Each macro's clock now runs in exactly the share of cycles in which its
``ce`` is high, so the clock pins take 24.0 mW in place of 167.7 mW. The
other pins' power (the switching of the read data nets) fell by a third,
because the read data of a gated macro holds between accesses. SRAM
leakage is unchanged at 5.672 mW, and the macros give 30.167 mW in all, or
93.367 mW with the specification's 63.2 mW allowance.

Standard cells
--------------

=====================  ===============  ===================  ===================  =================  ===================
Class, workload        Cells            Internal mW          Switching mW         Leakage mW         Total mW
                       r34 / r39        r34 / r39            r34 / r39            r34 / r39          r34 / r39
=====================  ===============  ===================  ===================  =================  ===================
Clock tree             2,310 / 2,508    7.930 / 5.449        6.941 / 6.191        0.966 / 0.163      15.838 / 11.802
Clock gates            1,149 / 1,301    0.648 / 0.814        0.171 / 0.300        0.007 / 0.021      0.826 / 1.136
Registers              25,118 / 25,115  16.764 / 15.077      1.761 / 1.806        0.171 / 0.136      18.697 / 17.019
Logic                  57,708 / 58,130  3.713 / 3.395        6.290 / 5.979        0.478 / 0.260      10.481 / 9.634
All                    86,285 / 87,054  \-                   \-                   \-                 45.841 / 39.591
=====================  ===============  ===================  ===================  =================  ===================

=========  ==============  ==============  ==================
State      r34 mW          r39 mW          Over full load r39
=========  ==============  ==============  ==================
Blanking   3.572           2.141           5.41 %
Preview    3.404           2.043           5.16 %
=========  ==============  ==============  ==================

==========  ====================  ====================  ====================
Threshold   Cells r34 / r39       Leakage mW r34 / r39  Leakage mW, blanking
==========  ====================  ====================  ====================
LVT         11,264 / 20,865       0.111 / 0.350         0.159 / 0.465
RVT         66,180 / 65,227       0.143 / 0.142         0.163 / 0.162
SLVT        8,841 / 962           1.368 / 0.089         1.739 / 0.115
==========  ====================  ====================  ====================

Every class moved by more than the record's 2 %:

- Clock tree, -4.04 mW: the LVT buffers take 0.80 mW of leakage and 2.48
  mW of internal power away (the LVT buffers' internal energy is lower
  than the SLVT ones'), and the switching falls by 0.75 mW, because the 44
  macro clock pins (25 fF each) now switch only behind their gates. The
  tree has 198 more buffers, since LVT buffers drive less within the slew
  limit.
- Clock gates, +0.31 mW: 44 macro gates (``ICGx5``, SLVT) and the
  matcher's new inferred gates, 152 in all. The macro gates' own outputs
  count here.
- Registers, -1.68 mW: the matcher's active sums and differences are
  clocked only when they can change (the matcher's registers take 4.07
  mW, against 5.87 mW in run r35, and its unit 7.05 mW against 9.27 mW).
- Logic, -0.85 mW: leakage falls by 0.22 mW with 8,047 cells moved to
  LVT, and switching by 0.31 mW.
- Blanking and preview, -1.43 and -1.36 mW: nearly all of it the tree's
  leakage, which runs in idle too (SLVT leakage 1.739 -> 0.115 mW in
  blanking).

The unit tables of the report show where the 39.6 mW now go: the matcher's
unit and tree take 7.05 and 3.80 mW, each lane about 4.7 mW plus 2.03 mW of
tree for both, and the lanes' 4,032 registers, clocked in 76.8 % of the
cycles behind the lane gate alone, still spend 4.25 mW on clock edges
whose load changes nothing. The next savings by the report are the lane
delay lines (by their stage valid) and the roots of the gated trees
(1,237 ``BUFx16f``, median load slew 16.5 ps).
