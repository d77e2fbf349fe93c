r66: whole 7680 x 4320 frame on the RTL of release 1.8
======================================================

``make full-frame`` ran the ``frame8k`` test on a checkout of commit
``f02b07c`` with ``eco/drain_wait/drain_wait.patch`` applied to ``rtl/``
(the RTL that the change's rules build), in the bench build of 33,177,600
words::

   bench: 12960 line sums of each output stream match the model
   FIGURE frame_cycles 22121505
   FIGURE frame_ms_at_period 13.826
   bench: the frame takes 22121505 cycles, 13.826 ms at 0.6250 ns
   bench: frame8k passed

The frame takes the same 22,121,505 core cycles as on the base RTL (run
r60), 13.826 ms at 625 ps against the 16.6 ms limit: the read stream keeps
up in this test, the prefetch ends each frame before the input does, and
the drain waits for nothing. The test took 209 s after a 5 minute build.
