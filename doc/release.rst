Ceiba-TNR releases
==================

Release 1.8
-----------

Release 1.8 is a metal-only revision of both outlines of release 1.7. It
mends a hang: when the state read stream stalled for a few thousand cycles
while the last 14 state lines of a frame were still to come, the drain
passed stale side words for those lines, and the prefetch, still in the old
frame, could not prime the next one, so the block stopped until a core
reset (review row K7). The drain now waits until the prefetch has written
the frame's last state line. Each base takes the change on its metal and
vias alone: ``drain_wait`` on the standard base and ``compact_drain_wait``
on the compact one, each with one spare AND-OR gate and four nets for the
mend and one load moved from the low tie of metal revision bit 0 to its
high tie (``doc/eco.rst``, run r69). ``ID`` reads 0xCE1B1202 on both
outlines: version 2, metal revision 1. The base layers, pins, pin order,
outlines, register map, constraints and port budgets are those of release
1.7.

The RTL of release 1.8 is ``rtl/`` with ``eco/drain_wait/drain_wait.patch``
applied, which the change's rules copy into ``build/eco_<change>/src``. The
read stream stall test (``make read-stall``) passes on it and fails on the
base RTL, and the locked testbench, built with the change's metal revision
(``make bench-change``), passes every run on it at both periods.

Results
~~~~~~~

================================  ==================================================
Item                              Result
================================  ==================================================
Standard outline, release bars    ``SIGNOFF PASS ceiba_tnr: 30 passed``, nothing
(run r70, change drain_wait)      open, record 22 of 22 against run r42, ``frozen``
                                  4 of 4 against the base, no cell added, removed,
                                  resized or moved; goals ``period_ns`` 0.625 and
                                  ``power_mw`` 140.39 mW (at most 145); setup +6.8
                                  ps at SS, hold +4.0 ps at FF; ``handoff: PASS``
Compact outline, release bars     ``SIGNOFF PASS ceiba_tnr-compact: 30 passed``,
(run r71, change                  nothing open, record 22 of 22, ``frozen`` 4 of 4
compact_drain_wait)               against the base, no cell added, removed, resized
                                  or moved; goals ``die_area_um2`` 64,951,
                                  ``period_ns`` 0.625 and ``power_mw`` 140.93 mW
                                  met; setup +1.4 ps at SS, hold +4.5 ps at FF;
                                  ``handoff: PASS``
Both outlines at 1.475 GHz        standard: setup +47.5 ps, hold +4.0 ps,
(run r72, ``make eco-1g475``)     ``power_mw`` 135.13 mW (at most 140); compact:
                                  setup +54.3 ps, hold +4.5 ps, 135.68 mW; the
                                  workload at 0.6779 ns in both
``ID`` (run r69)                  0xCE1B1202 on both changed layouts: the floorplan
                                  check reads metal revision 0x1 from the ties, the
                                  equivalence proof of runs r70 and r71 holds the
                                  layouts to the RTL with ``METAL_REVISION`` 1, and
                                  the locked bench expects revision 1 in every run
Own checks, floorplan and bus     ``make eco-checks`` on both: SLVT 1.6 % and
plan (run r69)                    15.1 %, four-state, fetch latency 6 cycles, 16
                                  chains, idle 5.57 % and 7.22 %, floorplan check
                                  and bus plan (12 buses) passed
Read stream stall (run r74)       ``make read-stall``: 10 of 10 on the change's RTL,
                                  4 of 10 fail on the base RTL as they must; run
                                  r62's 220 holds after lines 200 to 254 of 1,000
                                  to 30,000 cycles passed on the change's RTL
                                  without the revision edit, which touches only
                                  ``ID``
Compact base, release bars        ``SIGNOFF PASS ceiba_tnr-compact: 29 passed``,
(run r61)                         record 22 of 22, on release 1.7's compact layout
Power breakdown (run r73)         standard cells 45.07 mW (standard) and 45.59 mW
                                  (compact) at full load; blanking 5.76 % and
                                  7.45 %
Whole 8K frame (run r69)          13.826 ms at 625 ps (22,121,505 cycles) on the
                                  release's RTL
CI (``make ci``, empty ``HOME``)  4 of 4 in 102 minutes on ``b9b733e`` (run r74):
                                  both bases and both released changes to their
                                  sums, both trials and every refusal, the read
                                  stream stall test, the bench at both periods on
                                  the base RTL and on both changes' RTL, the bench
                                  expecting revision 1 failing on the base RTL,
                                  the equivalence proof
================================  ==================================================

Known weaknesses of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.7 still hold for both outlines, except the read stream
stall (mended) and the compact outline's sign-off (run r61 passes the
release bars on its base, and run r71 on the changed layout). In addition:

- ``rtl/`` is the base's RTL, so that ``make flow-gds`` rebuilds the
  recorded bases; the mend and the metal revision live in the change's
  patch. A new layout must take the patch into ``rtl/`` first, and set
  ``METAL_REVISION`` back to 0 for its own base.
- The read stream stall test holds the stream once, in one frame of one
  case (``edges96``): after state line 241 in CI, and after each of lines
  200 to 254 in run r62's sweep. Stalls at a frame's start and two stalls
  in one frame were not tried with it, and the sign-off runs do not run
  it.
- The change's own synthesis, which the equivalence proof and the record
  read, has 75,594 cells against the base's 76,393. The layout keeps every
  cell of the base, so only ``synth_cells`` of the record moves.
- The bus plan check traces its stations in ``rtl/``, the base RTL, on the
  changed layouts too; the change touches no bus.

Building release 1.8
~~~~~~~~~~~~~~~~~~~~

Release 1.8 builds in a clean folder with ``build/`` a link to an empty
folder. ``make eco ECO=drain_wait`` builds the standard base to the sums of
``eco/base.sha256`` and makes the change to ``eco/drain_wait.sha256``, and
``make eco-release ECO=drain_wait`` signs it off and writes its views.
``make flow-gds OUTLINE=compact`` and ``make eco ECO=compact_drain_wait
OUTLINE=compact`` do the same for the compact outline, to
``eco/base_compact.sha256`` and ``eco/compact_drain_wait.sha256``.

Release 1.7
-----------

Release 1.7 mends a fault of the marker errors and ships both outlines of
release 1.6, laid out again on the new netlist, at the 1.6 GHz grade. The
register map and ``ID`` are unchanged (version 2, metal revision 0), and
so are the pins, outlines, constraints and port budgets.

The load of a pending set at a frame's start cleared both sticky marker
bits after the error of the frame's ``sof`` beat had been flagged, so an
``eol`` on that beat of the first frame on a new set (after ``CTRL.apply``
or after the resend that follows a core reset) left
``STATUS.pix_marker_err`` at 0. The intake now marks the cycle in which the
``sof`` beat's flag comes out, the configuration crossing collects the
errors of both streams from there on, and the load sets each sticky bit to
those in place of 0 (``doc/plan.rst``, Marker errors). The testbench is the
locked one, whose ``markers`` run ends with that case after an apply and
after a core reset; it fails on release 1.6's RTL and passes now.

The layouts changed in three ways (run r53):

- A closing stage (``flow/close.tcl``) reads the last stage's database
  with its extracted wires and repairs what is still under 1 ps. The last
  stage had timed the nets that its own changes touched with estimates.
- Every synchronizer's first stage stays right ahead of its second in the
  scan chains (13 pairs, against 7). One chain of the new netlist had
  ended on a status synchronizer's first stage, whose data comes through
  the APB reset gate, and the sign-off ``crossings`` check failed it.
