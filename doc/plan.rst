Ceiba-TNR specification
=======================

Ceiba-TNR is the RGBW remosaic and recursive temporal denoise engine of the
camera ISP. It takes raw RGBW pixels in 128-pixel stripes, matches every
32 x 32 pixel block against the scene estimate of the previous frame, corrects
the estimate at every pixel with a per-pixel Kalman gain, and sends out a
Bayer image and the updated estimate. The estimate lives in DRAM and is
updated in place, so the block holds only a 64-line window of it.

The block is one flat ASAP7 level, ``ceiba_tnr``, clocked by ``core_clk`` at
1.6 GHz (period 0.625 ns; the 1.475 GHz grade of release 1.4 runs at
0.6779 ns) and ``apb_pclk`` at 200 MHz. It contains 44 SRAM
macros. ``LANES`` is the only size parameter. The built configuration has
``LANES = 2``, which gives 3.2 Gpixel/s raw and 2.40 Gpixel/s of own pixels
after the stripe overlap at 1.6 GHz (2.95 and 2.21 Gpixel/s at 1.475 GHz), against the 2.0 Gpixel/s that a 7680 x 4320 frame
needs in its 16.6 ms readout. ``LANES = 1`` is accepted and halves both.
``LANES = 3`` stops at elaboration, because the 128-bit state streams carry
two words a cycle and a six-pixel pair would straddle a 32-pixel block.

Frame geometry
--------------

A frame is ``W`` pixels wide and ``H`` lines high, with ``W = 96 * STRIPES``
(1 to 80 stripes) and ``H = 32 * BLOCK_ROWS`` (2 to 135 block rows). Both
are set in the ``FRAME`` register. A 7680 x 4320 frame has 80 stripes and
135 block rows.

A stripe is 128 pixels wide. Stripe ``k`` covers frame columns ``96k - 16``
to ``96k + 111`` and owns columns ``96k`` to ``96k + 95``. Inside a stripe,
columns are counted from 0 to 127 as window columns (``w = x - 96k + 16``), so
the own columns are window columns 16 to 111. Window columns outside the frame
(0 to 15 of stripe 0, 112 to 127 of the last stripe) arrive on both input
streams like any other, and their values are never used.

Each stripe runs the whole frame height, line 0 to ``H - 1``, before the next
starts. All four streams carry stripe lines in this order. Within a frame,
lines are also counted by a running line number ``n = k * H + y``. The memory
rings below are indexed by ``n``, so a stripe change costs no cycles.

Binned coordinates halve both axes. Binned column ``bx`` covers window (or
frame) columns ``2bx`` and ``2bx + 1``, binned row ``by`` covers lines ``2by``
and ``2by + 1``. Window binned columns run 0 to 63, and own blocks cover
window binned columns 8 to 55.

Colour filter and Bayer patterns
--------------------------------

The sensor pattern repeats every 4 x 4 pixels. With ``x' = x + CFA.x_phase``
and ``y' = y + CFA.y_phase`` (frame coordinates, phases 0 to 3), a pixel is W
when ``x' + y'`` is even. Otherwise its colour is R, G or B by the quad
position ``(x' / 2) mod 2``, ``(y' / 2) mod 2``:

==========  ==============  ==============
 quad        x'/2 even       x'/2 odd
==========  ==============  ==============
 y'/2 even   R               G
 y'/2 odd    G               B
==========  ==============  ==============

Every 2 x 2 quad that starts at an even ``x'`` and ``y'`` therefore holds two
W pixels on one diagonal and two pixels of one colour on the other.

The output is a Bayer image. With ``u = (x + CFA.bayer_x) mod 2`` and
``v = (y + CFA.bayer_y) mod 2``, the output pixel at ``(x, y)`` is R for
``(0, 0)``, G for ``(1, 0)`` and ``(0, 1)``, and B for ``(1, 1)``.

Number formats
--------------

