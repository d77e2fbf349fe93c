State path
==========

The state path holds the 64-line state window and serves it to the update
lanes. Three units and one wrapper make it up:

- ``prefetch`` takes the 128-bit read stream, pairs its beats into groups of
  four consecutive window columns and writes each group into the window in a
  write slot.
- ``state_window`` holds the 8 column banks of 4 ``sram_256x64`` macros, the
  address and write stations of every bank and the bank read-data registers.
- ``warp_fetch`` turns a lane pair's token and block vector into clamped
  bank addresses, and brings the bank data back through the data stations
  and the crossbar to the lanes.
- ``sram_256x64`` wraps the ``fakeram_256x64`` macro.

The reset ``rst`` is synchronous and active high in every unit. It clears
the control registers only, as the Reset section lists. ``LANES`` may be 1
or 2. Any other value stops
elaboration, because a pair of three-pixel beats would straddle a block.

Window layout
-------------

Window column ``c`` of running line ``n`` is kept in bank ``c mod 8``, macro
``t mod 4`` and word ``(t / 4) * 16 + c / 8``, where ``t = n mod 64`` is the
line's slot.

Cycles and slots
----------------

Cycles are named as in the micro-architecture: a token is valid in cycle
``T`` (even, ``phase = 0``) and edge ``k`` ends cycle ``T + k``. A macro
access is *presented* during the cycle in which its station drives the
macro pins, and the macro takes it at the edge that ends that cycle.

- A read is presented only in an even cycle (``phase = 0``), so the macro
  reads at an edge that ends an even cycle.
- A write is presented only in an odd cycle (``phase = 1``), so the macro
  writes at an edge that ends an odd cycle.

A bank therefore never sees a read and a write in one cycle, and the order
of a read and a later write to one word is the order of their slots.

Read schedule
-------------

======  ====================================================  ================
Edge    Register                                              Unit
======  ====================================================  ================
0       fetch address: valid, macro and word for each bank    ``warp_fetch``
1       address station of each bank                          ``state_window``
2       macro read                                            ``state_window``
3       bank read-data register, after the 4-to-1 select      ``state_window``
4       data station of each bank                             ``warp_fetch``
5       crossbar output, first beat                           ``warp_fetch``
6       crossbar output, second beat                          ``warp_fetch``
======  ====================================================  ================

The words of the pair's first beat are on ``lane_state`` in cycle ``T + 6``
and those of its second beat in cycle ``T + 7``, with ``lane_state_valid``
set in both cycles. The lane input register loads them at edges 6 and 7, so
the fetch takes exactly 6 cycles from the fetch address to the lane. Every
bank register holds its word for two cycles and every data station for the
two crossbar cycles, so a token can be issued in every even cycle.

Write schedule
--------------

======  ==================================================  ==============================
Edge    Register                                            Unit
======  ==================================================  ==============================
0       group register (``wr_*``), loads at an odd edge     ``prefetch``
1       write station of each bank, reference tap           ``state_window``, ``prefetch``
2       macro write                                         ``state_window``
======  ==================================================  ==============================

The write path has two edges from issue to the macro, like the read path, so
a write issued after a read reaches the macro after it. Group ``g`` covers
window columns ``4g`` to ``4g + 3``, which lie in banks 0 to 3 for even ``g``
and 4 to 7 for odd ``g``. The tap to the reference builder (``tap_*``) is
valid in the write slot, the odd cycle in which the window write is
presented.

Address calculation
-------------------

For an own lane pair with vector ``(vx, vy)``, pixel ``i`` of pair ``j``
(window column ``x = 2 LANES j + i``) reads

- column ``clamp(x + vx, colmin, colmax)``, where ``colmin`` is 16 in
  stripe 0 and 0 elsewhere, and ``colmax`` is 111 in the last stripe and 127
  elsewhere,
- line ``ys = clamp(y + vy, 0, H - 1)`` of the same stripe, in slot
  ``(tok_lane_slot + ys - y) mod 64``.

A side pair (``tok_side``) reads column ``x - 16`` of its own line, which is
96 to 111, and sets ``lane_state_pass``. A lane pair that is neither own nor
side reads nothing and gives no ``lane_state_valid``.

The pair's columns are consecutive, or clamped onto one column, so every bank
is asked for one word at most. Pixels that clamp onto one column share one
bank read, and the crossbar copies the word to each of them.

Prefetch
--------

The read stream enters a two-entry skid buffer, so ``st_rd_ready`` is a
register and the port takes one beat every cycle while the window can take
it. The register loads ``~spare_valid_next & (frame_active | st_rd_valid) &
port_open``, so ready stays low outside a frame until a beat is offered.
``port_open`` is the north edge's copy of the core reset from the top.
Beats are used by position: 64 beats a line (window columns ``2b`` and
``2b + 1`` in beat ``b``), ``32 * cfg_block_rows`` lines a stripe and
``cfg_stripes`` stripes a frame.

When a frame is due (after reset and after the last line of a frame), beats
without ``st_rd_sof`` are discarded. A beat with ``st_rd_sof`` waits until
``prime_req`` has been seen, then starts the frame. A ``prime_req`` that
comes early is kept until the frame starts.

