r22: the first metal-only change on the base of release 1.1
===========================================================

Run r22 applied ``eco/rev1`` (metal revision raised from 0 to 1) with
``make eco`` to the base of run r21, with the spare tie nets renamed
(commit ``de28a2d``), whose DEF, GDS and netlists match ``eco/base.sha256``.
The stage moved ``_117585_/A2`` and ``A3`` from bit 0's low tie, and from a
copy of it that repair had made, onto bit 0's high tie:

=========================  =====================================
Figure                     r22
=========================  =====================================
Nets routed again          3, in 6.1 s, 0 router violations
Cells with a new master    0 of 817,207 (fillers included)
Cells moved                0
Setup, SS / FF             +6.6 / +136.0 ps (base: the same)
Hold, SS / FF              +25.2 / +6.6 ps (base: the same)
=========================  =====================================

The sign-off command was run on it with ``--only frozen,equiv`` against the
base (``eco/rev1/ceiba_tnr.toml``): ``frozen`` passed 4 of 4 (cells added,
removed, resized and moved all 0, nets rerouted 3) and ``equiv`` passed 6 of
6 against the patched RTL's synthesis. On the base itself, ``structure`` and
``equiv`` passed after the rename. The whole sign-off run on the changed
layout, its ``rtl`` check and the release bars were not run.
