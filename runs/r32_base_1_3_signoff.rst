r32: whole sign-off of the release 1.3 base, clean checkout
===========================================================

``make signoff`` ran on a clean clone of commit ``ee5030b``, with
``build/`` a link to an empty folder, at ``-j 4``, in 83 minutes (alongside
a CI trial for its first 40). It synthesized the RTL of release 1.3, laid
it out to GDS, ran the sign-off command with ``--record``, then the own
checks and the bus plan check on the final layout, all in one make call:

.. code-block:: text

   SIGNOFF PASS ceiba_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt_share: PASS: SLVT 8841 of 86285 standard cells, 10.2% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9217 core and 1250 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6
   scan_shift: PASS: 16 chains of 25008 flip-flops shift, 429 to 1639 long, and all 1149 clock gates are on scan_en; 110 spare flip-flops and 55 spare clock gates are tied off outside the chains
   idle_power: PASS: idle standard-cell power 8.35% of full load in blanking against 15% (final)
   bus_plan: PASS, 12 buses, 0 failures
   signoff: 0 steps failed

The layout is byte for byte the one of run r29 and of ``eco/base.sha256``.
The run's figures replaced the ``ceiba_tnr`` rows of ``runs/signoff.csv``.
The lines of each check are in ``runs/signoff_r32_excerpt.txt``.

``rtl`` proved 194 of 194 outputs, 24,903 of 25,011 registers' next states
and every clock, reset and macro input equal to the RTL. 108 of 78,137
compare points (bits of lane 0's gain product) rest on 64 random runs of
20,000 cycles, as in earlier runs. ``crossings`` lists the new synchronizer
by the register names of ``signoff/ceiba_tnr.toml``.

Against release 1.2
-------------------

The table compares the figures with those of release 1.2's changed layout
(run r26). Figures that moved by more than the record's tolerance (2 %, or
2 % of the period for a slack) are marked and explained below.

==============================  =================  =================  ====
Figure                          r26 (1.2)          r32 (1.3)          Move
==============================  =================  =================  ====
Setup, ``func``, SS / TT / FF   +19.3 / +101.1 /   +22.5 / +103.0 /
                                +142.4 ps          +139.7 ps
Hold, ``func``, SS / TT / FF    +25.0 / +15.0 /    +22.5 / +14.5 /
                                +8.1 ps            +9.6 ps
Setup, ``shift``, SS            +1,485 ps          +1,341 ps          yes
Hold, worst                     +8.1 ps            +8.4 ps
``core_clk`` arrival, SS        285.4 ps           287.8 ps
``apb_pclk`` arrival, SS        109.8 ps           158.6 ps           yes
Clock skew                      43.6 ps            41.6 ps
Port skew                       16.8 ps            17.3 ps            yes
Synthesis cells                 75,127             74,595
Placed cells                    85,999             86,285
Cell area                       15,829 um2         15,920 um2
Utilisation                     61.28 %            61.41 %
Wire length                     905,855 um         911,928 um
Vias                            927,407            931,733
Power                           283.3 mW           283.1 mW
Macro power                     237.3 mW           237.3 mW
Clock power                     16.78 mW           16.66 mW
IR drop                         1.84 %             1.83 %
Coverage, lines / branches      100 / 99.20 %      100 / 99.20 %
Mutants, all / control          27 of 30 / 19      27 of 30 / 19
                                of 20              of 20
Throughput, workload            2.2127 Gpixel/s    2.2127 Gpixel/s
Bench RTL time                  4.9 s              6.0 s              yes
DRC, router violations          0, 0               0, 0
==============================  =================  =================  ====

- ``apb_pclk`` arrival (+48.8 ps at SS, +36.1 ps at TT, +29.3 ps at FF):
  the tree builder gave the APB tree 41 leaves for 429 sinks, where r23's
  base had 36 for 427, with 1,488 um of wire against 1,185, and balanced
  it at 167 to 172 ps against 115 to 121 ps in its own estimate. The two
  new synchronizer stages sit beside the other APB-side registers, so no
  long branch caused it. The APB path with the least setup slack keeps
  more than 1 ns, and the hand-off views carry the new arrival
  (``runs/r33_release_1_3.rst``).
- ``shift`` setup (-144 ps): the APB chain's shift paths start from the
  later APB clock. The mode keeps 1,341 ps.
- Port skew (+0.5 ps) and clock skew (-2.0 ps) are small figures whose
  moves pass 2 % of their own size.
- Bench RTL time (+1.1 s): ``exact`` now runs the 30 frames of
  ``toggle96`` and the read delays of the mutant study.