=================  ==========  =============================================
Quantity            Bits        Format
=================  ==========  =============================================
Raw pixel           12          unsigned integer
State R, G, B       16 each     unsigned, 12.4 fixed point (pixel value x 16)
State variance P    16          unsigned, units of 1/4 LSB squared
State word          64          ``{P, B, G, R}``, R in bits 15:0
Binned W            13          sum of two 12-bit W values
SAD                 21          sum of 256 absolute differences of 13 bits
Gain K              11          0 to 1024, units of 1/1024
=================  ==========  =============================================

``sat16(v)`` clamps ``v`` to 0 to 65535. ``>>>`` is an arithmetic shift right
(the floor of the quotient), ``>>`` a logical one.

The W estimate of a state word is

    ``west(s) = sat16((WEST.wr * R + WEST.wg * G + WEST.wb * B) >> 8)``

in 12.4 units, and ``west12(s) = min(west(s) >> 4, 4095)`` in pixel units.

Update of one pixel
-------------------

Every own pixel ``(x, y)`` of a stripe is updated from its observed value
``obs``, the state word ``s = {P, B, G, R}`` fetched at its displaced position
(see Warp fetch), the channel ``ch`` of the pixel in the sensor pattern, and
the poor-match flag ``poor`` of its block. The steps are exact integer
arithmetic:

1. ``Q = poor ? sat16(Q_BASE + Q_POOR) : Q_BASE``
2. ``Pp = sat16(P + Q)``
3. ``Rn = NOISE[obs >> 8]``, one of 16 table entries
4. ``K = (Pp + Rn == 0) ? 0 : floor(Pp * 1024 / (Pp + Rn))``
5. ``pred`` is R, G or B of ``s`` for a colour pixel and ``west(s)`` for W
6. ``e = obs * 16 - pred``, signed
7. ``g = (K * e) >>> 10``
8. For a colour pixel, that channel becomes ``sat16(c + g)`` and the others
   keep their values. For a W pixel, each channel ``c`` of R, G and B becomes
   ``sat16(c + ((g * SPREAD.sc) >>> 7))`` with its own spread weight ``sc``.
9. ``P' = (Pp * (1024 - K)) >> 10``

