Metal-only changes
==================

A release's base layout is never laid out again for a change. A metal-only
change (ECO) is a script that runs on the base's final database, rewires
spare and revision cells on metal and vias, and routes the nets that it
touched. The base layers (every cell, its master and its place, fill
included), the pins and the outline stay as they are, so only the metal
masks change. The base's RTL and layout scripts stay untouched as well, so
that ``make flow-gds`` rebuilds the same base.

The base holds two kinds of cells for such changes:

- Spare clusters ``spare_cNN_<kind>_<n>``, fixed in place, with every input
  on one of the cluster's tie cells ``spare_cNN_tie_<k>`` and every output
  open. The kinds are INVx2, BUFx4f, NAND2x1, NOR2x1, AOI21x1, OAI21x1,
  XOR2x1, AO22x1, SDFHx1 and ICGx1.
- Two tie cells for each bit of the metal revision field (``ID`` bits 15:12),
  ``u_apb_regs.u_revision.g_bit[i].u_high`` and ``...u_low``. In the base
  every bit's loads are on the low tie.

Each released change lives in a folder of ``eco/`` of its own, named
after the change. A change starts from the base's layout or from the
layout of an earlier change, its parent, so the changes of one base follow
each other. The changes of a base belong to that base alone. Changes rev1
and rev2 of releases 1.1 and 1.2 were made on the base of release 1.1, and
they are built from their release commits (``doc/release.rst``). The
release 1.7 bases carry one released change each, ``drain_wait`` on the
standard base and ``compact_drain_wait`` on the compact one (below).

========================  ====================================================
File                      Content
========================  ====================================================
``change.tcl``            the netlist edits, as data
``*.patch``               the change to the RTL and the testbench, applied to
                          a copy of them with ``patch -p1``
``ceiba_tnr.toml``        the change's sign-off configuration
``spares.txt``            the spares that the change uses, one a line with
                          its function, for the checks (``doc/floorplan.rst``)
========================  ====================================================

``eco/base.sha256`` holds the sums of the base's final DEF, GDS and netlist
and of its synthesized netlist, ``eco/<change>.sha256`` those of a released
change's final DEF, GDS and netlist, and ``eco/settings.tcl`` the settings
of the metal-only stage. Both sums files are written by make
(``make eco-base-record`` and ``make eco-record``).

Running a change
----------------

``make eco ECO=<change>`` builds the change into ``build/eco_<change>/``.
The rules take the change from ``eco/<change>/``, or from the folder that
``ECO_DIR_<change>`` of ``tools/eco.mk`` names, and its sums from that
folder's name with ``.sha256``:

#. It builds the base with ``make flow-gds`` and checks it against
   ``eco/base.sha256``. Any difference stops the run. With
   ``ECO_BASE_BUILD=0`` the base that stands in ``build/flow/`` is checked
   as it is. A change with a parent (``ECO_PARENT_<change>`` in
   ``tools/eco.mk``, or ``ECO_PARENT`` on the command line) then has the
   parent made in its own folder (``build/eco_<parent>/``, or
   ``ECO_PARENT_BUILD``) and checked against the parent's sums.
#. It copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco_<change>/src/``,
   applies the patches, points the copy's ``design.json`` at the copied RTL
   and testbench, and synthesizes the copy into ``build/eco_<change>/synth/``.
#. ``flow/metal_eco.tcl`` reads the start's ``final/ceiba_tnr.odb`` and
   applies the edits. It then removes the wires of every touched net, routes
   them again, extracts the parasitics and times both corners.
#. It writes ``build/eco_<change>/final/ceiba_tnr.{odb,def,v,spef}``, and
   the GDS is merged as for the base.

``make eco-layout`` and ``make eco-sums-check`` need no synthesis. The
first stops at the DEF, and the second makes the GDS and checks the three
files against the change's sums.

The stage has no repair, placement or fill step. It stops with an error in
these cases:

===============  ==============================================================
Step             Stop
===============  ==============================================================
before (make)    the base or the parent's final DEF, GDS or netlist differs
                 from the sums recorded for it
reading          the database is not the recorded start (its DEF, written
                 again, has another sum)
reading edits    an edit names no instance, asks for a kind that no cluster
                 holds or none within reach, names a spare of another kind
                 than it asks for, a spare beyond reach or one that this or
                 an earlier change already uses, or finds a tie's load
                 driven by another cell; nothing has changed yet