- The compact flow times the state inputs with 8 ps less setup and 1.5 ps
  less hold than the constraints give, in place of release 1.6's 7 ps
  shift and 36 hold pads. The flow reads those paths against another
  reference register than the sign-off command does, and ``make
  state-shift OUTLINE=compact`` measures the difference on the layout built
  without the shifts and checks both against it.

CI now also runs the flow result check, the floorplan check and the early
sign-off run on the compact layout. Both layouts close in the flow's own
timing and in the sign-off command's timing, and both pass the release
bars (runs r54 and r61).

Results
~~~~~~~

================================  ==================================================
Item                              Result
================================  ==================================================
Standard outline, release bars    ``SIGNOFF PASS ceiba_tnr: 29 passed``, nothing
(run r54, commit ``53f720b``)     open, record 22 of 22 against run r42; goals
                                  ``period_ns`` 0.625 and ``power_mw`` 140.39 mW
                                  (at most 145); setup +6.8 ps at SS, hold +4.0 ps
                                  at FF; own checks and bus plan check passed
Compact outline, release bars     ``SIGNOFF PASS ceiba_tnr-compact: 29 passed``,
(run r61, commit ``f02b07c``)     nothing open, record 22 of 22 (the wire length
                                  recorded from run r55's layout); goals
                                  ``die_area_um2`` 64,951, ``period_ns`` 0.625 and
                                  ``power_mw`` 140.93 mW met; setup +1.4 ps at SS,
                                  hold +4.3 ps at FF; own checks and bus plan
                                  check passed on the same layout (run r55)
Both outlines at 1.475 GHz        standard: setup +47.5 ps, hold +4.0 ps,
                                  ``power_mw`` 135.13 mW (at most 140); compact:
                                  setup +54.3 ps, hold +4.3 ps, 135.68 mW; the
                                  workload at 0.6779 ns in both
(runs r56 and r57)
Hand-off views (run r58)          ``handoff: PASS`` for both; SS models within 6.5
                                  ps of flat timing but at ``apb_presetn`` (100.7
                                  and 93.9 ps); flat timing of the compact views
                                  with the project's constraints reads
                                  ``st_rd_data[42]`` at -0.0 ps of setup
``make frozen-1.0``               standard: outline, pins and pin order of release
                                  1.0 (3 of 3); compact: each pin's edge and order
                                  (1 of 1)
Flow's own timing (run r53)       standard +8.0 ps setup, +4.3 ps hold; compact
                                  +0.2 ps and +4.5 ps
State input shifts (run r53)      ``make state-shift OUTLINE=compact``: setup shift
                                  -8 ps under the bound of -7.8 ps, hold shift 1.5
                                  ps over the bound of 1.1 ps
Bases and trial changes           both bases rebuild to ``eco/base.sha256`` and
                                  ``eco/base_compact.sha256``; both trials to their
                                  sums; 11 and 7 refusals seen
Whole 8K frame (run r60)          13.826 ms at 625 ps (22,121,505 cycles), as
                                  before
CI (``make ci``, empty ``HOME``)  4 of 4 in 63 minutes on ``92b3d37`` (run r59):
                                  both layouts' flow results, floorplan checks and
                                  early sign-off runs, both bases to their sums,
                                  both trials, every refusal, the bench at both
                                  periods, the equivalence proof
================================  ==================================================

Known weaknesses of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.6 still hold for both outlines, except where this list
replaces them. In addition:

- The compact outline departs from the specification's floorplan: it is
  1.70 to 1 where the specification asks for near 1.6 to 1, and the frozen
  cells and macros fill 67.0 % of its core at the start where the
  specification asks for 60 %, with a region limit of 72 % in place of
  60 % (``doc/floorplan.rst``). The README's compact table marks both rows
  as missed.
- A long stall of the state read stream while the last 14 state lines of a
  frame are outstanding stops the block until a core reset
  (``doc/integration.rst``, review row K7). It was found by a probe and is
  not mended; the bench has no test of it.
- The compact state input shifts rest on one measurement of the layout up
  to routing. A change to any earlier stage needs ``make state-shift``
  again, and the shifts lie within 0.2 and 0.4 ps of their bounds.
- The flow's own timing and the sign-off command still read the port
  budgets against different reference registers. Taking the sign-off
  command's register into the flow at each corner would remove the shifts
  and was not tried.
- The standard flow's global routing stops on a miss over 80 ps, up from
  60 ps, because the sequencer's token registers and the warp fetch's
  address registers sit on trees about 60 ps apart at SS.
- The compact margins are thin: +1.4 ps of setup at SS on
  ``st_rd_data[42]`` into the prefetch's spare register, and +4.3 ps of
  hold at FF. The standard outline has +6.8 and +4.0 ps.
- ``runs/signoff.csv`` keeps run r42's figures for the standard outline,
  because the sign-off command refuses ``--record`` beside ``--release``
  and run r54 met them within 2 %.

Building release 1.7
~~~~~~~~~~~~~~~~~~~~

Both outlines build from commit ``f02b07c`` in a clean folder with
``build/`` a link to an empty folder: ``make signoff`` for the standard
outline (to the sums of ``eco/base.sha256``) and ``make signoff-compact``
for the compact one (to ``eco/base_compact.sha256``). They are the bases
of release 1.8, which rebuilds them from its own commit too.

Release 1.6
-----------

Release 1.6 ships ``ceiba_tnr`` in two outlines of the same netlist,
constraints and register map as release 1.5 (``ID`` version 2, metal
revision 0), both at the 1.6 GHz grade. The standard outline is release
1.5's base, unchanged: it rebuilds to ``eco/base.sha256``, ``make
signoff`` signs it off, and its pins and outline are release 1.0's. The
compact outline is for an ISP floorplan with less room: a die of 332.262 x
195.48 um (64,951 um2, 10.2 % under the standard 72,334 um2), with the pins
of release 1.0 on the same edges and in the same order, moved for the
shorter edges. You build it with ``OUTLINE=compact`` into
``build/compact`` and sign it off with ``make signoff-compact``
(``signoff/ceiba_tnr_compact.toml``).

The compact outline is derived in ``doc/floorplan.rst``: 1.70 to 1, the
height taken from the south band and the width from the matcher strip and
the spine, the regions held to 72 %, a placement density of 0.72, the
first placement with the pins, and a repair ceiling of 75 % of the core.
Six floorplans were placed and globally routed first (run r47). At
sign-off the state streams' inputs read about 7 ps less hold and more
setup than in the flow, because the sign-off command picks the port
budgets' reference register at each corner alone, so the compact flow's
last stage times those inputs against a reference 7 ps earlier, pads 36
capture pins that sign-off found short, and stops its threshold recovery
4 ps above zero. The standard outline sets none of these.

Compact outline, results
~~~~~~~~~~~~~~~~~~~~~~~~

================================  ==================================================
Item                              Result
================================  ==================================================
Whole sign-off, clean checkout    ``SIGNOFF PASS ceiba_tnr-compact: 28 passed`` with
(run r48, commit ``b2e9f08``)     the goals ``die_area_um2`` at most 65,000
                                  (64,951), ``period_ns`` at most 0.625 (0.625) and
                                  ``power_mw`` at most 145 mW (140.05 mW), own
                                  checks and bus plan check on the compact layout
                                  in the same ``make signoff-compact``: 0 steps
                                  failed, 85 minutes; no standard stage built after
                                  synthesis
Release bars (run r49)            ``SIGNOFF PASS ceiba_tnr-compact: 29 passed``,
                                  record 22 of 22 against run r48, nothing open,
                                  65 minutes
Hand-off views (run r49)          ``make handoff OUTLINE=compact`` into
                                  ``build/compact/handoff``: ``handoff: PASS``; SS
                                  model within 7.2 ps of flat timing but at
                                  ``apb_presetn`` (98.2 ps)
Same layout at 1.475 GHz          setup +55.4 ps, hold +2.7 ps, ``power_mw``
(run r50)                         134.86 mW against 140 mW, workload at 0.6779 ns
Power breakdown (run r51)         standard cells 44.70 mW against 43.80 mW in the
                                  standard outline, blanking 7.09 %
``make frozen-1.0``               each pin's edge and order equal to release 1.0's
(``OUTLINE=compact``)             (``pin_order``, 1 of 1)
Floorplan check, routed           every region within 72 % (spine 69.4 %), 57
                                  spare clusters, reach 43.3 um at most
Compact base and trial            rebuilds to ``eco/base_compact.sha256``; its own
(run r52)                         trial change to its sums; seven refusals
Standard base                     rebuilds to ``eco/base.sha256`` after every
                                  shared change (run r47 and CI); its trial and
                                  eleven refusals unchanged
CI (``make ci``, empty ``HOME``)  4 of 4 in 44 minutes on ``50b390c`` (and in 43
                                  on ``79db678``): both bases to their sums, both
                                  trials, every refusal, the bench at both
                                  periods
================================  ==================================================

Run r48 compares every figure of the sign-off command with the standard
outline's run r42 and gives each move its reason
(``runs/r48_compact_signoff.rst``).

The standard outline's results are release 1.5's below (runs r42 to
r46), and its targets table is in the README.

Known weaknesses of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.5 still hold for both outlines. In addition, for the
compact outline:

- The margins are thin: +2.5 ps of setup at SS and +2.7 ps of hold at FF
  at sign-off, on the state streams' port paths into the prefetch's skid
  buffer and the write stream's output stage. Flat timing of the hand-off
  views with the project's constraints reads ``st_rd_data[61]`` at -0.4 ps
  of setup (run r49). A metal-only fix near these registers has no room.
- The flow reads the state inputs' paths about 7 ps later in the budget's
  reference than the sign-off command does, so the compact flow's last
  stage shifts those inputs' budgets by 7 ps and pads 36 capture pins from
  a list that ``scripts/hold_pads.py`` wrote from a sign-off run of the
  same layout up to routing. A change to any earlier stage needs a new
  sign-off run and a new list before the pads fit again.
- The threshold recovery stops 4 ps above zero, and the repair left the
  worst slack under that, so no SLVT cell moved: 12,133 SLVT cells (13.9 %)
  stay, which cost 0.6 mW of leakage and 1.1 mW of internal power over the
  standard outline's cells, and raise the idle share to 6.87 %.
- The spine ends 69.4 % used after routing, against the compact limit of
  72 %, so a change that adds cells there has little room.
- The static drop reads 1.54 % on VSS (1.30 % in the standard outline),
  which leaves the ISP 1.46 % up to the block's M9 pins.
- The metal-only stage reads the constraints as written, so on the compact
  base it sees 77 ends at the state inputs below zero (worst -7.7 ps) that
  sign-off passes, and accepts a change that keeps them as they are
  (``doc/eco.rst``). Its slack refusal case depends on that reading.
- The bus plan states the compact die by hand in its plan, and only its
  unit test catches a plan that no longer matches the settings.

Building release 1.6
~~~~~~~~~~~~~~~~~~~~

Release 1.6 is built from its commit ``5bbad1a`` in a clean folder with
``build/`` a link to an empty folder: ``make signoff`` for the standard
outline and ``make signoff-compact`` for the compact one. Its standard
layout is release 1.5's, bit for bit.

Release 1.5
-----------

Release 1.5 is a 1.6 GHz grade of ``ceiba_tnr`` at ``LANES = 2``: ``core_clk``
at 625.0 ps in ``func``, on a new base layout with the function, pins,
outline and register map of release 1.4 (``ID`` version 2, metal revision
0). Every port budget stays the same in picoseconds (270 ps at the pixel
and Bayer ports, 370 ps on the state streams, 2.5 ns on APB), and so do
the uncertainty, the OCV and the hold margin of the constraints, so the
port paths lose the 52.9 ps like every other path. The same layout also
runs at release 1.4's 1.475 GHz. The bench and its cases are those of
release 1.4, unchanged, and CI runs every bench test at both periods.

The first layout at 625 ps missed by 122 ps after the tree (run r41): the
inferred clock gates of the write stream's output stage took their enable
from ``st_wr_ready``, and that far miss stopped the repair early. The new
base changes these things, each for a class of paths of run r41:

- Registers whose enable comes from a port keep their multiplexers in
  place of an inferred gate (the write stream's output stage and the Bayer
  output register).
- The prefetch's skid buffer loads its head whenever the head is free and
  its spare whenever the spare is empty, so ``st_rd_valid`` no longer
  selects 260 register inputs, and the buffer is gated again. The ports
  see the same cycles.
- The inferred clock gates are LVT ``ICGx2`` in place of RVT ``ICGx1``, in
  step with the LVT tree at both corners.
- The timing repair prices speed higher and closes the ends within reach,
  every port keeps its buffer, and the flow's hold margin is 5 ps.
- An assertion in the configuration crossing checks the 10 cycles of
  ``poor_seen`` lead that the grade needs (17 are guaranteed,
  ``doc/interface.rst``).

Power, before and after
~~~~~~~~~~~~~~~~~~~~~~~

=========================  =================  =================  ===========
Figure at full load        1.4 at 1.475 GHz   1.5 at 1.6 GHz     Budget
=========================  =================  =================  ===========
``power_mw`` (sign-off)    132.96 mW r37      139.12 mW r42      141.1 mW
Per output pixel           60.09 pJ           57.97 pJ           \-
SRAM clock pins            24.0 mW r39        26.0 mW r45        26.1 mW
Standard cells             39.6 mW r39        43.8 mW r45        45.6 mW
Idle, blanking             5.25 % r37         5.33 % r42         8.6 %
=========================  =================  =================  ===========

The same layout at 1.475 GHz gives 133.96 mW, 40.60 mW of it in the
standard cells (run r44). The budget is the
class budget of ``doc/power.rst``, set before the first routed layout.
Every SRAM figure rests on the kit's typical-only views and is an
estimate.

Results
~~~~~~~

================================  ==================================================
Item                              Result
================================  ==================================================
Whole sign-off, clean checkout    ``SIGNOFF PASS ceiba_tnr: 28 passed`` with the
(run r42, commit ``71c9d59``)     goals ``period_ns`` at most 0.625 (0.625) and
                                  ``power_mw`` at most 145 mW (139.12 mW), own
                                  checks and bus plan check at 625 ps in the same
                                  ``make signoff``: 0 steps failed, 95 minutes
Release bars (run r43)            ``SIGNOFF PASS ceiba_tnr: 29 passed``,
                                  record 22 of 22, nothing open; views
                                  rebuilt, ``handoff: PASS``
Same layout at 1.475 GHz          setup +56.7 ps, hold +0.7 ps, ``power_mw``
(run r44)                         133.96 mW against 140 mW, workload at 0.6779 ns
``make frozen-1.0``               outline, pins and pin order equal to release
                                  1.0's: 3 of 3
Abstract                          ``ceiba_tnr.lef`` equal to release 1.4's byte for
                                  byte; SS model within 8.0 ps of flat timing but
                                  at ``apb_presetn`` (95.6 ps)
Rebuilt base                      equals ``eco/base.sha256`` (runs r41, r42 and CI)
Bench                             locked, unchanged (``signoff lock``); mutant draw
                                  27 of 30, 19 of 20 in control logic
Whole frame (run r46)             22,121,505 cycles, 13.826 ms at 625 ps
CI (``make ci``, empty ``HOME``)  4 of 4 in 35.9 minutes on ``f5ea65f``: rebuilds
                                  the base to its sums, makes the trial change to
                                  its sums, nine refusals, the bench at both
                                  periods
================================  ==================================================

Run r42 compares every figure of the sign-off command with release 1.4's
run r37 and gives each move its reason (``runs/r42_base_1_5_signoff.rst``).
Setup at SS fell from +11.9 to +3.8 ps and hold at FF from +9.5 to +0.7
ps, both on the read stream's port paths into the prefetch.

Known weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.4 still hold where this list does not replace them. In
addition:

- The margins are thin: +3.8 ps of setup at SS and +0.7 ps of hold at FF,
  both on ``st_rd_data`` into the prefetch's skid buffer. Its capture
  registers are clocked through long wires, 53 ps before the port budgets'
  reference register at SS and 30 ps after it at FF, so its hold cells
  cost setup. A metal-only fix near the prefetch or on the read stream has
  no room.
- The threshold recovery takes every unit down to about +5 ps on the
  stage's own wires, which the final extraction reads 4.4 ps worse.
- The standard cells take 43.8 mW at 1.6 GHz, above release 1.4's 42.0 mW
  target, which was set for 1.475 GHz; at 1.6 GHz only the 145 mW goal
  applies.
- Verilator's 1 ps precision runs the bench's 625 ps clock at 626 ps
  (1.5974 GHz in the power activity), and the ``exact`` run's frame-end
  guarantee at 625 ps rests on that rounding (``doc/verification.rst``).
- ``apb_pclk`` stays at 200 MHz, so a frame gap of 5 core cycles is 3.1
  ns, less than one APB period: software cannot count frames by polling
  ``STATUS.frame_active`` and should read ``poor_seen`` during the next
  frame.
- The bus plan reads the RTL without its assertions, since its elaborator
  does not take the crossing's concurrent assertion.
- The spare cluster count follows the placement: 54 clusters on this base
  (810 spares, reach 43.6 um at most against the 60 um rule).

Building release 1.5 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is built from its commit ``71c9d59`` as release 1.4 is below,
and ``make signoff-1g475`` judges the same layout at 1.475 GHz. Release 1.4 is built
from its commit ``4d70025`` (run r37) in a clean folder in the same way:
``git worktree add --detach ../ceiba_tnr_1.4 4d70025``, ``build/`` a link
to an empty folder, then ``make signoff``. That rebuild was not run for
this release.

Release 1.4
-----------

Release 1.4 is ``ceiba_tnr`` at ``LANES = 2`` on a new base layout that
draws less than half the power of release 1.3 at full load, with every
function, pin and target of release 1.3 kept. The register map is release
1.3's, so ``ID`` still reads version 2 with metal revision 0, and the bench
and its cases are those of release 1.3 unchanged. The die, the pins and
their order are those of releases 1.0 to 1.3.

Run r34 put 167.7 of release 1.3's 283.1 mW in the SRAM clock pins. The
kit's SRAM views charge every clock cycle 2.69 pJ whatever ``ce`` is, and
the macro clocks ran in 96 % of the workload's cycles while ``ce`` was
high in 9 to 32 % of them. Run r35 then split the 45.8 mW of standard
cells by unit, gate and register group. The new base changes four things,
each for a figure of those runs:

- Each SRAM wrapper clocks its macro through a clock gate of its own,
  opened by the macro's ``ce``, with its test enable on ``scan_en``. ``ce``
  stays on the macro, so the gate saves power and changes no access. The
  clock tree stage places each gate in front of its macro's clock pin and
  sizes it by query (``ICGx5`` in SLVT, ``doc/clocking.rst``).
- The matcher's 1,344 active-sum and 896 difference registers load only
  when they can change (r35: 2.9 mW of clock edges, with outputs toggling
  in 4 to 6 % of the cycles). They take the same values in every cycle
  after reset as before.
- The clock tree is built from LVT buffers (r35: 0.97 mW of SLVT tree
  leakage at full load). The unit gates and the macro gates stay SLVT.
- After the routed repair, SLVT logic cells with 40 ps of setup slack move
  to LVT while the worst setup and hold slack hold (SLVT cells 8,841 ->
  962).

Power, before and after
~~~~~~~~~~~~~~~~~~~~~~~

=========================  =============  =============
Figure at full load        1.3            1.4
=========================  =============  =============
``power_mw`` (sign-off)    283.1 mW r32   132.96 mW r37
SRAM clock pins            167.7 mW r34   24.0 mW r39
SRAM, all, with allowance  237.3 mW r34   93.4 mW r39
Standard cells             45.8 mW r34    39.6 mW r39
Clock tree                 15.8 mW r34    11.8 mW r39
Registers                  18.7 mW r34    17.0 mW r39
Idle, blanking             3.57 mW r35    2.14 mW r37
=========================  =============  =============

Run r36 measured each step with the sign-off command's power check on its
own layout: the macro gates with the threshold recovery gave 137.0 mW
(standard cells 43.6 mW), the matcher's gated sums 135.5 mW (42.1 mW), and
the LVT tree 133.0 mW (39.6 mW). ``doc/power.rst`` has the groups.

Every SRAM figure rests on the kit's typical-only views and is an
estimate. The saving in the SRAM clock pins comes from how those views
charge a clock cycle, and a macro whose view charged only the cycles with
``ce`` high would save nothing from the gate.

Results
~~~~~~~

================================  ==================================================
Item                              Result
================================  ==================================================
Whole sign-off, clean checkout    ``SIGNOFF PASS ceiba_tnr: 28 passed`` with the
(run r37, commit ``4d70025``)     goal ``power_mw`` at most 140 mW (132.96 mW), own
                                  checks and bus plan check in the same ``make
                                  signoff``: 0 steps failed, 93 minutes
Release bars (run r38)            ``SIGNOFF PASS ceiba_tnr: 29 passed``,
                                  record 21 of 21, nothing open; views
                                  rebuilt, ``handoff: PASS``
``make frozen-1.0`` (run r36)     outline, pins and pin order equal to release
                                  1.0's: 3 of 3
Abstract                          ``ceiba_tnr.lef`` equal to release 1.3's byte for
                                  byte (run r38); SS model within 5.3 ps of flat
                                  timing but at ``apb_presetn`` (192.1 ps)
Rebuilt base                      equals ``eco/base.sha256`` (runs r36, r37 and CI)
Bench                             locked, unchanged (``signoff lock``); mutant draw
                                  27 of 30, 19 of 20 in control logic
CI (``make ci``, empty ``HOME``)  4 of 4 in 43.3 minutes on ``1c9f87d``: rebuilds
                                  the base to its sums, makes the trial change to
                                  its new sums and sees the nine refusals
Pending rows                      none
================================  ==================================================

Targets
~~~~~~~

The table gives each target of the specification against the figure of
the release 1.4 base, from run r37 on commit ``4d70025``. "r37 own" marks
the own checks of the same ``make signoff``; the frame time is run r40's,
on the same RTL. Figures that rest
on the SRAMs' typical-only views are estimates.

==================================  ===============  ==========================================  ========
Target                              Limit            Measured                                    Run
==================================  ===============  ==========================================  ========
Throughput, workload run            >= 2.0 Gpixel/s  2.2127 Gpixel/s (31,668 cycles)             r37
Setup, both clocks, every mode, SS  >= 0 ps          +11.9 ps (``func``), +1,478 ps (``shift``)  r37
Hold, every mode and corner         >= 0 ps          +9.5 ps (FF), +25.1 ps (SS)                 r37
Die area                            <= 72,400 um2    72,334 um2 (339.12 x 213.30 um)             r37
Power at full load (goal)           <= 140 mW        132.96 mW (estimate)                        r37
Standard cells at full load         <= 42.0 mW       39.59 mW (132.96 less 93.37 of SRAM)        r37
SLVT share of cells                 <= 32 %          1.1 % (962 of 87,054)                       r37 own
Warp fetch latency                  <= 6 cycles      6 cycles, all 10,752 fetches                r37 own
Idle standard-cell power            <= 15 %          5.25 % blanking, 5.01 % preview (estimate)  r37 own
Static IR drop per rail             <= 3 %           1.38 % VDD, 1.47 % VSS (estimate)           r37
Scan                                every chain      16 chains shift, longest 1,639              r37 own
Frame time, 7680 x 4320             <= 16.6 ms       14.998 ms (22,121,506 cycles)               r40
==================================  ===============  ==========================================  ========

Against release 1.3
~~~~~~~~~~~~~~~~~~~

Run r37 compares every figure of the sign-off command with release 1.3's
run r32 (``runs/r37_base_1_4_signoff.rst``). Power fell from 283.1 to
133.0 mW and the static IR drop from 1.83 to 1.47 %. Setup at SS fell from
+22.5 to +11.9 ps, within the record's tolerance, and hold at FF rose from
+8.4 to +9.5 ps. The LVT tree adds 57 ps to the ``core_clk`` arrival at SS,
and port skew fell to 10.6 ps. The layout has 769 more cells (87,054), 63
um2 more cell area and 4.2 % more wire, from the hold cells, the matcher's
gates and the macro gates' wires.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 removes one weakness of release 1.3: the power breakdown and
the idle check now read the same activity within 0.2 % (run r35 found that
the check's own extraction never reached the timer and fixed it). Those of
releases 1.0 to 1.3 still hold where this list does not replace them. In
addition:

- The locked bench cannot tell a working macro gate from one held open:
  with a gate's enable stuck at 1 the macro runs every cycle as in release
  1.3, every port trace is the same, and the saving is lost with no test
  failing. The check it needs, to add when the bench is next opened: in
  the workload run, every rising edge at a macro's clock pin comes with
  ``ce`` high, and every cycle with ``ce`` high has one.
- The macro clock lead falls short of its 40 ps aim on most macros (-22.3
  to +50.9 ps, median 9.7 ps, against a median of 17.0 ps in release
  1.3), and hold repair pads the macro inputs instead (2,932 hold cells,
  2,430 in release 1.3).
- The threshold recovery takes most units down to the design's worst setup
  slack at the end of the flow (14.4 ps), so a metal-only fix that adds
  wire in the write-back, lanes, prefetch, matcher, fetch or reference
  builder has little room (``doc/floorplan.rst``).
- In scan shift every macro gate is open and the macros are clocked every
  shift cycle, about 24 mW from their clock pins at 200 MHz (views,
  estimate), and their contents are lost, as at power-up.
- The roots of the gated trees are ``BUFx16f`` cells that drive a median
  of 15 registers at 16 ps of slew. A smaller root cell would save about
  1.9 mW (estimate on release 1.3's layout), and was not tried in this
  release.
- The one-cycle gap between frames that the plan allowed for is gone from
  the plan: ``doc/plan.rst`` and ``doc/interface.rst`` give five cycles,
  the least that the ports allow, and that gap is the one tested.
- The spare cluster count follows the placement: 53 clusters on this base
  (795 spares, reach 43.1 um at most against the 60 um rule).
- The change stage's rules ``make eco-signoff``, ``eco-release`` and
  ``eco-checks`` still have no released change to run on, and no fix has
  used a spare clock gate.
- The locked limit ``cells`` = 160000 reads as a ceiling, while the
  requirements plan about 80,000 cells; no pending row can hold it.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

From a checkout of the release commit, with ``build/`` a link to an empty
folder: ``make signoff`` lays out the base to GDS and runs the sign-off
command with ``--record``, the own checks and the bus plan check;
``signoff run signoff/ceiba_tnr.toml --release`` runs the release bars;
``make handoff`` and ``make handoff-compare`` build and time the hand-off
views; ``make power-breakdown`` splits the power. ``make eco-base-check``
checks the rebuilt base against ``eco/base.sha256``.

Release 1.3 is built from its commit ``aa2786c`` (the base of run r32 on
commit ``ee5030b``, with later documents) in a clean folder, in the same
way: ``git worktree add --detach ../ceiba_tnr_1.3 aa2786c``, ``build/`` a
link to an empty folder, then ``make signoff`` there. Its ``make
eco-base-check`` stops if the rebuilt base differs from the sums recorded
at that commit.


Release 1.3
-----------

Release 1.3 is ``ceiba_tnr`` at ``LANES = 2`` on a new base layout whose
RTL, model and testbench hold every function released so far.
``STATUS.poor_seen``, which release 1.2 built from spare cells on release
1.1's masks, is now in ``rtl/``, and ``ID`` reads version 2 with metal
revision 0. The next job on the block, power recovery, changes the base
layers, so it needs a base that already holds the released function, a
bench whose mutant survivors have been studied, and an account of the
power. The die, the pins and their order are those of releases 1.0 to 1.2,
so the block stays pin-compatible.

The RTL changes have two reasons besides carrying the function:

- The flag is copied at the flush's ``frame_done`` pulse, after the frame's
  last update beat and at least 9 ``core_clk`` cycles before
  ``frame_active`` falls, so the ``STATUS`` read that first shows
  ``frame_active`` low holds the finished frame's bit. In release 1.2 that
  read could hold the bit of the frame before.
- ``ID`` now follows one rule: the version field gives the register map,
  and the metal revision counts metal-only changes on one base from 0. A
  later base that changes no register keeps ``ID`` as it is
  (``doc/interface.rst`` gives the value of each release).

================================  ==================================================
Item                              Result
================================  ==================================================
Whole sign-off, clean checkout    ``SIGNOFF PASS ceiba_tnr: 28 passed``, own checks
(run r32, commit ``ee5030b``)     and bus plan check in the same ``make signoff``:
                                  0 steps failed
Release bars (run r33)            ``SIGNOFF PASS ceiba_tnr: 29 passed``,
                                  record 21 of 21, nothing open; views
                                  rebuilt, ``handoff: PASS``
``make frozen-1.0`` (run r29)     outline, pins and pin order equal to release
                                  1.0's: 3 of 3
Abstract                          ``ceiba_tnr.lef`` equal to release 1.2's byte for
                                  byte (run r33)
Rebuilt base                      equals ``eco/base.sha256`` (runs r29, r32 and CI)
Whole 8K frame (run r31)          14.998 ms, ``poor_seen`` read at the frame's end
Mutant draws, all / control       sign-off's 27 of 30 / 19 of 20, seed 2 26 of 30 /
(``doc/verification.rst``)        19 of 20, seed 3 27 of 30 / 17 of 20
CI (``make ci``, empty ``HOME``)  4 of 4 in 41.3 minutes on ``ee5030b`` (alongside
                                  r32) and in 39.2 minutes on ``2dbdd08``
                                  (alongside r33): rebuilds the base to its sums,
                                  makes the trial change to its sums and sees
                                  the nine refusals of the change stage
Pending rows                      none
================================  ==================================================


Targets
~~~~~~~

The table gives each target of the specification against the figure of
the release 1.3 base, from run r32 on commit ``ee5030b``. "r32 own" marks
the own checks of the same ``make signoff``. Figures that rest on the SRAMs'
typical-only views are estimates.

==================================  ===============  ==========================================  ========
Target                              Limit            Measured                                    Run
==================================  ===============  ==========================================  ========
Throughput, workload run            >= 2.0 Gpixel/s  2.2127 Gpixel/s (31,668 cycles)             r32
Setup, both clocks, every mode, SS  >= 0 ps          +22.5 ps (``func``), +1,341 ps (``shift``)  r32
Hold, every mode and corner         >= 0 ps          +8.4 ps (FF), +22.5 ps (SS)                 r32
Die area                            <= 72,400 um2    72,334 um2 (339.12 x 213.30 um)             r32
SLVT share of cells                 <= 32 %          10.2 % (8,841 of 86,285)                    r32 own
Warp fetch latency                  <= 6 cycles      6 cycles, all 10,752 fetches                r32 own
Idle standard-cell power            <= 15 %          8.35 % blanking, 7.94 % preview (estimate)  r32 own
Static IR drop per rail             <= 3 %           1.77 % VDD, 1.83 % VSS (estimate)           r32
Scan                                every chain      16 chains shift, longest 1,639              r32 own
Frame time, 7680 x 4320             <= 16.6 ms       14.998 ms (22,121,506 cycles)               r31
==================================  ===============  ==========================================  ========

The idle check of r32 read no wire capacitance, on either side of its
ratio. Run r35 repeated it on the same layout and activity with the fix
and measured 7.84 % in blanking and 7.47 % in preview.


Against release 1.2
~~~~~~~~~~~~~~~~~~~

Run r32 compares every figure of the sign-off command with release 1.2's
run r26 (``runs/r32_base_1_3_signoff.rst``). Setup at SS rose from +19.3
to +22.5 ps and hold at FF from +8.1 to +8.4 ps, and power fell from 283.3
to 283.1 mW. The layout has 286 more cells (86,285), 91 um2 more cell
area and 0.7 % more wire. Four figures moved by more than the record's
2 %: the ``apb_pclk`` arrival (+48.8 ps at SS, from the tree builder's
larger APB tree, with more than 1.3 ns of APB setup slack left), the
``shift`` setup slack that follows it (-144 ps, 1,341 ps left), the port
and clock skews (under 2.1 ps each), and the bench's RTL time (+1.1 s,
from the longer ``exact`` run).


Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power check gives 283.1 mW at full load (run r32). Run r34 split it on
the signed-off layout with the workload's activity, and split the idle
check's blanking and preview states the same way (``make
power-breakdown``, ``doc/power.rst``). All SRAM figures are estimates.

==========================  ==========  ==========  ==========
Part (mW)                   Workload    Blanking    Preview
==========================  ==========  ==========  ==========
SRAM clock pins             167.7       0.07        0.00
SRAM other pins             0.7         0.00        0.00
SRAM leakage                5.7         5.7         5.7
SRAM allowance (spec.)      63.2        \-          \-
Clock tree                  15.8        2.2         2.2
Registers                   18.7        0.6         0.6
Clock gates                 0.8         0.05        0.05
Logic                       10.5        0.7         0.5
Total                       283.1       9.3         9.1
==========================  ==========  ==========  ==========

The SRAM views charge each clock cycle 2.69 pJ with no ``when`` condition,
so a cycle with ``ce`` low costs as much as a read or a write. The macro
clocks run in 96 % of the workload's cycles, while ``ce`` is high in 24 %
(line buffer), 32 % (reference) and 9 % (state window) of them, so most of
the 167.7 mW is spent on edges that do nothing. The blanking and preview
totals leave out the specification's full-load SRAM allowance, which does
not follow activity.


Building release 1.3
~~~~~~~~~~~~~~~~~~~~

From a checkout of the release commit, with ``build/`` a link to an empty
folder: ``make signoff`` lays out the base to GDS and runs the sign-off
command with ``--record``, the own checks and the bus plan check;
``signoff run signoff/ceiba_tnr.toml --release`` runs the release bars;
``make handoff`` and ``make handoff-compare`` build and time the hand-off
views; ``make power-breakdown`` splits the power. ``make eco-base-check``
checks the rebuilt base against ``eco/base.sha256``.

Releases 1.0, 1.1 and 1.2 are built from their own commits, because the
base and change rules of later commits have moved on to the base of release
1.3. Check the commit out into a clean folder (for example ``git worktree
add --detach ../ceiba_tnr_1.2 beaf81c``), make its ``build/`` a link to an
empty folder, and run make there, as the sections below say. Each build
stops if the rebuilt layout differs from the sums recorded at its commit.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 fixes three weaknesses of release 1.2, each shown by a case:
the read that first shows ``frame_active`` low now holds the finished
frame's ``poor_seen`` (``exact``'s frame-end trials of ``toggle96``, which
fail on a copy of the release 1.2 logic); ``Q_POOR`` = 0 on a poor block is
tested (``toggle96``); and the second mutant draw, with a third, was
studied (``doc/verification.rst``). ``make bench-four-state`` and the
whole-frame case now read the bit on the base RTL. Those of releases 1.0
to 1.2 below still hold where this list does not replace them. In
addition:

