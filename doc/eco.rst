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

Each change lives in a folder of ``eco/`` of its own. A change starts from
the base's layout or from the layout of an earlier change, its parent, so
the changes of one base follow each other: rev1 is made on the base and rev2
on rev1.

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
of the metal-only stage.

Running a change
----------------

``make eco`` builds the change named by ``ECO`` (``rev1`` by default) into
``build/eco/`` for rev1 and ``build/eco_<change>/`` for any other:

#. It builds the base with ``make flow-gds`` and checks it against
   ``eco/base.sha256``. Any difference stops the run. With
   ``ECO_BASE_BUILD=0`` the base that stands in ``build/flow/`` is checked
   as it is. A change with a parent (``ECO_PARENT_<change>`` in
   ``tools/eco.mk``) then has the parent made in its own folder and checked
   against ``eco/<parent>.sha256``.
#. It copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco/src/``,
   applies the patches, points the copy's ``design.json`` at the copied RTL
   and testbench, and synthesizes the copy into ``build/eco/synth/``.
#. ``flow/metal_eco.tcl`` reads the start's ``final/ceiba_tnr.odb`` and
   applies the edits. It then removes the wires of every touched net, routes
   them again, extracts the parasitics and times both corners.
#. It writes ``build/eco/final/ceiba_tnr.{odb,def,v,spef}``, and the GDS is
   merged as for the base.

The stage has no repair, placement or fill step. It stops with an error in
these cases:

===============  ==============================================================
Step             Stop
===============  ==============================================================
reading          the database is not the recorded start (its DEF, written
                 again, has another sum)
reading edits    an edit names no instance, asks for a kind that no cluster
                 holds or none within reach, names a spare beyond reach or
                 one that this or an earlier change already uses, or finds
                 a tie's load driven by another cell; nothing has changed
                 yet
after routing    a router violation is left
after routing    a cell has another master, place or orientation, or a cell
                 was added or removed, against every cell of the base
extraction       negative setup or hold slack at either corner
===============  ==============================================================

The final views are written only when every check has passed, and the log
is ``build/eco/logs/metal_eco.log``. ``build/eco/reports/metal_eco.txt``
gives the spares taken, the nets routed, the routing time and the slack.

You record the base once, when it is released, with ``make eco-base-record``
and commit ``eco/base.sha256``.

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
``take_spare LABEL SPARE INSTANCE``          takes the spare named ``SPARE``, which must be
                                             unused and within reach of ``INSTANCE``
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
spare (a tapped net). ``build/<change>/reports/metal_eco_taps.txt`` gives
these before and after the change, the slack through the output of every
spare taken, and the routed length of every touched net.

Change rev1 raises the metal revision from 0 to 1. Its one edit moves the
loads of bit 0 from its low tie to its high one, and its patch sets
``METAL_REVISION`` of ``apb_regs`` and of the testbench to 1.

Change rev2 builds ``STATUS.poor_seen`` (``doc/interface.rst``) from 13
spares and raises the revision to 2. Its patches are ``1_revision.patch``
(revision 2, which carries rev1's edit too), ``2_poor_seen.patch`` (the RTL
of the bit) and ``3_bench.patch`` (its testbench), and ``doc/release.rst``
lists its edits.

Sign-off
--------

``make eco-signoff`` runs the whole sign-off command on the changed layout
with ``eco/<change>/ceiba_tnr.toml``, whose name is ``ceiba_tnr-<change>``. Its
variables ``base`` and ``layout`` name the base and change build folders,
and make sets them from ``FLOW_BUILD`` and ``ECO_BUILD``. The
configuration includes the locked limits, reads the patched copy's
``design.json``, so that ``equiv`` and ``rtl`` compare the changed netlist
with the patched RTL and its synthesis, and freezes the base layers, pins,
pin order and outline against the base's final DEF. Its own
goals allow no cell added, removed, resized or moved. ``make eco-release``
runs the release bars on it and builds the hand-off views into
``build/eco/handoff/``. ``make eco-checks`` runs the own checks (with the
patched RTL for the four-state run), the floorplan check and the bus plan
check on the changed layout, into ``build/eco/own_checks/`` and
``build/eco/bus_plan/``. Where the change has a ``spares.txt``, the scan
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

``tests/unit/metal_eco/run.sh`` runs the stage on six change files that it
must refuse (``tests/cases/metal_eco/``), and passes only when each stops
before routing with its own message: a kind that no cluster holds, clock
gate spares taken until the nearest unused one lies beyond reach, a named
spare beyond reach, one spare named twice, a start whose DEF is not the
recorded one, and, on the layout of rev2, a spare that rev2 already uses.
``make ci`` runs it after it has checked the rebuilt base against
``eco/base.sha256`` and made rev1 and then rev2 on it, so that every landing
shows that the recorded base still rebuilds and takes both changes.
