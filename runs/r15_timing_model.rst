r15: hand-off views and the timing model against flat timing
============================================================

The hand-off views were built with ``make handoff`` from the final database
in ``build/flow/final``. That layout has 91,242 cells, and the flow's own
final report reads -5.4 ps of setup at SS on it. The views took 2 min 40 s
and 3 min 28 s in two runs, with three sessions at a time (one thread each)
and at most 3.9 GB for all of them together. The view check passed:

::

   handoff: build/handoff/ceiba_tnr.lef: 360.72 x 220.32 um, 438 signal pins, 2 supply pins, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
   handoff: build/handoff/ceiba_tnr_ss.lib: 438 pins, 845 timing groups
   handoff: build/handoff/ceiba_tnr_func_ss.sdc: 866 port delays, all numbers, read cleanly
   handoff: build/handoff/ceiba_tnr_shift_ss.sdc: 932 port delays, all numbers, read cleanly
   handoff: PASS

Port delays of the standalone constraints
-----------------------------------------

The project's constraints count each port budget from the clock arrival at a
reference register near the mean, which the sign-off command's helper
chooses. A first version resolved each delay to the mean arrival itself
(304.6 ps for ``core_clk`` at SS). Because the timer takes the reference
register's late arrival for an input's setup and its early one for hold,
that file read 22.5 ps more slack on every ``core_clk`` input than the
project's (``pix_in_data[0]`` setup 137.7 against 115.2 ps). The file now
takes the reference register's arrival as the check needs it: late for
input ``-max`` and output ``-min``, early for the other two.

The flow's timer and OpenSTA choose different reference registers
(``u_prefetch.spare[104]`` with a late arrival of 327.1 ps, and
``u_block_matcher.window[110][1]`` with 331.5 ps at SS), 4.4 ps apart on
every ``core_clk`` input. The constraints are therefore resolved in OpenSTA,
as sign-off's timing is. Flat timing with the standalone file then equals
flat timing with the project's file on all 200 inputs, for setup and hold.

On outputs OpenSTA puts the reference register's late arrival into the
setup requirement and its early arrival into hold. The standalone file
takes the early one for setup and the late one for hold, as an outside
register clocked like the reference register would see, so output slack
reads 24.5 ps (``apb_pclk``) to 54.0 ps (``core_clk``) less than with the
project's file. The worst output setup slack is 37.4 against 91.4 ps, and
the worst output hold slack 56.3 against 110.2 ps.

Timing model against flat timing
--------------------------------

The comparison times, at SS in ``func``, the flat routed block with the
project's constraints and with the standalone ones (the same SPEF), and the
SS timing model inside a wrapper with the standalone ones. For each
interface it lists the input and the output with the least setup slack and
those with the least hold slack in flat timing. It ran in 3 min 18 s, with
the three timing runs side by side and 1.6 GB at most for one of them.

::

   make handoff
   make handoff-compare

====================  ======================  =================  ======  ======  ============
Port                  Figure (ps)             Flat, project SDC  Flat    Model   Model - flat
====================  ======================  =================  ======  ======  ============
``pix_in_data[0]``    setup slack             110.8              110.8   111.0   +0.2
``pix_in_data[0]``    hold slack              117.9              117.9   117.6   -0.3
``pix_in_valid``      setup slack             147.0              147.0   146.9   -0.1
``pix_in_valid``      hold slack              83.6               83.6    83.4    -0.2
``pix_in_ready``      clock to output, late   510.9              510.9   511.4   +0.5
``pix_in_ready``      clock to output, early  438.7              438.7   438.6   -0.1
``bay_out_ready``     setup slack             25.9               25.9    23.7    -2.2
``bay_out_ready``     hold slack              103.5              103.5   104.8   +1.3
``bay_out_data[11]``  clock to output, late   576.9              576.9   577.5   +0.6
``bay_out_data[11]``  clock to output, early  491.9              491.9   492.2   +0.3
``bay_out_data[17]``  clock to output, late   508.0              508.0   508.5   +0.5
``bay_out_data[17]``  clock to output, early  429.1              429.1   429.0   -0.1
``st_rd_data[14]``    setup slack             -10.6              -10.6   -10.6   +0.0
``st_rd_data[14]``    hold slack              92.4               92.4    91.8    -0.6
``st_rd_valid``       setup slack             -10.1              -10.1   -10.5   -0.4
``st_rd_valid``       hold slack              54.8               54.8    50.4    -4.4
``st_rd_ready``       clock to output, late   496.4              496.4   496.9   +0.5
``st_rd_ready``       clock to output, early  426.3              426.3   426.2   -0.1
``st_wr_ready``       setup slack             0.0                0.0     -2.5    -2.5
``st_wr_ready``       hold slack              59.6               59.6    59.5    -0.1
``st_wr_data[0]``     clock to output, late   528.0              528.0   528.5   +0.5
``st_wr_data[0]``     clock to output, early  452.3              452.3   452.5   +0.2
``st_wr_data[98]``    clock to output, late   474.2              474.2   474.6   +0.4
``st_wr_data[98]``    clock to output, early  395.7              395.7   395.9   +0.2
``apb_presetn``       setup slack             592.9              592.9   694.8   +101.9
``apb_presetn``       hold slack              \-                 \-      \-      \-
``apb_pwdata[16]``    setup slack             2287.2             2287.2  2287.3  +0.1
``apb_pwdata[16]``    hold slack              41.4               41.4    41.0    -0.4
``apb_pready``        clock to output, late   523.9              523.9   525.0   +1.1
``apb_pready``        clock to output, early  334.3              334.3   334.8   +0.5
``apb_prdata[25]``    clock to output, late   312.6              312.6   313.4   +0.8
``apb_prdata[25]``    clock to output, early  259.7              259.7   260.1   +0.4
====================  ======================  =================  ======  ======  ============

Over all 394 interface ports, the model's clock-to-output times lie within
-0.2 to +1.1 ps of flat timing. Its input setup slack lies within -6.2 to
+0.5 ps of flat timing, and its input hold slack within -29.4 to +1.3 ps,
where ten inputs read more than 5 ps less (``apb_paddr[3]`` and
``st_rd_data[43]`` the most). Where the model reads more slack, it is by
1.3 ps at most. The exception is ``apb_presetn``. Its bound to the reset
synchronizer ignores clock latency, which the model cannot express, and the
model reads 101.9 ps more slack than flat timing, close to the APB clock's
arrival at its registers (mean 123.7 ps at SS). The integration notes
therefore ask for the reset wires to be timed with the netlist.

The ``st_rd_*`` inputs miss setup by up to 10.6 ps on this layout, in flat
timing and in the model alike. This layout is not the closed one of r11,
so the views must be built again on that layout before they are handed
over.

Paths into and out of the SRAMs rest on their typical view at every corner,
so the models, and flat timing of such paths, are estimates. Every data and
handshake port is registered inside the block, so no port path above
passes through an SRAM.

Not checked
-----------

The TT and FF models and ``shift`` mode were not compared. The three SPEF
files come from the kit's one set of extraction rules, so they hold the
same wires. They differ only in the last digit of a few hundred coupling
values. The abstract was not tried in a router at the ISP level, so access
to its pins through the obstructions that cover M4 and M5 up to the edge
is unproven.
