Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/ceiba_tnr_tb.sv`` (top module ``ceiba_tnr_tb``), against a reference
model written from the specification. The model computes every output beat
of a frame, the generator stores them with the inputs as test cases, and the
bench drives the inputs, plays the memory fabric and compares every output
beat and marker with the stored data. The bench instantiates the design once
as ``dut`` with its default ``LANES = 2`` and never looks inside it, so the
same runs apply to the RTL and to every netlist. A second build sets
``LANES = 1`` through the define ``BENCH_LANES``, and a third enlarges the
fabric's memory for a whole 7680 x 4320 frame through ``BENCH_MAX_WORDS``.
Neither define is set in the runs that sign-off makes.

The builds of ``make`` also compile ``tb/ceiba_tnr_probes.sv``, which
``tb/files.f`` lists after the bench. It binds a checker into the module
``ceiba_tnr`` that watches internal signals of the RTL by name (see
`Probes of the RTL`_). Sign-off builds its bench from ``design.json``,
which names the bench file alone, so its runs on the RTL, on netlists and
on mutants compile no probe.

Running the bench
-----------------

You run the bench from the repository root.

===========================================  =======================================================
 Command                                      Result
===========================================  =======================================================
``make bench``                                builds the bench in Verilator and runs every test at
                                              0.6779 ns and then at the grade's period
``make bench-four-state``                     the same runs in the four-state simulator, at the
                                              grade's period
``make -f tb/bench.mk cases``                 regenerates ``tests/cases`` from the model
``make -f tb/bench.mk model-check``           cross-checks the model's arithmetic
``make bench-lanes1``                         builds the bench at ``LANES = 1`` and runs ``one_lane``
``make full-frame``                           builds the bench for a whole frame and runs
                                              ``frame8k``, about 6 minutes with two jobs
``make bench-bad-sums``                       runs ``geometry`` on a copy of its cases with one wrong
                                              line sum, which must fail
``make bench-change ECO=<change>``            builds the bench on a metal-only change's patched copy,
                                              expecting its metal revision, and runs every test at
                                              both periods
``make bench-change-bad ECO=<change>``        builds the base RTL with the bench expecting the
                                              change's revision, where ``apb`` must fail on ``ID``
===========================================  =======================================================

A run is selected with ``+test=NAME`` and seeded with ``+seed=N`` (default 1).
``+case=NAME`` sets the case of ``frame8k``.
You choose runs and extra plusargs for ``make`` with ``BENCH_TESTS`` and
``BENCH_PLUSARGS`` (for example ``BENCH_TESTS=stalls BENCH_PLUSARGS=+seed=7``).
``+period_ns=P`` sets the ``core_clk`` period. The bench takes the first
``+period_ns`` that it is given and runs at 0.6779 ns without one. Only a run
given the plusarg prints its period, as ``bench: core_clk period``.
``apb_pclk`` runs at 5.0 ns from an offset of 1.37 ns. Only the frame-end
trials of ``exact``, ``one_lane`` and ``frame8k`` move its phase, each time by
lengthening one high phase. Logs go to ``build/bench/logs``. A run passes when its
last line is ``BENCH PASS``. On a failure it prints the first twelve errors,
``BENCH FAIL`` and an ``$error``. Each run has a watchdog on its total length
and a second one that fails after 30,000 cycles without a transfer on any
stream, printing where every stream stands.

Periods of the two grades
-------------------------

The block ships in two grades from one layout: 1.6 GHz (0.625 ns) and
1.475 GHz (0.6779 ns). The grade that the project signs off is the period
of the first clock in ``design.json``, 0.625 ns. The sign-off command adds
that period as the last plusarg of every bench run, on the RTL and on
netlists. ``make`` does the same for every run that it starts, so that a
``+period_ns`` in ``BENCH_PLUSARGS`` still wins (``scripts/core_period.mk``
reads the period, and ``CORE_PERIOD_NS`` on the command line sets another).
``make bench`` runs every test twice on one build, first at 0.6779 ns with
logs in ``build/bench/1g475/logs`` and then at the grade's period with logs
in ``build/bench/logs``. ``make ci`` runs it whole, beside the sign-off
command's twelve runs at 0.625 ns. Set ``BENCH_1G475_PERIOD_NS`` empty to
skip the first pass.

The own checks that start a simulation take the grade's period too:

=====================  ===========================================================
 Run                    Period
=====================  ===========================================================
idle power              the ``blanking``, ``preview`` and ``workload`` runs on the
                        netlist, and the constraints of the power report. The check
                        fails when a run's log does not show that period.
fetch latency           the ``workload`` run. The latency is counted in cycles and
                        does not depend on the period, but the check fails when the
                        log does not show it.
four-state reset        its own testbench, which takes ``+period_ns`` as the bench
                        does. The check looks for unknown values and does not depend
                        on the period.
scan shift              none. Shift mode runs both clocks at 200 MHz in either grade.
power breakdown         no run of its own. It reads the idle check's activity and
                        the sign-off run's, with the constraints at the grade's
                        period, and the timer fails it when a clock's activity lies
                        more than 1 % from the constraints' period.
=====================  ===========================================================

``make signoff-1g475`` judges the layout of ``make signoff`` at the 1.475 GHz
grade with ``signoff/ceiba_tnr_1g475.toml``. Its modes set ``CORE_PERIOD``
to 677.9, its goal holds ``power_mw`` to 140 mW, and its workload runs with
``+period_ns=0.6779``, which the bench takes before the 0.625 ns that the
sign-off command appends. The target runs power, placement, the bench, the
goals and every timing check except ``sdc``, and then fails unless the
workload's log (``build/signoff/ceiba_tnr-1g475/activity/run.log``) shows
0.6779 ns. The ``sdc`` check is left out because it holds the period to
``design.json``'s target of 0.625 ns. The target's bench check runs at
0.625 ns, so its ``bench_gpixel_per_s`` is the 1.6 GHz grade's. On the
release 1.4 layout of run r37, on commit c1e0e22, the target gave
``SIGNOFF PARTIAL`` with its 11 checks passed, +11.9 ps of setup and
+9.5 ps of hold slack, 132.96 mW (an estimate, as the SRAM views are
typical only) and the workload at 0.6779 ns. On the release 1.5 layout
(run r44) it gave +56.7 ps of setup, +0.7 ps of hold and 133.96 mW.

``bench-bad-sums`` runs ``geometry`` at the bench's own 0.6779 ns, because
``tb/bench.mk`` gives that target no plusargs. The line sums that it tests
do not depend on the period.

Reference model
---------------

