Ceiba-TNR interface
===================

This page gives every port, stream format and register of ``ceiba_tnr``
fully enough to verify the block from its pins.

Ports
-----

Every data and handshake port is registered inside the block, and no path
runs combinationally from an input port to an output port. Only ``scan_en``
and the two resets are unregistered inputs.

=================  ===  ============  ========  =====================================
Port               Dir  Width         Clock     Meaning
=================  ===  ============  ========  =====================================
``core_clk``       in   1             \-        core clock, 1.6 GHz (1.475 GHz grade)
``core_rst_n``     in   1             async     core reset, active low
``pix_in_valid``   in   1             core_clk  pixel beat offered
``pix_in_ready``   out  1             core_clk  pixel beat taken
``pix_in_data``    in   ``LANES*12``  core_clk  pixels, lowest column in bits 11:0
``pix_in_sof``     in   1             core_clk  first beat of a frame
``pix_in_eol``     in   1             core_clk  last beat of a stripe line
``bay_out_valid``  out  1             core_clk  Bayer beat offered
``bay_out_ready``  in   1             core_clk  Bayer beat taken
``bay_out_data``   out  ``LANES*12``  core_clk  Bayer pixels, lowest column in 11:0
``bay_out_sof``    out  1             core_clk  first beat of a frame
``bay_out_eol``    out  1             core_clk  last beat of a stripe line
``st_rd_valid``    in   1             core_clk  state read beat offered
``st_rd_ready``    out  1             core_clk  state read beat taken
``st_rd_data``     in   128           core_clk  two state words, lower column in 63:0
``st_rd_sof``      in   1             core_clk  first beat of a frame
``st_rd_eol``      in   1             core_clk  last beat of a stripe line
``st_wr_valid``    out  1             core_clk  state write beat offered
``st_wr_ready``    in   1             core_clk  state write beat taken
``st_wr_data``     out  128           core_clk  two state words, first in 63:0
``st_wr_sof``      out  1             core_clk  first beat of a frame
``st_wr_eol``      out  1             core_clk  last beat of a stripe line
``apb_pclk``       in   1             \-        APB clock, 200 MHz
``apb_presetn``    in   1             async     APB reset, active low
``apb_paddr``      in   12            apb_pclk  byte address
``apb_psel``       in   1             apb_pclk  select
``apb_penable``    in   1             apb_pclk  access phase
``apb_pwrite``     in   1             apb_pclk  write
``apb_pwdata``     in   32            apb_pclk  write data
``apb_prdata``     out  32            apb_pclk  read data
``apb_pready``     out  1             apb_pclk  transfer complete
``apb_pslverr``    out  1             apb_pclk  transfer refused
``scan_en``        in   1             \-        scan shift enable
``scan_in``        in   16            \-        scan chain inputs
``scan_out``       out  16            \-        scan chain outputs
=================  ===  ============  ========  =====================================

A transfer happens on a rising edge of ``core_clk`` at which both ``valid``
and ``ready`` are 1. A source holds its beat until it is taken.

Streams
-------

All four streams carry stripe lines in order: stripe 0 lines 0 to ``H - 1``,
then stripe 1, and so on. ``sof`` marks the first beat of a frame and ``eol``
the last beat of every stripe line.

============  =============  ==================================================
Stream        Beats a line   Content of a line
============  =============  ==================================================
pixel input   ``128/LANES``  window columns 0 to 127 of the stripe line
state read    64             previous-frame words of window columns 0 to 127
Bayer output  ``96/LANES``   Bayer pixels of the own columns (window 16 to 111)
state write   56             96 updated own words, then 16 side words
============  =============  ==================================================

The state read line of stripe ``k`` must hold previous-frame values at every
column. Window columns 16 to 127 come from the estimate in DRAM (frame columns
``96k`` to ``96k + 111``, none of which has been written in this frame).
Window columns 0 to 15 come from the side buffer, which holds the last 16
words of the same line's write-stream line of stripe ``k - 1``. Columns outside
the frame may carry any value.

A state write line of stripe ``k`` holds, in order, the updated words of frame
columns ``96k`` to ``96k + 95`` and then the previous-frame words of frame
columns ``96k + 80`` to ``96k + 95``. The fabric writes the first 96 words to
the estimate and the last 16 to the side buffer.

Beats of the Bayer and state write streams of a frame leave in order. The two
output streams are independent. While one is stalled, the other can send at
most the beats below beyond the last pixel that the stalled one has sent, the
write stream's eight side beats at the end of a line included.

==========  ===========================  ===========================
``LANES``   Bayer beats, write stalled   Write beats, Bayer stalled
==========  ===========================  ===========================
2           26                           34
1           52                           21
==========  ===========================  ===========================

A stall of the state read stream stalls the pixel input, and a stall of
either output stalls both inputs. The last 32 lines of a frame's outputs
leave only after the frame's last state line has been read.

Registers
---------

