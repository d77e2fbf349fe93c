r10: first whole sign-off run on the frozen RTL
===============================================

The flow on the frozen RTL (with the port markers' reset) reached GDS in
4 min 10 s. The flow's own timing read -5.4 ps of setup at SS. The whole
``signoff run -j 4`` on that layout took about 65 minutes and gave
SIGNOFF FAIL with 23 checks passed.

==============  ==========================================================  ==========================
Check            Result                                                      Next
==============  ==========================================================  ==========================
slack            setup/func/SS -9.4 ps on 31 ends, st_rd_valid into the      ECO stage (r11)
                 prefetch's read skid buffer
electrical       16 pins over the 320 ps slew limit and the window gate's    SRAM clock buffer move
                 output at 103.5 fF against 92.16                            bounded, ECO stage (r11)
mutants          20 of 30 caught (bar 26), with the bench before the         bench extended: 26 of 30
                 ``exact`` run                                               and 18 of 20 in CI
structure        ``apb_pwdata[31:24]`` unread                                listed with its reason
crossings        an entry for shift mode that matched nothing                entry removed
record           no ``runs/signoff.csv``                                     listed
==============  ==========================================================  ==========================

Passed: lock, size (74,624 cells), design, equiv, placement, bench,
coverage, lvs, rtl (106 of 78,125 points rest on 20,000 random cycles, in
the lanes' multipliers), macros, parasitics, corners, ir, exceptions,
constrained, clocks, sdc, gatesim (20 of 20 runs on both netlists), routing,
drc (109,752 markers in the 14 rules that stock blocks break too) and
goals (2.21 Gpixel/s against 2.0). Power from the workload was 284 mW, an
estimate because the SRAMs' power is only what their views state.

On the same layout the own checks gave an SLVT share of 10.7 %, 16 chains
that shift (427 to 1,643 flops, every gate's test enable on ``scan_en``),
and idle cell power of 7.61 % of full load. That figure is an estimate: the
four-state run of ``blanking`` on the netlist flagged ``bay_out_valid`` and
``st_wr_valid`` unknown at the third edge after the reset pin falls, from
which the specification requires them 0, so the check does not pass. Their
port registers sit behind unit clock gates that open only once the
synchronized reset arrives; the two-state netlist runs of sign-off's
gatesim pass.