Line ``P`` (running number in the frame) is written in slot ``P mod 64``
under two rules.

- Line ``P`` starts only after input line ``P - 16`` has begun
  (``in_line_begun`` and ``in_line_run >= P - 16``). Lines 0 to 15 need no
  input.
- Group ``g`` of line ``P`` is written only after lane pair ``g + 5``
  (``2g + 10`` at ``LANES = 1``) of lane line ``P - 48`` has been issued, or
  after a pair of a later lane line. Where that pair does not exist, the
  lanes must have reached line ``P - 47``. Lines 0 to 47 need no lane
  position.

The positions are registered inside the prefetch and the rule is registered
once more, so a group waits at least two cycles after its position is
reached. Positions only move forward within a frame, so the delay can hold a
write back but never let one through early.

A beat whose ``st_rd_sof`` or ``st_rd_eol`` disagrees with its position sets
``st_marker_err``, which stays set until ``cfg_load``. The beat is still used
by its position. If both come in one cycle, the error wins.

``lines_done`` counts lines of the frame whose last group has been written,
from the cycle after that write. ``primed`` is set with the sixteenth line.
Both clear at the edge that ends a cycle with ``prime_req``, so ``primed``
is 0 in the cycle after the request.

Reset
-----

Each unit registers ``rst`` once (``reset_local``) and clears its control
registers from that copy, so the reset net from the synchronizer ends at one
flop in each unit. The data registers carry no reset, because every one of
them is read only under a valid bit, a chip enable or a frame state that the
reset clears.

================  ==============================================  ==============================================
Unit              Registers that reset                            Registers without reset
================  ==============================================  ==============================================
``prefetch``      ``st_rd_ready`` (from ``rst``), skid-buffer     skid-buffer storage, first beat of a group,
                  valid bits, frame state, beat and line          registered lane and input positions, group
                  counters, lag positions, ``prime_pending``,     registers (``wr_*`` but ``wr_valid``), tap
                  ``lag_ok``, frame edges, ``wr_valid``,          registers (``tap_*`` but ``tap_valid``)
                  ``tap_valid``, ``lines_done``, ``primed``,
                  ``st_marker_err``, ``in_begun_q``,
                  ``lane_issued_q``
``state_window``  station valid bits and chip enables,            station words and write data, bank read-data
                  ``rd_taken``, ``rd_done``                       registers
``warp_fetch``    ``rd_valid``, valid pipe, beat flags,           fetch words and macros, select and pass pipes,
                  ``lane_state_valid``, ``lane_state_pass``,      data stations, beat selects, ``lane_state``
                  frame edges
================  ==============================================  ==============================================

The registers without reset keep their load enables, which synthesis turns
into clock gates for the wide groups. The load enable of each bank
read-data register is ``rd_done``, a registered copy of the OR of
``rd_taken``, so that it starts at a flop.

Every unit enters and leaves reset one cycle after ``rst``. The top closes
the stream ports from a copy of the reset pin at each edge, so this lag is
not seen at the pins. ``st_rd_ready`` takes ``port_open`` into its next
value and ``rst`` directly, so it is 0 from the second edge after the reset
pin falls, like the other stream ports. No control output is unknown
after reset. The valid bits are 0, and the outputs that can be unknown
(``wr_data``, ``tap_data``, ``rd_word``, ``bank_rdata``, ``lane_state``)
are read only under their valid bits.

The unit clocks are gated by ``frame_active`` (the prefetch's gate is
described in the pipeline page), so after a reset the clock stops while ``reset_local``
is still 1, and the first edge of the next frame clears the unit once more.
That edge carries no request, because ``frame_active`` rises one cycle
before ``prime_req`` and long before the first token. The first request
after any reset is therefore taken.

Ports
-----

``warp_fetch``:

====================  ====  ===============  =============================================
Port                   Dir   Width            Meaning
====================  ====  ===============  =============================================
``clk``, ``rst``       in    1                clock, synchronous reset
``check_enable``       in    1                enables the assertions
``phase``              in    1                0 in even cycles (checks only)
``tok_go``             in    1                a pair is issued (cycle ``T``)
``tok_lane``           in    1                the pair carries a lane pair
``tok_own``            in    1                the lane pair holds own pixels
``tok_side``           in    1                the lane pair reads side words
``tok_lane_y``         in    13               stripe-local line of the lane pair
``tok_lane_k``         in    7                stripe of the lane pair
``tok_lane_slot``      in    6                running lane line mod 64
``tok_j``              in    6                pair index
``vx``, ``vy``         in    6 each           block vector in pixels, signed, even, cycle ``T``
``cfg_stripes``        in    7                active configuration
``cfg_block_rows``     in    8                active configuration
``rd_valid``           out   8                read of each bank (edge 0 register)
``rd_macro``           out   16               macro of each bank, 2 bits a bank
``rd_word``            out   64               word of each bank, 8 bits a bank
``bank_rdata``         in    512              bank read data, 64 bits a bank
``lane_state``         out   ``64 * LANES``   state words of one beat, lane 0 in bits 63:0
``lane_state_valid``   out   1                cycles ``T + 6`` and ``T + 7``
``lane_state_pass``    out   1                the words are side words
====================  ====  ===============  =============================================

