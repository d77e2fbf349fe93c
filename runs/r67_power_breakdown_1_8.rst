r67: power breakdown of release 1.8
===================================

``make power-breakdown`` split the power of each changed layout with the
slow-corner parasitics and workload activity of its release run and the
blanking and preview activity of its idle check (run r62), the constraints
at 625.0 ps::

   make power-breakdown POWER_LAYOUT=build/eco_drain_wait/final/ceiba_tnr.def \
     POWER_SIGNOFF_DIR=build/signoff/ceiba_tnr-drain_wait-release \
     POWER_IDLE_DIR=build/eco_drain_wait/own_checks/power \
     POWER_BUILD=build/eco_drain_wait/power_breakdown

The standard layout's breakdown reconciles with run r63's ``power_mw``
within 2 uW (140.389 mW against 140.386 mW) and took 20 minutes. The table
compares each class with run r45, release 1.5's base. Every SRAM figure
rests on the kit's typical-only views and is an estimate.

=====================  ===============  ===================  ===================  =================  ===================
Class, workload        Cells            Internal mW          Switching mW         Leakage mW         Total mW
                       r45 / r67        r45 / r67            r45 / r67            r45 / r67          r45 / r67
=====================  ===============  ===================  ===================  =================  ===================
Clock tree             2,684 / 2,655    5.911 / 5.937        6.651 / 6.686        0.163 / 0.164      12.725 / 12.787
Clock gates            1,309 / 1,309    1.177 / 1.158        0.338 / 0.344        0.057 / 0.057      1.572 / 1.559
Registers              25,117 / 25,118  16.697 / 17.546      1.943 / 1.907        0.188 / 0.219      18.828 / 19.673
Logic                  58,545 / 59,566  3.879 / 4.085        6.472 / 6.627        0.321 / 0.335      10.672 / 11.047
All                    87,655 / 88,648  \-                   \-                   \-                 43.798 / 45.066
=====================  ===============  ===================  ===================  =================  ===================

The standard cells take 1.27 mW more than release 1.5's base, 0.85 mW of it
in the registers' internal power and 0.38 mW in the logic, with 1,021 more
logic cells. The macros take
32.12 mW (line buffer 9.32, reference 6.12, state window 16.68) and the
specification's allowance 63.2 mW. In blanking the standard cells draw
2.59 mW, 5.76 % of full load, and in preview 2.48 mW, 5.50 % (the idle
check of run r62 gives 5.57 % and 5.32 %, with its own reading of the
activity). 1,425 SLVT cells stay.

The compact layout's breakdown (``OUTLINE=compact`` and the folders of
``compact_drain_wait``) reconciles with run r64's 140.93 mW within 2 uW
and compares with release 1.6's compact base (run r51):

=====================  ===============  ===================
Class, workload        Cells            Total mW
                       r51 / r67        r51 / r67
=====================  ===============  ===================
Clock tree             2,617 / 2,540    12.211 / 12.183
Clock gates            1,309 / 1,309    1.583 / 1.581
Registers              25,123 / 25,122  19.124 / 19.465
Logic                  58,153 / 60,019  11.778 / 12.364
All                    87,202 / 88,990  44.695 / 45.593
=====================  ===============  ===================

The compact standard cells take 0.53 mW more than the standard layout's,
0.99 mW of SLVT leakage (13,441 cells) against 0.12 mW. In blanking they
draw 3.40 mW, 7.45 % of full load, and in preview 3.10 mW, 6.80 % (the
idle check of run r62 gives 7.22 % and 6.59 %).
