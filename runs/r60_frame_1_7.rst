r60: whole 7680 x 4320 frame on the RTL of release 1.7
======================================================

``make full-frame`` ran the ``frame8k`` test on the RTL with the marker
error mend (commit ``9145cd2`` and its successors change no RTL), in the
bench build of 33,177,600 words::

   bench: 12960 line sums of each output stream match the model
   FIGURE frame_cycles 22121505
   FIGURE frame_ms_at_period 13.826
   bench: the frame takes 22121505 cycles, 13.826 ms at 0.6250 ns
   bench: frame8k passed

The frame takes the same 22,121,505 core cycles as in run r46, since the
mend adds no cycle: 13.826 ms at 625 ps against the 16.6 ms limit. The
test took 173 s.
