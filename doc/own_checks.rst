Own sign-off checks
===================

The sign-off command judges timing, layout, power, the testbench and
equivalence. Five targets of the specification lie outside it, and the
project checks them with its own scripts: the SLVT share, unknown control
outputs after reset, the warp fetch latency, idle power and the scan chains.
Each check prints its progress, a ``FIGURE`` line and a closing
``PASS`` or ``FAIL`` line, and exits non-zero on failure. A check that can't
run (a missing file, a tool error, a log line it can't read, an empty
section) fails as well.

Running the checks
------------------

The commands live in ``tools/checks.mk``, which names the simulator. From
the project's root::

    make -f tools/checks.mk own-checks           # all five
    make -f tools/checks.mk check-scan           # one of them
    make -f tools/checks.mk own-checks-bad       # each on its bad input

Build output goes to ``build/own_checks/``. The checks of the layout read
``build/flow/final/ceiba_tnr.def``. They copy it first and write its gate
netlist with OpenROAD, so a flow run in the meantime can't mix two layouts.
Before the final layout exists, you can point them at a placed design::

    make -f tools/checks.mk own-checks OWN_DEF=build/flow/8_detail.def

Idle power extracts parasitics from a routed DEF, or reads them from the
file that ``OWN_SPEF`` names. On a placed DEF it estimates the wires from
the placement and says ``(estimate)`` in its verdict.

==================  ======================  ============================  ==========
 Target              Make target             Figure                        Limit
==================  ======================  ============================  ==========
 SLVT share          ``check-slvt``          ``slvt_share_pct``            32 %
 Four-state reset    ``check-four-state``    unknown samples               0
 Fetch latency       ``check-fetch``         ``fetch_latency_cycles``      6 cycles
 Scan shift          ``check-scan``          chain lengths                 16 chains
 Idle power          ``check-idle-power``    ``idle_power_pct``            15 %
==================  ======================  ============================  ==========

The variables ``OWN_THREADS`` (2) and ``OWN_SEED`` (1) set the threads and
the seed of every simulation. Every simulation of the core runs at the
period of the first clock in ``design.json`` (0.625 ns), and
``CORE_PERIOD_NS`` sets another, such as 0.6779 for the 1.475 GHz grade.
The idle power check also reads its constraints at that period, and it
and the fetch latency check fail when a run's log does not show it. Scan
shift runs at 200 MHz in either grade.

SLVT share
----------

``scripts/slvt_share.py`` counts the instances of a gate netlist (Verilog or
the ``COMPONENTS`` of a DEF) by threshold flavour, from the suffix of the
master (``_R``, ``_L``, ``_SL``, ``_SRAM``). It reads the cell names from the
kit's slow-corner Liberty files. Macros (the ``fakeram`` views) and the fill,
tap and decap cells, which have no Liberty view, are left out. Any other
master that is not a kit cell fails the check. The share is SLVT cells over
all counted standard cells, and it must stay at or below 32 %.

The check counts cells, not area or leakage, because the target is stated
in cells.

Four-state reset
----------------

``tests/unit/own_checks/four_state_tb.sv`` runs the RTL top with the SRAM and
clock-gate models of ``tests/models/`` in the four-state simulator. Every
register starts unknown. Both resets are held low for 40 ns, then released
together, and the inputs stay idle (no valid beats, both output streams
ready, no APB access but three reads). After about 3,000 core cycles the
core reset is pulsed alone, then the APB reset alone, each at the
specification's minimum length of four cycles of its clock.

From the first release on, the control outputs are sampled before every
rising edge of their clock, and none may be ``x`` or ``z``:

==================  ===========
 Clock               Outputs
==================  ===========
 ``core_clk``        ``pix_in_ready``, ``bay_out_valid``, ``bay_out_sof``, ``bay_out_eol``,
                     ``st_rd_ready``, ``st_wr_valid``, ``st_wr_sof``, ``st_wr_eol``
 ``apb_pclk``        ``apb_pready``, ``apb_pslverr``
==================  ===========

The testbench also reads ``STATUS``, whose bits come from the core through
synchronizers, in the first APB cycle after each reset alone and again after
the idle time, and no bit of those reads may be unknown. Other data outputs
(``bay_out_data``, ``st_wr_data`` and ``apb_prdata`` of other reads) are not
checked, because they may carry unknown SRAM contents while their valid is
low. The check does not send pixels, so an unknown value that only traffic
reaches is not found here. The testbench's own four-state runs cover that.