``model/ceiba_tnr_model.py`` computes a frame from the frame's input pixels,
the previous estimate and the configuration, in exact integer arithmetic. It
returns the vectors, best SADs and poor flags of every block, the new estimate,
the Bayer output stream, the state write stream with the 16 side words of each
line, the input pixel stream and the state read stream that a fabric with a
side buffer sends. The read stream is built from the side words of the
write stream of the stripe before, and the self-check
(``--self-test``) confirms that it equals the previous estimate everywhere in
the frame, which is the point of the side buffer. The self-check also
recomputes 400 random pixels step by step in plain integers and compares
them with the vector code.

``model/make_cases.py`` writes the cases below into ``tests/cases``. It is
deterministic (fixed seeds), and ``tests/cases/README.rst`` lists the vector
ranges and poor blocks of each frame. Pixels of window columns outside the
frame carry random values, because the block must never use them. Each case
records the lane count that it was made for, and the bench refuses a case
of another lane count. Each case also gives the expected ``STATUS.poor_seen``
after every frame (``poor_seen.hex``), which is 1 when any block of the frame
was poor, whatever ``Q_POOR`` adds. The bench checks every ``STATUS`` read
against it.

==============  ==========  ======  ==========================================================
Case            Frame       Frames  Content
==============  ==========  ======  ==========================================================
``scene288``    288 x 64    2       textured colour scene, pan of (4, 2) pixels a frame, noise
``still192``    192 x 64    1       static gray texture, estimate equal to the scene, no noise
``pan192``      192 x 64    2       pan of (-6, 2) across the stripe edge, other CFA and
                                    Bayer phases
``pan288``      288 x 64    3       sharp bars, pan of (10, -2) across both stripe edges
``apb192``      192 x 64    2       second frame on a second configuration (odd CFA phases,
                                    other weights, saturated process noise)
``edges96``     96 x 256    2       ramp moving 24 pixels a frame, beyond the vector range
``exact192``    192 x 64    8       random gray texture, every block an exact copy of the
                                    reference at one planned candidate, ``SAD_THRESH`` 0
``lanes192``    192 x 64    2       pan of (6, -2) across the stripe edge, odd CFA phase,
                                    made with the candidate table of ``LANES = 1``
``cut192``      192 x 64    3       still frame, a cut to another scene with every block poor,
                                    then the new scene exactly as estimated
``toggle96``    96 x 64     8       frames rendered exactly from the estimate, every other one
                                    with one block of the last block row replaced by noise, so
                                    that it alone is poor, ``Q_POOR`` 0
``wide7680``    7680 x 64   1       generated, 80 stripes, pan of (6, -4)
``tall4320``    96 x 4320   1       generated, 135 block rows, pan of (-6, 4), which the
                                    first block row cannot reach
``frame8k``     7680 x      1       generated, 80 stripes and 135 block rows, pan of (4, 2)
                4320
==============  ==========  ======  ==========================================================

The generated cases are too large to store beat by beat. Their scene is
gray, made of 4 x 4 pixel cells whose values and fine texture come from a
32-bit hash of the position, so W and every colour see the same value. The
generator and the bench compute the same pixels, noise and first estimate
from the seed and motion in ``pattern.hex``. Instead of the output beats,
the case holds an FNV-1a sum of the 32-bit words of each stripe line of
the Bayer stream and of the state write stream, and the bench forms the
same sums as the beats leave. A wrong beat therefore shows as a wrong line
and not as a wrong pixel. ``wide7680`` and ``tall4320`` list every line.
``frame8k`` lists only stripes 0, 40 and 79, each computed by the model on
the stripe and its neighbours. That is exact, because a stripe reads no
pixel or state word more than 16 columns outside its own.

In ``exact192`` each frame is built from the estimate that the frame before
left, so that the best SAD of every block is exactly 0 and every other
candidate's is far larger. With ``SAD_THRESH`` at 0, any fault that adds to
the winning candidate's SAD sets the poor flag or moves the vector, and either
changes the state words that the block writes. Such a fault shows only where
the winner reads, so the winners are planned for coverage. The matcher loads
a window of 18 reference columns for each candidate row of a block, one
column on when the horizontal base is odd, and adder ``d`` reads columns
``d`` to ``d + 15`` of it over the block. The odd base occurs only below a
vector ``vx`` of 2 or more, so here only in block row 1, and its adder 0 only
below ``vx = 2`` with candidate offset ``ox = -8``. The plan covers the
following:

- each of the 64 candidates wins at least once,
- each of the 64 adders of the SAD array serves a winner at least once, and
- for each own block, base parity and candidate row, every loaded window
  column is read by a winning adder.

The generator takes the 48 block positions in order and gives each the pair
of candidates (row 0 and row 1) that adds most window columns to what the
positions before it covered, and then most candidates and adders. It fails
when anything is left uncovered, which a plan of seven frames does. Every
planned vector lies inside the range without clamping, and the generator
checks that the model picks the planned candidate of every block with a SAD
of 0.

Testbench
---------

The bench holds these parts, all at the ports:

- a pixel source that sends the case's beats with ``sof`` and ``eol`` at their
  positions, with optional gaps, marker errors and beats without ``sof``,
- a memory fabric that holds the estimate, a pending copy for the frame being
  written and a side buffer one stripe wide. It sends the read stream from the
  committed estimate, with the west margin of stripe ``k`` from the side words
  that stripe ``k - 1`` wrote for the same line, and zeros outside the frame.
  It waits for those side words before it sends that part of a line. It
  commits a frame when its last write beat arrives. A read of the next frame
  waits for that commit. After a core reset it drops the frame in flight and
  sends it again from the committed estimate,
- a Bayer sink and a write-stream sink that apply random or long backpressure
  and compare every beat, ``sof`` and ``eol`` with the expected data, and
- an APB master that drives at falling edges, samples at rising ones and
  checks every answer.

The fabric stores what the block wrote, not the expected data, so a wrong side
word also shows up in the next stripe's reads.

Checks in every run
-------------------

=========================  ==================================================================
 Rule                       Check
=========================  ==================================================================
Interface, streams          Every Bayer and write beat equals the model's, with ``sof`` on the
                            first beat of a frame and ``eol`` on the last of every stripe line.
Interface, transfers        A beat offered on an output is held unchanged until taken.
Frame start and end         The pixel ``sof`` of a frame is taken only after every output beat
                            of the frame before has left.
Clocks, resets and modes    From the third ``core_clk`` edge after ``core_rst_n`` falls,
                            ``pix_in_ready``, ``st_rd_ready``, ``bay_out_valid`` and
                            ``st_wr_valid`` are 0, and no transfer happens before the third
                            edge after it rises.
Clocks, resets and modes    From the third ``apb_pclk`` edge after ``apb_presetn`` falls,
                            ``apb_pready`` is 0, and no transfer completes before the third
                            edge after it rises.
Configuration               ``pix_in_ready`` stays low after a core reset while an APB reset
                            that began before the core left reset lasts, because no
                            configuration can land then.
Four-state runs             No stream handshake output and no APB answer is unknown once the
                            reset has acted.
