r53: both outlines laid out on the netlist of release 1.7
=========================================================

The marker error mend added three registers and a port to the intake and
the configuration crossing. Synthesis of the new RTL gave 76,437 cells and
25,012 registers (release 1.6: 75,226 and 25,009), and the layouts of both
outlines changed from the first placement on. The steps below were judged
by the flow's own reports and by the sign-off command's ``slack``,
``electrical`` and ``crossings`` checks, at 8 threads for the flow.

Standard outline
----------------

The first layout ended its last stage at -1.5 ps of setup at SS (TNS
-3.0 ps), on a path from the sequencer's token register to the warp
fetch's ``rd_valid[5]``. The stage had read that path at +5.2 ps before
its threshold recovery: the nets that its own changes touch are timed with
estimates, which read the path 6.7 ps long, and the recovery then lowered
the design to the floor that the estimates gave. A probe that loaded the
stage's database with its extracted wires read -1.51 ps and a setup repair
there reached +3.13 ps.

The closing stage (``flow/close.tcl``) does that on every run: it reads the
last stage's database with its extracted wires and repairs whatever is
under 1 ps. On this layout it changed 22 cells and routed 55 nets again,
and the flow ended at +1.9 ps setup and +6.9 ps hold; the sign-off
command read +4.0 ps and +2.1 ps.

The first whole sign-off run of that layout failed ``crossings``::

   fail synchroniser/u_config_cdc.needed: u_config_cdc.frame_active_held to u_config_cdc.u_status_sync.sync_meta[3]:
        stage 1 of 2 (u_config_cdc.u_status_sync.sync_meta[3]) must feed one flip-flop of its own clock and nothing
        else, and feeds scan_out[5], u_config_cdc.u_status_sync.sync_out[3]

Scan stitching knew a synchronizer's first stage only by data that came
straight from another clock's flip-flop or an asynchronous pin, 7 of the
13 ``sync_meta`` flip-flops. The status synchronizer's first stages take
theirs through the APB reset gate (a ``NOR2``), and on the new netlist a
chain ended on one. Every ``sync_meta`` flip-flop is now a first stage.

With the 13 pairs the placement moved again, and global routing stopped
before its repair at -68.4 ps against its limit of 60 ps: the sequencer's
``tok_j[4]`` reaches ``u_warp_fetch.rd_word[2]``, and the clock reaches the
token register through the core tree at 386 ps and the fetch register
through the fetch gate's tree at 325 ps on the routes. The earlier layout
had read the same kind of path 58 ps apart and closed it in the repairs,
so the limit is 80 ps. The layout then ended at +8.0 ps setup and +4.3 ps
hold in the flow (the closing stage found nothing under its floors), and
the sign-off checks passed with +6.8 ps and +4.0 ps.

=====================================  ===========  ==========  =========  =========
Standard layout                        Flow setup   Flow hold   Sign-off   Sign-off
                                       SS (ps)      FF (ps)     setup      hold
=====================================  ===========  ==========  =========  =========
first layout, last stage as before     -1.5         +6.8        \-         \-
with the closing stage                 +1.9         +6.9        +4.0       +2.1
13 synchronizer pairs, limit 80 ps     +8.0         +4.3        +6.8       +4.0
=====================================  ===========  ==========  =========  =========

Compact outline
---------------

Release 1.6's pad list took the state inputs to -22.9 ps setup at SS
(``st_rd_data[95]``, whose pad no longer had the setup to pay for it), and
a new list could not be written: of the 23 pins short of hold at FF in a
sign-off run of the layout without shift or pads, four had under 38 ps of
setup at SS. That layout read +4.9 ps setup and -4.0 ps hold at sign-off,
and +4.7 and +5.6 ps in the flow.

The flow and the sign-off command time the port budgets against different
reference registers: the flow reads the constraints before the extracted
wires and with both corners loaded, and the sign-off command reads them
after its own extraction, one corner a session. On the state input ends
of that layout the flow read 3.4 to 10.7 ps (median 9.5) more hold at FF
and 8.5 to 15.0 ps (median 10.9) less setup at SS than sign-off, larger
than release 1.6's 7 ps. With a single shift of 10 ps and no pads the
layout closed in both readings (flow +1.3 and +2.3 ps, sign-off +5.6 and
+1.5 ps). ``make state-shift`` now measures these differences and checks
the outline's shifts against them.

After the scan change the differences turned over: the flow read -6.7 to
+3.1 ps (median +0.5) in hold at FF and +1.5 to +10.8 ps (median +9.0) in
setup at SS against sign-off, which read -3.7 ps of setup at SS at
``u_prefetch.head[116]`` on the layout without shifts. No single shift pays
both, so the repairs take a setup shift and a hold shift, each bounded by
the check: at most -7.8 ps for setup and at least 1.1 ps for hold.

=====================================  ===========  ==========  =========  =========
Compact layout                         Flow setup   Flow hold   Sign-off   Sign-off
                                       SS (ps)      FF (ps)     setup      hold
=====================================  ===========  ==========  =========  =========
release 1.6's pads and 7 ps shift      -22.9        +2.0        \-         \-
no shift, no pads                      +4.7         +5.6        +4.9       -4.0
one shift of 10 ps                     +1.3         +2.3        +5.6       +1.5
13 pairs, no shifts                    +5.2         +4.5        -3.7       +3.9
13 pairs, setup -9 ps, hold 2 ps       -1.7         +3.9        +0.7       +4.5
13 pairs, setup -8 ps, hold 1.5 ps     +0.2         +4.5        +1.4       +4.3
=====================================  ===========  ==========  =========  =========

At -9 ps the flow's last miss was ``st_rd_data[44]`` into
``u_prefetch.spare[44]``, whose capture clock arrives 40 ps before the
reference at SS and whose path holds 140 ps of hold cells; the repairs can
take no more from it. The taken settings are the last row's.

Not done: the flow's own timing still reads the budgets against its own
reference register. Taking the sign-off command's register at each corner
into the flow would remove the shifts, and was not tried.
