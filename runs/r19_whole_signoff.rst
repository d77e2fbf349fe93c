r19: whole sign-off from a clean checkout
=========================================

``make signoff`` ran on a clean checkout of commit ``90bf0cc`` with an
empty build folder. The flow rebuilt the layout from synthesis to GDS in
about 4.5 minutes on 8 threads; its DEF and netlist equal those of r18
byte for byte. The sign-off command then ran every check at ``-j 4`` with
``--record`` in 67 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ceiba_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines of each check are in ``runs/signoff_r19_excerpt.txt``. The main
figures:

=============================  ================================================
Figure                         r19
=============================  ================================================
Setup, ``func``, SS / TT / FF  +11.1 / +95.1 / +137.0 ps
Hold, ``func``, SS / TT / FF   +24.3 / +15.4 / +9.4 ps
Setup, ``shift``, SS           +1,542 ps
Worst setup path               ``st_rd_data[13]`` to ``u_prefetch.spare[13]``
Worst slew and capacitance     231.6 ps of 320, 11.9 fF of 23.0
Static IR drop                 2.06 % VDD, 1.89 % VSS (13.0 mV, estimate)
Power, workload run            283.6 mW, 237.7 mW of it in the SRAMs (estimate)
Coverage                       100 % of lines, 99.2 % of branches
Mutants                        27 of 30 and 19 of 20
RTL against the final netlist  114 of 78,125 points on random cycles only
DRC                            0 violations, 95,950 markers in stock rules
Die area                       72,334 um2 (goal at most 72,400)
=============================  ================================================

Figures on paths through the SRAMs, and the power and IR drop, rest on the
SRAMs' typical-only views and are estimates. The IR drop is fed over the
block's M9 pin shapes (see ``doc/integration.rst``).

The own checks and the bus plan, which ``make signoff`` runs after the
sign-off command, did not finish in that run. The disk had filled up with
build folders of earlier runs while a second whole run and a CI trial ran
beside it. The idle power report stopped without its report file
(``no Sequential line in build/own_checks/power/power_workload.rpt``), and
the bus plan check could not make its folder; the other four own checks had
passed. After the old folders were removed, ``make own-checks`` and
``make bus-plan`` were run again in the same checkout and build folder,
with nothing rebuilt:

=====================  =================================================
Check                  Result on the r19 checkout and layout
=====================  =================================================
SLVT share             11.2 % (9,519 of 85,255 cells), limit 32 %
Four-state run         0 unknown samples of 10 control outputs
Warp fetch latency     6 cycles over 10,752 fetches, limit 6
Scan shift             16 chains of 427 to 1,639 flip-flops shift
Idle power             8.43 % in blanking after a frame, 8.04 % in
                       preview, of full load (limit 15 %, estimate)
Bus plan               12 buses, 0 failures
=====================  =================================================

The second whole run, with ``--release``, stopped on the full disk and was
made again as run r20.
