Ceiba-TNR micro-architecture
============================

This page gives the units of the RTL, the signals between them and their
timing, so that each unit can be built and tested alone. The function and the
memory schedules are in the specification (plan.rst). Each unit's page under
``doc/uarch`` lists its full port table and internal stages.

Units
-----

====================  ====================================================================
Module                Job
====================  ====================================================================
``ceiba_tnr``         Top: ports, resets, unit clock gates, wiring, delay lines
``pix_intake``        Port registers, marker check, discard until sof, pairs beats
``line_buffer``       32 raw lines in 8 ``sram_256x32``
``w_binning``         Binned current W from the odd line and the line above
``ref_builder``       W estimate from prefetched state, binned rows into 4 ``sram_256x32``
``block_matcher``     Window loads, SAD array, pick, predictors, lane vectors
``prefetch``          Read stream into the window's write slots, lag rules
``state_window``      8 banks of 4 ``sram_256x64``, slot control, bank registers
``warp_fetch``        Displaced addresses, stations, crossbar to the lanes
``update_lane``       Per-pixel Kalman update and Bayer pick (LANES copies)
``bayer_out``         Bayer skid buffer and stream east
``state_writeback``   Write-stream skid buffer, 128-bit beats north
``stripe_sequencer``  Positions, admission, prime and drain, credits
``apb_regs``          APB slave, configuration registers, apply
``config_cdc``        Four-phase transfer of the configuration, status flags
``sram_256x64``       Wrapper of ``fakeram_256x64``
``sram_256x32``       Wrapper of ``fakeram7_256x32``
``clock_gate``        Wrapper of the integrated clock gate, reset ORed in
``sync_2ff``          Two-stage synchronizer
====================  ====================================================================

Only the four wrappers name kit cells or macros. Every unit takes the
synchronized core reset as ``rst`` (synchronous, active high), and only its
control registers reset.

Each SRAM wrapper clocks its macro through a ``clock_gate`` of its own,
opened by the macro's ``ce`` and with its test enable on ``scan_en``, so a
macro's clock runs only in the cycles that access it. ``ce`` also stays on
the macro. A gated macro keeps its read data until its next access, while
the kit's simulation model makes the data unknown after an edge with ``ce``
low. The design relies on neither: every unit uses a macro's read data
only in the cycle after the access (the state window selects it by
``rd_taken``, a copy of the station enables; the line buffer by the stage-2
copies of its read requests; the matcher by ``tag_valid``), and any register
that takes the data in other cycles is never read then.

Timing reference
----------------

Every signal below is named by the cycle in which it is valid. The sequencer
puts a pair's token on its output registers in cycle ``T``, where ``T`` is
even. Edge ``k`` of the pair is the rising edge at the end of cycle ``T + k``.
``phase`` is 0 in even cycles. The sequencer keeps the master copy, and the
top gives each unit that works in slots its own register copy.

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
when ``tok_go`` is 1. At most one token is issued every two cycles. The
position fields are data and hold their last value between tokens.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
``tok_go``         1      a pair is issued in this cycle (even cycles only)
``tok_in``         1      the pair carries an input pair
``tok_in_y``       13     stripe-local line of the input pair
``tok_in_k``       7      stripe of the input pair
``tok_in_slot``    6      running line number of the input pair, mod 64
``tok_lane``       1      the pair carries a lane pair
``tok_lane_y``     13     stripe-local line of the lane pair
``tok_lane_k``     7      stripe of the lane pair
``tok_lane_slot``  6      running line number of the lane pair, mod 64
``tok_j``          6      pair index in the line (both pairs share it)
``tok_own``        1      the lane pair holds own pixels
``tok_side``       1      the lane pair reads side words
``tok_lane_sof``   1      first own lane pair of the frame (stripe 0, line 0)
``tok_lane_eol``   1      last own pair, and last side pair, of a lane line
=================  =====  ===================================================

Frame control
-------------

================  =====  ===========================  =================================================
Signal            Width  From, to                     Meaning
================  =====  ===========================  =================================================
``frame_due``     1      sequencer to intake          the intake may seek the next ``sof``
``cfg_load``      1      sequencer to ``config_cdc``  one-cycle pulse, take the pending set (frame gap)
                         and prefetch
``prime_req``     1      sequencer to prefetch        one-cycle pulse, start the frame's prefetch
``primed``        1      prefetch to sequencer        lines 0 to 15 of the frame are in the window
``frame_active``  1      sequencer to top, CDC        register, from the frame's start to the end of
                                                      the flush, for the unit clock gates and
                                                      ``STATUS.frame_active``
``cfg_needed``    1      ``config_cdc`` to sequencer  the core waits for a configuration
``cfg_pending``   1      ``config_cdc`` to sequencer  a transferred set waits for ``cfg_load``
================  =====  ===========================  =================================================

The prefetch's lag rules need the sequencer's progress. These registers
change only when a token is issued and clear when the frame's priming
starts.

