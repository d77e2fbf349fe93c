Pipeline control
================

The pipeline control is the part of ``ceiba_tnr`` that decides when a pair
of beats enters the engine and carries everything that the units do not
carry themselves. ``pix_intake`` pairs the input beats, ``stripe_sequencer``
admits pairs and sends a token for each, ``line_buffer`` keeps 32 raw
lines, and ``bayer_out`` and ``state_writeback`` hold the results until the
two output streams take them. The top holds the delay lines, the unit clock
gates and the per-unit copies of ``phase``.

Token timing
------------

The sequencer decides in an odd cycle and puts the token on its output
registers in the next cycle ``T``, which is even (``phase`` is 0). Edge
``k`` is the rising edge at the end of cycle ``T + k``. The table gives
where a pair is at each edge in the units on this page.

======  =====================================================================
Edge    Event
======  =====================================================================
-1      ``pair_take``: input pair leaves the intake, beats registered
0       line buffer decodes the token (slots, words, macros)
1       line buffer read pins loaded (lane line, and line above on odd lines)
2       macros read, write pins loaded
3       macros write the input pair, read data registered,
        binning beats valid in cycle ``T + 4``
5, 6    raw lane beats 0 and 1 registered, valid in cycles ``T + 6``
        and ``T + 7``
6, 7    lane input registers load beats 0 and 1
19, 20  update lanes put out beats 0 and 1, skid buffers write them
======  =====================================================================

A macro of the line buffer is read only at edges that end an even cycle and
written only at edges that end an odd cycle. The lane line ``n - 32`` and
the input line ``n`` use the same words, so the read at edge 2 must come
before the write at edge 3. An assertion in ``line_buffer`` checks that no
macro is asked for two accesses in one cycle.

Admission
---------

A pair is admitted in an odd cycle when every condition below holds. Drain
pairs carry no input and need only the credits, and in the released layouts
(change ``drain_wait``) the drain also waits until the prefetch has written
the frame's last state line (its ``frame_run`` low).

- The sequencer is running: configuration loaded, priming done, input not
  yet closed.
- ``pair_valid`` from the intake, so both beats are there.
- Enough credits for the lane pair that the token carries (table below).
- For the first pair of an odd line, ``odd_line_ready`` from the matcher.

====================  ========  =============  ==================
Lane pair             Pairs     Bayer credits  Write credits
====================  ========  =============  ==================
none (lines 0 to 31)  all       0              0
west margin           0 to 3    0              0
own                   4 to 27   2              2 (1 at LANES = 1)
side                  28 to 31  0              2 (1 at LANES = 1)
====================  ========  =============  ==================

Pair numbers are for ``LANES = 2``. At ``LANES = 1`` they double (0 to 7,
8 to 55, 56 to 63). ``tok_lane_eol`` is set on the last own pair and on the
last side pair, so the top gives it to the Bayer stream for own beats and to
the write stream for side beats.

The admission is decided in one cycle from registers. The sequencer keeps
registered flags of its positions (first and last pair, own, side and
line-end pairs, last line and stripe of both positions, the frame's first
own pair) and of its run and drain states, and registered increments of its
line counters. Positions and states move only at an admission, which is in
an odd cycle, or while the sequencer waits, so these registers follow a
cycle later and are current in every odd cycle. Assertions compare each of
them with its source at every admission.

Pixel intake
------------

Every input port of the pixel stream goes straight into a register
(``port_valid``, ``port_sof``, ``port_eol``, ``port_data``), with nothing in
front of it. A copy of ``pix_in_ready`` from the same edge (``port_ready``)
tells whether the registered beat was taken. The mode, the position
counters, the marker check and the four-entry buffer all work on these
registers in the following cycle, so a beat taken at one edge is in the
buffer after the next.

The intake has three modes:

======  ================================  =====================================
Mode    Entered                           ``pix_in_ready``
======  ================================  =====================================
closed  after reset and after the         0
        frame's last beat
seek    ``frame_due`` from the sequencer  1 for one cycle after a beat was seen
                                          offered and not taken
frame   a beat with ``sof`` taken         room for two beats beyond the buffer
                                          count, and not the frame's last
======  ================================  =====================================

In seek mode ``pix_in_ready`` is 0 while no beat is offered. An offered beat
is registered, ``ready`` rises in the cycle after that, and the beat is
taken. A beat without ``sof`` is then dropped, and ``ready`` falls at once
so that it is 0 again if nothing else is offered. A beat with ``sof`` goes
into the buffer and the intake enters frame mode. The sequencer sees it
on ``sof_held`` as soon as the beat is held, before its partner arrives,
and starts the frame.

In frame mode ``ready`` leaves room for two beats beyond the buffer's count,
one in the port register and one that may be taken at the next edge. It
also falls whenever the next beat taken could be the frame's last, and
rises again a cycle later if that beat was not taken. Without this, the
next frame's ``sof`` could be taken in the cycle after the last beat and
reach the intake after it has closed, where it would be dropped.

