Design review record
====================

The plan was reviewed against the requirements before design work, and again
later from the requirements and the plan alone. Each row gives the failing
case that was shown, its severity, the fix now in the specification and the
test or run that covers it. Run names are the testbench's ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lanes run 32 lines behind the input, so a frame's last 32 lines left only when the next frame arrived, and the first frame after a reset read window slots that were never written.
     - serious
     - Prime lines 0 to 15 before a frame, drain 32 lane lines after it, apply configuration in that gap.
     - ``workload`` (two frames, every pixel of a frame out before the next ``sof`` is taken), ``resets``
   * - R2
     - A read-stream stall at the start of an even line let the matcher read reference rows 64 lines old.
     - serious
     - The first pair of an odd line waits for ``odd_line_ready``, which waits for the reference rows that its window loads read.
     - ``stalls`` (read-stream gaps of 1 to 200 cycles at every phase), reference-address assertion in the matcher
   * - R3
     - A one-cycle gap on ``pix_in_valid`` shifted the fetch against the fixed raw-pixel delay, and groups taken in arrival order could straddle a block.
     - serious
     - The engine advances in column-aligned pairs on the read-slot cycle, the intake holds a lone beat.
     - ``stalls`` (random input gaps), fetch latency check in the state-path unit test
   * - R4
     - The 16 columns west of a stripe held this frame's estimate, so stripe edges compared the frame with itself.
     - serious
     - Each write-stream line carries the 16 previous-frame words of the east own columns for the fabric's side buffer.
     - ``pan`` (motion across stripe edges against the model's previous-frame margins)
   * - R5
     - Four single-port reference macros could not serve full-width candidate rows, and three own blocks keep 96 x LANES sums live.
     - serious
     - Four consecutive candidate rows at most 16 binned columns wide, window registers loaded on the even line, 32 x LANES adders over 96 x LANES sums.
     - one-access-per-cycle assertion on every reference macro, matcher unit test at the largest predictors
   * - R6
     - Candidates were clamped only as a result, so a large predictor read rows outside the ring.
     - serious
     - Every candidate is clamped to dx -16 to 16 and dy -16 to 14 before its SAD.
     - ``edges``, reference-address assertion
   * - R7
     - A closed unit gate kept the synchronous reset from its registers, and an inferred gate had its test pin tied.
     - serious
     - The synchronized reset is ORed into every gate's enable, every gate's test pin is on ``scan_en``.
     - ``resets`` from a random start and in blanking, the scan shift simulation through every chain
   * - R8
     - A core reset alone lost the active configuration while the APB registers still showed it.
     - serious
     - The core asks for the configuration after its reset and keeps ``pix_in_ready`` low until it has landed.
     - ``resets`` (core reset in each cycle of a transfer, then a frame checked against the programmed set)
   * - R9
     - Rows inside a 10 um macro channel got no taps, and a field had no room for halos.
     - serious
     - Fields of about 93 um with 2 um halos, taps placed by script in every channel row segment.
     - ``signoff run --early`` on the placed design in CI, floorplan check
   * - R10
     - SRAM hold buffering could take the cell count past what sign-off fits on the machine.
     - serious
     - SRAM clock pins on the register tree about 40 ps early, HB delay cells allowed, counts at every stage.
     - cell counts in runs/ at synthesis, placement, tree and routing
   * - R11
     - The west band was planned at 82 % while the east and south bands were nearly empty.
     - serious
     - Wider west band, matcher overflow in the south band, no region above 60 %.
     - floorplan check (utilization per region)
   * - R12
     - LANES = 3 cannot be fed by two-word streams, and six-pixel pairs straddle blocks.
     - minor
     - The RTL stops at elaboration for any LANES other than 1 and 2.
     - elaboration check, seen to fail for 3
   * - R13
     - Current and reference binning differed in scale.
     - minor
     - The reference sums the W estimates at the quad's two W sites, in the same 13-bit units.
     - matcher unit test ``flat`` (every block's best SAD is 0; in a flat field every candidate ties and the lowest index wins)
   * - R14
     - Clamps at a frame edge can put two columns of one pair in one bank.
     - minor
     - Bank and word come from the clamped column, and one read feeds several outputs.
     - ``edges``, bank assertion in the fetch unit
   * - R15
     - Registered ready and valid stay high for up to three cycles after the reset pin falls.
     - minor
     - The specification gives the edge after the pin at which each port stops, and each reset's minimum length.
     - ``resets`` (reset at every offset from a transfer)
   * - R16
     - After stitching, ``scan_out`` is driven in ``func`` and has no budget there.
     - minor
     - A false path to each ``scan_out`` in ``func`` with its reason, and only ``scan_en`` and the resets as unregistered inputs.
     - ``signoff run --early`` in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A line-by-line interlock between prefetch and input adds the loop delay to every 64-cycle line, giving 72 cycles and 1.97 Gpixel/s.
     - serious
     - The prefetch writes each column group of a slot as soon as the lanes have passed it by 16 columns, and admission waits only on the odd line's window loads, so a line stays 64 cycles.
     - ``workload`` (``FIGURE gpixel_per_s``), state-path unit test of the lag rules
   * - S2
     - Window loads for an odd line could read the ring slot before the newest reference row was written, when the read stream stalled.
     - serious
     - Each window load waits for the reference row it reads, and the odd line is admitted only when all its loads are complete.
     - ``stalls``, matcher unit test with a read-stream stall
   * - S3
     - With the core released before the APB side, the APB side could not tell whether to send the configuration.
     - serious
     - The core holds a configuration-needed level from its reset until a transfer lands, and the APB side sends whenever it sees that level.
     - ``resets`` (core released first, APB reset alone in mid-frame)
   * - S4
     - Candidate rows that are not consecutive could be clamped into one reference macro.
     - serious
     - The candidate table has four consecutive rows.
     - ``edges``, one-access-per-cycle assertion on the reference macros
   * - S5
     - After a core reset in mid-frame the pixel and state streams resumed at different lines.
     - serious
     - After a core reset both inputs discard beats until their own ``sof``, and the fabric restarts its frames.
     - ``resets`` (core reset in mid-frame)
   * - S6
     - Configuration applied after priming had already built reference rows with the old settings.
     - serious
     - Priming starts only when a ``sof`` beat waits at the input, and any applied configuration becomes active just before it.
     - ``apb`` (apply in mid-frame and in blanking)

Review of release 1.1 (spares, metal revision, metal-only change)
-----------------------------------------------------------------

The changes of release 1.1 to the floorplan and the register map were read
against the layout scripts and checks of release 1.0 before they were made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare flip-flops and the spare clock gate would be taken by the scan swap, stitch and order, and the checks would flag them as flip-flops outside a chain or with a tied test enable. A dont-touch flip-flop stops the tree builder.
     - serious
     - Spares are known by name (``spare_*``) in the swap, the stitch, the order and both checks, which check their ties instead. They are held by fixed placement, and scan flip-flops are chosen as spares.
     - floorplan check cases ``spare_*``, scan trace case with an untied spare
   * - E2
     - The chain stitch removes every tie cell with no load, which would remove the unused tie of each revision bit.
     - serious
     - The stitch keeps the revision ties, which are placed side by side and fixed. The floorplan check fails on a bit without either value.
     - floorplan check cases ``revision_*``
   * - E3
     - The stage after routing repairs and fills, so rerunning it for a change adds and resizes cells.
     - serious
     - A separate metal-only stage, without repair, placement or fill, that stops on any change of a cell's master or place and on negative slack (from release 1.6, on an end that the change takes below zero or makes worse, which is the same rule on a signed-off base). The base keeps setup margin where fixes are likely.
     - ``tests/unit/metal_eco`` (a change that asks for a kind no cluster holds), the stage's own comparison of every cell
   * - E4
     - A setting added to a file that every stage hashes rebuilds the base, and a frozen comparison would then pass against another layout.
     - serious
     - The base is rebuilt from the repository and its DEF, GDS and netlist are recorded by hash, and the change's settings stay outside the hashed files.
     - ``make eco`` checks ``eco/base.sha256`` before the stage
   * - E5
     - The plan says priming starts once the ``sof`` beat waits, while the sequencer waited for both beats of the first pair.
     - serious
     - The priming case was written first and failed on the RTL of release 1.0. The intake now raises ``sof_held`` with the ``sof`` beat alone.
     - ``apb`` (pixel input paused 2,048 cycles after its ``sof`` beat)
   * - E6
     - Logic units drifted into the bank channels, where the banks' wires and hold buffers need the room.
     - minor
     - A region over the core less the channels fences every unit but the banks' own, the output staging and the sequencer's tokens.
     - floorplan check cases ``channel_*``
   * - E7
     - The pin placer follows the netlist, so any change to the base moved pins: 381 pin shapes and the order of 351 pins differed from release 1.0, which would void the integrator's abstract.
     - serious
     - The pin stage places every signal pin from a file taken from release 1.0's final DEF (``flow/pins_release_1.0.txt``, written by ``scripts/pin_file.py``).
     - ``make frozen-1.0`` (pins, pin order and outline against a rebuild of release 1.0); the base's abstract equals release 1.0's byte for byte
   * - E8
     - Spare clusters placed at the centres of global placement could lie on a macro, and legalization carried whole clusters up to 45 um away; with the pins of release 1.0, 147 logic cells stood up to 67.4 um from a cluster.
     - serious
     - The logic is legalized first and each cluster goes to the legal logic cell nearest its tile's centre; a bin that no candidate reaches within the reach less its margin takes the nearest candidate.
     - floorplan check (spare reach, on the placed and the routed DEF), which failed on that layout

Review of release 1.2 (STATUS.poor_seen from spares)
----------------------------------------------------

The specification of release 1.2 was read against the RTL, the layout and
the checks of release 1.1 before the change was made, and the change was
read again on the changed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A set term taken from the matcher's ``poor`` output reads 1 after a clean frame that follows a scene cut: ``poor`` pulses during a frame's first 32 lines, while no lane updates, with the previous frame's last block row.
     - serious
     - The set term is a lane beat that takes the poor-match noise: lane 0's stage-0 ``valid`` high, ``pass`` low and ``poor`` high.
     - ``exact`` (case ``cut192``: a still frame, a cut with every block poor, then the new scene from the estimate, which must read 0)
   * - F2
     - The own scan-shift and floorplan checks require every spare flip-flop's pins on ties, leave spares out of the chains and require each spare tie to keep a load, so the used spares and their emptied ties would fail them.
     - serious
     - Both checks read ``eco/rev2/spares.txt``, which gives each used spare its function: a listed flip-flop is a chain flip-flop, a listed gate may sit on logic, and a tie that the change emptied is accepted. An unlisted used spare or a loose pin still fails.
     - floorplan check cases with used spares (listed, unlisted, loose ``D``), scan trace case ``scan_spares``; ``make eco-checks ECO=rev2``
   * - F3
     - ``frame_active`` can be low for less than one APB cycle between back-to-back frames, so a bit that software must read after ``frame_active`` falls has no read window.
     - serious
     - The collector clears only at the next frame's start, and the flag follows it while ``frame_active_held`` is low, so the bit holds for the whole of the next frame.
     - ``exact`` (``cut192`` run back to back after ``exact192``, ``frame_active`` low for 5 ``core_clk`` cycles, a read in the middle of each frame)
   * - F4
     - A spare flip-flop has no reset pin, so a synchronizer with reset, as bits 1 to 4 have, cannot be built from spares, and a patched RTL that kept it would not match the layout.
     - serious
     - The patched RTL gives the two synchronizer stages no reset; the core flip-flops take the core's synchronized reset through ``D``. ``doc/interface.rst`` says what an APB reset does to the bit.
     - ``resets`` (an APB reset alone and a core reset alone in mid-frame, each with a read in the first APB cycle after it), the four-state own check (``STATUS`` read in the first APB cycle after each reset), ``equiv`` and ``rtl`` of ``ceiba_tnr-rev2``
   * - F5
     - A new flip-flop behind a unit's clock gate, which opens only with ``frame_active``, would miss the clear at a frame's start, and ``equiv`` compares each register's clock source.
     - serious
     - The collector and the flag are on ``clknet_leaf_63_core_clk``, the free-running leaf that clocks the configuration crossing's core side.
     - ``equiv`` and ``rtl`` of ``ceiba_tnr-rev2`` (clock source of every register); ``exact`` (a clear lost at the frame start reads 1 after the clean frame)
   * - F6
     - The flag is copied one ``core_clk`` cycle after ``frame_active_held``, the source of ``STATUS.frame_active``, falls. Both cross on the same APB edge, so one ``STATUS`` read can show ``frame_active`` low with ``poor_seen`` still from the frame before.
     - minor
     - ``doc/interface.rst`` says to read the bit during the next frame, or at least three APB cycles after ``frame_active`` reads low, not in the word that first shows it low.
     - the bench accepts either value within 40 ns of a frame's end and checks the settled value after it
   * - F7
     - Only lane 0's beat sets the collector. That holds because every lane takes the same ``valid``, ``pass`` and ``poor``; a per-lane ``poor`` would need every lane's term.
     - minor
     - ``doc/plan.rst`` states the reason; a mutant that takes the last lane's term instead is equivalent at ``LANES = 2``.
     - ``bench-lanes1`` on the patched RTL (one lane)

Review of release 1.3 (release 1.2's function in a new base)
------------------------------------------------------------

The plan of release 1.3 was read against the requirements, the RTL and the
checks of release 1.2 before the RTL was changed. The rows give each fault
found and where the fix is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A set term taken from any lane's beat (the OR of every lane) cannot be told from lane 0's at any port, since at ``LANES`` = 1 and 2 every lane takes the same ``valid``, ``pass`` and ``poor`` in the same cycle, so it adds logic that no test can reach.
     - minor
     - Lane 0's beat alone sets the collector, and ``doc/plan.rst`` gives the reason.
     - ``make bench-lanes1`` (``one_lane`` reads the bit during a frame and at its end at ``LANES`` = 1), ``exact`` at ``LANES`` = 2
   * - G2
     - With rev1 and rev2 gone from the new base, the stage's used-spare refusal had no parent change to refuse against, so the rule would go untested on the current base.
     - serious
     - A trial change under ``tests/`` is made on the new base in CI, checked against its recorded sums, and is the parent of every refusal, the used-spare refusal and a wrong parent among them.
     - ``make ci`` (``ci-flow``): the trial change ``tests/cases/metal_eco/trial`` made on the rebuilt base and checked against its sums, then nine refusals with it as the parent in ``tests/unit/metal_eco``, ``used_earlier``, ``wrong_parent`` and ``parent_sums`` among them
   * - G3
     - An APB reset on the synchronizer stages clears the bit on the APB side while the core's flag holds, so after an APB reset alone a read that shows ``frame_active`` low would show 0 for a poor frame.
     - serious
     - The two stages have no reset, as in release 1.2, and ``doc/interface.rst`` states what each reset alone does to the bit.
     - ``resets`` (an APB reset alone and a core reset alone in mid-frame, each with a read in the first APB cycle after it), the own four-state check (``STATUS`` read after each reset)
   * - G4
     - One synchronized source for both bits (an encoding of ``frame_active`` and ``poor_seen``) loses a frame end between back-to-back frames, where ``frame_active`` is low for one to five core cycles, less than one APB period.
     - serious
     - The flag is copied at the flush's ``frame_done`` pulse, after the frame's last update beat and at least 9 core cycles before ``frame_active`` falls, and crosses in its own synchronizer.
     - ``exact`` (30 frames of ``toggle96`` back to back, the first read that shows ``frame_active`` low at 8 APB phases and 3 read starts, after poor and clean frames), the probes of ``tb/ceiba_tnr_probes.sv`` (flag change at least 9 cycles before ``frame_active_held`` falls, no lane 0 beat after ``frame_done``)
   * - G5
     - A rule that raised the version field with every base would change ``ID`` at the next base, which changes no register, and the bench that is locked before that job would then refuse it.
     - serious
     - The version field gives the register map (version 2 has ``STATUS.poor_seen``) and the metal revision counts metal-only changes on one base from 0, so a later base that changes no register keeps ``ID``.
     - ``apb`` (``ID`` read against version 2 and the metal revision that the bench build gives: 0 on a base's RTL, the change's on a changed layout's RTL)

Review of the release 1.4 plan
------------------------------

The plan of release 1.4 (a clock gate per macro, standard-cell power
recovery) was read against the requirements and the kit's views alone,
before its first layout was judged. Figures are from the views at SS
unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A macro gate of the wrapper's size (``ICGx1``) drives the 25 fF macro clock pin with about 196 ps of delay and 385 ps of slew, over the macro view's 227 ps limit, the sign-off command's clock-pin slew and the tree's 70 ps sink slew, and its delay leaves the 40 ps lead out of reach.
     - serious
     - The clock tree stage sizes each macro gate by query to the smallest SLVT gate that gives at most 65 ps at the pin (``ICGx5``, 57 ps), and takes the tree's own buffer off its output.
     - Run r36 (the stage's sizing lines: ``ICGx1`` 251 ps, ``ICGx5`` 57 ps; ``reports/sram_clocks_*.txt``), sign-off ``clocks`` and ``electrical`` in run r37
   * - H2
     - The clock slew figures differ by corner and purpose (70 ps sink slew at SS for the tree, 65 ps for sizing, the sign-off command's 60 ps at typical). A gate sized once on estimated load keeps only 3.9 fF of margin to 65 ps, and nothing checked it again on the routed wires.
     - minor
     - The flow reports each macro clock pin's slew at SS and FF after the tree, after routing and at the end. The tree's limit stays 70 ps at SS. The sign-off command judges the clock pins at typical.
     - ``reports/sram_clocks_final.txt`` of run r36 (47.5 ps SS, 25.9 ps FF), sign-off ``clocks`` in run r37
   * - H3
     - The locked bench cannot tell a working macro gate from one held open (its enable stuck at 1). The macro then runs every cycle as in release 1.3, every port trace is the same, and the saving of about 144 mW is lost with no test failing.
     - serious
     - None in this release, since the bench is locked. The check it needs is listed as a known weakness: in the workload run, every rising edge at a macro's clock pin comes with ``ce`` high, and every cycle with ``ce`` high has one.
     - Not covered by a test. The power figure of run r37 shows the saving on the layout that was signed off.
   * - H4
     - An LVT tree judged by setup slack alone can break the sink slew (an LVT buffer reaches 70 ps at 14 % less load than its SLVT twin) and moves the macro leads, since an LVT ``BUFx8`` is 22 % slower.
     - minor
     - The tree stays SLVT. The trial with an LVT tree (run r36's record) cost 23 ps of setup at global route and 16 % more hold cells, and was not taken. The threshold recovery never touches the clock network.
     - Run r36 (trial figures), sign-off ``clocks`` in run r37
   * - H5
     - The plan said that the views charge every clock edge 2.69 pJ. They charge 1.345 pJ a transition, 2.69 pJ a cycle, so a reader who rebuilt the estimate from the text would double it.
     - minor
     - ``doc/power.rst`` and ``doc/clocking.rst`` give 2.69 pJ a clock cycle.
     - Document only

Release 1.5
-----------

The plan of release 1.5 (a 1.6 GHz grade: ``core_clk`` at 625 ps in
``func`` with the same ports, budgets in ps, pins and outline, goals of
``period_ns`` at most 0.625 and ``power_mw`` at most 145, the same layout at
most 140 mW at 1.475 GHz, the LVT clock tree, SLVT at most 32 % and the
bench at both periods) was read against the requirements, the repository
of release 1.4 and the kit's views. Row I8 came from the first layout at
625 ps (run r41).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The sign-off command adds the ``+period_ns`` of ``design.json``'s first clock to every bench run, and the first match wins. A ``+period_ns=0.625`` written into the runs would override the 1.475 GHz power run's own period, so its workload would run 7.8 % off its constraints and could not give the 140 mW figure. The idle check starts the bench with no period, so it would run at the default 677.9 ps and describe the slower grade.
     - serious
     - ``design.json``'s core clock alone sets the grade. The 1.475 GHz run has its own configuration, with a period variable for the constraints, the 140 mW goal and a workload at ``+period_ns=0.6779``. The own runs take the grade's period.
     - The 1.475 GHz run's workload log, which shows its period (run r44), and the idle check's log at 625 ps (run r42)
   * - I2
     - The SLVT line of the power budget was mostly release 1.3's SLVT clock tree (0.97 of the 1.37 mW of 8,841 SLVT cells in run r34), and the tree's threshold was not budgeted. Logic SLVT costs about 0.062 uW a cell and an SLVT tree about 3.5 mW more than an LVT one at 1.6 GHz, so 138.4 + 4.3 + 3.5 = 146.2 mW at 1.6 GHz and about 140.5 mW at 1.475 GHz miss both goals, and idle rises to about 16 %.
     - serious
     - A budget by cell class before the first routed run, with both grades and the idle share. The LVT tree stays unless the path classes show that its latency limits them and both budgets still hold.
     - The class budget in ``doc/power.rst`` before the first routed run, and the breakdown after it (run r45)
   * - I3
     - The locked bench computes ``frame_ms`` as ``frame_cycles / 1.475e6``, so ``make full-frame`` at 625 ps prints 14.998 ms, the time at 1.475 GHz. A claim of a 14 ms readout had no check.
     - minor
     - The run record derives the grade's frame time from ``FIGURE frame_cycles`` x 625 ps (13.83 ms for 22,121,508 cycles). The 14 ms claim is dropped.
     - The run record of ``make full-frame`` (run r46: 22,121,505 cycles, 13.826 ms)
   * - I4
     - 9 core cycles of ``poor_seen`` lead are 5.625 ns at 625 ps, exactly one APB period plus the crossing bound, with nothing left for the first stage's setup or the uncertainty, and the locked probe checks only 9. A retimed flush that kept 9 cycles would pass every check and let the read that first shows ``frame_active`` low show the previous frame's flag.
     - serious
     - ``doc/interface.rst`` derives the minimum from the APB period, the crossing bound, the setup of the scan flip-flop that forms the first stage and the setup uncertainty (5,705 ps, 10 cycles at 625 ps, 9 at 677.9 ps), and the lead of the flush from the RTL: 17 cycles (10.625 ns), not the 15 the plan took. The assertion ``poor_lead`` in ``config_cdc`` checks the 10 cycles at every frame end of every RTL simulation.
     - The derivation in ``doc/interface.rst``, ``tests/unit/poor_lead`` (leads 9 to 0 each fire once and fail the run, 10 and 17 pass) and ``make poor-lead-four-state``, the bench at ``+period_ns=0.625`` (leads of 17 to 28 cycles, no firing)
   * - I5
     - The bound on the reset wires, like the crossing bound, is one ``core_clk`` period in the constraints, so it tightens by 52.9 ps to 625 ps, while the plan keeps every port budget in ps and ``doc/integration.rst`` gave the integrator 677.9 ps for the wire from each reset pin to its first stage.
     - minor
     - ``doc/integration.rst`` gives 625 ps at 1.6 GHz and 677.9 ps at 1.475 GHz. The crossing's data is held an APB period or more, so the tighter bound costs only wire slack.
     - Sign-off ``constrained`` and ``slack`` at 625 ps (run r42)
   * - I6
     - The four-state own check runs the core at 677.9 ps from a fixed half period in its testbench, and the register unit test at 677.9 ps and 3.2 ns, so the shortest core reset of the new grade (4 cycles, 2.5 ns) and a core reset in each cycle of a transfer at 625 ps were not simulated outside the locked bench.
     - minor
     - ``doc/plan.rst`` checks both reset lengths at 625 ps, and neither changes. The register unit test adds a run at 0.625 ns. The four-state check takes the grade's period with the other own runs (I1).
     - The register unit test at 0.625 ns, ``resets`` (seeds 1 and 3) at ``+period_ns=0.625``, and the four-state check's log at 625 ps (run r42)
   * - I7
     - The frame-end trials of ``exact`` step the APB phase by 0.625 ns from a ``core_clk`` edge, and their guarantee of sampling the first cycle after the fall needs the core period to exceed the step. At ``+period_ns=0.625`` it holds only because the bench's 1 ps precision rounds the half period to 313 ps, so the simulated clock runs at 626 ps.
     - minor
     - None in the bench, which is locked. ``doc/verification.rst`` states the limit, and the lead itself is checked inside the block by ``poor_lead``.
     - ``exact`` at ``+period_ns=0.625`` in Verilator and in the four-state simulator, ``poor_lead``
   * - I8
     - The plan took the read stream's port path into ``u_prefetch.head`` (+11.9 ps at 677.9 ps) to lose the 52.9 ps like any other path. Its capture registers are clocked through long wires, 50 ps before the port budgets' reference register at SS and 41 ps after it at FF, so hold cells that are slow at SS set the path, and the skid buffer's loads waited for ``st_rd_valid`` across 260 register inputs. It stayed the worst setup and hold path at every step.
     - serious
     - The skid buffer loads on its own state, with its data straight from the port; the inferred gates are LVT in step with the tree; the flow's hold margin is 5 ps. The path still limits the layout (+3.8 ps setup, +0.7 ps hold at sign-off).
     - Runs r41 and r42

Release 1.6
-----------

The plan of release 1.6 (a compact outline of at most 65,000 um2 for the
same netlist, constraints and pins, beside the standard outline of release
1.5, with its own build folder, settings, sign-off configuration, base
sums and trial change) was read against the requirements and the
repository of release 1.5. Rows J1 to J5 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The own checks, the bus plan (which read the standard DEF and held the standard outline's size), the power breakdown and the 1.475 GHz run all read ``build/flow``, so ``make signoff-compact`` would have judged the standard layout, and both outlines would have written over each other's reports.
     - serious
     - ``scripts/outline.mk`` gives each reader the outline's layout folder and a folder of its own (``build/compact/own_checks``, ``bus_plan``, ``power_breakdown``, ``handoff``). The bus plan holds each outline's die and core and fails on a layout of the other size.
     - ``make signoff-compact`` on a clean checkout, which builds no standard stage after synthesis, and its logs, which name the compact files (run r48); ``tests/unit/outline_readers`` (dry runs of every reader, five bad wirings caught) and ``tests/unit/bus_plan`` (each plan on the other outline's layout fails)
   * - J2
     - A trial change recorded on the compact base would have replaced the standard trial's folder, sums and build folder, and the refusal cases name spares and distances of the standard layout, so CI's check of the standard trial would have failed.
     - serious
     - The compact trial has its own case folder, spares from the compact base's clusters, build folder and sums, and a refusal case of its own.
     - CI's standard trial and refusals unchanged, and the compact trial and its refusal beside them (run r52)
   * - J3
     - A change to a shared stage with new standard sums would contradict keeping the standard base, which metal-only changes start from, and compact settings in a file that every standard stage hashes would rerun the standard flow.
     - serious
     - The compact settings and pins are in ``flow/compact/``, which only the compact stages hash. The shared stage scripts took two switches whose standard values keep the old behaviour (the settings overlay and ``place_first_with_pins``).
     - CI's rebuild of the standard base to ``eco/base.sha256``, which the standard flow also met after each shared change (run r47)
   * - J4
     - A 70 % starting utilization and a 65,000 um2 die gave two different outlines (62,200 against 65,000 um2), and release 1.5's cells and macros already fill 68 to 71 % of such a core, above the repair's ceiling of 70 %, so the repair would have stopped.
     - serious
     - The outline is derived from the 65,000 um2 die (``doc/floorplan.rst``), and the compact repair ceiling is 75 % of the core with its reason.
     - The derivation and the first placed and routed runs (run r47: 68.2 % of the core at the end, 3.4 % growth)
   * - J5
     - Requiring no overflow at all before detailed routing would have refused release 1.5's own layout, which had edges over their adjusted capacity with free tracks left and routed clean.
     - minor
     - Detailed routing starts when every edge over its adjusted capacity still has free tracks and setup is within about 5 % of the period.
     - The trial records of run r47 (10 such edges on the taken layout, none without free tracks, no router violation)

Release 1.7
-----------

Release 1.7 mends the marker error of a frame's first beat and lays both
outlines out again. Rows K1 to K6 are the faults found in release 1.6 and
in the first layouts of the new netlist. Row K7 is a fault of release 1.7,
which release 1.8 mends, and row K8 one of that mend.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The load of a pending set at a frame's start cleared both sticky marker bits after the error of the frame's ``sof`` beat was flagged, so an ``eol`` on that beat of the first frame on a new set (after ``CTRL.apply`` or after the resend that follows a core reset) left ``STATUS.pix_marker_err`` at 0.
     - serious
     - The intake marks the cycle in which the ``sof`` beat's flag comes out, the crossing collects the errors of both streams from there on, and the load sets each sticky bit to those in place of 0. The specification states when the bits clear.
     - The locked testbench's ``markers`` run (fails on release 1.6's RTL with ``STATUS stayed 00000020``, passes now), every bench run at both periods, and the register unit bench (an error at the ``sof`` beat, a pixel and a state error before the load; 3 errors with a load that clears to 0)
   * - K2
     - CI built the compact layout to GDS but held it only to its sums, trial and refusals: the flow result check and the early sign-off run read the standard build alone.
     - serious
     - ``make ci`` runs the flow result check, the floorplan check and the early sign-off run on each outline (``ci-flow-outline``). The flow result check takes the layout's sign-off name.
     - ``tests/unit/flow_result`` (five rows that must not cover a miss, two that must) and CI (run r59)
   * - K3
     - The compact flow closed in the sign-off command's reading only: its last stage shifted the state inputs' reference by a hand-set 7 ps and padded 36 pins from a list written from a sign-off run, and its own final reports read -0.7 ps.
     - serious
     - ``make state-shift`` measures the difference between the flow's and the sign-off command's reading of the state input paths on the layout built without the shifts, and checks the outline's setup and hold shifts against it (compact: -8 and 1.5 ps, against bounds of -7.8 and 1.1 ps). The pads are gone, and the closing stage repairs on extracted wires.
     - ``tests/unit/state_shift`` (one pass, six bad inputs), run r53 (the check passes), and both readings of the compact layout at or above zero (runs r53 and r55)
   * - K4
     - The README's compact targets table listed every row as met but had no row for the aspect and the starting utilization, which depart from the specification's 1.6 to 1 and 60 %.
     - minor
     - Both rows are in the table, marked missed, and the known weaknesses say so.
     - ``README.rst``
   * - K5
     - The last stage timed the nets that its own changes touched with estimates, and the threshold recovery took the standard layout to the floor that they gave, so the final reports read -1.5 ps.
     - serious
     - A closing stage (``flow/close.tcl``) repairs on the extracted wires what is still under 1 ps.
     - Run r53 (the standard layout at +1.9 ps in the flow before the scan change below) and the final reports of both outlines
   * - K6
     - Scan stitching grouped a synchronizer's first stage with its second only where the first stage's data came straight from another clock's flip-flop; the status synchronizer's first stages take theirs through the APB reset gate, and one chain of the new netlist ended on one of them (sign-off ``crossings``).
     - serious
     - Every ``sync_meta`` flip-flop is a first stage and stays right ahead of its second (13 pairs, against 7).
     - The sign-off command's ``crossings`` check (runs r54 and r55), and the floorplan check's unit test (a chain that ends on a ``sync_meta`` flip-flop fails)
   * - K7
     - A read-stream stall of a few thousand cycles while the last 14 state lines of a frame are outstanding lets the drain pass stale side words and leaves the prefetch unable to prime the next frame, so the block stops until a core reset.
     - serious
     - Metal-only change ``drain_wait`` (``compact_drain_wait`` on the compact base): the drain flag stays low while the prefetch's ``frame_run`` is set, so the drain admits nothing before the frame's last state line is written.
     - ``make read-stall`` (``tests/unit/read_stall``, ``edges96``, reads held after state line 241 of 256 for up to 20,000 cycles at both lane counts) passes on the change's RTL and fails on the base RTL (112 stale side words and a hang from a hold of 4,000 cycles at ``LANES`` = 2), in CI
   * - K8
     - The metal-only change ``drain_wait`` (and ``compact_drain_wait``) left the metal revision at 0, so ``ID`` read 0xCE1B0202 on the changed layouts as on release 1.7, and software could not tell the release that mends K7 from the base that has it.
     - serious
     - The change's patch sets ``METAL_REVISION`` of ``apb_regs`` to 1 and each change script moves revision bit 0 onto its high tie, so both changed layouts read 0xCE1B1202. Each change's revision is given in ``tools/eco.mk``, and every bench run of a changed layout's RTL is built with it (``BENCH_METAL_REVISION``).
     - The locked testbench's check of ``ID`` on the change's RTL built with ``BENCH_METAL_REVISION=1`` (``resets`` and ``apb`` fail before the change's revision edit with ``ID metal revision (bits 15:12) reads 0, expected 1``, pass after), ``make bench-change`` for both changes and ``make bench-change-bad`` (the base RTL must fail the check) in CI, the sign-off ``bench`` and ``equiv`` of both changed layouts, and the floorplan check's reading of the ties
