r69: change drain_wait with metal revision 1, on both bases of release 1.7
==========================================================================

A clone of commit ``e339cac``, with the edits that commits ``f0ac257`` to
``b9b733e`` then took in (the patch sets ``METAL_REVISION`` of ``apb_regs``
to 1, the change scripts move revision bit 0 onto its high tie, the rules
give each change its revision), the standard base of release 1.7 in
``build/flow`` (checked against ``eco/base.sha256``) and the compact base in
``build/compact`` (checked against ``eco/base_compact.sha256``), made both
changes again and recorded their sums::

   make eco ECO=drain_wait ECO_BASE_BUILD=0
   make eco ECO=compact_drain_wait OUTLINE=compact ECO_BASE_BUILD=0
   make eco-record ECO=drain_wait ECO_BASE_BUILD=0
   make eco-record ECO=compact_drain_wait OUTLINE=compact ECO_BASE_BUILD=0

Cause
-----

The change's patch left ``METAL_REVISION`` at 0 and its script moved no
revision tie, so ``ID`` read 0xCE1B0202 on the changed layouts, as on
release 1.7. The bench now takes the expected revision by define
(``BENCH_METAL_REVISION``). Built on the change's RTL before the revision
edit, with the define at 1 (``make bench-change ECO=drain_wait``, 0.6779
ns)::

   ERROR at 2381.370 ns (core cycle 3512): first APB read after both resets gave ce1b0202 (pslverr 0)
   ERROR at 2446.370 ns (core cycle 3608): ID metal revision (bits 15:12) reads 0, expected 1
   bench: resets FAILED
   ERROR at 126.370 ns (core cycle 186): ID metal revision (bits 15:12) reads 0, expected 1
   bench: apb FAILED
   9 passed, 2 failed

After the edit the same target passed 11 of 11 at 0.6779 ns and 11 of 11 at
0.625 ns.

Stage
-----

Standard base (the compact base gives the same edits with
``spare_c19_ao22_0`` at 15.8 um)::

   eco: drain_gate AO22x1 spare_c26_ao22_0 5.6 um from u_stripe_sequencer.drain_state$_DFF_P_
   eco: spare_c26_ao22_0/A1 connected to _056850_
   eco: spare_c26_ao22_0/A2 connected to _011341_
   eco: u_stripe_sequencer.drain_state$_DFF_P_/D connected to eco_net_1
   eco: _114939_/B1 moved from u_apb_regs.u_revision.value\[0\] to _034188_
   eco: routing 6 touched nets
   eco: routed in 7.4 s, 0 router violations left
   eco: every cell keeps its master and place
   eco: slow corner, setup 8.0 ps, hold 10.8 ps
   eco: fast corner, setup 108.0 ps, hold 4.3 ps

=============================  ==================  ==================
Figure (stage's own timing)    drain_wait          compact_drain_wait
=============================  ==================  ==================
Spare                          spare_c26_ao22_0    spare_c19_ao22_0
Nets routed                    6                   6
Setup, slow / fast (ps)        +8.0 / +108.0       +7.8 / +100.5
Hold, slow / fast (ps)         +10.8 / +4.3        +15.4 / +6.0
Frame flag net, setup slow     +124.1 to +117.7    +109.5 to +68.4
Drain flag D, setup slow       +104.0 to +92.4     +135.9 to +99.2
High tie net of bit 0          0.6 um, 2 pins      0.2 um, 2 pins
=============================  ==================  ==================

The stage's worst slacks equal those of each base at the start. The tapped
nets' slacks moved by a few ps against run r62, as the router took the two
tie nets with them. The patched copy's synthesis has 75,638 cells (75,545
without the revision edit).

Checks
------

``signoff run eco/drain_wait/ceiba_tnr.toml ... --only bench`` passed 16 of
16 items: the sign-off's bench build takes the define from the patched
copy's design description, and its runs pass on the change's RTL only with
it. ``make eco-checks`` on both changed layouts (``0 steps failed`` each):

===========================  ===================  ===================
Check                        drain_wait           compact_drain_wait
===========================  ===================  ===================
SLVT share                   1.6 % (1,425)        15.1 % (13,441)
Four-state                   0 unknown samples    0 unknown samples
Fetch latency (patched RTL)  6 cycles, 10,752     6 cycles, 10,752
Scan                         16 chains shift      16 chains shift
Idle power, blanking         5.57 %               7.22 %
Idle power, preview          5.32 %               6.59 %
Floorplan check              passed, metal        passed, metal
                             revision 0x1         revision 0x1
Bus plan                     12 buses pass        12 buses pass
===========================  ===================  ===================

The fetch latency check now builds the bench on the patched copy, with the
define; in run r62 it had built the base RTL.

``make full-frame`` with the change's bench files (``BENCH_FILES`` of
``make eco-bench-files``) at 0.625 ns::

   bench: 12960 line sums of each output stream match the model
   bench: the frame takes 22121505 cycles, 13.826 ms at 0.6250 ns
   bench: frame8k passed

as in run r66, in 239 s after a 7 minute build.
