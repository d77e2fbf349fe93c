Update lane and register side
=============================

This page describes ``update_lane``, ``apb_regs``, ``config_cdc``,
``sync_2ff`` and ``clock_gate``. Every unit resets synchronously on an
active-high ``rst`` that the top takes from a reset synchronizer.

Update lane
-----------

The lane applies the update of one pixel (specification, Update of one
pixel) to one beat a cycle. Its first register is the lane input register,
which loads at edge 6 of the warp fetch. A beat at the inputs in cycle ``T``
is at the outputs in cycle ``T + LATENCY``, with ``LATENCY = 13``. Nothing in
the lane stalls.

=================  ====  =====  ====================================================
Port                Dir   Bits   Meaning
=================  ====  =====  ====================================================
``clk``, ``rst``    in    1      core clock (the lanes' gated clock), reset
``valid``           in    1      a beat is present
``pass``            in    1      side word: the word leaves unchanged
``word``            in    64     state word ``{P, B, G, R}``
``obs``             in    12     raw pixel
``x2``, ``y2``      in    2      frame column and line, mod 4
``poor``            in    1      the block's match is poor
``cfg_*``           in    \-     active configuration, named as at ``config_cdc``
``valid_out``       out   1      ``valid`` after ``LATENCY`` cycles
``pass_out``        out   1      ``pass`` after ``LATENCY`` cycles
``word_out``        out   64     updated word ``{P', B', G', R'}``
``bayer``           out   12     Bayer pixel of the updated word
=================  ====  =====  ====================================================

For a pass word the lane forces ``Q = 0`` and ``K = 0``, so the word leaves
unchanged and ``bayer`` is the rounded pick of the unchanged word. The lane
keeps its own copy of the small configuration fields (weights, spreads,
``Q_BASE``, the saturated sum of ``Q_BASE`` and ``Q_POOR``, phases). Every
copy loads from the active set at every edge of the lane clock. That clock
is gated, and a new set can arrive while it is stopped, but the edge that
takes the first beat into the input register loads the copies too, so they
are current when stage 1 uses them. The sum is taken from the active set for
the same reason, because a sum of the copies would lag them by one edge.
The noise table is read straight from ``cfg_noise``.

=======  ===================================================================
 Stage   Work
=======  ===================================================================
 0       lane input register
 1       ``Pp = sat16(P + Q)``, ``Rn`` from the table, channel and Bayer
         position, W weight products in halves
 2       ``D = Pp + Rn``, ``3D``, the first quotient bit, W products summed
 3       ``west``, quotient bits 9 and 8
 4       ``e = obs * 16 - pred``, quotient bits 7 and 6
 5 to 7  quotient bits 5 to 0, ``K`` complete in stage 7
 8       ``e * K`` and ``1024 - K`` in parts
 9       ``g = (K * e) >>> 10``, ``Pp * (1024 - K)`` in parts
 10      ``g * sc`` in parts for R, G and B, ``P'``
 11      channel deltas, the Bayer channel's old value plus 8 and its delta
 12      ``sat16`` of each channel, Bayer rounding and clamp (output register)
=======  ===================================================================

Divider
~~~~~~~

``K = floor(Pp * 1024 / (Pp + Rn))`` is at most 1024, so the lane divides
``Pp`` by ``D = Pp + Rn`` as a fraction. The top bit of ``K`` is 1 only for
``Rn = 0``, and the remainder then starts at 0. Otherwise the remainder starts
at ``Pp``. Stages 3 to 7 are radix-4 restoring steps. Each step forms
``4r - D``, ``4r - 2D`` and ``4r - 3D`` in parallel (``3D`` is computed once
in stage 2 and carried), takes the largest that is not negative as the new
remainder and its multiple as two quotient bits. Where ``Pp + Rn = 0`` the
lane uses ``Rn = 1``, which gives ``K = 0`` as the specification asks and
keeps the divisor non-zero.

Reset
~~~~~

Only the control registers of the lane reset. These are the valid and pass
bits of every stage and the local copies of the configuration. The data
registers of the stages (``word``, ``obs``, positions, products, divider
steps, sums and the output word) carry no reset, because they are read only
where the valid bit beside them is 1. After a reset ``word_out`` and
``bayer`` are unknown until the first beat leaves, while ``valid_out`` and
``pass_out`` are 0.

The lane registers ``rst`` once (``reset_local``) and resets the valid and
pass bits of stages 1 to 12 from that copy, so the reset net from the
synchronizer ends at one flop in each lane. The copy lags ``rst`` by one
cycle:

- At the first reset edge the stages behind the input register still move
  once, so a beat that was due at the outputs in the next cycle leaves
  normally. The top's output units are in reset by then and drop it.
- The lane leaves reset one cycle after ``rst`` falls. The lane clock stops
  right after a reset while ``reset_local`` is still 1, and the first edge
  that the clock gives after that also loads the first beat. For that
  reason the input register's valid and pass bits and the configuration
  copies take ``rst`` directly, and the first beat after any reset is
  processed in full.

Size and timing
~~~~~~~~~~~~~~~

Synthesized alone at 0.6779 ns with the SS libraries and the project's
synthesis settings (LVT, RVT and SLVT, registers kept), one lane has 8,325
cells and 2,015 registers. Synthesis estimates that it meets the clock with
about 2 ps to spare after layout. The longest paths run through the first
divider step and the partial products of stages 1, 8, 9 and 10. The sum of
``Q_BASE`` and ``Q_POOR`` still meets with 200 ps of wire from the active
set in front of it. Timed with ideal clocks and before any repair, the worst
path (that sum) shows -62 ps.

APB registers
-------------

``apb_regs`` holds the register map of the interface specification in
``apb_pclk``. An access in the access phase takes one wait state, except one
set up just after an APB reset, whose first access cycle the synchronized
reset still holds (the interface specification gives the edges). The first
access cycle registers ``prdata``, ``pslverr`` and ``pready``, and ``pready``
is high in the second. ``prdata`` is 0 outside a read's completing cycle.
The synchronized reset also masks ``pready``. A transfer can therefore still
complete at the first and second edge after ``apb_presetn`` falls, but not
at the third.

=========================  ====  =====  =============================================
Port                        Dir   Bits   Meaning
=========================  ====  =====  =============================================
``clk``, ``rst``            in    1      ``apb_pclk``, synchronized APB reset
``apb_*``                   \-    \-     APB slave, as at the block's ports
``apply``                   out   1      one-cycle pulse: ``CTRL.apply`` accepted
``config_set``              out   378    every configuration register, packed
``apply_busy``              in    1      a transfer is waiting or in flight
``status_*``                in    1      ``STATUS`` bits 1 to 4, synchronized
=========================  ====  =====  =============================================

``CTRL.apply`` written while ``apply_busy`` is 1 is ignored without an error.
While ``apply_busy`` is 1 every write to a configuration register is refused,
whatever started the transfer, because the set must be stable until the core
acknowledges. ``apply_busy`` is therefore also 1 from the moment the core asks
for the configuration (after each core reset) until the set has landed, and
that includes the whole time the core is held in reset. The first reads after
an APB reset show it as 0, because its synchronizers reset with the APB side
(the interface specification gives the window).

Configuration crossing
----------------------

``config_cdc`` carries the 378-bit set from ``apb_pclk`` to ``core_clk`` by a
four-phase handshake.

1. The APB side raises ``request`` one APB cycle after ``CTRL.apply`` or
   after it sees ``cfg_needed``, and only while the previous acknowledge has
   fallen.
2. The core sees ``request`` through ``u_request_sync``. If it sees the APB
   side out of reset (``u_apb_reset_sync`` on the raw ``apb_presetn``), it
   loads the set into its pending copy in one cycle, clears ``cfg_needed``,
   sets ``cfg_pending`` and raises ``acknowledge``.
3. The APB side sees ``acknowledge`` through ``u_acknowledge_sync`` and lowers
   ``request``. The core then lowers ``acknowledge``, and the transfer ends
   when the APB side sees it low.

On ``cfg_load`` from the sequencer, and only while ``cfg_pending`` is 1, the
pending copy becomes active, ``cfg_pending`` clears and the sticky marker
error bits clear. A load without a pending set changes nothing. A later
transfer overwrites the pending copy, so the last applied set wins.

A core reset returns both copies to the register defaults, clears
``cfg_pending`` and sets ``cfg_needed``. The APB side then sends its whole set
again. An acknowledge lost to the reset does no harm, because ``cfg_needed``
stays set until a capture. An APB reset drops ``request`` and returns the
registers to their defaults. The core sees the raw pin after two core edges,
long before the third APB edge changes the registers, so it never captures a
set that is changing. It keeps both copies and finishes its frame. This rests
on the ratio of the clocks: three core periods must be shorter than two APB
periods, so the core period must stay below 3.3 ns. In ``func`` it is 0.68 ns.
In ``shift`` both clocks run at 200 MHz, but no configuration is transferred
there.

==============================  ===  ====  ============================================
Core-side port                  Dir  Bits  Meaning
==============================  ===  ====  ============================================
``core_clk``, ``core_rst``      in   1     core clock, synchronized core reset
``apb_presetn``                 in   1     raw APB reset pin
``cfg_load``                    in   1     take the pending set (frame gap only)
``pix_marker_error``            in   1     pixel marker error, one cycle per event
``st_marker_error``             in   1     state read marker error, one cycle per event
``frame_active``                in   1     the sequencer's frame state
``cfg_stripes``                 out  7     active ``FRAME.stripes``
``cfg_block_rows``              out  8     active ``FRAME.block_rows``
``cfg_cfa_x``, ``_y``           out  2     active ``CFA`` phases
``cfg_bayer_x``, ``_y``         out  1     active ``CFA`` Bayer phases
``cfg_wr``, ``_wg``, ``_wb``    out  8     active ``WEST`` weights
``cfg_sr``, ``_sg``, ``_sb``    out  8     active ``SPREAD`` weights
``cfg_q_base``                  out  16    active ``Q_BASE``
``cfg_q_poor``                  out  16    active ``Q_POOR``
``cfg_sad_thresh``              out  21    active ``SAD_THRESH``
``cfg_noise``                   out  256   active ``NOISE``, entry i in bits 16i+15:16i
``cfg_pending``                 out  1     a transferred set waits for ``cfg_load``
``cfg_needed``                  out  1     set by core reset, cleared by a capture
==============================  ===  ====  ============================================

Signals that cross
~~~~~~~~~~~~~~~~~~

Every signal that crosses leaves a register and enters either a two-stage
``sync_2ff`` or a register whose enable comes from one. The status levels are
independent bits, so each has its own synchronizer stage. ``frame_active`` is
registered in the core before it crosses, because the sequencer drives it
from logic.

For the crossing check you can use these entries, with the instance names of
the top (``u_apb_regs``, ``u_config_cdc``). The stages of each synchronizer
are ``sync_meta`` and ``sync_out``, and those with a reset are gated by the
domain's synchronized reset, which may need to be named in ``gated_by``.

.. code-block:: toml

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_config_cdc.request"]
   reason = "four-phase request, a level held until the acknowledge returns"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_config_cdc.acknowledge"]
   reason = "four-phase acknowledge, a level held until the request falls"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_config_cdc.needed", "u_config_cdc.pix_marker_sticky",
           "u_config_cdc.st_marker_sticky", "u_config_cdc.frame_active_held"]
   reason = "independent STATUS levels, each bit in its own synchronizer stage"

   [[crossing]]
   scheme = "qualified"
   from = ["u_apb_regs.*"]
   to = ["u_config_cdc.pending*"]
   reason = "the set is held from one APB cycle before request rises until acknowledge returns, and pending loads only on request seen through u_config_cdc.u_request_sync"

   [[crossing]]
   scheme = "reset"
   from = ["apb_presetn"]
   reason = "raw APB reset pin, synchronized in apb_pclk by the top and in core_clk by u_config_cdc.u_apb_reset_sync"

