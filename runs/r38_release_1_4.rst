r38: release bars and hand-off views of release 1.4
===================================================

Run r38 ran the release bars on the layout of run r37, in the same clean
checkout of commit ``4d70025``, after r37 had renewed ``runs/signoff.csv``:
``signoff run signoff/ceiba_tnr.toml --release -j 4 --out
build/signoff/ceiba_tnr-release`` (73 minutes).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  crossings    9 of 9 items passed, 246 s
   PASS  grid         7 of 7 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 750 s
   PASS  bench        16 of 16 items passed, 1060 s
   PASS  parasitics   3 of 3 items passed, 1086 s
   PASS  electrical   13 of 13 items passed, 1088 s
   PASS  slack        36 of 36 items passed, 1094 s
   PASS  corners      11 of 11 items passed, 1094 s
   PASS  lvs          7 of 7 items passed, 1140 s
   PASS  placement    4 of 4 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1259 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  exceptions   3 of 3 items passed, 1930 s
   PASS  constrained  19 of 19 items passed, 1930 s
   PASS  clocks       16 of 16 items passed, 1930 s
   PASS  sdc          21 of 21 items passed, 1930 s
   PASS  macros       11 of 11 items passed, 1943 s
   PASS  ir           2 of 2 items passed, 2518 s
   PASS  gatesim      24 of 24 items passed, 3036 s
   PASS  routing      6 of 6 items passed, 3352 s
   PASS  drc          3 of 3 items passed, 4168 s
   PASS  mutants      2 of 2 items passed, 4328 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ceiba_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: power_mw=132.96 setup_slack_ns=0.011924 hold_slack_ns=0.009517 cell_area_um2=15982 wire_length_um=9.5002e+05

Nothing is open, so the release needs no pending file. The record compares
21 figures with r37's row of ``runs/signoff.csv`` and finds every one
within its tolerance.

Hand-off views
--------------

``make handoff`` built every view from the final database of the same
checkout in 3 minutes 40 seconds and checked each one (``handoff: PASS``):
the abstract is 339.12 x 213.3 um with 438 signal pins and 2 supply pins,
and it equals release 1.3's ``ceiba_tnr.lef`` byte for byte. Each corner's
timing model is written in a session of its own.

``make handoff-compare`` timed the SS model against flat timing of the
routed block at a few ports of each interface (3 minutes 35 seconds):

.. code-block:: text

   ``pix_in_data[15]``  setup slack             73.4               73.4    72.4    -1.0
   ``st_rd_valid``      hold slack              26.6               26.6    21.3    -5.3
   ``apb_presetn``      setup slack             471.9              471.9   664.0   +192.1
   compare: wrote build/handoff/compare/timing_model.rst, largest difference 192.1 ps

The largest difference is the reset pin's, whose bound ignores the clock
latency that the model cannot express (130.7 ps on release 1.3, run r33;
the LVT tree adds latency). Every other compared figure is within 5.3 ps.
``doc/integration.rst`` tells the integrator to time the reset wires with
the netlist.