- The shortest gap between back-to-back frames that the ports can make is
  five ``core_clk`` cycles, so the one-cycle gap that the plan allows for
  is not tested. The intake takes the next frame's ``sof`` beat only once
  the sequencer is idle, and the beat takes four more cycles to arrive.
- The 9-cycle lead of the flag over ``frame_active`` is checked only by the
  probes of ``tb/ceiba_tnr_probes.sv``, in the make builds of the bench on
  RTL. The ports cannot show it, because simulated synchronizers settle at
  once, and sign-off's runs and the netlist runs do not carry the probes.
  The probes saw 17 to 24 cycles.
- One mutant of the three draws survives and is not equivalent: the pixel
  intake's held ``sof`` flag inverted while it holds, which starts a frame
  up to one cycle later with the same beats. The specification gives no
  start latency, so no check pins it.
- The ``pan`` check that lets the read port take at most two beats while
  the pixel ``sof`` is held back rests on the read port's two-beat input
  buffer, not on the specification.
- The trial change used a spare inverter and spare ties. No fix has used a
  spare clock gate, and the rules ``make eco-signoff``, ``eco-release`` and
  ``eco-checks`` have no released change to run on the new base, so they
  are untested on it. The stage's input hash leaves out the path of its
  start, so a build folder reused with another start is not redone.