Registers                   Every APB access takes exactly one wait state (the first after an
                            APB reset may take up to three).
Registers                   Every ``STATUS`` read has no unknown bit, and ``poor_seen`` equals
                            the model's flag of the last frame whose output beats have all
                            left, or 0 after a core reset. Within 40 ns of a frame's last
                            output beat or of the fall of ``core_rst_n`` the value before is
                            accepted too.
Registers                   A ``STATUS`` read that shows ``frame_active`` low after a frame end
                            shows that frame's ``poor_seen``, with no settle time, from the
                            first such read on. Reads within 40 ns of an APB reset, which
                            clears the synchronized ``frame_active``, are judged by the rule
                            above.
Frame start and end         Outputs stay idle for 300 cycles after the last frame.
Bench                       The number of frames and beats checked is the case's.
=========================  ==================================================================

The rules are those of the specification and of the interface page, under
the headings named.

Probes of the RTL
-----------------

The probes back the rule for the first read that shows ``frame_active`` low
from inside the block. ``STATUS.frame_active`` and ``STATUS.poor_seen``
cross into ``apb_pclk`` through separate two-stage synchronizers, so the read
is coherent when the flag changes at least one ``apb_pclk`` period plus the
crossing's one-period bound, 9 ``core_clk`` cycles, before
``frame_active_held`` falls, and when no lane beat that the flag must count
comes after the copy. A failed probe is reported as an ``ERROR`` of the bench
and fails the run. Each probe line of the log gives the margins of one frame
end.

==========================================  ==============================================
 Probe                                       Check
==========================================  ==============================================
Copy ahead of the fall                       ``u_config_cdc.poor_seen`` changes only while
                                             ``u_config_cdc.frame_active_held`` is 1, and
                                             at least 9 cycles before it falls.
One copy a frame                             Every fall of ``frame_active_held`` outside a
                                             core reset has a ``frame_done`` pulse in its
                                             frame.
No beat after the copy                       From the cycle after ``frame_done`` to the
                                             first cycle of the next frame (``frame_active``
                                             high, ``frame_active_held`` low), lane 0's
                                             ``valid_0`` and ``poor_update`` stay 0.
Gap between frames                           The number of cycles that ``frame_active`` is
                                             low between two frames is printed (not judged).
==========================================  ==============================================

The probes judge nothing in the cycle of a core reset and the one after it.

Runs
----

Each run starts from both resets low at time zero and judges nothing before
they have acted, so it also serves netlists from a random or all-ones start.

=============  ===========  ====================================================================
 Run            Case         Stimulus and checks
=============  ===========  ====================================================================
``workload``    scene288     Two frames with no gaps and no backpressure. Checks ``frame_active``
                             in mid-frame. Prints ``FIGURE gpixel_per_s``, own output pixels over
                             cycles times period from the first Bayer beat of stripe 1 to the first
                             of stripe 2 in each frame, and ``FIGURE cycles`` from the end of reset
                             to the end of the run. It gives the activity for full-load power.
                             Fails below 1.356 own pixels a cycle, which is the 2.0 Gpixel/s that
                             the specification needs at 1.475 GHz, and when a stripe after the first
                             takes more cycles than its input beats.
``blanking``    still192     Configured, then one static frame, in which every block's best SAD is
                             0 at vector (0, 0). From the frame's last beat out, 4,000 cycles of
                             vertical blanking with no pixels between ``FIGURE idle_start_ns`` and
                             ``FIGURE idle_end_ns``: outputs idle, ``pix_in_ready`` low.
``stalls``      pan192       Two frames. Gaps of 1 to 4 cycles after 6 % of beats on both input
                             streams, and once every four lines a gap of 1 to 200 cycles, placed so
                             that the 64 beat positions of a line are all hit. Random backpressure
                             on both outputs (25 %) with stalls of up to 200 cycles.
``resets``      pan192       Both resets at their minimum lengths from a random point of frame 0,
                             the core's inside the APB's, with three pixel beats without ``sof``
                             offered meanwhile that must wait, an access in the first cycle after
                             them, defaults read back, the case
                             configuration applied again and frame 0 run from the committed
                             estimate. A core reset of minimum length at every core cycle from the
                             end of a ``CTRL.apply`` write to 8 cycles past the transfer, and an
                             APB reset at each of 12 ``apb_pclk`` offsets, each followed by an
                             access in its first cycle. A core reset alone in mid-frame 1 with six
                             beats without ``sof`` on both inputs: the frame is sent again with the
                             configuration that the APB side resends by itself. An APB reset alone
                             later in that frame, with an access held through it: the frame
                             finishes on the core's set and the registers read their defaults.
                             ``STATUS`` is read right after every reset, and ``poor_seen`` is
                             seen to survive an APB reset alone and to clear with a core reset.
``apb``         apb192       Every register at reset. Refusals with ``pslverr`` of unlisted
                             addresses, read-only registers and ``FRAME`` out of range. Write and
                             read-back of every field. Refusals while ``apply_busy``, with the core
                             held in reset so that the transfer cannot finish, and APB accesses
                             completing meanwhile. In blanking, the time until ``apply_busy``
                             reads 0 after one apply and after an apply followed by a second one
                             while busy: the second may add at most 20 ns, which is one access.
                             Two applies during frame 0, the later being the
                             case's second configuration: frame 0 must run on the first and frame 1
                             on the second. ``ID`` is read field by field, with the metal revision
                             expected from ``BENCH_METAL_REVISION``: 0 when it is not defined,
                             which is right for a base's RTL, and the change's revision on a
                             changed layout's RTL. In frame 0
                             the pixel input pauses for 2,048 cycles after its ``sof`` beat, before
                             the beat's partner, and all 1,024 read beats of state lines 0 to 15
                             must be taken during the pause. In frame 1 the read stream pauses for
                             400 cycles after its own ``sof`` beat.
``markers``     pan192       Frame 0 with an extra ``eol``, a missing ``eol`` and a ``sof`` in
                             mid-frame on the pixels, a missing ``eol`` and a ``sof`` in mid-frame
                             on the read stream: outputs unchanged, both sticky bits set. Then beats
                             without ``sof`` on both inputs, which must be discarded, an apply, and
                             a clean frame 1, after which both bits are clear. Last, a frame whose
                             ``sof`` beat carries an ``eol`` runs once on a set just applied and
                             once on the set sent again after a core reset, and
                             ``STATUS.pix_marker_err`` must read 1 after each.
``pan``         pan288       Three frames of motion across two stripe edges, checked against a model
                             whose west margin holds previous-frame values. The pixel ``sof`` of
                             frames 0 and 1 is held back for 600 cycles while the read stream is
                             offered, and the read port may take two beats meanwhile.
