r13: one whole 7680 x 4320 frame
================================

One whole frame of the largest geometry (80 stripes, 135 block rows) was
run through the RTL at ``LANES = 2`` in Verilator, with ``make -f tb/bench.mk
full-frame``. The case ``frame8k`` is generated: the testbench computes
every pixel and the first estimate from a hash of the position, and the
fabric and both output sinks accept in every cycle, so the time is the
block's own. Every Bayer and state write beat was counted and its ``sof``
and ``eol`` checked. The line sums of stripes 0, 40 and 79 (12,960 stripe
lines) were compared with the reference model, which ran on each of these
stripes with its neighbours. The other 77 stripes were counted but not
compared.

The run passed. The frame takes 14.998 ms at 1.475 GHz, 1.6 ms inside the
16.6 ms readout, and matches the 15.0 ms of the specification. The time
runs from the edge at which the first pixel beat was taken to the edge of
the last beat out:

.. code-block:: text

   bench: first pixel in at core cycle 935, last Bayer beat out at 22122435, last state write beat out at 22122443
   FIGURE frame_cycles 22121508
   FIGURE frame_ms 14.998
   bench: 12960 line sums of each output stream match the model
   bench: 16588800 Bayer beats and 19353600 state write beats checked, 27 APB accesses, 0 core and 0 APB resets

=============================  ==============================
Figure                          Value
=============================  ==============================
Frame time                      22,121,508 cycles, 14.998 ms
Stripe lines at 64 cycles       22,118,400 cycles
Priming and draining            3,108 cycles
Stripe lines compared           12,960 of 345,600
Build (2 jobs)                  about 55 s
Run                             114 s, 0.83 GB
=============================  ==============================

Not checked: the output data of stripes 1 to 39 and 41 to 78, stalls of
any stream, and a second frame, whose estimate would be the first frame's
output. The 16.6 ms check of the bench was not seen to fail, because no
input of a whole frame makes the block slower without stalling a stream.
