Ceiba-TNR releases
==================

Release 1.1
-----------

Release 1.1 is ``ceiba_tnr`` at ``LANES = 2`` with metal revision 1: the
base layout of run r23 (commit ``1f89255``), which added spare cells and a
metal-programmable revision field, and on it the first metal-only change,
``eco/rev1``, which raises the revision from 0 to 1 in metal and vias
alone. The die (339.12 x 213.30 um), the pins and their order are release
1.0's, and so is the abstract, byte for byte.

================================  ==================================================
Item                              Result
================================  ==================================================
Base: one ``make signoff`` on a   ``SIGNOFF PASS ceiba_tnr: 28 passed``, own checks
clean checkout of ``1f89255``     5 of 5, bus plan 12 buses with 0 failures
(run r23)
Base against release 1.0          ``frozen`` 3 of 3: outline, pins, pin order
(``make frozen-1.0``)
Changed layout, whole sign-off    ``SIGNOFF PASS ceiba_tnr-rev1: 29 passed``
(run r24)
Changed layout, release bars      ``SIGNOFF PASS ceiba_tnr-rev1: 30 passed``,
(run r25)                         nothing open; hand-off views built from it
Own checks and bus plan on the    SLVT share 10.5 %, four-state run, warp fetch
changed layout (run r24)          latency 6 cycles, scan shift 16 chains, idle power
                                  8.30 %: 5 of 5 pass; bus plan 12 buses, 0 failures
Pending rows                      none
================================  ==================================================

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 57 clusters in the base layers, 855 spare cells and 285 tie
  cells, 139.6 um2 (0.9 % of the cell area). Each cluster holds 2 INVx2,
  2 BUFx4f, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1, 2 SDFHx1
  and ICGx1, every input tied low and every output open. Every logic cell
  lies within 60 um of a cluster (42.1 um at most when placed, 46.6 um when
  routed). The rule, the mix and how a fix would use them are in
  ``doc/floorplan.rst``.
- A metal revision field in ``ID`` (bits 15:12), each bit driven by one of
  a pair of tie cells (``TIEHIx1``, ``TIELOx1``) that both stay in the base
  layers. Every metal-only change raises it. The base value is 0, so the
  base's ``ID`` is that of release 1.0; release 1.1 reads 1
  (``ID`` = ``0xCE1B1102``).
- Priming starts once the ``sof`` beat of the pixel input is held, as the
  plan says; release 1.0 waited for the beat's partner. The ``apb`` run's
  priming case (the pixel input paused 2,048 cycles after its ``sof`` beat)
  failed on the RTL of release 1.0 and passes now. Each frame primes four
  cycles earlier: the workload run takes 31,668 cycles (31,672 before).
- Logic units are fenced out of the bank channels, and the floorplan check
  fails on a drift into them.
- The pins are placed from a file taken from release 1.0's final DEF, so
  that they and their order stay as they were.
- The metal-only change stage (``flow/metal_eco.tcl``, ``make eco``) and its
  rules (``doc/eco.rst``).

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

Change rev1 exists to show, on a real change, that a fix after the base
masks needs new metal and via masks alone. Its one edit moves the loads of
revision bit 0 from the bit's low tie to its high tie; its patch sets
``METAL_REVISION`` to 1 in ``apb_regs`` and in the testbench. The stage
rebuilt and checked the base against ``eco/base.sha256``, rerouted the
touched nets and changed no cell:

=========================  ===========
Figure (``frozen``)        rev1, r24
=========================  ===========
Cells added                0
Cells removed              0
Cells resized              0
Cells moved                0
Nets rerouted              3
=========================  ===========

Setup and hold at both corners are those of the base in the stage's own
timing (+5.5 / +131.8 ps setup, +25.3 / +9.5 ps hold, SS / FF).

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

From a checkout of the release commit, with ``build/`` a link to an empty
folder: ``make signoff`` builds and signs off the base; ``make eco`` checks
the rebuilt base against ``eco/base.sha256`` and makes change rev1 into
``build/eco/``; ``make eco-signoff`` and ``make eco-release`` sign it off
and build the hand-off views of release 1.1 into ``build/eco/handoff/``;
``make eco-checks`` runs the own checks and the bus plan on it.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below still hold (the RTL check leaves 117 of 78,122
points of the changed netlist to random cycles). In addition:

- No fix has yet used a spare cell: rewiring a spare gate, and a spare
  flip-flop joining a chain by metal, are described in
  ``doc/floorplan.rst`` but not exercised.
- The write-back (14.8 ps), the lanes (15.3 ps) and the prefetch (5.5 ps)
  keep little setup margin for a metal-only fix (``doc/floorplan.rst``).
