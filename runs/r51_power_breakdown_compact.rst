r51: power breakdown of the compact outline
===========================================

``make power-breakdown OUTLINE=compact`` split the power of the compact
layout in the clean clone of run r48, with the sign-off run's slow-corner
parasitics and workload activity and the idle check's blanking and preview
activity of the same ``make signoff-compact``, the constraints at 625.0 ps.
It ended with ``power_breakdown: PASS: 3 states broken down`` and reconciled
with run r48's ``power_mw`` within 2 uW (140.048 mW). It wrote
``build/compact/power_breakdown``, apart from the standard outline's
``build/power_breakdown``. The tables compare each class with run r45, the
standard outline's breakdown. Every SRAM figure rests on the kit's
typical-only views and is an estimate.

=====================  ===============  ===================  ===================  =================  ===================
Class, workload        Cells            Internal mW          Switching mW         Leakage mW         Total mW
                       r45 / r51        r45 / r51            r45 / r51            r45 / r51          r45 / r51
=====================  ===============  ===================  ===================  =================  ===================
Clock tree             2,684 / 2,617    5.911 / 5.456        6.651 / 6.591        0.163 / 0.164      12.725 / 12.211
Clock gates            1,309 / 1,309    1.177 / 1.187        0.338 / 0.339        0.057 / 0.057      1.572 / 1.583
Registers              25,117 / 25,123  16.697 / 16.845      1.943 / 1.959        0.188 / 0.319      18.828 / 19.124
Logic                  58,545 / 58,153  3.879 / 4.610        6.472 / 6.375        0.321 / 0.792      10.672 / 11.778
All                    87,655 / 87,202  \-                   \-                   \-                 43.798 / 44.695
=====================  ===============  ===================  ===================  =================  ===================

==========  ====================  ====================
Threshold   Cells r45 / r51       Leakage mW r45 / r51
==========  ====================  ====================
LVT         25,882 / 14,857       0.454 / 0.329
RVT         60,122 / 60,212       0.129 / 0.130
SLVT        1,651 / 12,133        0.146 / 0.874
==========  ====================  ====================

=========  ==========  ==========  ==================
State      r45 mW      r51 mW      Over full load r51
=========  ==========  ==========  ==================
Blanking   2.413       3.170       7.09 %
Preview    2.294       2.909       6.51 %
=========  ==========  ==========  ==================

The SRAM group is the same (32.16 mW, with the specification's allowance
95.36 mW). The standard cells take 0.90 mW more:

- Clock tree, -0.51 mW: 67 fewer tree buffers in the 17.8 um lower core
  (internal -0.46 mW) and shorter wires (switching -0.06 mW). This is what
  the outline was expected to save.
- Logic, +1.11 mW: the threshold recovery moved no cell on this layout
  (run r47, step 15), so 12,133 cells stay SLVT where release 1.5 kept
  1,651. Their leakage adds 0.47 mW and their internal power 0.73 mW. The
  shorter signal wires save 0.10 mW of switching (M2 9.4 % and M4 8.0 %
  shorter in run r48).
- Registers, +0.30 mW: SLVT flip-flops that the recovery would have moved
  (leakage +0.13 mW, internal +0.15 mW).
- Clock gates: unchanged.
- Blanking and preview, +0.76 and +0.62 mW: the SLVT leakage, which runs
  in every state, so the idle share rises from 5.51 to 7.09 %.

The prediction before the first routed run was 139.0 mW (run r47), from
the wire length and the tree. The tree and the wires gave what it assumed
(-0.67 mW against -0.1 mW), but it took the threshold recovery of release
1.5 for granted, and the recovery's 4 ps floor (``doc/floorplan.rst``)
stopped it. The unit tables put the matcher first (8.44 mW), then each
lane (5.45 and 5.40 mW). The breakdown took about 16 minutes at four
threads beside the release run (r49).