The qualified path from ``config_set`` to ``pending`` has at least one APB
period plus two core periods between the last change of the data and the
capture. A maximum delay of 5.0 ns on it (data path only) is therefore safe.
The paths into each ``sync_meta`` can take a maximum delay of one period of
the receiving clock.

Synchronizer and clock gate
---------------------------

``sync_2ff`` has the parameters ``WIDTH``, ``RESET_VALUE`` and ``USE_RESET``.
Each bit is a separate level. With ``USE_RESET = 0`` the two stages have no
reset at all, which a reset synchronizer needs. The raw pin is the first
stage's D, so two edges of an asserted pin assert the output, from any start
state.

``clock_gate`` wraps ``ICGx1_ASAP7_75t_R``. Its enable is ``enable | reset``,
so that a gated register sees the synchronized reset, and its test enable is
``test_enable``, which the top ties to ``scan_en``. Simulations use the
latch model in ``tests/models``, which holds the enable while the clock is
high, as the cell does.

Unit tests
----------

Both unit tests run in Verilator from their folders with ``make``. They report
progress as they run and end with ``1 passed, 0 failed``.

``tests/unit/lane`` drives 46,000 beats through the lane over 64 test
frames, one for each CFA and Bayer phase, with a fresh random configuration
per frame and a reset in mid-traffic. The lane clock is gated as in the top
(open in reset, with a beat and for 16 cycles after it), and each new
configuration arrives while it is stopped. A golden model written from the
specification's formulas checks every word and Bayer pixel, and the test fails
unless each corner has been reached: ``K = 0``, ``K = 1024``, ``Pp + Rn = 0``,
saturation low and high, the Bayer clamp, W and each colour, pass words,
saturated ``Q``, ``Pp`` and ``west``. It also fails if the clock was never
stopped, or if ``valid_out`` or ``pass_out`` is unknown out of reset.

``tests/unit/regs`` runs ``regs_tb`` from three random start states, once
more with a core clock of 3.2 ns near the limit above, and ``wrappers_tb``. ``regs_tb`` covers the reset values, each field of ``ID`` (a second
register file at metal revision 15 shows every revision bit also reading 1),
every register written
and read back, every refusal, the single wait state, apply and load, two
applies before one load, the sticky bits, a core reset at each of 120 core
cycles around a transfer, an APB reset at each APB cycle after an apply and
at 60 points 0.5 ns apart around the rise of ``request``, both resets
together at their minimum length, an access held across the APB reset pin,
and an access in the first cycle after each reset. It also checks that the
set is stable around every request, that the core never captures while it or
the APB side is in reset, and that no transfer completes at the third edge
after the pin falls or before the third edge after it rises. ``wrappers_tb``
checks the synchronizer's latency and reset value, and that the clock gate
passes each clock pulse whole or not at all.
