Block matcher
=============

The block matcher finds one motion vector for every own block of a stripe
from the binned W picture. Three modules do the work. ``w_binning`` sums the
two W pixels of each quad of an odd line and its line above. ``ref_builder``
computes ``west12`` of the prefetched state, sums the two W sites of each quad
in the same way and writes the binned reference into four ``sram_256x32``
macros. ``block_matcher`` loads candidate windows from that reference, streams
the binned current pixels past 32 x ``LANES`` adders, picks a vector per block
and hands the vectors to the warp fetch. The arithmetic is the one given in
the specification under Block matching, and this page gives the structure, the
ports and the cycle schedule.

At ``LANES = 2`` an odd line brings one binned pixel a cycle, 64 in all, and
the matcher never stalls inside a line. The built configuration holds 192
sums of 21 bits (three own blocks of 64 candidates) and 12 window registers.

Structure
---------

Candidate rows
   The 32 x ``LANES`` candidates of a block lie on four candidate rows. After
   the clamps the four reference rows of a block are consecutive or equal, so
   they fall in different macros and row ``q`` is read from macro
   ``(ring slot of its row) mod 4``. Candidates that the vector clamp merges
   have equal sums, and only the one with the lowest index can win, so the
   adders of a row work on the distinct horizontal vectors ``v`` instead of on
   candidate indices. Adder ``d`` of a row takes vector ``v = d + base - 8``,
   where ``base = clamp(pbx + 8 - N/2, 0, 17 - N)`` and ``N = 8 x LANES`` is
   the number of adders a row. Adders outside the row's vector range take no
   part in the pick.

Windows
   For each block and candidate row, a window of 18 binned pixels (9 words,
   window binned columns ``2 w0`` to ``2 w0 + 17`` with
   ``w0 = 8 b + base / 2``) is loaded before the odd line. On the pixel before
   the block, the block's four windows are copied into the active windows,
   shifted by one column when ``base`` is odd. The active windows shift by
   one column each pixel, and the stream words (7 at ``LANES = 2``, 3 at
   ``LANES = 1``) enter at their end through a four-entry queue. Columns west
   of frame binned column 0 read column 0, and columns east of the frame read
   its last column: for stripe 0 the request for words 0 to 3 reads word 4 and
   uses its even half, and for the last stripe words 28 to 31 read word 27 and
   use its odd half.

Sums and pick
   The 64 adders always add into the active set of sums. At the last pixel of
   a block the sums rotate through three registers: the finished block moves
   to the scan register, and the next block's sums come forward, cleared when
   they start a block row. At the end of a block row the scan register is read
   out four candidate rows a cycle over ``N`` cycles, compared in three
   register stages, and the lowest sum wins, the lowest candidate row and
   then the lowest vector on a tie. That order is the order of candidate
   indices.

Vectors
   The picked vector of a block row is the predictor of the next block row of
   the same block, and (0, 0) is used on block row 0 of each stripe. The lanes
   keep their own copy, which is switched for block ``b`` on the token one
   pair before the block's first own pair of a lane line ``y`` with
   ``y mod 32 = 0``.

Ports
-----

All three modules run on ``core_clk`` and reset synchronously with ``rst``
(active high), through a local copy described under Reset. ``phase`` is 0
in even cycles. Each module also has a ``check_enable`` input, which enables
its assertions and has no other load.

``w_binning``

=============  ===  ========  ==============================================
Port           Dir  Width     Meaning
=============  ===  ========  ==============================================
``in_valid``   in   1         a pair of the input line, with the line above
``in_beat0``   in   LANES*12  beat 0 of the pair, lowest column in bits 11:0
``in_beat1``   in   LANES*12  beat 1 of the pair
``in_above0``  in   LANES*12  line above, columns of beat 0
``in_above1``  in   LANES*12  line above, columns of beat 1
``in_y``       in   13        stripe-local line of the pair
``in_k``       in   7         stripe of the pair
``in_j``       in   6         pair index in the line
``cfg_cfa_x``  in   2         ``CFA.x_phase``
``cfg_cfa_y``  in   2         ``CFA.y_phase``
``cur_valid``  out  1         binned current pixel
``cur_pixel``  out  13        ``cur(bx, by)``
``cur_bx``     out  6         window binned column
``cur_by``     out  12        stripe-local binned row, ``y / 2``
``cur_k``      out  7         stripe
=============  ===  ========  ==============================================

Pairs of even lines are ignored. Pairs must come at least two cycles apart.

``ref_builder``

