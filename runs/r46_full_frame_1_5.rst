r46: whole 8K frame at the 1.6 GHz grade
========================================

``make full-frame`` ran one 7680 x 4320 frame at two lanes on the RTL of
release 1.5 (commit ``71c9d59``, with the prefetch's new skid buffer loads
and the crossing's lead assertion), with ``core_clk`` at design.json's
0.625 ns. The build and the run took 144 s at two jobs.

::

   bench: core_clk period 0.6250 ns
   probe: frame end, frame_done 18 and poor_seen change 17 core cycles before frame_active_held fell, poor_seen 1 at 13848698.459 ns
   bench: 12960 line sums of each output stream match the model
   FIGURE frame_cycles 22121505
   FIGURE frame_ms_at_period 13.826
   FIGURE frame_ms 14.998
   BENCH PASS

The frame takes 22,121,505 cycles, 13.826 ms at 625 ps, against the 16.6 ms
readout, and every line sum of both output streams matches the model. The
locked bench's ``frame_ms`` counts the cycles at 1.475 GHz and still prints
14.998 ms, so the grade's figure is ``frame_cycles`` x 625 ps, which the
target prints as ``frame_ms_at_period``. The count is one cycle under run
r40's 22,121,506: ``apb_pclk`` stays at 5 ns, so the configuration writes
before the frame land one core cycle apart at the new period. The
``poor_seen`` lead of 17 cycles is the one that ``doc/interface.rst``
derives, against the 10 that the assertion ``poor_lead`` asks at 625 ps,
and the assertion did not fire.