The intake counts beats by position (beat, line, stripe) from the active
``FRAME`` value. A beat whose ``sof`` or ``eol`` disagrees with its position
gives a one-cycle ``marker_error`` to ``config_cdc``, which keeps the sticky
``STATUS.pix_marker_err``. The beat is still used by its position.

Frame sequence
--------------

After a core reset the sequencer waits until ``cfg_needed`` falls. The
intake is closed until then, so ``pix_in_ready`` is 0. The sequencer then
raises ``frame_due`` and the intake seeks the next ``sof``. The beat with
``sof`` and its partner stay in the intake as the first pair. The sequencer
then pulses ``cfg_load`` if a configuration is pending, pulses
``prime_req`` and waits for ``primed`` from the prefetch. Input pairs are
admitted from then on.

After the last pair of the frame's last input line the intake closes and
the sequencer sends 32 more lane lines with input closed. It then waits
until both skid buffers are empty and every credit has come back, and only
then raises ``frame_due`` for the next frame. Every output beat of a frame
has therefore left the block before the next ``sof`` is accepted.

Credits and skid buffers
------------------------

Each skid buffer has 24 entries, and the sequencer starts with 24 credits
for each. A credit is spent at admission and returned one cycle after the
beat leaves the buffer for the output stage. The trip from the admission
decision to the buffer is 21 cycles and the return adds 3, so 24 entries
keep one beat a cycle with the outputs ready. The unit test puts the knee
there: a 192 x 64 frame takes 10,391 cycles from ``sof`` to ``sof`` with 24
entries and 10,903 with 22. The whole-top workload gives 2.21
Gpixel/s at 24 entries.

The output stage is the port register and one spare register. The buffer
pops on registered state only, whenever the stage holds at most one beat,
and the spare takes a beat that the port did not. Both outcomes of the
port's ``ready`` are prepared from registers in the cycle before: the next
beat (from the spare or the buffer head) and the held beat (the port
register itself, or the next beat when the port is empty). ``bay_out_ready``
and ``st_wr_ready`` are therefore only the select of one two-way choice in
front of each port register, of the port's valid bit and of the spare's
valid bit. Both valid bits have a register copy (``out_full``,
``spare_full``) that drives the wide data selects, so the valid bits
themselves drive only the control and the port. The buffer head is
selected by a decode of the read pointer against each of the 24 entries,
because a five-bit index could pass the end, where the RTL reads x.

``state_writeback`` puts two words in each 128-bit beat (``LANES`` words
arrive with each lane beat), so a stripe line has 56 write beats.

Ports and resets
----------------

Every data and handshake input of these units goes into a register with at
most a select in front of it, and every output of these units is driven by
a register.

=================  ================================================
Port               First register
=================  ================================================
``pix_in_valid``   ``u_pix_intake.port_valid``
``pix_in_data``,   ``u_pix_intake.port_data``, ``port_sof``,
``pix_in_sof``,    ``port_eol``
``pix_in_eol``
``bay_out_ready``  select of the ``bayer_out`` port registers
``st_wr_ready``    select of the ``state_writeback`` port registers
``st_rd_valid``    the prefetch's port register, and the prefetch
                   clock gate's enable
=================  ================================================

The prefetch is clocked while a frame runs and for every read beat that
its port takes, because the memory fabric can offer the next frame's first
beats while the engine is idle. That enable is the one place where an
input (``st_rd_valid``) reaches logic before a register.

Three more synchronizers of ``core_rst_n`` (``u_west_rst_sync``,
``u_east_rst_sync`` and ``u_north_rst_sync``), each placed beside its edge's
ports, give the port registers their own copy of the reset
(``west_open``, ``east_open``, ``north_open``). The pin drives their
synchronous clear, so a copy is 0 from the first edge after the pin falls
and rises two edges after the pin rises. ``pix_in_ready``,
``bay_out_valid`` and ``st_wr_valid`` are registers that take the copy
into their next value, so they are 0 from the second edge after the pin
falls, before the main reset net has reset anything. The first and second
edge can still complete a transfer, and the third cannot. The clock gates
of ``bayer_out`` and ``state_writeback`` are open while their copy is 0,
because the synchronized reset opens them only at the third edge and their
busy terms are unknown at power-up. Without that term a four-state
simulation of the netlist sees both valid bits unknown at the third edge.
The ``sof`` and ``eol`` port registers take the copy as well, because the
head entry that the open gate loads can still be unknown then.
``st_rd_ready`` is the prefetch's register, and the top still gates it with
``north_open`` by one AND gate.

Only control registers reset: valid bits, pointers, counters, states, flags
and the active configuration. Data that is qualified by a valid bit carries
no reset. In these units that is the intake's port, buffer, half and pair
data, the line buffer's beats, macro addresses and write data, the skid
buffer entries, spare and port data of both output buffers, the token's
positions (``tok_in_*``, ``tok_lane_y``, ``tok_lane_k``, ``tok_lane_slot``,
``tok_j``), and the top's delay lines beside ``go_line``.