``edges``       edges96      One stripe, eight block rows. Frame 0 drives vectors of (-16, -4) at
                             the top and (-16, -16) lower down, frame 1 (16, 14) at the bottom, so
                             displaced reads and candidates clamp at all four frame edges. 10 %
                             backpressure on the Bayer output. Then both frames again with a gap of
                             1 to 4 cycles after 25 % of the read beats.
``exact``       exact192,    Eight frames with ``SAD_THRESH`` 0, in which every candidate of the
                cut192,      search and every adder wins some block with a SAD of 0, and every
                toggle96     column of every loaded candidate window is read by a winning adder.
                             The first read beat of frame ``f`` waits ``f - 1`` cycles after the
                             frame before is committed. Then the still, cut and clean frames of
                             ``cut192`` back to back, each read in its middle. The cut's last
                             block row is still flagged by the matcher at the start of the clean
                             frame, which must not set ``poor_seen``. Then the frame ends of
                             ``toggle96`` (see `Frame ends in exact`_), whose poor frames set
                             ``poor_seen`` with ``Q_POOR`` at 0.
``preview``     pan192       Bypassed preview. Configured, then 20,000 cycles with neither input
                             stream offered, between ``FIGURE preview_start_ns`` and
                             ``FIGURE preview_end_ns``: outputs idle, ``pix_in_ready`` low,
                             ``STATUS`` clear. Then two frames with no gaps and no backpressure,
                             each with a read marker error, and an apply between them. The read
                             stream of frame 1 is held until ``STATUS`` shows ``frame_active``, so
                             the configuration load alone must clear the prefetch's marker flag,
                             and ``st_marker_err`` must read 1 after frame 1. While the pixel port
                             stalls for the prime of each frame, the read stream may take at most
                             four beats of state line 16, because that line waits for input line
                             0. The first pixel beat taken after a stall of 256 cycles or more
                             marks the start of input.
``geometry``    wide7680,    The widest frame (``FRAME`` at 80 stripes), then without a reset the
                tall4320     tallest one (135 block rows), so the stripe counter and the block row
                             counter reach their largest values and restart from them. Every line
                             sum of both streams is compared.
``one_lane``    lanes192     Only in the ``LANES = 1`` build. Frame 0 with no gaps prints
                             ``FIGURE gpixel_per_s`` from the first Bayer beat of stripe 0 to the
                             first of stripe 1, and fails below 1.105 Gpixel/s at 1.475 GHz, half
                             the rate of two lanes. Frame 1 has the gaps and backpressure of
                             ``stalls``. ``STATUS`` is read in the middle of frame 0
                             (``poor_seen`` 0) and polled at its end until it shows
                             ``frame_active`` low (``poor_seen`` 1), as in a trial of ``exact``.
``frame8k``     frame8k      Only in the whole-frame build. One 7680 x 4320 frame with no gaps and
                             no backpressure. Prints ``FIGURE frame_cycles`` and ``FIGURE frame_ms``
                             (at 1.475 GHz) from the first pixel beat taken to the last beat out on
                             either output, and fails above the 16.6 ms readout. ``make full-frame``
                             adds ``FIGURE frame_ms_at_period``, the same cycles at the run's
                             ``core_clk`` period, and fails the run when it printed no period or
                             no cycle count (``scripts/frame_time.sh``). Every beat is
                             counted and its markers checked, and the line sums of three stripes
                             are compared. ``STATUS`` is read early in the frame
                             (``poor_seen`` 0), polled at its end until it shows
                             ``frame_active`` low, and read once more 40 ns later. ``+case=NAME``
                             runs another generated case of one frame the same way, as a short
                             trial of the build.
=============  ===========  ====================================================================

The sign-off command takes twelve runs at most, and ``preview`` takes the
last place, so ``geometry`` runs with ``make bench`` and in CI but not in
the sign-off list. ``one_lane`` needs its own build and
``frame8k`` several minutes, so both stay outside it too.

Frame ends in ``exact``
-----------------------

The ``exact`` run ends with 30 frames of ``toggle96`` in four passes of
eight, seven, eight and seven frames, each back to back and each starting
from the case's estimate. The flag changes at every frame end, and the passes
end alternately after a clean and after a poor frame. A read whose data
shows ``frame_active`` low must sample the synchronizer in the first
``core_clk`` cycle after the fall to tell a flag that is copied late from
one that is copied in time, and between back-to-back frames only one
``apb_pclk`` edge, if any, falls while ``frame_active`` is low. Each frame
end is therefore read by a trial:

#. The bench waits for the state write beat two stripe lines before the
   frame's end, the anchor.
#. It lengthens one high phase of ``apb_pclk`` so that its rising edges fall
   at the anchor plus a phase of 0, 0.625, ... 4.375 ns, modulo 5 ns.
#. It polls ``STATUS`` back to back, three ``apb_pclk`` cycles a read, from
   the first, second or third rising edge after that.
#. It stops after the next frame has taken its ``sof`` beat and three more
   reads, or, after the last frame, at the first read that shows
   ``frame_active`` low.

With the outputs always ready, ``frame_active`` falls a fixed number of
cycles after the anchor. The eight phases lie less than one ``core_clk``
period apart, so the 24 trials of phase and start edge between back-to-back
frames sample the first cycle after the fall in at least one trial, whatever
that number is. The run has 26 such trials, and fails unless a read showed
``frame_active`` low after a poor and after a clean frame, both between
back-to-back frames and with no frame next. Each trial prints one line.

Between back-to-back frames the block holds ``frame_active`` low for 5
cycles, the least that it allows. The intake opens for the next ``sof`` beat
only once the sequencer is idle, and the beat takes four more cycles to reach
the sequencer, so no port stimulus gives a shorter gap. A later ``sof`` gives
a longer one. The probes print every gap of up to 16 cycles, and every such
gap in the runs is 5 cycles.

Design review findings
----------------------

The design review numbers its findings R1 to R16. This table gives the run or
check of this bench that covers each one, or the check elsewhere in the
project where a bench cannot.

======  ==============================================  =============================================
 Item    Fault                                           Covered by
======  ==============================================  =============================================
R1       last lines of a frame waiting for the next      ``workload`` (two frames, sof check of every
         frame, first frame on an empty window           run), ``resets`` (frames started right after
                                                         each reset)
R2       read-stream stall letting the matcher read      ``stalls`` (read gaps of 1 to 200 cycles at
         stale reference                                 every line position)
R3       fixed read slots and beats with gaps            ``stalls`` (pixel gaps of 1 to 200 cycles),
                                                         RTL assertion at the lanes
R4       west margin holding this frame's estimate       fabric with side buffer in every run, ``pan``
R5       matcher reference reads and live sums           RTL assertion on every reference macro,
                                                         ``edges`` at the largest predictors
