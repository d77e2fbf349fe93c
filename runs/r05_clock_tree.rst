r05: clock tree with the SRAM clocks on the register tree
=========================================================

The SRAM clock pins are taken off before the tree is built and put on the
register tree afterwards, about 40 ps ahead of the registers that drive the
macros, so that their 50 ps hold needs few buffers. Four attempts decided
the method.

======  ===========================================  ===========================================
Try     Method                                       Result
======  ===========================================  ===========================================
C1      each pin on the nearest tree net 40 ps        several macros on one long net, latency
        early                                         1,627 ps, setup -1,005 ps, hold repair
                                                      stopped at 19,104 buffers
C2      candidates within 40 um                       far banks still 106 ps late
C3      a BUFx8 per macro in its channel              the unit gate's own net was a candidate,
                                                      gate output slew 425 ps
C4      candidates on tree buffer nets only, unit     kept
        gates sized up beside the root, a measured
        correction loop
======  ===========================================  ===========================================

With C4 the ``core_clk`` tree has 301 to 322 ps of latency, 21 ps of skew and
34 ps of slew at the registers, with 2,184 buffers. After repair at SS and
FF with a 10 ps hold margin, setup is +2.7 ps and hold +4.3 ps, with 86,301
cells, 3,834 of them hold delay cells.

Hold buffers by load: 2,518 on scan inputs, 501 on data inputs and 182 on
SRAM inputs. The scan share is shift hold between neighbouring flops on
different leaves; ordering the chains by leaf net would save most of it.
