Ceiba-TNR micro-architecture
============================

This page gives the units of the RTL, the signals between them and their
timing, so that each unit can be built and tested alone. The function and the
memory schedules are in the specification (plan.rst).

Units
-----

=====================  ===========================================================
Module                  Job
=====================  ===========================================================
``ceiba_tnr``           Top: ports, resets, unit clock gates, wiring, delay lines
``pix_intake``          Skid buffer, marker check, discard until sof, pairs beats
``line_buffer``         32 raw lines in 8 ``sram_256x32``
``w_binning``           Binned current W from the odd line and the line above
``ref_builder``         W estimate from prefetched state, binned rows into 4 ``sram_256x32``
``block_matcher``       Window loads, SAD array, pick, predictors, lane vectors
``prefetch``            Read stream into the window's write slots, lag rules
``state_window``        8 banks of 4 ``sram_256x64``, slot control, bank registers
``warp_fetch``          Displaced addresses, stations, crossbar to the lanes
``update_lane``         Per-pixel Kalman update and Bayer pick (LANES copies)
``bayer_out``           Bayer skid buffer and stream east
``state_writeback``     Write-stream skid buffer, 128-bit beats north
``stripe_sequencer``    Positions, admission, prime and drain, credits
``apb_regs``            APB slave, configuration registers, apply
``config_cdc``          Four-phase transfer of the configuration, reset requests
``sram_256x64``         Wrapper of ``fakeram_256x64``
``sram_256x32``         Wrapper of ``fakeram7_256x32``
``clock_gate``          Wrapper of the integrated clock gate, reset ORed in
``sync_2ff``            Two-stage synchronizer
=====================  ===========================================================

Only the four wrappers name kit cells or macros.

Timing reference
----------------

Every signal below is named by the cycle in which it is valid. The sequencer
puts a pair's token on its output registers in cycle ``T``, where ``T`` is
even. Edge ``k`` of the pair is the rising edge at the end of cycle ``T + k``.
The global ``phase`` bit from the sequencer is 0 in even cycles.

- SRAM reads of the state window and the binned reference happen at edges
  that end an even cycle, and their writes at edges that end an odd cycle.
- The fetch address register loads at edge 0, the SRAM takes the address at
  edge 2, and the word is in the lane's input register at edge 6 for the
  pair's first beat and at edge 7 for its second.
- The raw pixels of the lane pair are in the lane's input register at the same
  edges (6 and 7).

Sequencer token
---------------

The token is a set of registers in ``stripe_sequencer``, valid in cycle ``T``
when ``tok_go`` is 1. At most one token is issued every two cycles.

==================  =========  ===================================================
Signal               Width      Meaning
==================  =========  ===================================================
``tok_go``           1          a pair is issued in this cycle (even cycles only)
``tok_in``           1          the pair carries an input pair
``tok_in_y``         13         stripe-local line of the input pair
``tok_in_k``         7          stripe of the input pair
``tok_in_slot``      6          running line number of the input pair, mod 64
``tok_lane``         1          the pair carries a lane pair
``tok_lane_y``       13         stripe-local line of the lane pair
``tok_lane_k``       7          stripe of the lane pair
``tok_lane_slot``    6          running line number of the lane pair, mod 64
``tok_j``            6          pair index in the line (both pairs share it)
``tok_own``          1          the lane pair holds own pixels
``tok_side``         1          the lane pair reads side words
``tok_lane_sof``     1          first lane pair of a frame
``tok_lane_eol``     1          last own pair, and last side pair, of a lane line
``phase``            1          0 in even cycles
==================  =========  ===================================================

Further sequencer outputs: ``frame_run`` (a frame is between its first
admitted pair and the end of its drain), ``prime_req`` (start the prefetch of
a new frame), the active configuration, and the running number of the latest
input line begun (for the prefetch's first lag rule).

Interfaces between units
------------------------

Intake to sequencer. ``pix_intake`` offers a complete pair with
``pair_valid``, the two beats' data and the ``sof`` of the first beat. The
sequencer takes it with ``pair_take`` in the cycle before ``T`` so that the
beats are registered with the token.

Line buffer. Inputs: the token and the input pair's beats. Outputs: the lane
pair's raw beats, aligned to the lane input edges 6 and 7, and the line above
the input pair (for odd lines) with the input pair's beats, to ``w_binning``.

Binning to matcher. One binned pixel for each input beat of an odd line at
LANES = 2 (one for each pair at LANES = 1), with its window binned column,
binned row and stripe.

Prefetch to reference builder. Each write slot's four words, with the running
line number, the stripe-local line, the stripe and the column group.

Matcher to sequencer. ``odd_line_ready`` is 1 when the window loads for the
next odd line are complete.

Matcher to fetch. For the lane pair of the current token, the block's vector
``(vx, vy)`` in pixels and its ``poor`` flag, valid in cycle ``T``. The matcher
keeps the vectors of the block row that the lanes are in apart from those it
is building, and switches each block when the lanes reach it.

Fetch to lanes. ``LANES`` state words for each beat, at edges 6 and 7, with
the pass-through flag for side words.

Lanes to outputs. After a fixed latency, ``LANES`` updated words and
``LANES`` Bayer pixels for each beat, with the token's flags (``own``,
``side``, ``sof``, ``eol``) carried alongside in the top.

Sequencer and outputs. The sequencer counts credits of both skid buffers and
admits a pair only when both can take its output. ``bayer_out`` and
``state_writeback`` return a credit for each beat that leaves.