- The new base has 55 spare clusters (825 spares, reach 44.3 um at most
  against the 60 um rule), where the base of release 1.1 had 57, since the
  count follows the placed logic.
- The power breakdown and the idle check read the same activity 10 %
  apart at full load (the idle check takes ideal clocks, its own
  parasitics and no activity on the SRAM read data); the cause was not
  measured, and both stay under the idle limit. The SRAM views' bus-level
  pin energy (about 4.6 mW at full load) is charged by neither.
- The locked limit ``cells`` = 160000 reads as a ceiling, while the
  requirements plan about 80,000 cells; no pending row can hold it.
- Every SRAM figure rests on the kit's typical-only views and is an
  estimate.


Release 1.2
-----------

Release 1.2 is ``ceiba_tnr`` at ``LANES = 2`` with metal revision 2. It
adds one status bit, ``STATUS.poor_seen`` (``doc/interface.rst``), by a
functional metal-only change, ``eco/rev2``, built from spare gates and spare
flip-flops on the layout of release 1.1: the base of run r23 with change
rev1, each rebuilt by make from this repository and checked against
``eco/base.sha256`` and ``eco/rev1.sha256``. No cell was added, removed,
resized or moved, so only the metal and via masks differ from release 1.1.
The die, the pins, their order and the abstract are those of releases 1.0
and 1.1.