Warp fetch latency
------------------

``scripts/fetch_latency.py`` builds the top-level testbench in Verilator
with the probe ``tests/unit/own_checks/fetch_probe.sv`` around it, and runs
the ``workload`` test. It reads the bench's list of files from
``OWN_BENCH_FILES`` (``tb/files.f``); ``make eco-checks`` gives it the list
of a change's patched copy, led by the change's metal revision define. The probe watches the fetch address register of
``warp_fetch`` (edge 0) and the input registers of the update lanes. For
every fetch it records the edge at which the address was registered and the
words that the addressed macros hold when they are read. Lane beats come
back in fetch order, two for each fetch. The latency of a fetch is the
number of edges from its address register to the lane input register that
takes its first beat, and the probe checks that the lane words are those of
the fetch, and that the second beat follows one cycle later.

The check fails when any fetch takes more than 6 cycles, when a fetch never
reaches the lanes or a lane beat has no fetch, when the words differ, or
when the testbench run itself fails. Failed assertions in the RTL are
counted, not fatal, so that a late word is still measured.

The probe names these internal signals, which must keep their names:
``u_warp_fetch.rd_valid``, ``rd_macro``, ``rd_word``,
``lane[*].u_update_lane.valid_0`` and ``word_0``, and the macros'
``mem`` arrays under ``u_state_window.bank[*].macro[*].u_sram.u_macro``.

The check measures cycles in RTL simulation. Whether each station meets the
clock in the routed layout is the concern of sign-off timing and the bus
plan.

Scan shift
----------

``scripts/scan_shift/scan_chains.py trace`` reads the layout's netlist and
follows each chain from ``scan_in[i]`` through buffers, inverters and scan
flip-flops (``SI`` to ``QN``) to ``scan_out[i]``. It records the length, the
inversion and the clock domain of each chain, found by following the clock
pins back through clock gates and buffers to a clock port. It fails on any
of these:

- a chain that stops, branches, loops or ends on another port,
- a chain with flip-flops of both clock domains,
- a scan flip-flop on no chain, or a register that is not a scan flip-flop,
- a scan flip-flop whose ``SE`` is not driven by ``scan_en``,
- a clock gate (``ICG*``) whose ``SE`` is tied or otherwise not driven by
  ``scan_en`` through buffers and pairs of inverters,
- a spare flip-flop (named ``spare_*``) whose ``CLK``, ``D``, ``SI`` or
  ``SE`` is not driven by a tie cell, or a spare clock gate whose ``CLK``,
  ``ENA`` or ``SE`` is not, and a chain that runs through such a spare.

Spare flip-flops and clock gates are left out of the chains and of the
clock gate count, and the trace prints how many it left out.
``tests/unit/floorplan_check/run.sh`` traces a small layout with one spare
flip-flop's ``SI`` untied, which must fail.

A metal-only change that uses spares lists them in
``eco/<change>/spares.txt`` (``doc/floorplan.rst``), and ``OWN_USED_SPARES``
passes the list to the trace (``--used-spares``). A listed spare flip-flop
or clock gate is then judged as any other: it counts in the chains and
their lengths, takes its domain from its clock, needs ``SE`` on
``scan_en``, and the simulation shifts through it. Each of its inputs must
have a driver. The trace prints the chain and place of each listed
flip-flop, and fails on a listed name that is not in the netlist or is not
a spare gate or flip-flop. The trace judges only flip-flops and clock
gates, so spare logic gates are left to the floorplan check.

``scripts/scan_shift/scan_shift_tb.sv`` then simulates shift mode with the
kit's cell models, with ``scan_en`` at 1, both clocks at 200 MHz on one
waveform and both resets inactive. A random pattern goes into every chain
for 128 cycles more than the longest chain, and the testbench finds for each
chain the lag and inversion at which the output repeats the pattern. A
chain passes when it shifts and its simulated length and inversion equal
the traced ones. ASAP7's scan flip-flop has only an inverted output, so a
chain of odd length inverts.

The cell models are copied into ``build/own_checks/scan/models/`` for each
threshold flavour, and each register output gets 10 ps of delay. Without
it, a register behind a clock gate or buffer would see its neighbour's new
value in a zero-delay run. The check does not simulate capture, compare
patterns from an ATPG tool or check shift timing, which sign-off does in the
``shift`` mode.

Idle power
----------

