Pipeline control
================

The pipeline control is the part of ``ceiba_tnr`` that decides when a pair
of beats enters the engine and carries everything that the units do not
carry themselves. ``pix_intake`` pairs the input beats, ``stripe_sequencer``
admits pairs and sends a token for each, ``line_buffer`` keeps 32 raw
lines, and ``bayer_out`` and ``state_writeback`` hold the results until the
two output streams take them. The top holds the delay lines and the unit
clock gates.

Token timing
------------

The sequencer decides in an odd cycle and puts the token on its output
registers in the next cycle ``T``, which is even (``phase`` is 0). Edge
``k`` is the rising edge at the end of cycle ``T + k``. The table gives
where a pair is at each edge in the units on this page.

=========  ==============================================================
 Edge       Event
=========  ==============================================================
 -1         ``pair_take``: input pair leaves the intake, beats registered
 0          line buffer decodes the token (slots, words, macros)
 1          line buffer read pins loaded (lane line, and line above on odd lines)
 2          macros read, write pins loaded
 3          macros write the input pair, read data registered,
            binning beats valid in cycle ``T + 4``
 5, 6       raw lane beats 0 and 1 registered, valid in cycles ``T + 6``
            and ``T + 7``
 6, 7       lane input registers load beats 0 and 1
 19, 20     update lanes put out beats 0 and 1, skid buffers write them
=========  ==============================================================

A macro of the line buffer is read only at edges that end an even cycle and
written only at edges that end an odd cycle. The lane line ``n - 32`` and
the input line ``n`` use the same words, so the read at edge 2 must come
before the write at edge 3. An assertion in ``line_buffer`` checks that no
macro is asked for two accesses in one cycle.

Admission
---------

A pair is admitted in an odd cycle when every condition below holds. Drain
pairs carry no input and need only the credits.

- The sequencer is running: configuration loaded, priming done, input not
  yet closed.
- ``pair_valid`` from the intake, so both beats are there.
- Enough credits for the lane pair that the token carries (table below).
- For the first pair of an odd line, ``odd_line_ready`` from the matcher.

======================  ============  ===================  ===================
 Lane pair               Pairs         Bayer credits        Write credits
======================  ============  ===================  ===================
 none (lines 0 to 31)    all           0                    0
 west margin             0 to 3        0                    0
 own                     4 to 27       2                    2 (1 at LANES = 1)
 side                    28 to 31      0                    2 (1 at LANES = 1)
======================  ============  ===================  ===================

Pair numbers are for ``LANES = 2``. At ``LANES = 1`` they double (0 to 7,
8 to 55, 56 to 63). ``tok_lane_eol`` is set on the last own pair and on the
last side pair, so the top gives it to the Bayer stream for own beats and to
the write stream for side beats.

Frame sequence
--------------

After a core reset the sequencer waits until ``cfg_needed`` falls. The
intake is closed until then, so ``pix_in_ready`` is 0. The sequencer then
raises ``frame_due`` and the intake takes beats, dropping every beat
without ``sof``. The beat with ``sof`` and its partner stay in the intake as
the first pair. The sequencer then pulses ``cfg_load`` if a configuration is
pending, pulses ``prime_req`` and waits for ``primed`` from the prefetch.
Input pairs are admitted from then on.

After the last pair of the frame's last input line the intake closes and
the sequencer sends 32 more lane lines with input closed. It then waits
until both skid buffers are empty and every credit has come back, and only
then raises ``frame_due`` for the next frame. Every output beat of a frame
has therefore left the block before the next ``sof`` is accepted.

The intake counts beats by position (beat, line, stripe) from the active
``FRAME`` value. A beat whose ``sof`` or ``eol`` disagrees with its position
gives a one-cycle ``marker_error`` to ``config_cdc``, which keeps the sticky
``STATUS.pix_marker_err``. The beat is still used by its position.

Credits and skid buffers
------------------------

Each skid buffer has 28 entries, and the sequencer starts with 28 credits for
each. A credit is spent at admission and returned one cycle after the beat
leaves the buffer for the output stage. The trip from the admission decision
to the buffer is 21 cycles and the return adds 3, so 24 entries keep one
beat a cycle with the outputs ready, and the other 4 are margin. Runs of the
unit test at other depths put the knee there. A 192 x 64 frame takes 10,391
cycles from ``sof`` to ``sof`` with 24 entries or more and 10,903 with 22.