================  =====  =================  =========================================
Sequencer output  Width  Prefetch input     Meaning
================  =====  =================  =========================================
``in_begun``      1      ``in_line_begun``  an input line of this frame has begun
``in_line``       19     ``in_line_run``    running number of the latest input line
``lane_begun``    1      ``lane_issued``    a lane pair of this frame has been issued
``lane_line``     19     ``lane_line_run``  running lane line of the latest lane pair
``lane_pair``     6      ``lane_pair``      pair index of the latest lane pair
================  =====  =================  =========================================

Interfaces between units
------------------------

Intake to sequencer. ``pix_intake`` offers a complete pair with
``pair_valid`` and the two beats (``pair_beat0``, ``pair_beat1``), and
raises ``sof_held`` while it holds a frame's ``sof`` beat, with or without
its partner. The sequencer starts the frame on ``sof_held`` and takes a pair with
``pair_take`` in the odd cycle before ``T``, and the line buffer registers
the beats at that edge.

Line buffer. Inputs: the token and the input pair's beats. Outputs:
``lane_raw``, the lane pair's raw beats in cycles ``T + 6`` and ``T + 7``,
and ``bin_valid`` with the input pair's beats and the same beats of the line
above (``bin_beat0``, ``bin_beat1``, ``bin_above0``, ``bin_above1``) in
cycle ``T + 4`` of a pair on an odd line.

Binning to matcher. The top delays the input pair's line, stripe and pair
index by 4 cycles to ``w_binning``. It gives ``cur_valid`` with one binned
pixel (``cur_pixel``), its window binned column (``cur_bx``), its
stripe-local binned row (``cur_by``) and its stripe (``cur_k``) for each beat
of an odd line at ``LANES = 2``, and for each pair at ``LANES = 1``.

Prefetch to state window. ``wr_valid`` with ``wr_slot``, ``wr_group`` and
the four words of the group (``wr_data``), in an odd cycle.

Prefetch to reference builder. ``tap_valid`` with the same four words
(``tap_data``), the running line mod 64 (``tap_slot``) and the column group
(``tap_group``), in the write slot. The stripe-local line and stripe
(``tap_y``, ``tap_k``) are also given and are not used.

Reference read port. The matcher reads the binned reference rows through
``ref_builder``, which owns the four macros.

=================  =====  ==============  ===============================================
Signal             Width  Direction       Meaning
=================  =====  ==============  ===============================================
``ref_rd_en``      4      matcher to ref  read of macro ``m`` (bit ``m``), odd cycle
``ref_rd_addr``    32     matcher to ref  word of macro ``m`` in bits ``8m + 7 : 8m``
``ref_rd_data``    128    ref to matcher  word of macro ``m`` in bits ``32m + 31 : 32m``,
                                          two cycles after ``ref_rd_en``
``ref_rows_done``  10     ref to matcher  complete binned rows since reset, mod 1024
``ref_row_words``  5      ref to matcher  words written of the row in progress
=================  =====  ==============  ===============================================

Reads reach the macros at edges that end an even cycle and the builder's
writes at edges that end an odd cycle, so the two never meet on one macro. The matcher uses ``ref_rows_done`` and ``ref_row_words`` to
read only rows that are complete.

Matcher to sequencer. ``odd_line_ready`` is 1 when the window loads for the
next odd line are complete.

Matcher to fetch. For the lane pair of the current token, the block's vector
``(vx, vy)`` in pixels and its ``poor`` flag, combinational from ``tok_j``
and valid in cycle ``T``. They are 0 for pairs without own pixels. The
matcher keeps the vectors of the block row that the lanes are in apart from
those it is building, and switches each block one pair before its first own
pair on the first lane line of a block row. The top delays ``poor`` to the
lanes with the token's other fields.

Fetch and window. ``warp_fetch`` sends each bank's read (``rd_valid``,
``rd_macro``, ``rd_word``) and takes the eight bank read words
(``bank_rdata``) back from ``state_window``.

Fetch to lanes. ``LANES`` state words (``lane_state``) for each beat, with
``lane_state_valid`` in cycles ``T + 6`` and ``T + 7``, and
``lane_state_pass`` for side words, which the lanes pass through unchanged.

Lanes to outputs. After 13 cycles, each lane gives ``valid_out``,
``pass_out``, the updated word and the Bayer pixel. The top carries the
frame and line markers alongside.

Markers at the outputs
----------------------

``sof`` of the Bayer and write streams is on beat 0 of the pair that has
``tok_lane_sof``. ``eol`` is on beat 1 of a pair with ``tok_lane_eol``. The
top gives it to the Bayer buffer when the beat is an own beat and to the
write buffer when it is a side beat, so the Bayer ``eol`` marks the last own
beat of a line and the write ``eol`` the last side beat.

Marker errors
-------------

``config_cdc`` keeps the sticky ``STATUS`` bits and takes one-cycle pulses.
The intake's ``marker_error`` is such a pulse for every beat whose ``sof``
or ``eol`` disagrees with its position. The prefetch's ``st_marker_err`` is
a level that stays set until ``cfg_load``, so the top passes on only its
rising edge as ``st_marker_error``.

Credits
-------

The sequencer counts credits of both skid buffers and admits a pair only
when both can take its output. ``bayer_out`` and ``state_writeback`` return
a ``credit`` pulse for each beat that leaves the buffer for the output
stage, and ``busy`` while they hold anything.