The specification's idle has two states, blanking and bypassed preview, and
the check measures both. The bench's ``blanking``, ``preview`` and
``workload`` runs are simulated on the layout's netlist with the kit's cell
models, through the harness ``tests/unit/own_checks/power_harness.sv``. The
bench itself writes no files. Each run goes twice. The first run finds the
window. The blanking run names its idle span with ``FIGURE idle_start_ns``
and ``idle_end_ns``, from the last beat of a frame on, so that gates left
open after a frame would count. The preview run names its span, before any
frame, with ``FIGURE preview_start_ns`` and
``preview_end_ns``, and the workload run is taken from the first pixel beat
to the last output beat. The second run records the switching activity of
every net over that window only.

``scripts/idle_power.py`` copies each net's activity to the cell pins on it,
since the timer reads activity only at pins. ``scripts/idle_power.tcl`` then
reads the slow-corner Liberty of all three flavours and the macros, the
layout and the functional constraints. It extracts the parasitics of a
routed layout with the kit's OpenRCX rules into
``build/own_checks/power/extracted.spef`` and reads that file back, because
an extraction in the same session does not reach the timer. The check fails
when more than 1 % of the nets that have a load are left without wires
(``report_parasitic_annotation``). Drivers without a load, such as the
spare cells, have no wires and are not counted. With the parasitics of a routed layout
the clocks are propagated through its tree. It then reports power for each
run. Standard-cell power is the total less the macro and pad groups. Each idle state's standard-cell power over the workload
run's is printed as ``idle_power_blanking_pct`` and
``idle_power_preview_pct``. The figure ``idle_power_pct`` is the worse of
the two, and it must stay at or below 15 %. The verdict names the state
that sets it.

The check fails if any of the three testbench runs fails on the netlist,
since its activity is then not trusted, and it still prints the figure.
Glitches are not counted, because the simulation has no delays. The SRAM
macros have typical views only and are left out of the figure.

Bad inputs
----------

``tests/unit/own_checks/run.sh`` runs every check on a small bad input and
passes only when each one fails with its own verdict line. The scan shift
check also runs on one good input with used spares, which must pass.

==================  ==================================================  ========================================
 Check               Bad input                                           Expected verdict
==================  ==================================================  ========================================
 SLVT share          ``slvt_heavy.v``, with 2 of 5 cells SLVT            ``FAIL: SLVT 2 of 5`` at 40.0 %
 Four-state reset    ``unreset_top.v``, whose ``bay_out_valid``          ``bay_out_valid is x``
                     comes from a register without reset
 Fetch latency       ``late_warp_fetch.v``, a ``warp_fetch`` with        ``FAIL: latency 7 cycles against 6``
                     one more station
 Scan shift          ``scan_broken.v``, with one flip-flop whose         ``chain 3 does not shift`` and
                     ``SE`` is tied low and one chain behind a           ``chain 5 does not shift``
                     clock gate whose test enable is tied
 Scan shift          ``scan_spares.v`` with ``scan_spares.txt``, four    ``PASS`` with ``4 listed spare``
                     spare flip-flops in chains 0, 2 and 15 and a        ``flip-flops`` (a good input)
                     spare NAND2 in use
 Scan shift          the same list without ``spare_c00_sdfh_0``          ``chain 0 runs through the spare``
                                                                         ``spare_c00_sdfh_0``
 Scan shift          ``scan_spares.v`` with the flag's ``D`` open        ``listed spare pin``
                                                                         ``spare_c00_sdfh_1/D is loose``
 Scan shift          the list with ``spare_c07_inv_0`` and               ``listed spare spare_c07_inv_0 is``
                     ``chain1_f0`` added                                 ``not in the netlist``
 Idle power          ``power_busy.v``, three flip-flops behind a         ``FAIL: idle standard-cell power``
                     clock gate, with ``power_busy_idle.saif`` (more     ``... in blanking``
                     activity than ``power_busy_load.saif``) as
                     blanking and ``power_quiet_idle.saif`` (gate
                     closed) as preview
 Idle power          the same with the two idle files swapped            ``FAIL: idle standard-cell power``
                                                                         ``... in preview``
 Idle power          ``power_busy.v`` with ``power_busy_open.spef``,     ``FAIL: the parasitics leave 10 of``
                     which gives one of its 12 nets its wires            ``12 nets with loads without wires``
 Idle power          a blanking log at 0.6779 ns where 0.625 ns is       ``FAIL: the blanking run ... does``
                     asked for                                           ``not show core_clk at 0.625 ns``
==================  ==================================================  ========================================