The APB slave answers every access with one wait state, except an access
whose setup phase is at the first ``apb_pclk`` edge after ``apb_presetn``
rises, which takes two and completes at the fourth edge. Addresses not listed
read 0 and answer with ``pslverr``. Writes to read-only registers, writes to a
configuration register while ``STATUS.apply_busy`` is 1, and writes of a
``FRAME`` value out of range are refused with ``pslverr`` and change nothing.
Bits outside the fields below read 0 and are ignored on writes, so a ``FRAME``
write is judged by its two fields alone.

========  ==============  ===  ==========  ====================================================================================================
Address   Register        Acc  Reset       Fields
========  ==============  ===  ==========  ====================================================================================================
0x000     ``ID``          RO   0xCE1Bm2nn  31:16 0xCE1B, 15:12 metal revision ``m`` (0 in the base layout), 11:8 version 2, 7:0 LANES
0x004     ``CTRL``        RW   0           0 ``apply``: write 1 to send the configuration; reads as ``apply_busy``
0x008     ``STATUS``      RO   \-          0 ``apply_busy``, 1 ``config_needed``, 2 ``pix_marker_err``, 3 ``st_marker_err``, 4 ``frame_active``, 5 ``poor_seen``
0x010     ``FRAME``       RW   0x00870050  6:0 ``stripes`` (1 to 80), 23:16 ``block_rows`` (2 to 135)
0x014     ``CFA``         RW   0           1:0 ``x_phase``, 3:2 ``y_phase``, 4 ``bayer_x``, 5 ``bayer_y``
0x018     ``WEST``        RW   0x00555655  7:0 ``wr``, 15:8 ``wg``, 23:16 ``wb``
0x01C     ``SPREAD``      RW   0x00808080  7:0 ``sr``, 15:8 ``sg``, 23:16 ``sb``
0x020     ``Q_BASE``      RW   0x0010      15:0 process noise
0x024     ``Q_POOR``      RW   0x0100      15:0 extra process noise on a poor match
0x028     ``SAD_THRESH``  RW   0x1000      20:0 best SAD above which a block is poor
0x040+4i  ``NOISE[i]``    RW   16 + 32i    15:0 noise variance for ``obs >> 8 == i``, i = 0 to 15
========  ==============  ===  ==========  ====================================================================================================

``ID`` bits 11:8 give the version of the register map, and bits 15:12 the
metal revision, which counts the metal-only changes made on one base layout,
starting from 0. Version 2 is the map with ``STATUS.poor_seen``. A later base
that changes no register keeps version 2 and starts again at metal revision
0. Release 1.2 added ``STATUS.poor_seen`` by a metal-only change without
changing the version field, so software tells its map by version 1 with
metal revision 2. Release 1.8 is the base of release 1.7 with one
metal-only change on either outline, so it reads metal revision 1 on both.
Software that checks ``ID`` should compare bits 31:16, 11:8 and 7:0 only,
and may read bits 15:12 to tell the revisions of one base apart.

=======  ==============  =======  ==============  ============================================
Release  ``ID`` (LANES   Version  Metal revision  Register map
         = 2)
=======  ==============  =======  ==============  ============================================
1.0      0xCE1B0102      1        0               without ``STATUS.poor_seen`` (bit 5 reads 0)
1.1      0xCE1B1102      1        1               as 1.0
1.2      0xCE1B2102      1        2               with ``STATUS.poor_seen``
1.3-1.7  0xCE1B0202      2        0               with ``STATUS.poor_seen``
1.8      0xCE1B1202      2        1               with ``STATUS.poor_seen``
=======  ==============  =======  ==============  ============================================

``STATUS.apply_busy`` is also 1, and configuration writes are refused, from
the moment the core asks for its configuration after a core reset until the
transfer has landed, including the whole time the core is held in reset,
except just after an APB reset (below).

``STATUS`` bits 1 to 4 come from the core through synchronizers and lag it by
up to three ``apb_pclk`` cycles. These synchronizers, and those behind
``apply_busy``, reset with the APB side. A read that completes by the fifth
``apb_pclk`` edge after ``apb_presetn`` rises therefore shows bits 0 to 4 as
0, even while the core asks for its configuration or is held in reset, and a
configuration write in that window is accepted and goes out with the set that
the core then receives.

``STATUS.poor_seen`` (bit 5) is 1 when the last finished frame held at
least one pixel that a lane updated with the poor-match decision taken (best
SAD above ``SAD_THRESH``). It reports the decision, not the noise added, so
with ``Q_POOR`` = 0 a poor block still sets it. The core collects such
updates during a frame and copies the result to the flag in the flush that
ends the frame, after the frame's last update beat and well before
``frame_active`` falls (see `Lead of the flag`_).
The collector clears in the first cycle of the next frame, so the bit holds
for the whole of the next frame, and back-to-back frames lose nothing.