R6       candidates clamped only as a result             ``edges`` (sustained motion past the range)
R7       clock gates hiding reset and breaking scan      ``resets`` (resets in blanking and from a
                                                         random point), the gate-level runs from random
                                                         and all-ones states, the scan shift simulation
R8       core reset losing the configuration             ``resets`` (core reset at every cycle of a
                                                         transfer, frame checked afterwards)
R9       channel rows without taps                       early sign-off on the placed design, floorplan
                                                         check
R10      cell count at the sign-off limit                cell counts in the run table
R11      west band too full                              region utilization in the floorplan check
R12      three lanes not fed                             elaboration check for ``LANES = 3``
R13      current and reference binning in different      ``blanking`` (static frame, best SAD 0 at (0, 0)
         units                                           in every block, no poor flag)
R14      two clamped columns in one bank                 ``edges``
R15      transfers after the reset pin falls             reset port checks of every run
R16      scan ports in ``func``                          early sign-off in CI
======  ==============================================  =============================================

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

============================================  ==================================================
 Question                                      Reading checked by the bench
============================================  ==================================================
``pix_in_ready`` between frames while no       Low, checked in ``blanking`` and ``preview``. A
beat is offered                                pixel beat without ``sof`` offered then is taken
                                               (discarded) within 5,000 cycles.
Marker bits after discarded beats              Not checked. Bits are checked only after a frame
                                               with errors and after an apply.
When an apply clears the sticky bits           When the frame that takes the applied set
                                               starts, keeping that frame's own errors, its
                                               ``sof`` beat's included (``doc/plan.rst``). The
                                               bits are judged after the frame.
When the read stream discards beats            At any time before the frame's ``sof`` on that
without ``sof``                                stream, so the pixel frame may start first.
``apply_busy`` while the core is in reset      Stays 1, because no handshake can complete.
Unused register bits                           Read as 0 and are ignored on writes.
``CTRL.apply`` while ``apply_busy``            Its ``pslverr`` is not checked. It must start no
                                               second transfer, which shows as a longer
                                               ``apply_busy``.
State read beats before a pixel ``sof``        At most two, while ``pan`` holds the pixel ``sof``
                                               of frames 0 and 1 back for 600 cycles. The bound
                                               is the read port's two-beat input buffer, so it
                                               rests on the RTL and not on the specification alone.
Configuration after both resets                The APB side resends its defaults, so the sources
                                               wait until the case's configuration is applied.
How far the read stream may run ahead of the   At most four beats of state line 16 before the
input at the start of a frame                  pixel port takes its first beat after the prime.
                                               The bound is the prefetch's own buffer of three
                                               beats and one beat of slack, so it rests on the
                                               RTL and not on the specification alone.
============================================  ==================================================

Note that the specification's remark that every 2 x 2 quad holds two pixels of
one colour holds only for even CFA phases. The model follows the formulas,
which the ``apb192`` and ``edges96`` cases exercise with odd phases. At the top
of a stripe the predictor is zero, so vertical vectors there reach only -4 to
+2 pixels, and the largest vertical vectors can meet only the bottom edge.

Limits
------

At ``LANES = 1`` the bench runs only ``one_lane``, with no resets, marker
errors, APB checks or exact matches. Frames wider than eight stripes or
higher than eight block rows run only as generated cases of one frame each,
checked by line sums, and ``frame8k`` compares 3 of its 80 stripes. The
bench does not cover cases longer than eight frames, scan, or power. The
pixel and read sources never offer a beat and withdraw it, except across a
core reset.

The frame-end trials reach back-to-back gaps of 5 cycles only, because the
block makes none shorter (see `Frame ends in exact`_), so a gap of one cycle
is not tested. Their guarantee of a sampled first cycle after the fall holds
only while the outputs are always ready. At 0.6779 ns the period exceeds the
0.625 ns between phases. At ``+period_ns=0.625`` the two are equal. The
bench's time precision of 1 ps rounds the half period to 313 ps, so
Verilator runs ``core_clk`` at 626 ps, and the eight phases fall 0 to 7 ps
ahead of consecutive ``core_clk`` edges, each sampling the value before its
edge. The guarantee then rests on that rounding. ``exact`` passes at both
periods (see `Both grades`_). In a simulation the two synchronizers of
``STATUS`` resolve at once, so the ports cannot show a copy that comes too
late. The probes check the 9 cycles of the 1.475 GHz grade in the builds of
``make``, and the assertion ``poor_lead`` checks the 10 cycles of the 1.6 GHz
grade in every simulation of the RTL (see `Lead of STATUS.poor_seen at 1.6
GHz`_).

Results
-------

At the freeze, all eleven runs of ``make -f tb/bench.mk bench`` took about
7 s together in Verilator on the RTL, of which ``geometry`` took 3.6 s, and
the four-state runs about 3 s. On the RTL of the freeze (commit be15eb2) every
run passes in Verilator and in the four-state simulator. The runs
``workload``, ``resets``, ``blanking`` and ``markers`` also pass in the
four-state simulator from three random start states and from all ones:

=============  ==========================================================================
 Run            Outcome
=============  ==========================================================================
``workload``    passes, ``FIGURE gpixel_per_s 2.2127``, ``FIGURE cycles 31672``
``blanking``    passes
``stalls``      passes (seeds 1 and 2)
``resets``      passes (seeds 1 and 3)
``apb``         passes
``markers``     passes
``pan``         passes
``edges``       passes
``exact``       passes
``geometry``    passes, 5,120 and 4,320 stripe lines compared, 612,387 cycles
``one_lane``    passes, ``FIGURE gpixel_per_s 1.1064``, build and run 54 s with 3 jobs
``frame8k``     passes, ``FIGURE frame_cycles 22121508``, ``FIGURE frame_ms 14.998``,
                build about 55 s and run 114 s
``preview``     passes, 3 beats of state line 16 taken before input began in each frame
=============  ==========================================================================

The ``geometry``, ``one_lane``, ``frame8k`` and ``preview`` runs are younger
than the freeze. The first three passed at their first run, on the RTL of
commit 5ed9f18, and ``geometry`` and ``preview`` also pass in the
four-state simulator. They were not run on netlists. The line sum check was
seen to fail on one wrong sum (``bench-bad-sums``) and on a truncated sums
file, the lane check on a two-lane case in the one-lane build, and the size
check on ``frame8k`` in the default build. The 16.6 ms limit was not seen
to fail.

Earlier revisions failed ``blanking`` (``pix_in_ready`` high between frames)
and the first beat of every frame in six runs (the lane's process-noise sum
lagged its configuration copies behind a gated clock). Both were fixed in
the RTL. Each check was seen to fail once, on a behavioural stand-in of the
block that replays the model's data with one wrong bit, a wrong ``eol``, an
APB slave without its wait state, or a configuration landing during an APB
reset.

