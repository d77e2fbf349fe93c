r26: change rev2 on rev1, whole sign-off
========================================

Run r26 made the functional metal-only change ``eco/rev2``
(``STATUS.poor_seen`` and metal revision 2) on the layout of change rev1
and signed the changed layout off, in the working tree of commit
``d585cbf`` (later commits add records, documents and the change's
picture). ``make eco ECO=rev2 ECO_BASE_BUILD=0`` checked the base in
``build/flow`` against ``eco/base.sha256``, made rev1 and checked it
against ``eco/rev1.sha256`` (the rev1 stage, rerun with the new stage
script, gave rev1's released DEF, GDS and netlist byte for byte), patched
a copy of the RTL and testbench with the three patches of ``eco/rev2``,
synthesized it (75,171 cells, 25,007 registers, 4 more than rev1's), and
ran ``flow/metal_eco.tcl``:

.. code-block:: text

   eco: start database matches the DEF recorded in rev1.sha256
   eco: collect SDFHx1 spare_c03_sdfh_0 20.2 um from u_config_cdc.frame_active_held$_DFF_P_
   eco: sync_meta SDFHx1 spare_c29_sdfh_0 11.7 um from u_apb_regs.read_data[5]$_SDFF_PP0_
   eco: beat_vq NOR2x1 spare_c04_nor2_0 3.5 um from lane[0].u_update_lane.poor_0$_DFF_P_
   eco: slack of 19 tapped nets taken on the start layout
   eco: routing 46 touched nets
   eco: routed in 6.3 s, 0 router violations left
   eco: every cell keeps its master and place
   eco: slow corner, setup 5.5 ps, hold 25.3 ps
   eco: fast corner, setup 131.8 ps, hold 9.5 ps

The change file was written once, from the netlist: the set term's taps
are the ``QN`` pins of lane 0's stage-0 flip-flops beside cluster c04, the
``STATUS`` term joins ``read_data[5]`` after the inverter that ends its old
cone (the cone's other terms already hold the read access and the reset),
and the four flip-flops join chain links whose flip-flops drive the next
``SI`` directly. It passed the stage, the logic checks and the whole run
at the first try. The taps report is ``runs/eco_rev2_taps.txt``.

Before the whole run, ``signoff run ... --only
equiv,rtl,crossings,structure,frozen`` passed 5 of 5: both comparisons
matched the spare flip-flops to the patch's registers by function, so no
pending row was needed and no separate equivalence proof stands in.

``make eco-signoff ECO=rev2 ECO_BASE_BUILD=0`` then ran the whole sign-off
command with ``eco/rev2/ceiba_tnr.toml`` at ``-j 4`` with ``--record``, in
65 minutes:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ceiba_tnr-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==================================================
Figure                         r26
=============================  ==================================================
Cells added / removed          0 / 0 (against r23's base and against rev1)
Cells resized / moved          0 / 0 (against each)
Nets rerouted                  46 against the base, 46 against rev1
Base layers, pins, pin order,  0 changes each, against each
outline
Setup, ``func``, SS / TT / FF  +19.3 / +101.1 / +142.4 ps (the base's path)
Hold, ``func``, SS / TT / FF   +25.0 / +15.0 / +8.1 ps
Setup, ``shift``, SS           +1,485 ps
Static IR drop                 1.77 % VDD, 1.84 % VSS (estimate)
Power, workload run            283.3 mW (estimate)
Workload run                   31,668 cycles, 2.2127 Gpixel/s
Mutants                        27 of 30 (all), 19 of 20 (control); the
                               survivors are those of release 1.0
RTL against the final netlist  111 of 78,134 points on random cycles only
=============================  ==================================================

The ``crossings`` table names the new crossing by its spares
(``spare_c03_sdfh_1`` to ``spare_c29_sdfh_0``), and the check found the
two-stage structure with no gate between the clocks. ``make
eco-frozen-parent ECO=rev2`` ran ``frozen`` against rev1's layout: 4 of 4,
no cell changed, 46 nets rerouted, which are exactly the nets of rev2.

On the same layout ``make eco-checks ECO=rev2`` passed every step
(``eco: 0 steps failed``): SLVT share 10.5 %, no unknown control output
and no unknown bit in the ``STATUS`` reads after either reset in the
four-state run, warp fetch latency 6 cycles, 16 chains shift with the 4
spare flip-flops in them (429 to 1,639 long), idle power 8.31 % in
blanking and 7.94 % in preview (estimates), the floorplan check with 13
listed spares in use and 2 emptied ties, and 12 buses with 0 failures.
The lines are in ``runs/signoff_r26_excerpt.txt``.

A CI trial of commit ``d585cbf`` with an empty ``HOME``, run beside r26,
passed 4 of 4 steps in 30.4 minutes. It rebuilt the base, rev1 and rev2,
whose DEF, GDS and netlist matched ``eco/rev1.sha256`` and
``eco/rev2.sha256``, and saw all six refusals of the stage.

Not done in this run: ``make full-frame`` was not rerun (the change adds
no cycle to a frame; r24's 14.998 ms stands), and the seed of the mutant
draw was the default one only.
