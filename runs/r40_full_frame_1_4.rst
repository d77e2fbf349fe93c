r40: a whole 8K frame on the RTL of release 1.4
===============================================

``make full-frame`` ran the ``frame8k`` case (one 7680 x 4320 frame, no gaps
and no backpressure) on the RTL of release 1.4 at commit ``dcb4617``, with
the macro gates and the matcher's gated sums. The build and the run took
7 minutes 10 seconds, 184 s of it the run.

.. code-block:: text

   probe: frame end, frame_done 18 and poor_seen change 17 core cycles before frame_active_held fell, poor_seen 1 at 14999018.049 ns
   bench: frame 0 end (after a poor frame, no frame next), APB edges 0.000 ns after the anchor, polled from edge 0: 7 reads, frame_active read low
   bench: 12960 line sums of each output stream match the model
   FIGURE frame_cycles 22121506
   FIGURE frame_ms 14.998
   bench: frame8k passed

The frame takes 22,121,506 cycles, 14.998 ms at 1.475 GHz, the same count
as run r31 on the RTL of release 1.3, against the 16.6 ms readout, and
every line sum of both output streams matches the model.