``state_window``:

====================  ====  =======  =============================================
Port                   Dir   Width    Meaning
====================  ====  =======  =============================================
``clk``, ``rst``       in    1        clock, synchronous reset
``check_enable``       in    1        enables the assertions
``phase``              in    1        0 in even cycles (checks only)
``rd_valid``           in    8        from ``warp_fetch``, cycle ``T + 1``
``rd_macro``           in    16       from ``warp_fetch``
``rd_word``            in    64       from ``warp_fetch``
``wr_valid``           in    1        group write, valid in an even cycle
``wr_slot``            in    6        slot of the group's line
``wr_group``           in    5        group ``g``
``wr_data``            in    256      column ``4g + i`` in bits ``64i + 63:64i``
``bank_rdata``         out   512      edge 3 registers, bank ``b`` in bits ``64b + 63:64b``
====================  ====  =======  =============================================

``prefetch``:

====================  ====  =======  =============================================
Port                   Dir   Width    Meaning
====================  ====  =======  =============================================
``clk``, ``rst``       in    1        clock, synchronous reset
``check_enable``       in    1        enables the assertions
``phase``              in    1        0 in even cycles
``port_open``          in    1        north edge's reset copy, 0 closes the port
``frame_active``       in    1        from the sequencer, lets ready rise
``st_rd_valid``        in    1        read stream
``st_rd_ready``        out   1        registered, 0 from the second edge after
                                      the reset pin falls
``st_rd_data``         in    128      lower column in bits 63:0
``st_rd_sof``          in    1        first beat of a frame
``st_rd_eol``          in    1        last beat of a stripe line
``prime_req``          in    1        start the next frame's prefetch
``cfg_load``           in    1        configuration applied, clears the error
``cfg_stripes``        in    7        active configuration
``cfg_block_rows``     in    8        active configuration
``in_line_begun``      in    1        an input line of this frame has begun
``in_line_run``        in    19       running number of the latest input line begun
``lane_issued``        in    1        a lane pair of this frame has been issued
``lane_line_run``      in    19       running lane line of the latest lane pair
``lane_pair``          in    6        pair index of the latest lane pair
``wr_valid``           out   1        to ``state_window``
``wr_slot``            out   6        to ``state_window``
``wr_group``           out   5        to ``state_window``
``wr_data``            out   256      to ``state_window``
``tap_valid``          out   1        group written in this write slot
``tap_data``           out   256      the group's four words
``tap_slot``           out   6        running line mod 64
``tap_y``              out   13       stripe-local line
``tap_k``              out   7        stripe
``tap_group``          out   5        group ``g``
``primed``             out   1        lines 0 to 15 of the frame are written
``lines_done``         out   19       lines of the frame written
``st_marker_err``      out   1        sticky marker error
``read_buffer_full``   out   1        skid buffer full (clock gate term)
====================  ====  =======  =============================================

``sram_256x64`` has ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``
and ``rdata[63:0]``. Read data follow the read edge and are valid for one
cycle only.

Checks in the RTL
-----------------

Immediate assertions, which synthesis ignores, guard these rules while
``check_enable`` is 1:

- a bank never has a read and a write presented in one cycle,
- reads are presented only with ``phase = 0`` and writes only with
  ``phase = 1``,
- at most one macro of a bank is enabled, and the enables, write enables
  and address of an enabled bank are never unknown,
- ``tok_go`` comes only with ``phase = 0``,
- no bank is asked for two different words by one pair.

Testbench
---------

``tests/unit/state_path/run.sh`` builds the three units with the behavioural
macro model (``tests/models/fakeram_256x64.v``), a sequencer model and a read
stream source, and runs three frames of different sizes for ``LANES = 2`` and
``LANES = 1``. It needs the simulator and a four-state simulator on the path,
and fails if either is missing. Each lane word is checked against the state
that it must read in exactly the cycle ``T + 6`` or ``T + 7``, and each tap
group against the stream.

==========  ==============================================================
Run          What it adds
==========  ==============================================================
basic        random vectors with many at the range limits, so every clamp
             and every side pair is reached, and priming at one beat a cycle
stall        read-stream gaps of up to 200 cycles and pauses in the tokens
lag          the first lag rule opened, so that only the second keeps the
             lanes' data, and the lanes slowed down
markers      a wrong ``eol``, a missing ``eol`` and a stray ``sof`` in
             successive frames, and junk beats before every ``sof``
reset        a reset while priming and one with the lanes running, each
             followed by an aborted frame and a new ``sof``
==========  ==============================================================

Every two-state run starts its registers from random values. The basic and
reset runs are repeated in four states, where no control output may be
unknown after reset. ``tests/unit/state_path/mutants.sh`` puts known faults
into copies of the RTL and fails if the testbench misses one.