The priming case of ``apb`` failed on the RTL of release 1.0 in Verilator
and in the four-state simulator. Only 1 of the 1,024 read beats was taken
while the pixel input paused after its ``sof`` beat, because the sequencer
started the frame only on a complete pair with ``sof``. The sequencer now
starts on ``sof_held``, which the intake raises as soon as it holds the
``sof`` beat, and the case passes. With the pause moved after the partner
beat, 1,089 read beats are taken during it, so the check itself holds on a
block that primes. The read pause of frame 1 passes, and every other run is
unchanged but for the workload run, which now takes 31,668 cycles against 31,672, because each frame primes four cycles earlier.

The prefetch clock gate must open for ``cfg_load``, or the state marker flag
is not cleared at a load outside a frame, and the next frame's marker error
raises no new event. The ``preview`` run covers this. On a copy of the RTL
without that term it fails (``STATUS.st_marker_err`` stays 0 after frame 1),
and every other run passes.

Both grades
-----------

On the RTL of release 1.4, ``make bench`` on commit 7a6bb84 passed all
eleven tests at 0.6779 ns and at 0.625 ns, in about 10 s for each pass. The
twelve runs of ``design.json``, seeds included, also passed at both periods
in the same build, and the sign-off command's bench check passed its 16
items with its own twelve runs at 0.625 ns (``signoff run
signoff/ceiba_tnr.toml --only bench``). ``make full-frame`` ran once, on
commit dee7548, at 0.625 ns. The runs differ as follows. The rest pass at
both periods with the same checks.

=============  =========================================  =========================================
 Run            0.6779 ns                                  0.625 ns
=============  =========================================  =========================================
``workload``    ``FIGURE gpixel_per_s 2.2127``,            ``FIGURE gpixel_per_s 2.4000``,
                ``FIGURE cycles 31668``                    ``FIGURE cycles 31740``
``exact``       ``frame_active`` read low in 3 of 14       ``frame_active`` read low in 2 of 14
                trials after a poor frame and 2 of 12      trials after a poor frame and 1 of 12
                after a clean one                          after a clean one
``frame8k``     not run again (run r40: 22,121,506         ``FIGURE frame_cycles 22121505``,
                cycles, 14.998 ms)                         ``FIGURE frame_ms_at_period 13.826``,
                                                           build 3.5 minutes and run 136 s
=============  =========================================  =========================================

The cycle counts move with the phase of ``apb_pclk`` against ``core_clk``,
which sets when each configuration lands. At 0.625 ns the whole frame takes
13.826 ms against the 16.6 ms readout. The bench's own ``FIGURE frame_ms``
stays at 14.998 ms, because it counts the cycles at 1.475 GHz. At 0.625 ns
the fetch latency check measured 6 cycles for all 10,752 fetches, and the
four-state check found no unknown sample, and ``make bench-four-state``
passed its ten runs. The own checks were not run on a netlist at either
period here.

STATUS.poor_seen
----------------

On the RTL of commit 36fff1e, which copies the flag at ``frame_done``, every
run of ``make -f tb/bench.mk bench`` passes, in Verilator with the probes
(about 10 s for the eleven runs, of which ``exact`` takes 1.4 s) and in the
four-state simulator (``make -f tools/sim.mk bench-four-state``, 10 s). The
sign-off command's bench and coverage checks pass on the same RTL
(``signoff run signoff/ceiba_tnr.toml --only bench,coverage``, 98 s, of which
5.2 s are simulation, with 100 % of lines and 99.2 % of branches), and so do
``bench-lanes1`` and the four-state check of the own checks, which reads
``STATUS`` after each reset. In ``exact``, ``frame_active`` read low
between back-to-back frames in 3 of the 14 trials after a poor frame and in
2 of the 12 after a clean one, and in all 4 trials with no frame next. Over
the eleven runs the probes saw ``frame_done`` 18 to 33 cycles and every
change of the flag 17 to 24 cycles before ``frame_active_held`` fell (the
longer ones where ``stalls`` holds the outputs back), and every gap between
back-to-back frames of 5 cycles.

Each new check was seen to fail on a scratch copy of the RTL, never
committed, built with the bench alone (as sign-off builds it) or with the
probes:

==============================================  =======  =================================================
 Change to the RTL                               Build    Outcome
==============================================  =======  =================================================
``config_cdc``: the flag follows the collector  bench    ``exact`` fails (1), every other run passes
while ``frame_active_held`` is 0 and holds
while it is 1, as in release 1.2
the same                                        probes   every run but ``blanking``, which has no poor
                                                         frame, fails (2)
``update_lane``: ``poor_update`` also needs     bench    ``exact`` fails at the first frame end of
``cfg_q_poor`` non-zero                                  ``toggle96`` (3), every other run passes
``update_lane``: ``poor_update`` without        bench    ``blanking`` (4) and ``exact`` (5) fail
``poor_0``
``stripe_sequencer``: ``frame_done`` in the     probes   every run fails (6)
flush's first cycle
``stripe_sequencer``: ``frame_done`` in the     probes   every run but ``blanking``, whose flag does not
cycle that the flush ends                                change, fails (7)
==============================================  =======  =================================================

The first error of each failing run was:

#. ``STATUS read 00000000 shows frame_active low and poor_seen 0, expected
   the finished frame's 1``, in one trial of ``toggle96`` (pass 4, frame 4,
   phase 0, first edge),
#. ``probe: u_config_cdc.poor_seen changed to 1 while frame_active_held is 0``,
#. ``STATUS.poor_seen read 0, expected 1 (12 frame ends, case toggle96)``,
#. ``STATUS read 00000020 shows frame_active low and poor_seen 1, expected
   the finished frame's 0``,
#. ``STATUS.poor_seen read 1, expected 0 (1 frame ends, case exact192)``,
#. ``probe: lane 0 beat after frame_done: valid_0 1 poor_update 0``,
#. ``probe: u_config_cdc.poor_seen changed 1 core cycles before
   frame_active_held fell, at least 9 needed``.

The last change was not tried with the bench alone. The whole-frame build
(``make -f tb/bench.mk full-frame``) builds in 4 minutes with two jobs. Its
run ``+test=frame8k +case=wide7680`` passes in 3.5 s and reaches every read
of ``STATUS`` of ``frame8k``, and ``+test=frame8k`` on its own case was
stopped after 100 s, in stripe 8, past its read in the frame. The whole
``frame8k`` run was not repeated for this change. ``bench-lanes1`` passes,
with 17 reads of ``poor_seen`` judged, 3 of them high.

Lead of STATUS.poor_seen at 1.6 GHz
-----------------------------------