- After rev1, bit 0's low tie and the copy of it that repair made drive
  nothing; they stay in the base layers, and the structure check passes.
- ``eco/rev1/ceiba_tnr.toml`` repeats the base configuration's modes,
  macros, scan and crossing tables, which must be kept in step by hand.
- The change stage's refusal is tested on a kind that no cluster holds, not
  on one that a cluster holds only beyond reach.

Release 1.0
-----------

Release 1.0 is ``ceiba_tnr`` at ``LANES = 2``, laid out in a die of
339.12 x 213.30 um and signed off at 1.475 GHz. The layout is the one of
run r18 (commit ``9e38f1d``). The whole sign-off run r19, made by
``make signoff`` on a clean checkout of commit ``90bf0cc``, rebuilt that
layout byte for byte and gave ``SIGNOFF PASS``. Its figures are in
``runs/signoff.csv``, and run r20 passed the release bars on the same
layout.

Contents
~~~~~~~~

==========================  ====================================================
Part                        Where
==========================  ====================================================
RTL, 19 modules             ``rtl/``, listed in ``design.json``
Testbench and model         ``tb/``, ``model/``, ``tests/cases/``
Constraints                 ``constraints/ceiba_tnr.sdc`` (modes ``func`` and
                            ``shift``)
Layout scripts              ``flow/``, settings in ``flow/settings.tcl``
Sign-off configuration      ``signoff/``
Own checks                  ``scripts/``, ``tests/unit/``
Hand-off views              built by ``make handoff`` into ``build/handoff/``
                            (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
                            SDC for each mode)
Integration notes           ``doc/integration.rst``
Bus plan                    ``doc/bus_plan.rst``, ``scripts/bus_plan/``
Run records                 ``runs/``
==========================  ====================================================

The views are not committed. You build them from a checkout with
``make flow-gds`` and ``make handoff``, or after ``make signoff``.

Verdict
~~~~~~~

================================  ================================================
Item                              Result
================================  ================================================
Sign-off command, whole run r19   ``SIGNOFF PASS ceiba_tnr: 28 passed``
Release bars, run r20             ``SIGNOFF PASS ceiba_tnr: 29 passed``, nothing open
Own scripts on the r19 layout     SLVT share (11.2 %), four-state run, warp fetch
                                  latency (6 cycles), scan shift (16 chains) and
                                  idle power (8.43 %) pass
Bus plan                          12 buses, 0 failures
Pending rows                      none
================================  ================================================

The RTL was frozen at commit ``be15eb2``. Three RTL changes followed, each
with its reason in its commit: the reset of the output port markers
(``b9c10b2``), the output ports closed at the second reset edge on the
netlist too (``87a7295``), and the block matcher's table reads kept in
range (``f12be3c``).

Known weaknesses
~~~~~~~~~~~~~~~~

No target is missed. These are the limits of what was checked:

- The mutant check leaves four survivors (``u_prefetch.tap_valid`` stuck
  at 0 and at 1, the reference builder's gate enable stuck at 1, and the
  synchronized reset stuck at 1 in the write-back credit), which change no
  port (``doc/verification.rst``).
- The RTL check proves all but 114 of 78,125 points of the final netlist.
  Those, in the lanes' multipliers, rest on 20,000 random cycles.
- The power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only views and are estimates. The IR drop is fed over the block's
  M9 pins, which stands for an ISP grid that joins every M9 strap.
- An equivalence proof of a netlist with a wrong wire in the lanes can end
  without an answer rather than with a difference (``doc/equivalence.rst``).
  The sign-off command's comparison of the routed and synthesized netlists
  found such a fault at once (run r17).
- The exact case's coverage plan copies the block matcher's structure and
  stops with an error if that changes. The ``LANES = 1`` build has one short
  top-level run and no exact-match case.
- The whole-frame run compares the line sums of 3 of its 80 stripes and
  counts the rest.
- The timing model cannot hold the reset pin's maximum delay, so you time
  ``apb_presetn`` with the netlist, and it times ``scan_out`` in ``func``
  mode. The three SPEF files come from one set of extraction rules.
- The abstract blocks M1 to M7 over the whole outline. It has not been
  tried in a top-level router.
- The bus plan check times the buses that the plan lists. It does not search
  the layout for other long buses.

Release 1.0 stays buildable from commit ``17b3cd2``: check it out into a
clean folder, make its ``build/`` a link to an empty folder, and run
``make signoff`` there. ``make frozen-1.0`` does the layout part of this in
a worktree at ``build/release_1.0/``.
