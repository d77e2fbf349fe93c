Ceiba-TNR release 1.0
=====================

Release 1.0 is ``ceiba_tnr`` at ``LANES = 2``, laid out in a die of
339.12 x 213.30 um and signed off at 1.475 GHz. The layout is the one of
run r18 (commit ``9e38f1d``). The whole sign-off run r19, made by
``make signoff`` on a clean checkout of commit ``90bf0cc``, rebuilt that
layout byte for byte and gave ``SIGNOFF PASS``. Its figures are in
``runs/signoff.csv``, and run r20 passed the release bars on the same
layout.

Contents
--------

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
-------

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
----------------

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

Release 1.1, in progress
------------------------

Release 1.0 stays buildable from commit ``17b3cd2``: check it out into a
clean folder, make its ``build/`` a link to an empty folder, and run
``make signoff`` there. The ``main`` branch now holds the base of release
1.1, which changes the following from 1.0:

- Spare cell clusters in the base layers (42 clusters, 630 spare cells and
  210 ties, 102.9 um2) and their rules in ``doc/floorplan.rst``.
- A metal revision field in ``ID`` (bits 15:12, 0 in the base), each bit
  driven by one of a pair of tie cells that both stay in the base layers.
  The base value of ``ID`` is unchanged.
- Priming starts once the ``sof`` beat of the pixel input is held, as the
  plan says, where release 1.0 waited for the beat's partner. The ``apb``
  run's priming case found this. Each frame primes four cycles earlier.
- Logic units are fenced out of the bank channels.

The base has been laid out to GDS by the flow with setup +6.6 ps at SS,
hold +6.6 ps at FF and both floorplan checks passing (run r21). Sign-off
checks run on it with ``--only``: size, design, bench, coverage, placement,
LVS, grid, macros, electrical, slack and corners passed on the layout
before the spare tie nets were renamed, where parasitics failed on those
nets; after the rename parasitics, structure and equiv pass. The whole
sign-off run on the base has not been made.

The metal-only stage (``flow/metal_eco.tcl``, ``make eco``) and the first
change (``eco/rev1``, revision raised to 1) are in the repository, with
their sign-off configuration and ``doc/eco.rst``. On the base of run r21
the change moved two gate inputs onto bit 0's high tie and rerouted 3 nets
in 6 s, with every cell in place and slack unchanged. Its whole sign-off
run, the release bars and the hand-off views of 1.1 have not been made.

The comparison with release 1.0 (``make frozen-1.0``) keeps the outline
but not the pins: on a trial base, 381 pin shapes and the order of 351 pins
differ, because the pin placer follows the new netlist. The base must place
its pins from release 1.0's before it can be released. Release 1.0 remains
the signed-off release.