At 625 ps the flag must lead the fall of ``frame_active_held`` by 10
cycles, one more than the probes check (``doc/interface.rst``). The
assertion ``poor_lead`` in ``config_cdc`` checks the 10 cycles at every
frame end of every simulation of the RTL, the sign-off runs included,
which compile no probe. It looks back through ``$past``, so the design
gains no register. Synthesized alone, ``config_cdc`` gives the same netlist,
byte for byte, with and without it, and the whole synthesized netlist of the
RTL with it was proved equal to that RTL (``make equivalence-synth``, 29 s).

``tests/unit/poor_lead/run.sh`` drives the crossing alone at 625 ps through
a poor and a clean frame, with a set lead from the flag's copy to the fall
of ``frame_active_held``. Leads of 10 and 17 cycles must pass, each from two
random start states, and every lead from 9 down to 0 must fire the
assertion once and stop the run. ``make poor-lead-four-state`` runs the
leads of 10 and 9 in the four-state simulator, which goes on after the
assertion and so reports it at both frame ends. The script runs in
``make unit``, and both run in CI (``ci-checks``). On the crossing of release 1.4, which has no assertion, the
script fails 10 of its 14 cases and the four-state target fails at the
lead of 9. On this RTL the script prints for the lead of 9::

    poor_lead: lead 9, short by 1
      [57000] %Error: config_cdc.v:272: Assertion failed in tb_poor_lead.u_dut.poor_lead[10]: config_cdc: poor_seen copied 9 core cycles before frame_active_held fell, at least 10 needed
    poor_lead: lead 9 fired once and failed the run, as it must

A scratch copy of the RTL, never committed, in which ``frame_done`` comes in
the cycle that the flush ends, fails ``workload`` with the bench alone (as
sign-off builds it) at the first frame end: ``config_cdc: poor_seen copied
1 core cycles before frame_active_held fell, at least 10 needed``.

With ``+period_ns=0.625`` every run of ``make -f tb/bench.mk bench`` and the
twelve sign-off runs (the plusargs of ``design.json``) pass in Verilator with
the probes, and so do the ten runs of the four-state bench, none firing the
assertion. Over the 131 frame ends of the 23 Verilator runs the probes saw
``frame_done`` 18 to 33 cycles and each of the 87 flag changes 17 to 28
cycles before ``frame_active_held`` fell, the longer ones where outputs
stall, and each of the 83 gaps between back-to-back frames was 5 cycles.
``bench-lanes1`` passes at 625 ps too, with the flag changing 17 cycles
before the fall at ``LANES`` = 1. The register unit test, which resets the
core alone in every cycle of a transfer, also passes at 625 ps. The sign-off
command's ``design``, ``bench`` and ``coverage`` checks pass on this RTL
(lines 100 %, branches 99.2 %). Its mutant check was not run. The mutants
are drawn from the RTL without its assertions, so the draw is unchanged,
and the assertion can only catch more of them. Netlist simulation and the
layout were not run for this change.

Read stream stall at a frame's end
----------------------------------

``tests/unit/read_stall/run.sh`` builds its own bench around the whole
block at ``LANES`` = 2 and 1, configures it over APB from ``edges96`` (the
one-lane case is generated into the build folder by the model's case
generator) and runs the frame twice. In the first frame the state read
stream is held for a given number of ``core_clk`` cycles after the last beat
of state line 241 of 256 has been taken. The second frame has the same
inputs and no hold, and starts its read stream once the first frame's write
stream has ended, as a fabric that updates the estimate in place must. Every
Bayer and state write beat of both frames is compared with the case, and
each frame must end within twice its pixel beats (plus the hold in the
first), or the run reports a hang. A run also fails on any assertion of the
RTL.

=========  ==============================  ==============================================
``LANES``  Holds (cycles)                  Checks
=========  ==============================  ==============================================
2          0, 3,000, 4,000, 20,000         53,248 beats a run
1          0, 5,000, 7,000, 20,000         77,824 beats a run
2          0, one Bayer beat spoiled       must find exactly that beat in each frame
2          0, one write beat spoiled       must find exactly that beat in each frame
=========  ==============================  ==============================================

``make read-stall`` runs it on the patched copy of change ``drain_wait``,
where all ten runs pass, and then on the base RTL, where it must fail. On
the base the holds of 4,000 and 20,000 cycles at ``LANES`` = 2 send 112
stale side words from write beat 13,600 (stripe line 242) and the second
frame hangs, 7,000 at ``LANES`` = 1 sends 104 stale side words, and 20,000
there does both. It runs in CI (``ci-checks``) in about 90 s. Run r62 holds
the stream after each of lines 200 to 254 for 1,000 to 30,000 cycles, 220
runs on the change's RTL, and every one passes.

``make bench-change`` builds the locked bench on each released change's
patched copy with the change's metal revision, and every run passes at both
periods (11 of 11 twice for each change); ``make bench-change-bad`` builds
the base RTL with the bench expecting revision 1, and ``apb`` fails on the
check of ``ID``, as it must. All three run in CI, and the sign-off runs of
each change run the bench again with the same revision
(``doc/release.rst``).

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. The ``exact`` run, the rate check of ``workload`` and the second apply
of ``apb`` were added for the survivors of the SAD path, of the pixel intake's
pairing (which only halves the rate) and of the apply while busy. The
line 16 check of ``preview`` was added for the prefetch's first lag rule with
``in_begun_q`` stuck at 1, which lets state line 16 be written between the
prime and the first input pair. With that mutant, ``preview`` sees 9 beats of
line 16 taken before input began in each frame, and every other run passes.
Two mutants of the window load survived the first plan of ``exact192``. One
holds bit 7 of loaded column 3 of candidate row 2 at 0 in blocks 0 and 1 at
an even base, and the other holds bit 0 of loaded column 5 of row 0 at 0 at
an odd base. In that plan no winner of row 2 in blocks 0 and 1 used adders 0
to 3, and every winner at an odd base used adder 6, so neither column was
read by a winner. The plan now covers every loaded column and every adder,
and ``exact`` fails on both mutants.
The survivors of earlier draws below cannot be shown at the ports, for the
reason given.

=================================================  ============================================
 Mutant                                             Reason
=================================================  ============================================
reference builder clock gate enable stuck at 1      changes power only
``tap_valid`` stuck at 1 as the load enable of      taps come at most every other cycle, so the
the reference builder's odd-site word               extra load takes the same tap again
``tap_valid`` stuck at 0 in the prefetch's          the last tap of a frame leaves long before the
``pipe_empty``                                      next frame's prime request
lost reset of the write-stream buffer's             both follow the emptied buffer within two
``out_full`` and ``credit``                         cycles of a reset that lasts at least four
=================================================  ============================================

Three draws were studied on the RTL of commit 36fff1e: the sign-off draw
(default seed) and the draws of ``--seed 2`` and ``--seed 3``. Four checks
were added for their survivors:

- ``workload`` fails when a stripe after the first takes more cycles than
  its input beats (``IN_LINE_BEATS`` times the stripe height), which is one
  pixel per lane per cycle. A matcher window freed at the wrong block's pick
  makes each middle stripe of ``scene288`` take 4,136 cycles instead of
  4,096 while every beat stays correct.