The updated word ``{P', B', G', R'}`` goes out on the write stream. The Bayer
output at ``(x, y)`` takes the updated channel that the Bayer pattern names
there, as ``min((c' + 8) >> 4, 4095)``.

Block matching
--------------

A block is 32 x 32 pixels, or 16 x 16 binned pixels. Block row ``R`` of a
stripe covers lines ``32R`` to ``32R + 31``, and own block ``b`` (0 to 2)
covers window columns ``16 + 32b`` to ``47 + 32b``.

The current binned picture is the sum of the two W pixels of each quad:

    ``cur(bx, by) = obs(2bx + a, 2by) + obs(2bx + 1 - a, 2by + 1)``

where ``a = 0`` when ``CFA.x_phase + CFA.y_phase`` is even and 1 otherwise.
The reference binned picture is built the same way from the previous frame's
state, with ``west12`` at the same two sites:

    ``ref(bx, by) = west12(s(2bx + a, 2by)) + west12(s(2bx + 1 - a, 2by + 1))``

Candidates are indexed ``i = 0`` to ``32 * LANES - 1``. The offset of
candidate ``i`` in binned units is

==========  ======================  ========================
 LANES       ox                      oy
==========  ======================  ========================
 2           ``(i mod 16) - 8``      ``(i / 16) - 2``
 1           ``(i mod 8) - 4``       ``(i / 8) - 2``
==========  ======================  ========================

so the table covers four consecutive binned rows. For a block with predictor
``(pbx, pby)`` in binned units, candidate ``i`` is clamped to the vector range
before its SAD is taken:

    ``vbx = clamp(pbx + ox, -8, 8)``, ``vby = clamp(pby + oy, -8, 7)``

Its SAD is taken over the 256 binned pixels of the block, with the reference
position clamped to the frame (``fx`` is the frame binned column):

    ``SAD_i = sum |cur(fx, by) - ref(clamp(fx + vbx, 0, W/2 - 1), clamp(by + vby, 0, H/2 - 1))|``

The block's vector is the candidate with the lowest SAD, the lowest index on a
tie, as ``(vx, vy) = (2 vbx, 2 vby)`` in pixels, so ``vx`` runs -16 to 16 and
``vy`` -16 to 14. Its best SAD is kept with it. The predictor of block row
``R`` is the vector of the same block in row ``R - 1`` of the same stripe, and
(0, 0) for row 0.

Clamping merges candidates but never puts two different rows in one reference
macro, because the four rows are consecutive before the clamp.

Warp fetch
----------

Own pixel ``(x, y)`` of block ``(R, b)`` with vector ``(vx, vy)`` reads the
previous frame's state word at

    ``(clamp(x + vx, 0, W - 1), clamp(y + vy, 0, H - 1))``

in frame coordinates. Its block is poor when the block's best SAD is greater
than ``SAD_THRESH``. The source always lies inside the stripe's window.

Write stream and side buffer
----------------------------

Each write-stream line carries 112 words: the 96 updated own words of the
line in column order, then the 16 previous-frame words of window columns 96 to
111 of the same line, as read from the window. The memory fabric writes the
first 96 words to the estimate in DRAM and the last 16 to a side buffer one
stripe wide. The next stripe's read stream takes its west margin (window
columns 0 to 15) from that side buffer, so every read of a frame sees only
previous-frame values. The interface specification gives the fabric's
addressing.

Reference model
---------------

``model/ceiba_tnr_model.py`` computes every output of a frame from the frame's
input pixels, the previous estimate and the configuration, with the
arithmetic above. It is the reference that the testbench's expected data come
from.

Pipeline
--------

The engine runs in lock step and advances in pairs. A pair is two input beats
of one line, beats ``2j`` and ``2j + 1``, which hold window columns
``2 LANES j`` to ``2 LANES j + 2 LANES - 1``. A line has ``64 / LANES``
pairs. Every pair starts on an even cycle, the read slot, and its second
cycle is the write slot. The intake holds a lone beat until its partner
arrives, and nothing stalls once a pair is admitted.

The sequencer keeps two positions. The input position is the stripe, line and
pair of the next input pair. The lane position runs 32 lines behind it in
running line number. An admitted pair carries the input pair at line ``n``
and, when ``n >= 32`` within the frame, the lane pair of line ``n - 32`` at
the same pair index. After the frame's last input line the sequencer issues
32 more lane lines with input closed (drain). The drain begins once the
prefetch has written the frame's last state line, which the input can
outrun by up to 14 lines while the read stream stalls (change
``drain_wait``, ``doc/eco.rst``).

Lane pairs 0 to 3 and 28 to 31 of a line (LANES = 2; pairs 0 to 7 and 56 to
63 at LANES = 1) hold no own pixels. The trailing ones read the 16 side words
(window columns 96 to 111 of the lane line) and pass them through the update
lanes unchanged, so they leave on the write stream after the own words.

Admission
---------

The sequencer admits a pair on an even cycle when all of these hold:

- the frame is running (configuration loaded, priming done, not draining),
- both beats of the input pair are in the intake,
- the Bayer and write-stream skid buffers have room for everything already in
  flight and this pair,
- for the first pair of an odd line ``y``, the block matcher reports that its
  window loads for line ``y`` are complete.

The window loads for an odd line ``y`` read the binned reference rows where
the predictors of its blocks place them, from 8 rows above to 7 rows below
its own, so never beyond the row of lines ``y + 13`` and ``y + 14``. When the
read stream stalls, the input stops at the first odd line whose window loads
need a reference row that has not been written. At most 30 more input lines
are admitted after the read stream stops, when every predictor points 16
lines up, and the pixel port takes up to 7 beats of the next line.

Prefetch
--------

The prefetch takes the read stream into the state window. It writes window
line ``P`` (running number) into ring slot ``P mod 64`` under two rules:

- line ``P`` starts only after input line ``P - 16`` has begun (lines 0 to 15
  of a frame are taken during priming),
- the group of window columns ``4g`` to ``4g + 3`` of line ``P`` is written
  only after the lane read of pair ``g + 5`` (LANES = 2; pair ``2g + 10`` at
  LANES = 1) of lane line ``P - 48`` has been issued, or the lanes have passed
  that line. Lane line ``P - 48`` is the last to read slot ``P mod 64`` before
  it is overwritten, and no lane pixel reads more than 16 columns east of its
  own.

With these rules the prefetch runs about 20 cycles behind the lanes, a line of
64 cycles stays 64 cycles long in steady state, and the 64 slots are enough.

Frame start and end
-------------------

Between frames the engine is idle, and ``pix_in_ready`` is low while no beat
is offered. An offered beat without ``pix_in_sof`` is discarded: ``ready``
rises in the cycle after the intake sees it, and the beat is taken. This
holds from the first edge after the last output beat of the frame before, so
a beat offered throughout is taken at the third edge after that beat. After a
core reset it holds once the configuration has landed. A beat with
``pix_in_sof`` is taken and held in the intake. Once it is held, the
sequencer takes any applied
configuration into its active copy, then primes: the prefetch takes state
lines 0 to 15 of stripe 0 from the read stream (which must start with
``st_rd_sof``). Input is then admitted. After the frame's last input line the
lanes drain 32 line times with input closed, so every output pixel and state
word of a frame leaves the block before the next ``pix_in_sof`` is accepted.
Priming and draining cost about 3,100 cycles (2.1 us) a frame at
``LANES = 2`` and about 5,150 cycles (3.5 us) at ``LANES = 1``, where the
drain of 32 lines of 128 cycles dominates. A 7680 x 4320 frame takes 15.0 ms.

Memory schedules
----------------

Every macro has one port and sees at most one access per cycle. Every macro
has an RTL assertion that checks this.

Raw line buffer (8 x 256 x 32). Line ``n`` is kept in slot ``s = n mod 32``.
Macros ``2p`` and ``2p + 1`` with ``p = s mod 4`` hold it, each word two
12-bit pixels in bits 23:0. At LANES = 2, beat ``2j`` goes to macro ``2p`` and
beat ``2j + 1`` to ``2p + 1``, both at word ``(s / 4) * 32 + j``. At LANES = 1
the pair ``j`` is one word, in macro ``2p + (j mod 2)`` at word
``(s / 4) * 32 + j / 2``. In the read slot of a pair both macros of the lane
line's slot are read. In the write slot the input pair is written. On odd
lines the macros of line ``n - 1`` are read in the read slot for binning. Lines
``n``, ``n - 1`` and ``n - 32`` share a slot modulo 4 only for ``n`` and
``n - 32``, which are read and written in different cycles.

Binned reference (4 x 256 x 32). Binned row ``r`` (running) is kept in slot
``rs = r mod 32``, in macro ``rs mod 4`` at words ``(rs / 4) * 32`` to
``(rs / 4) * 32 + 31``, two 13-bit pixels a word (bits 12:0 the even binned
column). The reference builder writes in odd cycles only and the matcher
reads in even cycles only.

State window (32 x 256 x 64). Window column ``c`` is in bank ``c mod 8``.
Line ``n`` is in slot ``t = n mod 64``, in macro ``t mod 4`` of the bank, at
word ``(t / 4) * 16 + c / 8``. Every bank reads in even cycles and writes in
odd cycles. In a read slot the fetch unit reads the lane pair's words; their
columns are consecutive or clamped together, so no bank is asked for two
words. In a write slot the prefetch writes four consecutive columns.

Warp fetch stations
-------------------

The fetch latency counts from the edge at which the fetch unit registers an
address (edge 0) to the edge at which the state word is in the lane's input
register. It is six cycles. The raw pixel, read from the line buffer in the
same read slot, is delayed to match.

======  =============================================  ==========================
 Edge    Register                                       Place
======  =============================================  ==========================
 0       fetch address (bank, macro, word)              central spine
 1       address station                                beside the fetch unit
 2       SRAM address (inside the macro)                bank
 3       bank read-data register, after 4-to-1 select   channel beside the bank
 4       data station                                   between channel and spine
 5       crossbar output, 8 to 1 for each word          central spine
 6       lane input register                            lane
======  =============================================  ==========================

The prefetch write path has the same stations in the other direction: the
intake register at edge 0, a write station at the head of the bank channel at
edge 1 and the SRAM write at edge 2. Both paths take two edges from issue to
the macro, so a prefetch write issued after a read reaches the macro after it.

Clocks, resets and modes
------------------------

==========  =============  ===================  ==================
 Clock       Port           Period, ``func``     Period, ``shift``
==========  =============  ===================  ==================
 core_clk    ``core_clk``   0.625 ns             5.0 ns
 apb_pclk    ``apb_pclk``   5.0 ns               5.0 ns
==========  =============  ===================  ==================

The clocks are asynchronous. Setup uncertainty is 20 ps and hold uncertainty
8 ps on both, in both modes. In ``shift`` the tester drives both clocks at
200 MHz with ``scan_en`` high. Scan chains never mix the two domains.

Each reset port is active low and asynchronous at the pin. It passes a
two-stage synchronizer in its own domain. Every control register (valid
bits, counters, pointers, states, flags and configuration) resets
synchronously, because the kit's scan flip-flops have no reset pin. Registers
that hold only data qualified by a valid bit, skid-buffer and window storage,
and sums that are loaded before they are used carry no reset, which saves
about one gate for each of some 20,000 data bits. The
synchronized reset is ORed into every clock gate's enable.

==============  ==========================  ===================================
 Reset           Minimum length at the pin   Ports that stop accepting
==============  ==========================  ===================================
 core_rst_n      4 core_clk cycles           pixel, state and output streams
 apb_presetn     4 apb_pclk cycles           APB (``pready`` held low)
==============  ==========================  ===================================

A transfer can still complete at the first and second rising edge of the
port's clock after the pin falls. From the third edge on, ``pix_in_ready``,
``st_rd_ready``, ``bay_out_valid`` and ``st_wr_valid`` are 0 while the core
is in reset, and ``apb_pready`` is 0 while the APB side is in reset. The first
transfer is accepted no earlier than the third edge after the pin rises.

Both minimum lengths hold at 625 ps as at 677.9 ps, and neither changes
with the 1.6 GHz grade:

==============  ============  ===========================================================
 Reset           At 625 ps     What it must cover
==============  ============  ===========================================================
 core_rst_n      2.5 ns        Its own synchronizer and the three port copies, all counted
                               in ``core_clk`` cycles. The wire to the first stage is
                               bounded to one ``core_clk`` period, so it scales with the
                               clock. The APB side need not see the pulse, which is
                               shorter than one ``apb_pclk`` period at either grade. The
                               core holds the configuration-needed level after the reset
                               until a transfer lands, and captures a transfer still in
                               flight again from the held set.
 apb_presetn     20 ns         Its own synchronizer, in ``apb_pclk`` cycles, and the
                               core's synchronizer of the pin, which needs two
                               ``core_clk`` edges after the wire's bound of one period,
                               1.875 ns in all, and sees the pin for 32 ``core_clk``
                               cycles.
==============  ============  ===========================================================

A core reset alone clears the pipeline and the rings, returns the active
configuration to the register defaults, and sets the core's configuration-needed flag. The APB side
sees that flag through a synchronizer and sends its whole configuration again.
The core keeps ``pix_in_ready`` low until it has landed. After the reset both
input streams discard beats until their own ``sof``. The memory fabric is
expected to abort its read and write frames and restart them at the next
frame.

An APB reset alone returns the APB registers to their defaults. The core keeps
its active and pending configuration and finishes the frame. The APB side
sends nothing after its own reset unless the core asks for a configuration.

Configuration
-------------

Software writes the configuration registers and then sets ``CTRL.apply``. The
APB side then transfers the whole set to the core by a four-phase handshake,
with the data held stable until the core acknowledges. ``STATUS.apply_busy``
is 1 from the write of ``CTRL.apply`` until the handshake is complete, and
while the core is out of reset it falls six ``apb_pclk`` cycles after the
write completes, at either core clock period. A write to a configuration
register while it is 1 is refused with ``pslverr`` and changes nothing. The
core keeps the transferred set as pending and makes it active in the gap
before the next frame starts priming, so one frame always runs on one
configuration. The core captures the data only while it sees the
APB side out of reset, through its own synchronizer of ``apb_presetn``, which
acts before the APB side's registers can change. This needs three
``core_clk`` periods to be shorter than two ``apb_pclk`` periods, which holds
in ``func`` with a wide margin (1.875 ns against 10 ns at 625 ps). A frame
that starts with no pending set runs on the active one.

Metal revision
--------------

``ID`` bits 15:12 hold the metal revision. It is 0 in the base layout of a
release, and every metal-only change raises it by one, so software can tell
the revisions of one base apart. Each bit is driven by one of two tie cells,
one high and one low, and both stay in the base layers. A metal-only change
moves a bit from one tie to the other by rewiring alone. The field's value is
a parameter of the RTL (``METAL_REVISION`` of ``apb_regs``), which the change
raises with the layout.

Poor-match flag
---------------

``STATUS.poor_seen`` first came in release 1.2 as a metal-only change built
from spare cells. From release 1.3 the base RTL holds it, in the
configuration crossing (``config_cdc``):

- A collector on ``core_clk``, set by a lane beat that takes the poor-match
  decision (lane 0's stage-0 ``valid`` high, ``pass`` low and ``poor``
  high), and cleared by the core reset and in a frame's first cycle
  (``frame_active`` high, ``frame_active_held`` low). At ``LANES`` = 1 and 2
  every lane takes the same ``valid``, ``pass`` and ``poor`` in the same
  cycle, since the lanes of one beat share a block, so lane 0's beat stands
  for all of them. The matcher's ``poor`` output is not used, because it
  pulses during a frame's first 32 lines, while no lane updates, with the
  previous frame's last block row.
- A flag that copies the collector, together with the beat of that cycle,
  on the sequencer's ``frame_done`` pulse. The pulse comes in the ninth
  cycle of the flush. The frame's last pair was admitted in the cycle before
  the flush began, and its second beat passes lane stage 0 eight cycles
  later, so the flag holds the whole frame. The flush then waits for that
  beat's write credits, which return 24 cycles after its admission, so
  ``frame_active_held`` falls 17 cycles after the copy, more than the
  minimum lead that ``doc/interface.rst`` derives for a coherent ``STATUS``
  read.
- A two-stage synchronizer into ``apb_pclk`` without reset (``sync_2ff``
  with ``USE_RESET`` = 0), so that an APB reset alone leaves the bit as the
  core last set it, as in release 1.2.

Between back-to-back frames ``frame_active`` is low for at least five
``core_clk`` cycles at the ports, less than one ``apb_pclk`` cycle. The
intake takes the next ``sof`` beat only once the sequencer is idle, and the
beat needs four more cycles to reach the sequencer, so no stimulus at the
ports gives a shorter gap (the probes of release 1.3 saw 5 cycles in every
gap of up to 16).

Both core flip-flops are clocked by the free-running ``core_clk`` of the
configuration crossing's core side, never behind a unit's clock gate, which
would lose the clear at a frame's start.

Marker errors
-------------

Within a frame the position counters, set by the configuration, decide where
lines and frames end. A beat whose ``sof`` or ``eol`` disagrees with its
position sets a sticky error bit (``STATUS.pix_marker_err`` or
``STATUS.st_marker_err``) and is otherwise used by its position. When a frame
is expected to start, beats without ``sof`` are discarded on either input and
set no error bit.

The sticky bits clear when a frame takes a pending configuration, at the
frame's start once its pixel ``sof`` beat is held. That frame's own errors,
its ``sof`` beat's included, are kept, whether the set became pending by
``CTRL.apply`` or by the transfer after a core reset. A frame that starts
with no pending set clears nothing, and a transfer that lands during a frame
clears nothing by itself.

Clock gating and idle power
---------------------------

Each unit has a clock gate near the root that closes when the unit holds no
valid pair, and register groups have gates on their enables. Every gate is an
integrated clock-gate cell behind the ``clock_gate`` wrapper, with its test
enable on ``scan_en``. Each SRAM macro also has a gate of its own, below
its unit's gate, that passes a clock edge only in a cycle in which the
macro's ``ce`` is high, so a macro's clock runs only when it is read or
written. ``ce`` stays on the macro too. In blanking (clock running, no
pixels) only the sequencer, the intake and the APB crossing are clocked.
