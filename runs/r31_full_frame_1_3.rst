r31: a whole 8K frame on the RTL of release 1.3
===============================================

``make full-frame`` ran the ``frame8k`` case (one 7680 x 4320 frame, no gaps
and no backpressure) on the RTL of release 1.3 at commit ``ee5030b``, with
the bench build that also reads ``STATUS.poor_seen`` and carries the
probes of ``tb/ceiba_tnr_probes.sv``. The build took about 4 minutes at two
jobs and the run 103 s.

.. code-block:: text

   probe: frame end, frame_done 18 and poor_seen change 17 core cycles before frame_active_held fell, poor_seen 1 at 14999018.049 ns
   bench: frame 0 end (after a poor frame, no frame next), APB edges 0.000 ns after the anchor, polled from edge 0: 7 reads, frame_active read low
   FIGURE frame_cycles 22121506
   FIGURE frame_ms 14.998
   bench: STATUS.poor_seen judged in 11 reads, 2 of them high, after 1 of 1 frame ends
   bench: test frame8k, 0 errors, 22122875 core cycles
   bench: frame8k passed

The frame takes 22,121,506 cycles, 14.998 ms at 1.475 GHz, the same count
as run r24 on the RTL of release 1.1, against the 16.6 ms readout. The
first read that showed ``frame_active`` low showed the frame's
``poor_seen`` of 1, and the flag changed 17 core cycles before
``frame_active_held`` fell.