=============  ===  =====  ===================================================
Port           Dir  Width  Meaning
=============  ===  =====  ===================================================
``phase``      in   1      0 in even cycles
``tap_valid``  in   1      prefetch write slot, odd cycles only
``tap_data``   in   256    state words of window columns ``4g`` to ``4g + 3``,
                           column ``4g + i`` in bits ``64i + 63 : 64i``
``tap_slot``   in   6      running line number mod 64
``tap_group``  in   5      column group ``g``
``cfg_cfa_x``  in   2      ``CFA.x_phase``
``cfg_cfa_y``  in   2      ``CFA.y_phase``
``cfg_wr``     in   8      ``WEST.wr``
``cfg_wg``     in   8      ``WEST.wg``
``cfg_wb``     in   8      ``WEST.wb``
``rd_en``      in   4      read of macro ``m`` (bit ``m``), odd cycles only
``rd_addr``    in   32     word of macro ``m`` in bits ``8m + 7 : 8m``
``rd_data``    out  128    read word of macro ``m`` in bits ``32m + 31 : 32m``
``rows_done``  out  10     complete binned rows since reset, mod 1024
``row_words``  out  5      words written of the binned row in progress
=============  ===  =====  ===================================================

Groups of a line must come in order, 0 to 31. Every frame must bring all of
its lines, because ``rows_done`` counts rows across frames.

``block_matcher``

==================  ===  =====  =================================================
Port                Dir  Width  Meaning
==================  ===  =====  =================================================
``phase``           in   1      0 in even cycles
``cfg_stripes``     in   7      ``FRAME.stripes``
``cfg_block_rows``  in   8      ``FRAME.block_rows``
``cfg_sad_thresh``  in   21     ``SAD_THRESH``
``tok_go``          in   1      token of the sequencer, even cycles
``tok_in``          in   1      the token carries an input pair
``tok_in_y``        in   13     stripe-local line of the input pair
``tok_in_k``        in   7      stripe of the input pair
``tok_in_slot``     in   6      running line number of the input pair mod 64
``tok_lane``        in   1      the token carries a lane pair
``tok_lane_y``      in   13     stripe-local line of the lane pair
``tok_j``           in   6      pair index
``cur_valid``       in   1      binned current pixel from ``w_binning``
``cur_pixel``       in   13     binned current pixel
``cur_bx``          in   6      its window binned column
``cur_by``          in   12     its binned row
``ref_rd_en``       out  4      to ``ref_builder.rd_en``
``ref_rd_addr``     out  32     to ``ref_builder.rd_addr``
``ref_rd_data``     in   128    from ``ref_builder.rd_data``
``ref_rows_done``   in   10     from ``ref_builder.rows_done``
``ref_row_words``   in   5      from ``ref_builder.row_words``
``odd_line_ready``  out  1      the windows of the next odd input line are loaded
``vx``              out  6      vector of the lane pair's block, pixels, signed
``vy``              out  6      vector of the lane pair's block, pixels, signed
``poor``            out  1      best SAD of that block above ``SAD_THRESH``
==================  ===  =====  =================================================

``vx``, ``vy`` and ``poor`` are combinational from ``tok_j`` and valid in
the token's cycle ``T``. They are 0 for pairs without own pixels.

Latencies
---------

Cycles are counted from the cycle ``T`` of a token, or from the cycle ``A``
in which a module's input is valid.

======================================================  ===============================
Path                                                    Latency
======================================================  ===============================
``w_binning``: pair to binned pixel of beat 0, beat 1   ``A + 1``, ``A + 2``
``ref_builder``: tap in odd cycle ``c`` to macro write  end of cycle ``c + 6``
``ref_builder``: tap to ``rows_done``, ``row_words``    valid in cycle ``c + 7``
``ref_builder``: ``rd_en`` in odd cycle ``n``           macro read at end of ``n + 1``,
                                                        ``rd_data`` in ``n + 2``
matcher: token to its stream read                       macro read at end of ``T + 4``
matcher: binned pixel to its differences, sums          end of ``A + 1``, ``A + 2``
matcher: last pixel of a block row to picked vector     end of ``A + 21``
matcher: token to ``vx``, ``vy``, ``poor``              cycle ``T``
======================================================  ===============================

In the top the line buffer hands a pair to ``w_binning`` in cycle ``T + 4``,
so the binned pixels of pair ``j`` reach the matcher in cycles ``T + 5`` and
``T + 6``, and its differences are taken in ``T + 6`` and ``T + 7``.

Reference macro schedule
------------------------