The bit tells software which frames took the extra poor-match process
noise (``Q_POOR``), as scene cuts and fast motion do, so that it can judge
the scene without reading the output. Release 1.1's base masks are made, so
the bit comes from the spares, which also exercises, for the first time, the
spare-gate rewiring and spare flip-flops joining chains by metal.

================================  ==================================================
Item                              Result
================================  ==================================================
Changed layout, whole sign-off    ``SIGNOFF PASS ceiba_tnr-rev2: 29 passed``
(run r26, commit ``d585cbf``)
Changed layout, release bars      ``SIGNOFF PASS ceiba_tnr-rev2: 30 passed``,
(run r27)                         nothing open; hand-off views built from it
``[frozen]`` against the base     base layers, pins, pin order, outline: 4 of 4
of r23 and against rev1           pass against each (runs r26 and r26 frozen-rev1)
Own checks, floorplan check and   SLVT share 10.5 %, four-state run (with ``STATUS``
bus plan on the changed layout    reads after each reset), warp fetch latency 6
(run r26)                         cycles, scan shift 16 chains with the 4 spare
                                  flip-flops in them, idle power 8.31 %: 5 of 5;
                                  floorplan check passes; bus plan 12 buses, 0
                                  failures
CI (``make ci``, empty ``HOME``)  4 of 4 in 30.4 minutes on ``d585cbf`` and in
                                  28.9 minutes on ``0459d09``: rebuilds the base,
                                  rev1 and rev2 to their recorded sums and sees
                                  the six refusals
