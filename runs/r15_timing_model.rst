r15: hand-off views and the timing model against flat timing
============================================================

The hand-off views are built with ``make handoff`` from the final database
in ``build/flow/final``. They were first built on the layout of r10
(91,242 cells, -5.4 ps of setup at SS on the flow's own final report),
where the port delays below were settled. The views took 2 min 40 s and
3 min 28 s in two runs there, with three sessions at a time (one thread
each) and at most 3.9 GB for all of them together.

The views were then built again on the final layout, run r18 (commit
``9e38f1d``, 85,255 cells, +9.5 ps of setup at SS on the flow's own final
report), and the figures below come from that build. Every view was built
and the view check passed:

::

   handoff: build/handoff/ceiba_tnr.lef: 339.12 x 213.3 um, 438 signal pins, 2 supply pins, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
   handoff: build/handoff/ceiba_tnr_ss.lib: 438 pins, 845 timing groups
   handoff: build/handoff/ceiba_tnr_func_ss.sdc: 866 port delays, all numbers, read cleanly
   handoff: build/handoff/ceiba_tnr_shift_ss.sdc: 932 port delays, all numbers, read cleanly
   handoff: PASS

Port delays of the standalone constraints
-----------------------------------------

The project's constraints count each port budget from the clock arrival at a
reference register near the mean, which the sign-off command's helper
chooses. On the layout of r10, a first version resolved each delay to the
mean arrival itself (304.6 ps for ``core_clk`` at SS). Because the timer
takes the reference register's late arrival for an input's setup and its
early one for hold, that file read 22.5 ps more slack on every ``core_clk``
input than the project's (``pix_in_data[0]`` setup 137.7 against 115.2 ps).
The file now takes the reference register's arrival as the check needs it:
late for input ``-max`` and output ``-min``, early for the other two.

The flow's timer and OpenSTA choose different reference registers
(``u_prefetch.spare[104]`` with a late arrival of 327.1 ps, and
``u_block_matcher.window[110][1]`` with 331.5 ps at SS), 4.4 ps apart on
every ``core_clk`` input. The constraints are therefore resolved in OpenSTA,
as sign-off's timing is. Flat timing with the standalone file then equals
flat timing with the project's file on all 200 timed inputs, for setup and
hold, on r10 and again on r18.

On outputs OpenSTA puts the reference register's late arrival into the
setup requirement and its early arrival into hold. The standalone file
takes the early one for setup and the late one for hold, as an outside
register clocked like the reference register would see, so output slack
reads less than with the project's file. On r18 the difference is 22.0 ps
(``apb_pclk``) to 42.8 ps (``core_clk``). The worst output setup slack is
53.5 against 96.2 ps, and the worst output hold slack 71.0 against
113.7 ps.

Timing model against flat timing
--------------------------------

The comparison times, at SS in ``func``, the flat routed block with the
project's constraints and with the standalone ones (the same SPEF), and the
SS timing model inside a wrapper with the standalone ones. For each
interface it lists the input and the output with the least setup slack and
those with the least hold slack in flat timing. On r10 it ran in 3 min 18 s,
with the three timing runs side by side and 1.6 GB at most for one of them.
The table is the output of the run on r18.

::

   make handoff
   make handoff-compare

====================  ======================  =================  ======  ======  ============
Port                  Figure (ps)             Flat, project SDC  Flat    Model   Model - flat
====================  ======================  =================  ======  ======  ============
``pix_in_data[21]``   setup slack             100.6              100.6   100.8   +0.2
``pix_in_data[21]``   hold slack              132.9              132.9   132.7   -0.2
``pix_in_eol``        setup slack             178.2              178.2   177.2   -1.0
``pix_in_eol``        hold slack              65.9               65.9    66.5    +0.6
``pix_in_ready``      clock to output, late   545.8              545.8   546.2   +0.4
``pix_in_ready``      clock to output, early  474.8              474.8   474.5   -0.3
``bay_out_ready``     setup slack             36.6               36.6    36.6    +0.0
``bay_out_ready``     hold slack              125.6              125.6   125.5   -0.1
``bay_out_data[18]``  clock to output, late   565.2              565.2   565.8   +0.6
``bay_out_data[18]``  clock to output, early  480.4              480.4   480.3   -0.1
``bay_out_data[16]``  clock to output, late   481.5              481.5   481.7   +0.2
``bay_out_data[16]``  clock to output, early  406.9              406.9   407.0   +0.1
``st_rd_data[74]``    setup slack             9.2                9.2     9.4     +0.2
``st_rd_data[74]``    hold slack              99.5               99.5    99.3    -0.2
``st_rd_valid``       setup slack             11.8               11.8    9.6     -2.2
``st_rd_valid``       hold slack              46.9               46.9    46.8    -0.1
``st_rd_ready``       clock to output, late   489.8              489.8   490.3   +0.5
``st_rd_ready``       clock to output, early  413.7              413.7   413.5   -0.2
``st_wr_ready``       setup slack             11.4               11.4    11.4    +0.0
``st_wr_ready``       hold slack              77.6               77.6    77.3    -0.3
``st_wr_data[90]``    clock to output, late   497.8              497.8   498.1   +0.3
``st_wr_data[90]``    clock to output, early  415.0              415.0   415.1   +0.1
``st_wr_data[120]``   clock to output, late   464.1              464.1   464.7   +0.6
``st_wr_data[120]``   clock to output, early  385.1              385.1   385.0   -0.1
``apb_presetn``       setup slack             594.6              594.6   690.5   +95.9
``apb_presetn``       hold slack              \-                 \-      \-      \-
``apb_pwdata[18]``    setup slack             1862.7             1862.7  1861.9  -0.8
``apb_pwdata[18]``    hold slack              43.0               43.0    42.5    -0.5
``apb_prdata[28]``    clock to output, late   572.9              572.9   573.5   +0.6
``apb_prdata[28]``    clock to output, early  501.6              501.6   501.7   +0.1
``apb_prdata[13]``    clock to output, late   307.8              307.8   308.4   +0.6
``apb_prdata[13]``    clock to output, early  253.8              253.8   254.1   +0.3
====================  ======================  =================  ======  ======  ============

Over the 394 interface ports that have a timed path (``apb_pwdata[31:24]``
have none), the model's clock-to-output times lie within -0.3 to +0.8 ps of
flat timing. Its input setup slack lies within -9.0 to +0.3 ps of flat
timing, and its input hold slack within -18.4 to +0.6 ps, where 29 inputs
read more than 5 ps less (28 bits of ``st_rd_data`` and ``st_rd_sof``,
``st_rd_data[9]`` and ``st_rd_data[64]`` the most). Where the model reads
more slack, it is by 0.6 ps at most. The exception is ``apb_presetn``. Its
bound to the reset synchronizer ignores clock latency, which the model
cannot express, and the model reads 95.9 ps more slack than flat timing, of
the order of the APB clock's arrival at its registers (mean 115.9 ps at
SS). The integration notes therefore ask for the reset wires to be timed
with the netlist.

On r10 the ``st_rd_*`` inputs missed setup by up to 10.6 ps, in flat timing
and in the model alike. On r18 every interface port meets setup and hold at
SS in flat timing and in the model. The least input setup slack is 9.2 ps
(``st_rd_data[74]``, 9.3 ps in the model at ``st_rd_data[91]``) and the
least input hold slack 43.0 ps (``apb_pwdata[18]``). The views of r18 are
the ones handed over.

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