Between back-to-back frames ``frame_active`` is low for at least five
``core_clk`` cycles, because the intake takes the next ``sof`` beat only once
the sequencer is idle and the beat needs four more cycles to reach it. That
is 3.125 ns at 625 ps (3.39 ns at 677.9 ps), less than one ``apb_pclk``
period, so an ``apb_pclk`` edge may fall in the gap or not, and
``STATUS.frame_active`` can stay 1 from one frame into the next. You cannot
count frames or find every frame end by polling it. To see every frame's
flag, read ``STATUS.poor_seen`` during the next frame, where it holds.

A ``STATUS`` read is coherent: the read that first shows ``frame_active`` low
shows the finished frame's ``poor_seen``. Both bits pass two ``apb_pclk``
stages and lag their change at the core by up to three ``apb_pclk`` cycles,
but the flag changes earlier, so it reaches ``STATUS`` at the latest in the
same cycle as the fall of ``frame_active``.

Lead of the flag
~~~~~~~~~~~~~~~~

``STATUS.poor_seen`` and ``STATUS.frame_active`` cross from the registers
``poor_seen`` and ``frame_active_held`` of the configuration crossing, each
through its own synchronizer. A bit's lag depends on where its change falls
between ``apb_pclk`` edges and on how a first stage that samples the change
resolves, so two changes less than one ``apb_pclk`` period apart can reach
``STATUS`` in either order. The flag must therefore lead the fall of
``frame_active_held`` by one ``apb_pclk`` period, plus the largest spread of
the two arrivals, which the crossing bound of one ``core_clk`` period
limits, plus the setup of the first stage and the setup uncertainty. The first stage is a
scan flip-flop after the scan swap, and the largest setup in the SS LVT view
of ``SDFHx1`` is 59.8 ps.

============================================  ===============  ===============
Term                                          1.6 GHz          1.475 GHz
============================================  ===============  ===============
``apb_pclk`` period                           5000 ps          5000 ps
crossing bound, one ``core_clk`` period       625 ps           677.9 ps
setup of the first stage                      60 ps            60 ps
setup uncertainty                             20 ps            20 ps
sum                                           5705 ps          5757.9 ps
minimum lead in ``core_clk`` cycles           10 (6.25 ns)     9 (6.10 ns)
============================================  ===============  ===============

The minimum lead is 10 ``core_clk`` cycles, counted from the edge at which
the flag is copied to the edge at which ``frame_active_held`` falls. The 9
cycles of the 1.475 GHz grade come to 5.625 ns at 625 ps, which covers the
period and the bound but leaves nothing for setup or uncertainty.

The flush gives more. Counted in edges from the one at which the sequencer
admits the frame's last pair and enters the flush:

=====  ===================================================================
Edge   Event
=====  ===================================================================
0      the last pair is admitted, the flush starts
9      the flag takes the collector, after ``frame_done`` in flush cycle 9
24     every write credit of that pair is back (a credit loop of 24
       cycles) and the sequencer goes idle
25     ``frame_active`` falls
26     ``frame_active_held`` falls
=====  ===================================================================

The flag therefore leads by at least 17 cycles, 10.625 ns at 625 ps and 7
cycles more than needed, at ``LANES`` = 1 and 2. A stalled write stream or
Bayer stream holds the flush longer and only lengthens the lead. An
assertion in the configuration crossing (``poor_lead``) checks the minimum of
10 cycles at every frame end, whether the flag changes or not, in every
simulation of the RTL.

============================  ===========================================================
Reset                         Effect on ``STATUS.poor_seen``
============================  ===========================================================
Core reset alone              the flag and the collector clear, the bit reads 0 within
                              three ``apb_pclk`` cycles
APB reset alone               none: the synchronizer stages have no reset, and the bit
                              goes on following the core
Both                          0 once the core reset has acted and two ``apb_pclk`` edges
                              have passed
============================  ===========================================================

After power-up the bit is unknown until the core has been reset and two
``apb_pclk`` edges have passed. Writes to ``STATUS`` stay refused.

Where requests meet
-------------------

============================================  ============================================
Case                                          Outcome
============================================  ============================================
APB write to a configuration register         refused with ``pslverr``, register unchanged
while ``apply_busy``
``CTRL.apply`` written while ``apply_busy``   no effect, the transfer in flight completes
Apply set during a frame                      the set becomes active before the next frame
                                              primes, never inside a frame
Two applies before a frame starts             the later set is active
Prefetch write and warp read in one bank      never in one cycle (odd and even cycles)
Prefetch write to a slot that the lanes read  held until the last lane read of that slot
``sof`` or ``eol`` at the wrong position      sticky error bit, beat used by its position
Beat without ``sof`` when a frame is due      discarded on either input, no error bit
Core reset in mid-frame                       frame lost, inputs discard until ``sof``,
                                              configuration sent again
APB reset in mid-frame                        core finishes the frame on its active set
Core reset during a configuration transfer    transfer repeated after the reset
============================================  ============================================