Metal-only stage refusals         6 of 6 seen (``tests/unit/metal_eco``)
Pending rows                      none
================================  ==================================================

What the change builds
~~~~~~~~~~~~~~~~~~~~~~

The patched RTL (``eco/rev2/2_poor_seen.patch``) describes exactly what the
spares build, register by register, and ``equiv`` and ``rtl`` proved the
changed netlist against it, matching the spare flip-flops to the patch's
registers by function. ``doc/plan.rst`` gives the logic and why the set
term is a lane beat and not the matcher's ``poor`` output.

=========================================  =====================  =======  ===========================
Function (patched RTL)                     Spare                  Cluster  Distance to its anchor
=========================================  =====================  =======  ===========================
``u_config_cdc.poor_collect``              ``spare_c03_sdfh_0``   c03      20.2 um (``frame_active_held``)
``u_config_cdc.poor_seen``                 ``spare_c03_sdfh_1``   c03      18.8 um (``frame_active_held``)
``u_config_cdc.poor_meta_n`` (stage 1)     ``spare_c29_sdfh_0``   c29      11.7 um (``read_data[5]``)
``u_config_cdc.poor_sync`` (stage 2)       ``spare_c29_sdfh_1``   c29      13.1 um (``read_data[5]``)
beat term, ``valid_0`` and ``poor_0``      ``spare_c04_nor2_0``   c04      3.5 um (lane 0 ``poor_0``)
beat term, with ``pass_0``                 ``spare_c04_nand2_0``  c04      2.9 um (lane 0 ``poor_0``)
frame start                                ``spare_c03_nand2_1``  c03      0.7 um (collector)
collector clear (reset or frame start)     ``spare_c03_nand2_0``  c03      0.9 um (collector)
collector next state                       ``spare_c03_aoi21_0``  c03      2.3 um (collector)
flag hold or copy                          ``spare_c03_ao22_0``   c03      1.6 um (collector)
flag next state                            ``spare_c03_nor2_0``   c03      1.1 um (collector)
``STATUS`` address with the flag set       ``spare_c29_nor2_1``   c29      0.7 um (stage 2)
``read_data[5]`` next state                ``spare_c29_ao22_0``   c29      2.6 um (stage 2)
=========================================  =====================  =======  ===========================

