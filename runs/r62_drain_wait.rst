r62: metal-only change drain_wait on both bases of release 1.7
==============================================================

A clone of commit ``3243ae4`` with the standard base of release 1.7 in
``build/flow`` (checked against ``eco/base.sha256``) and the compact base
built with ``make flow-gds OUTLINE=compact`` (checked against
``eco/base_compact.sha256``) made the change on each base::

   make eco ECO=drain_wait
   make eco ECO=compact_drain_wait OUTLINE=compact
   make eco-record ECO=drain_wait
   make eco-record ECO=compact_drain_wait OUTLINE=compact

Cause
-----

The input can finish a frame up to 14 state lines ahead of the prefetch
when the read stream stalls, and the base's drain admits lane pairs with
no regard to the prefetch. Those lines' window slots still hold the lines
64 earlier, so their side words leave stale, and the prefetch, which still
waits for the old frame's last lines, can no longer start the next frame:
the lag rules hold it against the lane positions that the next frame's
prime has reset, and the sequencer waits for ``primed``.

Fix
---

The drain flag of the sequencer takes ``~frame_run`` of the prefetch into
its next state. In metal a spare AND-OR gate (second pair on the
cluster's low tie) takes the flag's old next state and the QN of
``u_prefetch.frame_run`` and drives the flag's D::

   eco: drain_gate AO22x1 spare_c26_ao22_0 5.6 um from u_stripe_sequencer.drain_state$_DFF_P_
   eco: spare_c26_ao22_0/A1 connected to _056850_
   eco: spare_c26_ao22_0/A2 connected to _011341_
   eco: u_stripe_sequencer.drain_state$_DFF_P_/D connected to eco_net_1
   eco: routed in 6.8 s, 0 router violations left
   eco: every cell keeps its master and place
   eco: slow corner, setup 8.0 ps, hold 10.8 ps
   eco: fast corner, setup 108.0 ps, hold 4.3 ps

=============================  ==================  ==================
Figure (stage's own timing)    drain_wait          compact_drain_wait
=============================  ==================  ==================
Spare                          spare_c26_ao22_0    spare_c19_ao22_0
Distance from the flag         5.6 um              15.8 um
Nets routed                    4                   4
Setup, slow / fast (ps)        +8.0 / +108.0       +7.8 / +100.5
Hold, slow / fast (ps)         +10.8 / +4.3        +15.4 / +6.0
Ends below zero, added, worse  0, 0, 0             0, 0, 0
Frame flag net, setup slow     +124.1 to +117.7    +109.5 to +77.0
Drain flag D, setup slow       +104.0 to +90.7     +135.9 to +107.2
=============================  ==================  ==================

Slacks are as the stage times them, with the constraints as written, and
equal those of each base at the start. The last two rows are the tapped
nets' worst setup before and after.

Checks of the change
--------------------

``make read-stall`` on the patched copy passes 10 of 10 runs, and on the
base RTL fails 4 (112 stale side words from write beat 13,600 and a hang
of the next frame at ``LANES`` = 2 with holds of 4,000 and 20,000 cycles;
104 stale side words at ``LANES`` = 1 with 7,000; both with 20,000). A
sweep with the same bench held the read stream after each of lines 200,
220, 230, 236, 241, 245, 248, 250, 252 and 254 for 1,000, 2,000, 3,000,
3,500, 4,000, 5,000, 6,000, 7,000, 8,000, 12,000 and 30,000 cycles at both
lane counts: all 220 runs on the change's RTL pass, with no assertion. The
locked bench (``make bench`` on a checkout with the patch applied) passed
11 of 11 runs at 0.6779 ns and 11 of 11 at 0.625 ns.

``make eco-checks ECO=drain_wait`` on the changed standard layout::

   slvt_share: PASS: SLVT 1425 of 88648 standard cells, 1.6% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9240 core and 1157 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6, core_clk at 0.625 ns
   scan_shift: PASS: 16 chains of 25012 flip-flops shift, 429 to 1639 long, and all 1309 clock gates are on scan_en; ...
   idle_power: PASS: idle standard-cell power 5.57% of full load in blanking against 15% (final)
   check_floorplan: all checks passed
   bus_plan: PASS, 12 buses, 0 failures

``make eco-checks ECO=compact_drain_wait OUTLINE=compact`` on the changed
compact layout, after the bus plan check was given the outline (it had
read the standard outline's plan and failed on the die size)::

   slvt_share: PASS: SLVT 13441 of 88990 standard cells, 15.1% against 32%
   four_state: PASS: 0 unknown samples of 10 control outputs and the STATUS reads over 9240 core and 1157 APB cycles
   fetch_latency: PASS: 6 cycles from fetch address register to lane input register over 10752 fetches, against 6, core_clk at 0.625 ns
   scan_shift: PASS: 16 chains of 25012 flip-flops shift, 429 to 1639 long, and all 1309 clock gates are on scan_en; ...
   idle_power: PASS: idle standard-cell power 7.22% of full load in blanking against 15% (final)
   check_floorplan: all checks passed
   bus_plan: PASS, 12 buses, 0 failures

Both changes keep the bases' SLVT shares and idle power. The pictures
``runs/eco_drain_wait.png`` and ``runs/eco_compact_drain_wait.png`` (``make
eco-picture``) show the spare and the three signal nets it touches in a
50 um window.