The output stage is the port register and one spare register. The buffer
pops on registered state only, whenever the stage holds at most one beat,
and the spare takes a beat that the port did not. The port's ``ready``
therefore drives only the load select of the port register and the spare's
valid bit. ``state_writeback`` splits that select into eight groups, each
with its own copy of the empty flag, so that ``st_wr_ready`` sees a small
load within its 370 ps budget.

The intake registers every accepted beat before it reaches its four-entry
buffer. ``pix_in_ready`` is a register that leaves room for two beats beyond
the buffer's count, and it falls in the cycle after the frame's last beat is
taken, so no beat of the next frame enters early.

Three more synchronizers of ``core_rst_n`` (``u_west_rst_sync``,
``u_east_rst_sync`` and ``u_north_rst_sync``), each placed beside its edge's
ports, drive only the gating of the stream handshake outputs.
``pix_in_ready``, ``st_rd_ready``, ``bay_out_valid`` and ``st_wr_valid`` are 0
from the second edge after the reset pin falls, when the main reset net is
asserted but has not yet reset any register. The first and second edge can
still complete a transfer, and the third cannot. The synchronizers can
resolve a cycle apart, which is harmless because every one of these outputs
stays 0 for many cycles after the reset ends, and a unit whose port closes a
cycle early is reset at the next edge.

``state_writeback`` puts two words in each 128-bit beat (``LANES`` words
arrive with each lane beat), so a stripe line has 56 write beats.

Delay lines
-----------

The top carries the fields that the lanes and the outputs need beside the
data. Each is timed from the token in cycle ``T``.

=======================================  ========  ==================================
 Field                                    Cycles    Used by
=======================================  ========  ==================================
 input line, stripe, pair                 4         ``w_binning``, with the line buffer's beats
 ``y mod 4``, pair parity, ``poor``       6 and 7   update lane inputs, beats 0 and 1
 beat index (``x mod 4`` of each lane)    6 and 7   update lane inputs
 ``sof`` (beat 0), ``eol`` (beat 1)       19, 20    skid buffer inputs
=======================================  ========  ==================================

The raw lane beats come from ``line_buffer`` already at cycles ``T + 6`` and
``T + 7``, and the state words from ``warp_fetch`` at the same cycles. The
top asserts that the fetch never delivers a word without a lane token in
that slot. Own and side beats are told apart at the outputs by the lanes'
``pass_out``.

Clock gates
-----------

Every unit has its own ``clock_gate`` near the root, with ``test_enable``
on ``scan_en`` and the synchronized core reset ORed into the enable.

==========================================  =============================================
 Units                                       Gate open while
==========================================  =============================================
 line buffer, binning, reference builder,    ``frame_active`` (from frame start to the end
 matcher, state window, warp fetch           of the flush)
 prefetch                                    ``frame_active``, or a read beat is taken
 update lanes                                a state word arrives, and 16 cycles after
 Bayer output, state write-back              a lane beat arrives, or the buffer holds one
==========================================  =============================================

The prefetch gate also opens for each read beat that the port takes, because
the memory fabric can offer the next frame's first beats while the engine
is idle. Only the sequencer, the intake, the gate enables and the APB
crossing run in blanking. The whole-top test counts the edges of every unit
clock over 500 cycles of blanking and fails on any.

Testing
-------

``tests/unit/pipeline/run.sh`` builds each case in Verilator. The unit cases
drive the intake, sequencer, line buffer and skid buffers with stand-in
lanes that carry the raw pixels to the outputs, and check every output beat,
every binning pair and the admission rules:

=========  ==========================================================
 Case       Stimulus
=========  ==========================================================
 basic      three frames of 192 x 64, no gaps, outputs always ready
 gaps       random gaps on the input, ``odd_line_ready`` toggling
 stall      as gaps, with random stalls on both outputs
 markers    one misplaced ``eol``, which must set the error flag
 top        whole ``ceiba_tnr``: APB configuration, a core reset in the
            middle of a frame, two frames, beat and marker counts, stream
            ports closed from the third edge of reset, no unit clock in
            blanking
 lanes3     elaboration at ``LANES = 3`` must stop and name the reason
=========  ==========================================================

``tests/unit/pipeline/mutants.sh`` puts known faults into copies of the RTL
and checks that each one fails the test. Under this simulator a gated
register sees a testbench assignment made at the rising edge, so the
testbenches change their inputs and sample ``ready`` at the falling edge.