The two core flip-flops take ``CLK`` from ``clknet_leaf_63_core_clk``, the
free-running leaf that clocks the configuration crossing's core side, and
the synchronizer's from ``clknet_leaf_9_apb_pclk``. The first stage's
``D`` is the flag's ``QN``, with no gate between the clocks, and it feeds
only the second stage. Each flip-flop's ``SE`` is on the ``scan_en`` net of
its chain neighbours, and each joined a chain by metal: the collector is
flip-flop 712 of chain 5 and the flag 1,610 of chain 3, both chains of
1,638 that became 1,639, so the ``core_clk`` chains still differ by one at
most, and the two stages are flip-flops 246 and 247 of the ``apb_pclk``
chain, which grew from 427 to 429. ``read_data[5]`` now takes its old term
(the inverter ``_128084_``) or a ``STATUS`` read with the flag set. The
revision moved from 1 to 2: bit 0's loads went back to its low tie and bit
1's to its high tie.

========  ====  ============================================  ====================================
Cluster   Used  Kinds used                                    Left
========  ====  ============================================  ====================================
c03       7     2 SDFHx1, 2 NAND2x1, AOI21x1, AO22x1, NOR2x1  8: 2 INVx2, 2 BUFx4f, NOR2x1,
                                                              OAI21x1, XOR2x1, ICGx1
c04       2     NAND2x1, NOR2x1                               13
c29       4     2 SDFHx1, NOR2x1, AO22x1                      11: 2 INVx2, 2 BUFx4f, 2 NAND2x1,
                                                              NOR2x1, AOI21x1, OAI21x1, XOR2x1,
                                                              ICGx1
All 57    13                                                  842 of 855
========  ====  ============================================  ====================================

The spare ties ``spare_c03_tie_3`` and ``spare_c29_tie_3`` fed only the
four spare flip-flops and now drive nothing; the floorplan check accepts
them because the list ``eco/rev2/spares.txt`` names the spares in use.

Frozen figures
~~~~~~~~~~~~~~

=========================  ===================  ==================
Figure (``frozen``)        against r23's base   against rev1
=========================  ===================  ==================
Cells added                0                    0
Cells removed              0                    0
Cells resized              0                    0
Cells moved                0                    0
Nets rerouted              46                   46
=========================  ===================  ==================

Timing of the new and tapped paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage took the slack of every net that the change loads on rev1's
parasitics and again after the change, at SS and FF
(``build/eco_rev2/reports/metal_eco_taps.txt``). The taps were chosen at
points with slack: the lane flip-flops' ``QN`` pins, right beside cluster
c04, and not the lanes' adder path, which keeps 15.3 ps.