after routing    a router violation is left
after routing    a cell has another master, place or orientation, or a cell
                 was added or removed, against every cell of the base
extraction       an end below zero, setup or hold at either corner, that was
                 at zero or above at the start, or an end that was already
                 below zero and lost more than 0.1 ps
===============  ==============================================================

The final views are written only when every check has passed, and the log
is ``build/eco_<change>/logs/metal_eco.log``. ``build/eco_<change>/reports/metal_eco.txt``
gives the spares taken, the nets routed, the routing time and the slack.

You record a new base once, with ``make eco-base-record`` after ``make
flow-gds``, and commit ``eco/base.sha256``. The trial change below starts
from the base, so you then record it again with ``make eco-record
ECO=trial`` and commit its sums as well.

Change files
------------

Each line of ``change.tcl`` is one edit, written as a Tcl list. Braces keep
brackets in names. The lines are read as data and never run.

===========================================  ===================================================
Edit                                         Effect
===========================================  ===================================================
``use_spare LABEL KIND INSTANCE``            takes the nearest unused spare of ``KIND``
                                             (``NAND2x1`` or ``NAND2x1_ASAP7_75t_R``) within
                                             reach of ``INSTANCE``, and names it ``LABEL``
``take_spare LABEL KIND SPARE INSTANCE``     takes the spare named ``SPARE``, which must be
                                             of ``KIND``, unused and within reach of
                                             ``INSTANCE``
``connect INSTANCE PIN DRIVER``              moves the input ``PIN`` onto the net of the output
                                             of ``DRIVER``
``move_loads FROM TO``                       moves every load of the output of ``FROM`` onto the
                                             output of ``TO``
===========================================  ===================================================

An instance may be given by its name or by a label. A spare is unused while
every input is on a spare tie and its output drives nothing. The reach is
``spare_reach`` of ``flow/settings.tcl``, or 40 um where that is not set,
measured between cell centres along x plus along y. Loads move only onto a
spare or revision cell, and a ``connect`` must have one of these on either
side. An output that drives nothing gets a new net ``eco_net_N``.

The router's repair gives a tie cell's loads copies of the tie near them, so
in the layout some loads of a tie are driven by a copy (``_117585__7721``
for a load ``_117585_``). ``move_loads`` from a tie cell therefore takes its
loads from the base's synthesized netlist, and moves each one that a copy of
the same tie cell drives as well. A load there that another cell drives
stops the stage.

Before the edits the stage reads the start's parasitics and notes the setup
and hold slack, at both corners, of every net that an edit connects to a
spare (a tapped net). ``build/eco_<change>/reports/metal_eco_taps.txt`` gives
these before and after the change, the slack through the output of every
spare taken, and the routed length of every touched net.

It also notes every end whose setup or hold slack is below zero at the
start. A signed-off base has none, so on it any end below zero stops the
change. A base that does not meet timing in the stage's own reading takes
a change that keeps its ends below zero as they were. The compact base can
be one, because the stage reads the constraints as written, while the
compact flow's last stage times the state streams' inputs against a
shifted reference (``doc/floorplan.rst``). On the compact base of run r53
the stage reads no end below zero (worst setup +7.8 ps at the slow
corner). The extraction after the change moves the slack of untouched ends
by a few thousandths of a ps, so such an end stops the change only when it
lost more than ``eco_slack_tolerance`` of ``eco/settings.tcl`` (0.1 ps).
``metal_eco.txt`` gives, for each corner and check, the ends below zero at
the start, the ends added and the ends made worse, and the log names the
first five of each.

Trial change
------------

The trial change in ``tests/cases/metal_eco/trial/`` keeps the stage
exercised on the current base. It is a test case and is never released,
so it has no patch and no sign-off configuration. ``ECO_DIR_trial`` points
the make rules at it, ``make eco-sums-check ECO=trial`` makes it into
``build/eco_trial/`` and checks it against
``tests/cases/metal_eco/trial.sha256``, and ``make eco-record ECO=trial``
records that file anew after a new base.

It raises the metal revision from 0 to 3 with three edits:

============================================  ==========================================
Edit                                          Result
============================================  ==========================================
``move_loads`` of bit 0, low tie to high tie  ``ID`` bit 12 reads 1
``take_spare bit_1 INVx2 spare_c01_inv_1``    the spare inverter nearest to the low tie
                                              of bit 1, 28.3 um from it on the base of
                                              run r53