- ``exact`` holds the first read beat of frame ``f`` back by ``f - 1``
  cycles after the frame before was committed, in both of its cases. One of
  these offers meets the edge at which ``frame_active`` falls. If the
  prefetch clock gate does not open for the offered beat there, ``st_rd_ready``
  stays high behind a stopped clock and the beats taken meanwhile are lost.
- ``pan`` holds the pixel ``sof`` of frames 0 and 1 back for 600 cycles
  while the read stream is offered, and the read port may take at most two
  beats meanwhile. A prefetch that starts on the read ``sof`` alone takes a
  third beat into its pair register.
- ``edges`` runs both frames of ``edges96`` a second time with a gap of 1 to
  4 cycles after a quarter of the read beats. The read stream then falls
  behind the pixels, and the window loads of the clamped stripe wait on the
  reference row being written, word by word. A load that checks the wrong
  word reads it before it is written. The first pass stays as it was,
  because the read gaps hide a wrong bank write enable that it catches.

Each new check was seen to fail on its mutant and to pass on the design. The
table gives the figures of each draw before and after, as caught of drawn
over all modules and in control logic. The bars are 26 of 30 and 14 of 20.

======================  =========================  ==========================
 Draw                    Before (commit 36fff1e)    After (commit 34c93d4)
======================  =========================  ==========================
default (sign-off)       27 of 30, 19 of 20         27 of 30, 19 of 20
``--seed 2``             25 of 30, 18 of 20         26 of 30, 19 of 20
``--seed 3``             26 of 30, 16 of 20         27 of 30, 17 of 20
======================  =========================  ==========================

The ``--seed 2`` draw failed its bar of 26 of 30 before and passes it
after. Of the survivors that remain in the three draws, all but one are
equivalent at the ports. That one (seed 2, 110, drawn again as seed 3, 4)
only starts a frame one cycle late. Each draw took 9 to 14 minutes with
four jobs, and the twelve sign-off runs take 5.8 s together in Verilator on
the RTL.

Every survivor of the three draws is listed below with its verdict. For
each mutant called equivalent, the stream handshakes and output beats in
every cycle and every APB answer of the twelve sign-off runs were also
compared with and without the mutant, and no difference was seen.

=============  ==================================================  ============================================================
 Draw, No.      Mutant                                              Verdict
=============  ==================================================  ============================================================
 default, 1     ``tap_valid`` stuck at 0 in the prefetch's          equivalent, as in the table above
                ``pipe_empty``
 default, 10    ``tap_valid`` stuck at 1 as the load enable of      equivalent, as in the table above
                the reference builder's odd-site word
 default, 14    reference builder clock gate enable stuck at 1      equivalent, changes power only
 default, 107   write-stream buffer's ``credit`` never reset        equivalent: a credit pulse can come only in the first cycle
                                                                    of a reset, while the sequencer's credit counter is in the
                                                                    same reset for at least four cycles
 seed 2, 6      bit 9 of bank 0's read register inverted while it   equivalent: the fetch takes the register into its data
                holds                                               station in the cycle after each load, and it selects only
                                                                    banks read by that fetch
 seed 2, 13     bit 2 of ``go_line`` set by reset                   equivalent: the stray bit leaves the lane delay line a few
                                                                    cycles after the fetch clock starts, long before the first
                                                                    token, and the fields that it selects are used only with a
                                                                    valid beat
 seed 2, 17     matcher clock gate enable stuck at 1                equivalent, changes power only. The matcher's inputs hold
                                                                    still outside a frame, so the extra edges take it to the
                                                                    state that it reaches in the first cycles of the next
                                                                    frame, before any reference row arrives.
 seed 2, 30     ``best_block[1]`` inverted where ``busy`` clears    new check: stripe time in ``workload``
 seed 2, 33     lane 1's ``x2_0[0]`` stuck at 1                     equivalent: at ``LANES`` = 2 lane 1 always loads 1 there,
                                                                    from the first lane clock edge in reset
 seed 2, 93     ``read_offered_q`` held in reset                    new check: read ``sof`` delays in ``exact``
 seed 2, 110    ``half_sof`` inverted on its hold path, drawn       not checked: the held ``sof`` bit toggles, so the frame
                again as seed 3, 4                                  starts up to one cycle later with the same beats. The
                                                                    specification gives no latency for the start.
 seed 3, 2      bit 14 of lane 1's ``q_base`` copy set by reset     equivalent: the copy loads the active set at every lane
                                                                    clock edge, including the one that takes the first beat,
                                                                    and is read a stage later
 seed 3, 23     ``load_address < 4`` stuck at 1 in the load         new check: second pass of ``edges``
                readiness of the low clamped stripe
 seed 3, 30     matcher ``sum_clear`` set by reset                  equivalent: it clears the active sums, which are zero after
                                                                    reset, in a cycle without a valid pixel
 seed 3, 91     ``acknowledge_seen`` dropped from ``send_start``    equivalent: ``apply_waiting`` is set only while
                                                                    ``apply_busy``, which includes ``acknowledge_seen``, is 0.
                                                                    The core raises ``acknowledge`` where it clears ``needed``,
                                                                    and sets ``needed`` only in the reset that clears
                                                                    ``acknowledge``, through synchronizers of equal depth.
 seed 3, 94     ``prime_req`` stuck at 1 where ``prime_pending``    new check: held pixel ``sof`` in ``pan``
                sets
 seed 3, 104    ``line_run[7]`` stuck at 0                          equivalent: only bits 5 to 0 of ``line_run`` are read, as
                                                                    the write slot
 seed 3, 109    ``half_sof`` stuck at 1 in ``sof_held``             equivalent: between frames the intake holds a beat only
                                                                    once it is the ``sof`` beat, so ``half_valid`` alone gives
                                                                    the same ``sof_held`` wherever the sequencer reads it
=============  ==================================================  ============================================================

Release 1.4 changed the RTL without opening the bench: a clock gate per
SRAM macro and enables on the matcher's differences and active sums. The
sign-off draw on that RTL (run r37) caught 27 of 30 and 19 of 20 in control
logic, with the four survivors of release 1.3's draw above, and it drew
one mutant of the new gates (a macro gate's output stuck at 1 at the
macro's clock pin), which ``markers`` caught. A macro gate whose enable is
stuck at 1 would survive: the macro is then clocked every cycle as in
release 1.3, with ``ce`` still deciding every access, so every port trace
is the same and only the power differs. No run checks that a macro's
clock stops while its ``ce`` is low. The check it needs, to be added when
the bench is next opened, is that in the workload run every rising edge at
a macro's clock pin comes with ``ce`` high and every cycle with ``ce`` high
has one.