=================================  ==================  ==================  ==============
Tapped net                         Setup SS, ps        Hold FF, ps         Wire, um
                                   before / after      before / after
=================================  ==================  ==================  ==============
lane 0 ``valid_0`` QN (_012839_)   500.1 / 223.2       23.6 / 65.3         112.0
lane 0 ``poor_0`` QN (_012708_)    88.3 / 78.3         12.5 / 15.8         3.4
lane 0 ``pass_0`` QN (_012707_)    91.2 / 81.5         11.9 / 15.0         3.5
``frame_active`` (net1279)         246.5 / 167.0       112.9 / 121.2       119.4
``frame_active_held`` QN           486.2 / 350.4       19.0 / 34.6         26.4
``frame_active_held`` (_043726_)   486.2 / 350.4       \- / 82.3           27.9
core reset, low (net4045)          122.5 / 97.2        90.6 / 99.1         34.4
core reset, high (net4076)         122.5 / 97.2        90.6 / 79.6         45.3
``clknet_leaf_63_core_clk``        127.4 / 123.8       19.0 / 15.6         47.6
``clknet_leaf_9_apb_pclk``         1,578.5 / 478.9     22.6 / 16.0         21.2
chain 5 link (_012692_)            458.1 / 424.3       25.0 / 37.7         23.6
chain 3 link (_009447_)            86.6 / 84.2         32.0 / 15.6         3.9
chain 6 link (_000176_)            496.3 / 494.4       28.9 / 16.0         7.4
``STATUS`` decode (_055161_)       1,639.7 / 1,617.1   90.1 / 80.5         29.3
read access (_056799_)             1,642.4 / 1,636.5   75.7 / 65.6         15.6
old ``read_data[5]`` term          1,644.4 / 1,593.2   76.4 / 85.8         3.6
=================================  ==================  ==================  ==============

The ``scan_en`` nets keep over 1.2 ns. The worst setup and hold slack of
the whole layout are unchanged in the stage's timing (+5.5 ps SS setup,
+9.5 ps FF hold). Of the new paths, the collector's next state is the
tightest (+167.0 ps SS), the crossing from the flag to the first stage
meets its one-period bound with +478.9 ps, and the ``STATUS`` read path
keeps +1,593.2 ps of its 5 ns period. The longest new wire, from lane 0's
``valid_0`` to cluster c04, is 112.0 um and keeps +223.2 ps, so no spare
buffer was needed.

Targets
~~~~~~~

The table gives each target of the specification against the figure of
release 1.2's changed layout, from run r26 on commit ``d585cbf``. "r26
own" marks ``make eco-checks ECO=rev2`` on the same commit and layout.
Figures that rest on the SRAMs' typical-only views are estimates.

==================================  ===============  ==========================================  ========
Target                              Limit            Measured                                    Run
==================================  ===============  ==========================================  ========
Throughput, workload run            >= 2.0 Gpixel/s  2.2127 Gpixel/s (31,668 cycles)             r26
Setup, both clocks, every mode, SS  >= 0 ps          +19.3 ps (``func``), +1,485 ps (``shift``)  r26
Hold, every mode and corner         >= 0 ps          +8.1 ps (FF), +25.0 ps (SS)                 r26
Die area                            <= 72,400 um2    72,334 um2 (339.12 x 213.30 um)             r26
SLVT share of cells                 <= 32 %          10.5 % (9,035 of 85,999)                    r26 own
Warp fetch latency                  <= 6 cycles      6 cycles, all 10,752 fetches                r26 own
Idle standard-cell power            <= 15 %          8.31 % blanking, 7.94 % preview (estimate)  r26 own
Static IR drop per rail             <= 3 %           1.77 % VDD, 1.84 % VSS (estimate)           r26
Scan                                every chain      16 chains shift, longest 1,639              r26 own
Frame time, 7680 x 4320             <= 16.6 ms       14.998 ms (22,121,506 cycles)               r24 own
==================================  ===============  ==========================================  ========

The frame time is run r24's on the base RTL: the change adds no cycle to a
frame, and the whole-frame run was not repeated on the patched RTL.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built from its commit ``beaf81c``. Later commits hold the
base of release 1.3 and no longer make rev1 or rev2. Run r28 built it once
from a clean checkout of that commit, to the sums recorded there
(``runs/r28_release_1_2_rebuild.rst``).

From a checkout of the release commit, with ``build/`` a link to an empty
folder: ``make eco ECO=rev2`` builds the base, checks it against
``eco/base.sha256``, makes rev1 into ``build/eco/`` and checks it against
``eco/rev1.sha256``, and makes rev2 into ``build/eco_rev2/``.
``make eco-signoff ECO=rev2`` and ``make eco-release ECO=rev2`` sign it off
and build the hand-off views into ``build/eco_rev2/handoff/``;
``make eco-checks ECO=rev2`` runs the own checks, the floorplan check and
the bus plan on it; ``make eco-frozen-parent ECO=rev2`` compares it with
rev1.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.0 and 1.1 below still hold where this list does not
replace them (the RTL check leaves 111 of 78,134 points of the changed
netlist to random cycles). In addition:

- No fix has used a spare clock gate, and no spare buffer was needed, so
  neither is exercised.
- ``poor_seen`` is copied one ``core_clk`` cycle after the level that
  ``STATUS.frame_active`` shows, so the read that first shows
  ``frame_active`` low can hold the bit of the frame before
  (``doc/interface.rst``, review row F6).
- Only lane 0's beat sets the collector, which is right because every lane
  takes the same ``valid``, ``pass`` and ``poor``. With ``Q_POOR`` at 0 a
  poor block still sets the bit though no extra noise is added; the model
  follows the RTL and no case tests it.
- After power-up the bit is unknown until the core has been reset, since
  the synchronizer stages have no reset. In a frame's first cycle the
  clear wins over a set; no lane updates then.
- Two mutants of the new logic survive and are equivalent (dropping
  ``~pass_0``, which a poor beat never has, and taking the last lane's term
  for lane 0's). Sign-off's own draw caught 27 of 30 with the survivors of
  release 1.0; a second draw with another seed, run while the bench was
  written, caught 25 of 30 (below the 85 % bar) on survivors in older logic,
  which were not studied further.
- The floorplan check accepts an emptied spare tie in any cluster with a
  listed spare, without comparing it with the base; the scan check judges
  only flip-flops and clock gates, so an unlisted used gate is caught by the
  floorplan check alone (both in ``make eco-checks``).
- ``make bench-four-state`` runs the base testbench list only; the patched
  four-state runs were made by hand, and the own four-state check covers
  the patched RTL.
- The whole-frame case was not extended to read ``poor_seen``.
- ``eco/rev1`` and ``eco/rev2`` repeat the base configuration's modes,
  macros, scan and crossing tables, which must be kept in step by hand.
- The write-back (14.8 ps), the lanes (15.3 ps) and the prefetch (5.5 ps)
  still keep little setup margin for a later fix. The lanes' taps were
  taken off that path; lane 0's ``poor_0`` and ``pass_0`` nets lost 10 ps
  and keep 78 ps.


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

Release 1.1 is built from commit ``7872e73``, or from any later commit up
to ``beaf81c`` (release 1.2), whose ``make eco`` rebuilds the base and rev1
and stops unless they equal ``eco/base.sha256`` and ``eco/rev1.sha256``.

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
