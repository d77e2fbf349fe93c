r45: power breakdown of the 1.6 GHz base
========================================

``make power-breakdown`` split the power of the release 1.5 base in the
clean checkout of run r42, with its defaults: the final DEF of the flow,
r42's slow-corner parasitics and workload activity, and the idle check's
blanking and preview activity of the same ``make signoff``, with the
constraints at 625.0 ps. It ended with ``power_breakdown: PASS: 3 states
broken down``, and its workload total equals r42's ``power_mw`` within a
microwatt (139.125 mW). The bench's activity runs ``core_clk`` at
1.5974 GHz, since Verilator's 1 ps precision makes the 625 ps period
626 ps. Every SRAM figure rests on the kit's typical-only views and is an
estimate. The tables compare each group and class with run r39 (release
1.4 at 1.475 GHz) and with the class budget of ``doc/power.rst``.

SRAM macros at full load
------------------------

==============  ======  ===================  ===================  ===================
Group           Macros  Clock pins mW        Other pins mW        Clock runs %
                        r39 / r45            r39 / r45            r39 / r45
==============  ======  ===================  ===================  ===================
Line buffer     8       7.592 / 8.201        0.085 / 0.093        23.92 / 23.85
Reference       4       5.101 / 5.510        0.092 / 0.100        32.14 / 32.06
State window    32      11.340 / 12.250      0.285 / 0.302        8.93 / 8.91
All             44      24.033 / 25.961      0.462 / 0.495        \-
==============  ======  ===================  ===================  ===================

Each macro's clock still runs in exactly the cycles with ``ce`` high. The
clock pins take 8.0 % more: the clock is 8.5 % faster, and the workload
is 72 cycles longer, so ``ce`` is high in a slightly smaller share of them.
Leakage is unchanged at 5.672 mW, so the macros give 32.127
mW, or 95.327 mW with the specification's 63.2 mW allowance.

Standard cells
--------------

=====================  ===============  ===================  ===================  =================  ===================  ========
Class, workload        Cells            Internal mW          Switching mW         Leakage mW         Total mW             Budget
                       r39 / r45        r39 / r45            r39 / r45            r39 / r45          r39 / r45            mW
=====================  ===============  ===================  ===================  =================  ===================  ========
Clock tree             2,508 / 2,684    5.449 / 5.911        6.191 / 6.651        0.163 / 0.163      11.802 / 12.725      13.0
Clock gates            1,301 / 1,309    0.814 / 1.177        0.300 / 0.338        0.021 / 0.057      1.136 / 1.572        1.2
Registers              25,115 / 25,117  15.077 / 16.697      1.806 / 1.943        0.136 / 0.188      17.019 / 18.828      18.6
Logic                  58,130 / 58,545  3.395 / 3.879        5.979 / 6.472        0.260 / 0.321      9.634 / 10.672       12.8
All                    87,054 / 87,655  \-                   \-                   \-                 39.591 / 43.798      45.6
=====================  ===============  ===================  ===================  =================  ===================  ========

=========  ==============  ==============  ==================
State      r39 mW          r45 mW          Over full load r45
=========  ==============  ==============  ==================
Blanking   2.141           2.413           5.51 %
Preview    2.043           2.294           5.24 %
=========  ==============  ==============  ==================

==========  ====================  ====================  ====================
Threshold   Cells r39 / r45       Leakage mW r39 / r45  Leakage mW, blanking
                                                        r39 / r45
==========  ====================  ====================  ====================
LVT         20,865 / 25,882       0.350 / 0.454         0.465 / 0.577
RVT         65,227 / 60,122       0.142 / 0.129         0.162 / 0.148
SLVT        962 / 1,651           0.089 / 0.146         0.115 / 0.197
==========  ====================  ====================  ====================

Every class moved by more than the record's 2 %:

- Clock tree, +0.92 mW: 1.085 times the edges (+1.0 mW scaled), with 176
  more buffers and a tree that ends earlier (318 against 345 ps at SS).
- Clock gates, +0.44 mW: the inferred gates are LVT ``ICGx2`` in place of
  RVT ``ICGx1``, with more internal power and leakage each, over the
  budget's 1.2 mW by 0.37 mW.
- Registers, +1.81 mW: 1.085 times the edges (+1.45 mW scaled), and the
  write stream's output stage and the Bayer output register, which lost
  their inferred gates and now see every clock edge that their unit gate
  passes.
- Logic, +1.04 mW: 1.085 times the switching, larger cells from the
  repair at 625 ps, and 689 more SLVT cells. The budget kept 2.4 mW for
  SLVT, repair and hold cells over the scaled 10.4 mW, and 0.24 mW of it
was spent, because the
  threshold recovery left only 1,651 SLVT cells (1.9 %) where the budget
  allowed 20,000.
- Leakage by threshold: the recovery put more cells on LVT (25,882), whose
  leakage per cell is about a fifth of an SLVT cell's (17.5 against 88 nW).
- Blanking and preview, +0.27 and +0.25 mW: the clock edges that idle
  still has, 1.085 times as often, and the leakage above.

The total, 139.12 mW, is 2.0 mW under the budget's 141.1 mW and 5.9 mW
under the goal of 145 mW. The standard cells take 43.8 mW at 1.6 GHz
against release 1.4's 39.6 mW at 1.475 GHz. The unit tables of the report
put the matcher first (7.89 mW), then each lane (5.27 and 5.19 mW). The
breakdown took about 14 minutes at four threads.
