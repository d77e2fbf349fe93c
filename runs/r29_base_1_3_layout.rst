r29: the base layout of release 1.3
===================================

Run r29 laid out the RTL of release 1.3 (``STATUS.poor_seen`` in the base,
``ID`` version 2 and metal revision 0) with the base flow of release 1.1:
the same floorplan script, pins from ``flow/pins_release_1.0.txt``, spare
clusters at their reach rule with none used, the revision ties at 0 and the
bank-channel fence.

The first try stopped at global routing, where the flow refuses a setup
miss over 60 ps (-77.1 ps). The clock tree stage had ended at -64.9 ps. A
trial of the stage with slack printed after each step showed the cause: the
post-tree repair left +0.6 ps, and the final legalization then moved 31
cells that hold repair and ``repair_design`` had put in the bank channels
out of the fence by up to 27.1 um. One of them was a buffer on a lane
divider path (``lane[0].u_update_lane.divide_step[2].remainder[13]``), whose
full adder then drove 4.2 fF. The clock tree stage now repairs setup once
more from the legal places and legalizes what that repair added. In the
trial the stage then ended at +9.5 ps setup and +10.0 ps hold, with no cell
left in a channel, and the whole flow ran to GDS in 261 s (commit
``36fff1e``).

=================  ===============================  ===============================
Figure             r29 (1.3 base)                   r23 (1.1 base)
=================  ===============================  ===============================
Synthesis          74,639 cells, 25,008 registers   75,171 cells, 25,007 registers
Standard cells     86,285 (825 of them spares)      85,999
Cell area          15,920 um2                       15,829 um2
Hold cells         2,430                            \-
Setup, SS / FF     +15.2 / +131.0 ps (flow)         +5.5 / +131.8 ps (flow)
Hold, SS / FF      +23.0 / +9.8 ps (flow)           +25.3 / +9.5 ps (flow)
Router violations  0                                0
Spare clusters     55, 825 cells, 275 ties          57, 855 cells, 285 ties
Spare reach        44.3 um at most, rule 60 um      46.6 um at most
=================  ===============================  ===============================

The cluster count follows the reach rule from the placed logic, so the new
base has 55 clusters, two fewer than r23's. The floorplan check passes on
the routed DEF (revision value 0 from the low ties, four bank channels
holding only their own units, the output staging and the sequencer), and
``make frozen-1.0`` keeps the outline, pins and pin order of release 1.0
(``frozen`` 3 of 3 items passed, 244 s).

The early sign-off groups ran on this layout
(``signoff run signoff/ceiba_tnr.toml --only
slack,electrical,clocks,crossings,structure,equiv``, 23 minutes):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 670 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  clocks       16 of 16 items passed, 1359 s
   figures: period_ns=0.6779 setup_slack_ns=0.022465 hold_slack_ns=0.008372

``crossings`` finds the new crossing from ``u_config_cdc.poor_seen`` into
``u_config_cdc.u_poor_sync`` by its register names. ``make own-checks`` and
``make bus-plan`` on the same layout passed: SLVT 10.2 % (8,841 of 86,285),
four-state 0 unknown samples with ``STATUS`` read after each reset, fetch
latency 6 cycles, 16 chains shift (429 to 1,639 long, the ``apb_pclk``
chain two longer for the synchronizer), idle standard-cell power 8.35 %
blanking and 7.94 % preview (estimates), 12 buses with 0 failures.
