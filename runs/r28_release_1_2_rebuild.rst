r28: release 1.2 rebuilt from its commit
========================================

Release 1.2 was built once from a clean checkout of its commit ``beaf81c``,
a clone of the repository with ``build/`` a link to an empty folder, with
that commit's own flow and make rules:

.. code-block:: text

   git clone REPOSITORY rel12 && cd rel12 && git checkout beaf81c
   ln -s EMPTY_FOLDER build
   make eco-layout ECO=rev2      # base, then rev1, then rev2 (362 s)
   make eco ECO=rev2             # GDS of rev2

The make rules rebuilt the release 1.1 base to GDS, checked it against
``eco/base.sha256``, made change rev1 and checked it against
``eco/rev1.sha256``, then made change rev2 on rev1. The base layout took
about two minutes (placement 23 s, clock tree 38 s, global route 16 s,
detailed route 15 s, ECO stage 20 s, at the pinned eight threads), and each
metal-only stage about 15 s. The sums of the result, checked by hand in the
build folder:

.. code-block:: text

   build/flow:    final/ceiba_tnr.def: OK  final/ceiba_tnr.gds: OK
                  final/ceiba_tnr.v: OK    synth/ceiba_tnr.v: OK   (eco/base.sha256)
   build/eco:     final/ceiba_tnr.def: OK  final/ceiba_tnr.gds: OK
                  final/ceiba_tnr.v: OK                            (eco/rev1.sha256)
   build/eco_rev2: final/ceiba_tnr.def: OK final/ceiba_tnr.gds: OK
                  final/ceiba_tnr.v: OK                            (eco/rev2.sha256)

The layout, netlist and GDS of release 1.2 are therefore rebuilt byte for
byte from its commit. The sign-off command and the hand-off views were not
run again on this rebuild. They are the runs r26 and r27 on the same sums.