``ref_builder`` loads the input registers of each macro at every edge: at the
end of an even cycle with the write of the next cycle, and at the end of an
odd cycle with the matcher's read of the next cycle. Writes therefore happen
at the ends of odd cycles and reads at the ends of even cycles. A tap in odd
cycle ``c`` has its W-site words registered at the end of ``c``. One set of
three multipliers weighs the even site's word in ``c + 1`` and the odd
site's in ``c + 2``, ``west12`` follows a cycle later for each, the binned
word is formed at the end of ``c + 4`` and the write registers take it at the
end of even cycle ``c + 5``. Binned row ``r`` (running) is written to macro
``(r mod 32) mod 4`` at word ``((r mod 32) / 4) x 32 + g``.

The matcher sends at most one read request a cycle, registered at the end
of an even cycle, and it names one word in each macro that it reads. Stream
words come first. The token of pair ``j`` of an odd line asks for the stream
word that the pixels of pair ``j + 2`` will need. Its decode is registered at
the end of cycle ``T``, the request at the end of ``T + 2``, the macro reads
at the end of ``T + 4``, the word is registered at the end of ``T + 5`` and is
in the queue at the end of ``T + 6``. A window load takes any read slot that
the stream leaves free.

The table gives one odd line ``y`` at ``LANES = 2`` in steady state, with
cycle 0 the token of pair 0 and pairs two cycles apart. A read is listed by
the cycle at whose end the macros read.

==============  ==============================================================
Read at end of  Use
==============  ==============================================================
4, 6            free (window loads of the next odd line, when a block is free)
8 to 20         stream words ``w0 + 9`` to ``w0 + 15`` of block 0's rows
22              free
24 to 36        stream words of block 1's rows
38              free
40 to 52        stream words of block 2's rows
54 to 66        free
68 to 130       the following even line: all 32 slots free for window loads
==============  ==============================================================

A block's window is free for the next odd line once its active windows have
taken it (at the end of cycle 13 + 16b for block ``b``), or, at the end of a
block row, once its pick is done (end of cycle 49 + 16b). A load also waits
until its row and word are written. Each block then needs two cycles to set
up its rows and 9 load requests, so the 27 loads of line ``y + 2`` fill most
of the 37 free slots from cycle 38 to cycle 120. Traced at the largest
predictors, the last load of a line inside a block row reads at the end of
cycle 108 and ``odd_line_ready`` rises in cycle 112. At the end of a block
row the last load reads at the end of cycle 110 and ``odd_line_ready`` rises
in cycle 114. The first pair of line ``y + 2`` is due in cycle
128.

The prefetch delivers state line ``y + 16`` while input line ``y`` runs, one
tap every two cycles, so the macros see at most one write every two cycles,
always at the end of an odd cycle, where it never meets a read.

No macro sees two accesses in a cycle:

1. Each macro has one set of input registers, loaded at every edge with at
   most one access for the next cycle, a write after an even cycle and a read
   after an odd one. A tap that arrived in an even cycle would reach the
   write registers after an odd cycle and be lost. Assertions check that taps
   come in odd cycles, that a binned word reaches the write registers only at
   the end of an even cycle, and that each macro reads only in even cycles
   and writes only in odd ones.
2. A read request comes from one block, stream or load, never both. The four
   candidate rows of a block are
   ``clamp(by + clamp(pby + q - 2, -8, 7), 0, H/2 - 1)`` for ``q = 0`` to 3.
   Each step in ``q`` raises the row by 0 or 1, so the rows are consecutive
   or equal, and rows with the same ring slot mod 4 are the same row and read
   the same word. An assertion checks every request for two rows on one
   macro.

The request is built by a decode per macro. Macro ``m`` is enabled when the
ring slot of any of the four rows is ``m`` mod 4, and its address is the OR
of the words of those rows, which are all the same word. Keep the bases of
part selects constant in this decode. A write such as
``request_addr[8 * slot +: 8]`` with a variable ``slot`` is legal, but Yosys
writes it out as a select with a negative base, and Verilator cuts that base
to the width of the vector's index, so in the netlist that the mutant check
simulates the addresses of macros 1 to 3 are lost.

The window contexts, the picked and lane vectors, the busy flags and the
windows have one entry (or one group of four rows) for each of the three
blocks. Read them with the two-bit block index split into its bits: bit 1
selects block 2, and bit 0 chooses between blocks 0 and 1. An index of 3,
which the counters never hold, then reads block 2, and no read can pass the
end of a table. A plain read at that index gives x in the RTL.

Every read also checks its row. The row must lie within -8 to +7 of the
line's binned row, its words must be written (the row is complete, or it is
the row in progress and the word is below ``row_words``), and it must be
fewer than 32 rows old, so that the ring still holds it.