``move_loads`` of bit 1 onto ``bit_1``, and   ``ID`` bit 13 reads 1, the complement of
``connect bit_1 A`` to bit 1's low tie        the low tie
============================================  ==========================================

The inverter is the spare that the used-spare refusal names on the trial
layout, and ``trial/spares.txt`` lists it for the scan and floorplan
checks.

Released change drain_wait
--------------------------

``drain_wait`` mends a hang of the base. The input can finish a frame up to
14 state lines ahead of a stalled read stream, and the base's drain does not
wait for those lines, so a stall of a few thousand cycles there sends stale
side words for them, and the prefetch, still in the old frame, can no
longer prime the next one. The patch (``drain_wait.patch``) gives the
sequencer the prefetch's ``frame_run`` and holds its drain flag low while
it is set, so the drain admits nothing before the frame's last state line
is written. When the read stream keeps up, the prefetch ends the frame
before the input does and the drain starts as before.

In metal the change takes one spare AND-OR gate and leaves its second input
pair on the cluster's low tie, so it works as a two-input AND. Its inputs
are the drain flag's old next state and the QN of ``u_prefetch.frame_run``,
and its output drives the flag's D pin. Both flip-flops lie within 40 um of
each other on either base.

The change raises the metal revision from 0 to 1. The patch sets
``METAL_REVISION`` of ``apb_regs`` to 1, and the change script's last edit
moves the one load of revision bit 0 (pin B1 of the ``ID`` read
multiplexer's gate ``_114939_``) from the bit's low tie onto its high tie,
which stands beside it, so ``ID`` reads 0xCE1B1202 on both changed
layouts. The stage routes six nets on either base: the four of the gate and
the two of the ties. ``tools/eco.mk`` gives each change's revision
(``ECO_REVISION_<change>``), which the bench of the patched copy expects as
``BENCH_METAL_REVISION`` in the sign-off runs, in ``make bench-change`` and
in the fetch latency check of ``make eco-checks``.

==============================  =====================  ==================  ============  ============
Change                          Spare                  Distance from flag  Setup, slow   Hold, fast
==============================  =====================  ==================  ============  ============
``drain_wait`` (standard)       ``spare_c26_ao22_0``   5.6 um              +8.0 ps       +4.3 ps
``compact_drain_wait``          ``spare_c19_ao22_0``   15.8 um             +7.8 ps       +6.0 ps
==============================  =====================  ==================  ============  ============

The slacks are the stage's own, with the constraints as written, and equal
those at the start on both bases (run r69). The compact change shares the
standard change's patch through a link. ``make read-stall`` runs the read
stream stall test on the patched copy and on the base RTL
(``doc/verification.rst``). Each change's sign-off configuration has the
name of its outline's sign-off (``ceiba_tnr`` and ``ceiba_tnr-compact``), so
that ``record`` compares the changed layout with that outline's recorded
figures. ``make eco-1g475 ECO=<change>`` times and powers the changed layout
at the 1.475 GHz grade.

You make and check a released change with::

   make eco ECO=drain_wait
   make eco-checks ECO=drain_wait
   make eco-release ECO=drain_wait

and the compact one with ``ECO=compact_drain_wait OUTLINE=compact``.
``make ci-flow`` makes both again on the rebuilt bases and checks them
against ``eco/drain_wait.sha256`` and ``eco/compact_drain_wait.sha256``.

Refusals
--------

``tests/unit/metal_eco/run.sh`` makes the trial change to its sums and
then makes eleven changes (``tests/cases/metal_eco/``) with the trial change
as the parent, each of which must be refused with its own message. A case
passes only when the change stops before routing, the parent case only
when the stage never starts, and the slack cases only when the routed
change stops at its timing, so a stage that could not run at all does not
count. The script fails when any case is made or stops for another reason.

=============  =====================  ===================================================
Rule           Case                   Message
=============  =====================  ===================================================
kind           ``missing_kind``       ``no spare cluster holds MAJx2``
kind           ``wrong_kind``         ``spare_c01_inv_0 is a spare INVx2, not the SDFHx1
                                      that the edit asks for``
reach          ``beyond_reach``       ``the nearest unused spare ICGx1, spare_c20_icg_0,
                                      lies 67.0 um from ..., beyond the reach of 60.0
                                      um`` (the fifth clock gate taken near the west
                                      edge)
reach          ``far_spare``          ``spare_c00_sdfh_0 lies 82.3 um from ..., beyond
                                      the reach of 60.0 um``
taken twice    ``taken_twice``        ``spare_c01_sdfh_0 is already taken by this change``
used earlier   ``used_earlier``       ``spare_c01_inv_1 is already used by an earlier
                                      change``
start sums     ``wrong_start``        ``... is not the layout recorded in
                                      wrong_start.sha256``
wrong parent   ``wrong_parent``       ``build/flow/final/ceiba_tnr.odb is not the layout
                                      recorded in trial.sha256`` (the stage is given
                                      the base in place of the trial)
parent sums    ``parent_sums``        ``the trial layout in ... is not the one recorded
                                      in trial.sha256`` (a copy of the trial's folder
                                      with one cell of its DEF changed)
slack          ``slack_below_zero``   ``negative slack: setup at slow, new ends below
                                      zero: 1`` (a spare buffer on the net of
                                      ``hold17756``, which takes ``u_prefetch.spare[4]``
                                      from +8.0 ps to -49.2 ps at the slow corner)
slack          ``slack_worse``        ``negative slack: setup at slow, ends worse than
                                      at the start: 1`` (the same tap on the layout that
                                      ``slack_below_zero`` routed, -49.2 to -66.5 ps)
=============  =====================  ===================================================

The start and parent cases make ``revision_bit2.tcl``, a sound change that
raises bit 2, so that only the start can stop them. ``slack_worse`` starts
from the database, parasitics and DEF sum of the layout that
``slack_below_zero`` wrote before it stopped. ``ECO_START`` and
``ECO_START_SUMS`` give the stage another start or other sums, and
``ECO_PARENT_BUILD`` another parent folder. Only these cases set them.
The script also runs the floorplan check on the trial layout with
``trial/spares.txt``, which must pass. The whole script takes about two
minutes once the trial change is made.

Compact base
------------

Release 1.6 also lays the same synthesized netlist out in the compact
outline (``make flow-gds OUTLINE=compact``, into ``build/compact/``). The
compact base takes metal-only changes of its own. Every rule above takes
``OUTLINE=compact`` and then starts from ``build/compact/final/``, with
these differences:

- ``eco/base_compact.sha256`` holds the sums of the compact final DEF, GDS
  and netlist and of the shared synthesized netlist
  ``build/flow/synth/ceiba_tnr.v``, each named from the checkout.
  ``make eco-base-check OUTLINE=compact`` fails unless the file names
  exactly these four files, gives the synthesized netlist the sum that
  ``eco/base.sha256`` records for it, and every file matches.
  ``make eco-base-record OUTLINE=compact`` keeps new sums only under the
  same rule, so you record the standard base first.
- A change belongs to one base, named by ``ECO_OUTLINE_<change>`` in
  ``tools/eco.mk`` (the run's outline where it names none). make refuses a
  change, or a parent, run with another outline, so the standard trial
  never starts from the compact base and the compact trial never from the
  standard one.

The compact trial change in ``tests/cases/metal_eco/compact_trial/`` makes
the edits of the standard trial, with the spare inverter nearest to bit 1's
low tie on the compact base (``spare_c02_inv_0``, 22.2 um). Like the
standard trial it is a test case and is never released. ``make eco
ECO=compact_trial OUTLINE=compact`` makes it into
``build/eco_compact_trial/``, and ``make eco-record ECO=compact_trial
OUTLINE=compact`` records ``tests/cases/metal_eco/compact_trial.sha256``.

``tests/unit/metal_eco/compact.sh`` checks the compact base against its
sums, makes the compact trial change to its sums, runs the floorplan check
on it with both outlines' settings and ``compact_trial/spares.txt``, and
then expects seven refusals. It fails at once when ``build/compact/`` holds no compact base.
The figures are those of run r53.

=============================  ============================================================
Case                           Message
=============================  ============================================================
``compact_far_spare``          ``spare_c41_inv_0 lies 82.4 um from ..., beyond the reach
                               of 60.0 um``, before routing
``compact_slack``              ``negative slack: setup at slow``, after extraction (a
                               spare buffer on the net of ``_130371_`` takes
                               ``u_ref_builder.green[21]`` from +7.8 to -7.5 ps)
``compact_trial_on_standard``  ``compact_trial is a change of the compact base``
``trial_on_compact``           ``trial is a change of the standard base``
``other_synth``                ``the standard base's netlist sums to 0000...`` (the check
                               given standard sums with another netlist sum)
``other_synth_record``         the same from ``eco-base-record``, which must leave no
                               sums file
``no_gds``                     ``no_gds.sha256 names ...`` (compact sums without the GDS)
=============================  ============================================================

New compact layout
~~~~~~~~~~~~~~~~~~

The compact outline is laid out again before it is final, and a new layout
places and names its spare clusters anew. The trial, the far spare case and
the slack case then name cells of the old layout, and ``compact.sh`` fails
until you point them at the new one:

#. Build the layout and record its sums::

      make flow-gds OUTLINE=compact
      make eco-base-record OUTLINE=compact

#. List the spare inverters by their distance from bit 1's low tie, as the
   stage measures it::

      make eco-spares OUTLINE=compact ECO_NEAR='u_apb_regs.u_revision.g_bit[1].u_low' ECO_KIND=INVx2

   Write the first spare listed into the ``take_spare`` line of
   ``compact_trial/change.tcl`` and into ``compact_trial/spares.txt``. Write
   the spare that the listing names as beyond reach by more than 20 um into
   ``compact_far_spare.tcl``, with its distance in the comment.

#. Make the trial, record its sums and run the test::

      make eco ECO=compact_trial OUTLINE=compact
      make eco-record ECO=compact_trial OUTLINE=compact
      bash tests/unit/metal_eco/compact.sh

   It must end with ``7 passed, 0 failed``. Where ``compact_slack`` is
   made in place of refused, ``_130371_`` no longer lies on a slow enough
   path of the new layout. Write into ``compact_slack.tcl`` a cell with one
   output and a light load from the path of least slack in
   ``build/compact/reports/final_setup_slow.rpt`` instead.

#. Commit ``eco/base_compact.sha256``, ``compact_trial.sha256`` and the
   case files together.

``make eco-spares`` takes any instance and kind, and works on the standard
base without ``OUTLINE``.

Sign-off
--------

``make eco-signoff`` runs the whole sign-off command on the changed layout
with ``eco/<change>/ceiba_tnr.toml``, into ``build/signoff/ceiba_tnr-<change>/``. Its
variables ``base`` and ``layout`` name the base and change build folders,
and make sets them from ``FLOW_BUILD`` and ``ECO_BUILD``. The
configuration includes the locked limits, reads the patched copy's
``design.json``, so that ``equiv`` and ``rtl`` compare the changed netlist
with the patched RTL and its synthesis, and freezes the base layers, pins,
pin order and outline against the base's final DEF. Its own
goals allow no cell added, removed, resized or moved. ``make eco-release``
runs the release bars on it and builds the hand-off views into
``build/eco_<change>/handoff/``. ``make eco-checks`` runs the own checks (with the
patched RTL for the four-state run), the floorplan check and the bus plan
check on the changed layout, into ``build/eco_<change>/own_checks/`` and
``build/eco_<change>/bus_plan/``. Where the change has a ``spares.txt``, the scan
shift check and the floorplan check take the spares that it lists as logic
and chain flip-flops, and still fail on any other spare that is used.
``make eco-frozen-parent`` runs the ``frozen`` check of a change against
its parent's layout instead of the base, into
``build/signoff/ceiba_tnr-<change>-frozen-<parent>/``, which shows what the
change altered over its parent.

``make frozen-1.0`` compares the base's outline, pins and pin order with
the release 1.0 layout. It checks out commit ``17b3cd2`` into a worktree at
``build/release_1.0/``, runs ``make flow-gds`` there (about 5 minutes), and
runs the ``frozen`` check of ``signoff/ceiba_tnr_release_1.0.toml`` into
``build/signoff_frozen/``.

``make ci-flow`` checks the rebuilt base against ``eco/base.sha256``,
makes the trial change on it and checks it against its sums, and runs the
refusals, so that every landing shows that the recorded base still
rebuilds and takes a change. It then builds the compact base to GDS beside
it, checks it against ``eco/base_compact.sha256``, makes the compact trial
to its sums and runs ``compact.sh``. Besides the compact flow (about 8
minutes at 8 threads), the compact trial and ``compact.sh`` take about two
minutes.
