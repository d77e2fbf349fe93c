r73: power breakdown of release 1.8 with metal revision 1
=========================================================

``make power-breakdown`` split the power of each changed layout with the
slow-corner parasitics and workload activity of its release run (r70, r71)
and the blanking and preview activity of its idle check (run r69), the
constraints at 625.0 ps::

   make power-breakdown POWER_LAYOUT=build/eco_drain_wait/final/ceiba_tnr.def \
     POWER_SIGNOFF_DIR=build/signoff/ceiba_tnr-drain_wait-release \
     POWER_IDLE_DIR=build/eco_drain_wait/own_checks/power \
     POWER_BUILD=build/eco_drain_wait/power_breakdown

and the same with ``OUTLINE=compact`` and the folders of
``compact_drain_wait``. Both ended with ``power_breakdown: PASS: 3 states
broken down`` and reconcile with their release run's ``power_mw`` within 2
uW (140.389 against 140.386 mW, 140.931 against 140.928 mW). Every SRAM
figure rests on the kit's typical-only views and is an estimate.

=====================  ===============  ===============  ===============  ===============
Class, workload        Standard cells   Standard mW      Compact cells    Compact mW
=====================  ===============  ===============  ===============  ===============
Clock tree             2,655            12.787           2,540            12.183
Clock gates            1,309            1.559            1,309            1.581
Registers              25,118           19.673           25,122           19.465
Logic                  59,566           11.047           60,019           12.365
All                    88,648           45.066           88,990           45.593
SRAM groups            \-               32.123           \-               32.137
=====================  ===============  ===============  ===============  ===============

In blanking the standard cells draw 2.594 mW (standard) and 3.398 mW
(compact), in preview 2.477 and 3.102 mW; the compact layout's 13,441 SLVT
cells leak 1.335 mW in blanking against 0.162 mW for the standard layout's
1,425. Every figure equals run r67's on the layouts without the revision
move. The standard run took about 15 minutes and the compact one about
20, each beside a release run.
