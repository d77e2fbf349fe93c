r24: change rev1 on the base of r23, whole sign-off
===================================================

Run r24 made the metal-only change ``eco/rev1`` (metal revision raised from
0 to 1) on the base of run r23 and signed the changed layout off, in the
working tree of commit ``1f89255`` (later commits add records and documents
only). ``make eco ECO_BASE_BUILD=0`` checked the base in ``build/flow``
against ``eco/base.sha256`` (all four sums matched; the base of r23's clean
checkout has the same sums), patched a copy of the RTL and testbench,
synthesized it, and ran ``flow/metal_eco.tcl``:

.. code-block:: text

   eco: _117585_/A3 follows u_apb_regs.u_revision.g_bit\[0\].u_low through the tie copy _117585__7721
   eco: _117585_/A2 moved from u_apb_regs.u_revision.value\[0\] to _036078_
   eco: _117585_/A3 moved from net7721 to _036078_
   eco: routing 3 touched nets
   eco: routed in 5.6 s, 0 router violations left
   eco: every cell keeps its master and place
   eco: slow corner, setup 5.5 ps, hold 25.3 ps
   eco: fast corner, setup 131.8 ps, hold 9.5 ps

``make eco-signoff ECO_BASE_BUILD=0`` then ran the whole sign-off command on
the changed layout with ``eco/rev1/ceiba_tnr.toml`` (``[frozen]`` keeping
base layers, pins, pin order and outline against the base's final DEF;
``equiv`` and ``rtl`` against the patched RTL) at ``-j 4`` with
``--record``, in 70 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ceiba_tnr-rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==================================================
Figure                         r24
=============================  ==================================================
Cells added / removed          0 / 0
Cells resized / moved          0 / 0
Nets rerouted                  3
Base layers, pins, pin order,  0 changes each
outline
Setup, ``func``, SS / TT / FF  +19.3 / +103.5 / +142.3 ps (the base's)
Hold, ``func``, SS / TT / FF   +25.0 / +15.3 / +8.0 ps (the base's)
Setup, ``shift``, SS           +1,486 ps
Static IR drop                 1.77 % VDD, 1.84 % VSS (estimate)
Power, workload run            283.8 mW (estimate)
Workload run                   31,668 cycles, 2.2127 Gpixel/s
RTL against the final netlist  116 of 78,122 points on random cycles only
=============================  ==================================================

The testbench of the patched copy expects revision 1 in ``ID``, and its
register checks read ``ID``, so ``bench`` (on the patched RTL) and
``gatesim`` (on the changed netlist) passed with the new value. After the change, bit 0's low tie and the tie copy that repair
made drive nothing; ``structure`` passes with them.

On the same tree and layout, ``make eco-checks`` passed every own check and
the bus plan (``eco: 0 steps failed``): SLVT share 10.5 %, no unknown
control output in the four-state run, warp fetch latency 6 cycles over
10,752 fetches, 16 chains shift (114 spare flip-flops and 57 spare clock
gates tied off outside them), idle power 8.30 % in blanking (estimate), 12
buses with 0 failures. ``make full-frame`` ran one 7680 x 4320 frame on the
base RTL (which differs from the changed RTL only in the revision value):
22,121,506 cycles, 14.998 ms, line sums of 3 stripes equal to the model.
The lines are in ``runs/signoff_r24_excerpt.txt``.