The checks of the streaming line take its binned row, its running count and
its ring slot from the target, which is one odd line ahead. The row before
``target_by`` is ``target_by - 1``, or the last row of the stripe when
``target_by`` is 0. The count is ``target_count - 1``, and the slot is the
line's place in the frame mod 32 (``16 * (k * cfg_block_rows mod 2) + by``
mod 32). An assertion checks that ``target_slot`` always equals that sum, so
the checks need no registers that synthesis would keep. The token that
raises ``advance`` is checked against the target one cycle earlier, while it
is still at the inputs.

Reset
-----

Each module registers ``rst`` in one flip-flop of its own and resets its
registers from that copy, so the reset net of a unit starts next to its
registers and is never part of a critical path. Every unit therefore enters
and leaves reset one cycle after ``rst``. An input that arrives in the first
cycle after ``rst`` falls is lost, so the first pair, tap or token must come
no earlier than the second cycle. In the top the first token comes many
cycles later, because the pixel stream waits for the configuration after a
core reset.

Only control registers reset: valid bits, counters, pointers, states, flags,
the picked and lane vectors and ``odd_line_ready``. Windows, the stream
queue, differences, sums, scan candidates, window contexts, the holding
register and the multiplier pipeline of ``ref_builder`` carry no reset,
because each is loaded before it is read. The active sums are the one
exception: block 0 of the first odd line after a reset has no rotation that
clears it, so the reset copy also drives the shared clear of the active sums.
``vx``, ``vy``, ``poor`` and ``odd_line_ready`` are 0 from the first cycle
after ``rst`` falls, and the unit test checks that no control output is
unknown after reset in four-state simulation.

Sum timing
----------

A cycle without a pixel loads a zero difference, so the active sums add in
every cycle and need no hold path. The rotation and the clear are decoded a
cycle ahead into ``sum_rotate`` and ``sum_clear``, so each sum register sees
only flip-flop outputs on its selects. The adder adds the 13-bit magnitude to
the low 13 bits of a sum and takes the high 8 bits either as they are or
incremented, by the carry out of the low part. The carry therefore never
ripples through the high bits.

Admission and read-stream stalls
--------------------------------

``odd_line_ready`` rises when all 27 window loads of the next odd line have
landed and every row that the line's stream will read is complete. A load
waits until its row and word are written, so a stall of the read stream
delays the loads and then the odd line, never a pixel inside a line. The rows
needed depend on the predictors: at the largest vertical predictor they reach
``by + 7``, the rows of lines ``y + 13`` and ``y + 14``, and with small
predictors only ``by + 1``. In the unit test at ``LANES = 2`` a 150-cycle
stall at the largest predictors delayed one odd line by 114 cycles, and a
1000-cycle stall with small predictors delayed one by 188 cycles.

The ring holds 32 binned rows. An odd line reads rows ``by - 8`` to
``by + 7``, and the prefetch rule that state line ``P`` starts only after
input line ``P - 16`` has begun keeps the builder at row ``by + 8`` or below
while the line runs, so 17 rows are in use.

Unit test
---------

``tests/unit/matcher/run.sh`` builds a Verilator testbench for ``LANES = 2``
and ``LANES = 1``. The testbench drives ``w_binning``, ``ref_builder`` and
``block_matcher`` as the sequencer, line buffer and prefetch would, and
checks every pick and the vector of every own lane pair against
``golden.py``, which computes the specification's formulas directly. The
cases are listed below.

===============  ============================================================
Case             What it covers
===============  ============================================================
``basic``        2 stripes of 2 block rows, no motion
``frames``       3 frames of 3 stripes, so that the rings run on across
                 stripes and the target returns to line 1 at each frame
``reset``        a reset in mid-frame, after which the frame starts again
``pan_up``       motion (+16, +14) over 9 block rows, so that the predictors
                 reach (+16, +14) and the clamps at the east edge and the
                 stripe's bottom apply
``pan_down``     motion (-16, -16), west and top clamps, the other W diagonal
``flat``         a flat picture: every candidate ties, index 0 wins, and the
                 predictor walks to (-16, -16)
``random_gaps``  random pictures, 30 % gaps between pairs, 20 % gaps in taps
``stall_small``  a read-stream stall before state line 40 (1000 cycles at
                 ``LANES = 2``, 2500 at ``LANES = 1``)
``stall_large``  a stall at the largest predictors (150 and 400 cycles)
``corrupt``      one expected SAD off by one, which the testbench must reject
``early``        odd lines admitted without ``odd_line_ready``, which the
                 matcher's assertions must stop
===============  ============================================================

The cases without stalls also require that no odd line waits for its
windows. The ``+trace=LINE`` plusarg prints the read requests, picks and
``odd_line_ready`` for an odd line of stripe 0 and the line after it.