Delay lines
-----------

The top carries the fields that the lanes and the outputs need beside the
data. Each is timed from the token in cycle ``T``.

=====================================  =======  ===========================================
Field                                  Cycles   Used by
=====================================  =======  ===========================================
input line, stripe, pair               4        ``w_binning``, with the line buffer's beats
``y mod 4``, pair parity, ``poor``     6 and 7  update lane inputs, beats 0 and 1
beat index (``x mod 4`` of each lane)  6 and 7  update lane inputs
``sof`` (beat 0), ``eol`` (beat 1)     19, 20   skid buffer inputs
=====================================  =======  ===========================================

The raw lane beats come from ``line_buffer`` already at cycles ``T + 6`` and
``T + 7``, and the state words from ``warp_fetch`` at the same cycles. The
top asserts that the fetch never delivers a word without a lane token in
that slot. Own and side beats are told apart at the outputs by the lanes'
``pass_out``.

Every unit that works in slots takes ``phase`` from its own register in the
top (``phase_ref``, ``phase_matcher``, ``phase_prefetch``, ``phase_window``
and ``phase_fetch``), because one register cannot reach every unit across
the die within a cycle. The copies reset with the sequencer's ``phase``, and
an assertion checks that they always equal it.

Clock gates
-----------

Every unit has its own ``clock_gate`` near the root, with ``test_enable``
on ``scan_en`` and the synchronized core reset ORed into the enable.

========================================  =============================================
Units                                     Gate open while
========================================  =============================================
line buffer, binning, reference builder,  ``frame_active`` (from frame start to the end
matcher, state window, warp fetch         of the flush)
prefetch                                  see below
update lanes                              a state word arrives, and 16 cycles after
Bayer output, state write-back            a lane beat arrives, the buffer holds one,
                                          or the edge's reset copy is 0
========================================  =============================================

The prefetch gate enable is built from registers only, because
``st_rd_valid`` has most of the cycle as its input budget and must not reach
a gate enable through logic. It is the OR of these terms:

========================================  =========================================
Term                                      Reason
========================================  =========================================
``frame_active``                          the frame runs
``frame_active_q`` (``frame_active`` one  ready can rise at the edge where
cycle late)                               ``frame_active`` falls
``read_offered_q & ~read_buffer_full``    a beat was offered (``st_rd_valid`` one
                                          cycle late) and the skid buffer has room
``cfg_load``                              the marker flag clears outside a frame
``~north_open``                           ready falls at the second edge of a reset
                                          from any start state
========================================  =========================================

``st_rd_ready`` rises only on ``frame_active`` or an offer with room in the
buffer, and each is registered into the enable at the same edge, so the gate
is open at every edge where the port can take a beat. A beat offered in
blanking is taken at the third edge after it appears, two cycles later than
in a frame. The gate closes again when the buffer is full, so a fabric that
holds its next frame's first beats through blanking costs three edges of
clocking.

The lane gate opens with the first beat of a frame, so the lanes' copies of
the configuration load at the same edge as that beat and are used one edge
later. A value that a lane derives from those copies must therefore be taken
from the incoming configuration, not from the copies.

Only the sequencer, the intake, the gate enables and the APB crossing run
in blanking. The whole-top test counts the edges of every unit clock over
500 cycles of blanking and fails on any.

Assertions
----------

The RTL assertions of these units, and those of the binning, reference
builder, matcher, prefetch, state window and warp fetch, are guarded by
``check_enable``, which the top drives with the reset pin ANDed with the synchronized reset. It is
0 from time zero until both have been released, so a random or all-ones
start state never trips an assertion before the reset has acted. Synthesis
ignores the assertions, and ``check_enable`` has no other load.

Testing
-------

``tests/unit/pipeline/run.sh`` builds each case in Verilator. The unit cases
drive the intake, sequencer, line buffer and skid buffers with stand-in
lanes that carry the raw pixels to the outputs, and check every output beat,
every binning pair and the admission rules:

=======  =============================================================
Case     Stimulus
=======  =============================================================
basic    three frames of 192 x 64, no gaps, outputs always ready,
         the second frame's ``sof`` offered right after the first
         frame's last beat
gaps     random gaps on the input, ``odd_line_ready`` toggling
stall    as gaps, with random stalls on both outputs
markers  one misplaced ``eol``, which must set the error flag
top      whole ``ceiba_tnr``: APB configuration, a core reset in the
         middle of a frame, two frames, beat and marker counts, stream
         ports closed from the third edge of reset, no unit clock in
         blanking
lanes3   elaboration at ``LANES = 3`` must stop and name the reason
=======  =============================================================

``tests/unit/pipeline/mutants.sh`` puts known faults into copies of the RTL
and checks that each one fails the test. Under this simulator a gated
register sees a testbench assignment made at the rising edge, so the
testbenches change their inputs and sample ``ready`` at the falling edge.
