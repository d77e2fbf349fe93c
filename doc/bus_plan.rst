Long-bus plan
=============

The longest wires of ``ceiba_tnr`` run between the central spine and the
eight state window banks, from the west band to the spine, and from the
update lanes to the north and east edges. The core is 334.8 x 208.98 um,
so a bus is long when it runs more than 111.6 um east to west or more than
69.7 um north to south, a third of the outline. This page lists every such
bus with its stations, its latency, the layers it should use and its
repeater spacing, and gives the figures that the routed layout reached.

The same plan stands in ``scripts/bus_plan/buses.json``, which the check
below reads. When you move a station, change both.

Outlines
--------

The netlist is laid out in two outlines, and the plan serves both. The
stations and latencies are those of the RTL, so they are the same in each
outline and stay those of release 1.5. The plan gives the size of each
outline, which the check holds the layout to:

==========  =====================  =====================
Outline      Die (um)               Core (um)
==========  =====================  =====================
standard     339.12 x 213.30        334.8 x 208.98
compact      332.262 x 195.48       327.942 x 191.16
==========  =====================  =====================

The compact sizes are those of ``flow/compact/settings.tcl`` (6073 sites by
708 rows, 2.16 um inside the die). There a bus is long beyond 109.3 um east
to west or 63.7 um north to south. The figures on this page come from the
standard outline. The compact layout of run r48 passes the same plan with
release 1.5's latencies (``bus_plan: PASS, 12 buses, 0 failures``), with
``make signoff-compact``; its stage table is in
``build/compact/bus_plan/bus_plan.txt`` of that run. Its tightest stage is
the matcher's ``difference`` to ``sum_active`` at +33.3 ps on the router's
wires, and three stages run wires longer than the plan's repeater spacing
without failing it (six in the standard layout of run r42).

Buses
-----

===================  ==================  =========================  ======  ==========  ========  ========
 Bus                  From                To                         Bits    Edges       Cycles    Layers
===================  ==================  =========================  ======  ==========  ========  ========
 Fetch address        warp_fetch          state_window               88      0 to 2      2         M4-M7
 Bank read data       state_window        update_lane                512     2 to 6      4         M4-M7
 Prefetch write       prefetch            state_window               256     -1 to 2     3         M4-M7
 Reference state      prefetch            ref_builder                256     0 to 8      8         M4-M7
 Raw pixels           line_buffer         update_lane                48      2 to 6      4         M4-M7
 Reference windows    ref_builder         block_matcher              128     0 to 5      5         M4-M7
 Vectors              block_matcher       warp_fetch                 30      -1 to 0     1         M4-M7
 Side words           state_window        state_writeback            128     3 to 20     17        M4-M7
 Bayer output         update_lane         bayer_out                  24      18 to 20    2         M4-M7
 Write stream         update_lane         state_writeback            128     18 to 20    2         M4-M7
 Configuration        config_cdc          every unit                 378     0 to 1      1         M4-M7
 Token                stripe_sequencer    line_buffer, warp_fetch    56      -1 to 0     1         M4-M7
===================  ==================  =========================  ======  ==========  ========  ========

Edges are counted as in the micro-architecture. A pair's token is valid in
cycle ``T`` and edge ``k`` ends cycle ``T + k``, so the warp fetch runs from
the fetch address at edge 0 to the lane input register at edge 6. The
reference state and the reference windows count from their own first
station. The latency is the last edge less the first, and every stage
between two stations is one register edge, with two exceptions:

- The odd W site's state word waits one cycle in ``s1_rgb_odd``, because
  one set of multipliers weighs both sites of a tap.
- A window register is loaded on the even line and copied into the active
  window on the pixel before its block, so the one cycle counted from
  ``window`` to ``active`` is the minimum.

The side words travel the fetch path of the bank read data, pass the lane
unchanged in its 12 register edges and leave on the write stream, so they
share their stations with those two buses. The token and the configuration
fan out, and every branch is one cycle long.

Stations
--------

===================  ======  ==============================================================  ====================================================
 Bus                  Edge    Register                                                        Planned place
===================  ======  ==============================================================  ====================================================
 Fetch address        0       ``u_warp_fetch.rd_word``                                        central spine
 Fetch address        1       ``u_state_window.bank[*].rd_station_word``                      beside the fetch unit, at mid-height of the channels
 Fetch address        2       ``u_state_window.bank[*].macro[*].u_sram.u_macro (addr_in)``    bank
 Bank read data       2       ``u_state_window.bank[*].macro[*].u_sram.u_macro (rd_out)``     bank
 Bank read data       3       ``u_state_window.bank[*].rdata_q``                              channel beside the bank
 Bank read data       4       ``u_warp_fetch.data_station``                                   between channel and spine
 Bank read data       5       ``u_warp_fetch.lane_state``                                     central spine
 Bank read data       6       ``lane[*].u_update_lane.word_0``                                lane
 Prefetch write       -1      ``u_prefetch.head``                                             north strip, spine
 Prefetch write       0       ``u_prefetch.wr_data``                                          north strip, spine
 Prefetch write       1       ``u_state_window.bank[*].wr_station_data``                      head of the bank channel
 Prefetch write       2       ``u_state_window.bank[*].macro[*].u_sram.u_macro (wd_in)``      bank
 Reference state      0       ``u_prefetch.wr_data``                                          north strip, spine
 Reference state      1       ``u_prefetch.tap_data``                                         north strip, spine
 Reference state      2       ``u_ref_builder.s1_rgb_odd``                                    west band
 Reference state      4       ``u_ref_builder.red``                                           west band, waits 1 cycle
 Reference state      5       ``u_ref_builder.west_odd``                                      west band
 Reference state      6       ``u_ref_builder.write_data``                                    west band
 Reference state      7       ``u_ref_builder.sram_wdata``                                    west band
 Reference state      8       ``u_ref_builder.macro[*].u_sram.u_macro (wd_in)``               binned reference
 Raw pixels           2       ``u_line_buffer.macro[*].u_sram.u_macro (rd_out)``              west band
 Raw pixels           3       ``u_line_buffer.s3_raw0``                                       west band
 Raw pixels           4       ``u_line_buffer.s4_raw0``                                       between the west band and the spine
 Raw pixels           5       ``u_line_buffer.lane_raw``                                      spine
 Raw pixels           6       ``lane[*].u_update_lane.obs_0``                                 lane
 Reference windows    0       ``u_ref_builder.macro[*].u_sram.u_macro (rd_out)``              binned reference
 Reference windows    1       ``u_block_matcher.data_even``                                   west band
 Reference windows    2       ``u_block_matcher.window``                                      west band
 Reference windows    3       ``u_block_matcher.active``                                      west band and south band
 Reference windows    4       ``u_block_matcher.difference``                                  west band and south band
 Reference windows    5       ``u_block_matcher.sum_active``                                  west band and south band
 Vectors              -1      ``u_block_matcher.lane_x``                                      west band
 Vectors              0       ``u_warp_fetch.rd_word``                                        central spine
 Side words           3       ``u_state_window.bank[*].rdata_q``                              channel beside the bank
 Side words           4       ``u_warp_fetch.data_station``                                   between channel and spine
 Side words           5       ``u_warp_fetch.lane_state``                                     central spine
 Side words           6       ``lane[*].u_update_lane.word_0``                                lane
 Side words           18      ``lane[*].u_update_lane.word_12``                               lane
 Side words           19      ``u_state_writeback.entry``                                     spine, north
 Side words           20      ``u_state_writeback.out_entry``                                 north strip
 Bayer output         18      ``lane[*].u_update_lane.bayer_12``                              lane
 Bayer output         19      ``u_bayer_out.entry``                                           east band
 Bayer output         20      ``u_bayer_out.bay_out_data``                                    east edge
 Bayer output         20      ``port bay_out_data``                                           east edge pins
 Write stream         18      ``lane[*].u_update_lane.word_12``                               lane
 Write stream         19      ``u_state_writeback.entry``                                     spine, north
 Write stream         20      ``u_state_writeback.out_entry``                                 north strip
 Write stream         20      ``port st_wr_data``                                             north edge pins
 Configuration        0       ``u_config_cdc.active``                                         spine, south
 Configuration        1       ``u_ref_builder.red``                                           west band
 Configuration        1       ``u_block_matcher.pick_poor``                                   west band
 Configuration        1       ``lane[*].u_update_lane.q_base``                                lane
 Configuration        1       ``u_warp_fetch.last_stripe``                                    central spine
 Configuration        1       ``u_prefetch.last_stripe``                                      north strip, spine
 Token                -1      ``u_stripe_sequencer.tok_j``                                    spine, south
 Token                0       ``u_line_buffer.s0_lane_word``                                  west band
 Token                0       ``u_warp_fetch.rd_word``                                        central spine
===================  ======  ==============================================================  ====================================================

A station named with ``[*]`` stands for every bank, macro or lane. Ports
count as stations at the edge of the register that drives them. The address
stations are placed beside the fetch unit at mid-height of the channels,
where the layout puts them, and not at the foot of each bank channel
(see `Fetch address stations`_).

Repeater spacing
----------------

A repeated wire is a chain of stages, each a ``BUFx4_ASAP7_75t_R`` and a
length ``L`` of wire. At SS (0.63 V, 100 C) the buffer has an intrinsic
delay ``t0`` of about 34 ps, a drive resistance ``Rd`` of about 1.6 kOhm
(the slope of its delay table) and an input capacitance ``Cin`` of 0.5 fF.
The platform gives these wire figures:

=======  ==============  ==============
 Layer    r (Ohm/um)      c (fF/um)
=======  ==============  ==============
 M4       20.3            0.189
 M5       19.3            0.172
 M6       11.9            0.176
 M7       12.5            0.147
=======  ==============  ==============

A stage then takes

    ``t(L) = t0 + Rd (c L + Cin) + r L (c L / 2 + Cin)``

and its delay per micrometre is lowest at ``L = sqrt(2 t0 / (r c))``, which
is 134 um on M4 and 181 to 193 um on M6 and M7, at 0.82 and 0.66 ps/um. The
minimum is flat. At ``L = 100`` um on M4 a stage takes 86 ps (0.86 ps/um,
5 % above the best), and the slew at its far end stays near 90 ps against
the library's limit of 320 ps. The plan therefore asks for a repeater at
least every 100 um on every layer, and for the long runs on M4 to M7, with
M2 and M3 left to the pin escapes. The check reports the share of each
stage's wire that lies on M4 to M7.

A cycle of 625 ps at the 1.6 GHz grade, less 20 ps of uncertainty, about
40 ps of setup and about 60 ps from clock to output, leaves about 505 ps
(about 560 ps of the 678 ps cycle at 1.475 GHz). A repeated wire at
0.86 ps/um could cross 587 um in that time, more than the die is wide. The
stations are therefore set by the logic of each stage and by the fixed read
and write slots of the SRAMs, not by the length of the wires.

Measured on the routed layout
-----------------------------

The figures below come from run r18 (commit ``9e38f1d``), the final
layout, timed at SS in the ``func`` mode with the extracted parasitics of
that run, 5 % on-chip variation and 10 % on the SRAMs. Each row is one stage
between two stations:

- Slack is the worst setup slack of any path between the two stations, and
  Delay is that path's data arrival less the arrival of its launching clock,
  so it includes the clock to output delay.
- dx, dy, Routed, Rep. and Spacing describe the path whose ends lie
  farthest apart among the 256 worst endpoints of the stage. Spacing is the
  routed length divided by the number of repeaters plus one. Hold buffers
  are not counted as repeaters.
- Layers names the two layers that carry most of the routed length of the
  worst and the farthest path.
- Figures marked (est.) run through an SRAM, whose timing view is typical
  only, and are estimates.

Stages that two buses share are listed once, under the first bus.

===================  ========================================================  =================  ============  ==========  ========  ======  =========  ========
 Bus                  Stage                                                     Slack              Delay         dx, dy      Routed    Rep.    Spacing    Layers
===================  ========================================================  =================  ============  ==========  ========  ======  =========  ========
 Fetch address        fetch.rd_word to window.bank[*].rd_station_word           323                243           68, 5       76        1       38         M4 M6
 Fetch address        window.bank[*].rd_station_word to window.bank[*].macro    157 (est.)         378 (est.)    58, 114     237       1       118        M5 M7
 Bank read data       window.bank[*].macro to window.bank[*].rdata_q            104 (est.)         490 (est.)    88, 150     226       1       113        M5 M6
 Bank read data       window.bank[*].rdata_q to fetch.data_station              211                339           75, 68      178       1       89         M5 M6
 Bank read data       fetch.data_station to fetch.lane_state                    134                430           64, 52      121       0       121        M5 M6
 Bank read data       fetch.lane_state to lane[*].word_0                        425                184           1, 21       23        1       12         M3 M5
 Prefetch write       prefetch.head to prefetch.wr_data                         393                192           5, 36       45        1       22         M5 M7
 Prefetch write       prefetch.wr_data to window.bank[*].wr_station_data        327                267           107, 2      148       1       74         M4 M6
 Prefetch write       window.bank[*].wr_station_data to window.bank[*].macro    106 (est.)         442 (est.)    119, 134    248       2       83         M6 M7
 Reference state      prefetch.wr_data to prefetch.tap_data                     346                241           14, 5       31        1       15         M2 M4
 Reference state      prefetch.tap_data to ref.s1_rgb_odd                       344                258           2, 21       25        0       25         M3 M5
 Reference state      ref.s1_rgb_odd to ref.red                                 39                 575           3, 17       50        2       16         M3 M5
 Reference state      ref.red to ref.west_odd                                   37                 581           32, 16      54        1       27         M3 M4
 Reference state      ref.west_odd to ref.write_data                            90                 516           46, 31      135       1       67         M5 M6
 Reference state      ref.write_data to ref.sram_wdata                          315                276           91, 30      126       1       63         M4 M6
 Reference state      ref.sram_wdata to ref.macro                               204 (est.)         327 (est.)    22, 147     158       1       79         M3 M5
 Raw pixels           line_buffer.macro to line_buffer.s3_raw0                  252 (est.)         378 (est.)    11, 30      48        0       48         M5 M7
 Raw pixels           line_buffer.s3_raw0 to line_buffer.s4_raw0                483                130           4, 4        7         1       4          M3 M5
 Raw pixels           line_buffer.s4_raw0 to line_buffer.lane_raw               262                330           85, 82      172       2       57         M5 M6
 Raw pixels           line_buffer.lane_raw to lane[*].obs_0                     252                322           121, 133    275       3       69         M6 M7
 Reference windows    ref.macro to matcher.data_even                            161 (est.)         431 (est.)    8, 49       75        0       75         M3 M5
 Reference windows    matcher.data_even to matcher.window                       110                457           88, 73      240       4       48         M5 M7
 Reference windows    matcher.window to matcher.active                          248                340           7, 62       69        1       35         M3 M7
 Reference windows    matcher.active to matcher.difference                      51                 542           6, 34       60        2       20         M3 M5
 Reference windows    matcher.difference to matcher.sum_active                  28                 566           37, 12      53        5       9          M3 M4
 Vectors              matcher.lane_x to fetch.rd_word                           47                 539           68, 2       81        2       27         M4 M6
 Side words           lane[*].word_0 to lane[*].word_12                         inside the lane
 Side words           lane[*].word_12 to writeback.entry                        158                406           24, 97      146       2       49         M3 M7
 Side words           writeback.entry to writeback.out_entry                    160                446           32, 87      120       1       60         M5 M6
 Bayer output         lane[*].bayer_12 to bayer_out.entry                       178                389           46, 98      159       3       40         M6 M7
 Bayer output         bayer_out.entry to bayer_out.bay_out_data                 188                425           29, 81      109       0       109        M5 M7
 Bayer output         bayer_out.bay_out_data to bay_out_data                    126                260           53, 69      123       1       61         M5 M6
 Write stream         writeback.out_entry to st_wr_data                         93                 193           28, 8       37        1       19         M3 M4
 Configuration        cdc.active to ref.red                                     29                 563           6, 73       107       4       22         M3 M5
 Configuration        cdc.active to matcher.pick_poor                           61                 531           53, 82      135       2       45         M6 M7
 Configuration        cdc.active to lane[*].q_base                              336                257           10, 2       14        1       7          M5 M6
 Configuration        cdc.active to fetch.last_stripe                           290                308           2, 14       76        1       38         M3 M6
 Configuration        cdc.active to prefetch.last_stripe                        271                309           6, 35       75        0       75         M3 M6
 Token                sequencer.tok_j to line_buffer.s0_lane_word               221                369           162, 21     204       3       51         M4 M6
 Token                sequencer.tok_j to fetch.rd_word                          42                 555           78, 4       186       3       47         M4 M6
===================  ========================================================  =================  ============  ==========  ========  ======  =========  ========

Every stage meets setup at SS, and the check passed on all 12 buses. The
tightest stages are set by their logic: the SAD adders (28 ps), the
configuration into the reference builder's multipliers (29 ps), the
reference builder's colour and west-site stages (39 and 37 ps), the token
and the block vectors into the fetch address (42 and 47 ps) and the SAD
differences (51 ps). Their worst paths route at most 105 um of wire, which
at the planned 0.86 ps/um takes less than 100 ps of the cycle. The stages
through an SRAM keep 104 to 252 ps (est.), and the write stream port 93 ps.

Four stages run farther than the planned spacing between repeaters:

- the data stations into ``lane_state`` (121 um routed without a repeater,
  165 ps slack on that path),
- the Bayer staging into ``bay_out_data`` (109 um without a repeater,
  270 ps),
- the address stations into the SRAM address pins (237 um with one
  repeater, 157 ps, est.),
- the state window's SRAM read data into ``rdata_q`` (226 um with one
  repeater, 187 ps, est.).

All four meet timing, so the check reports them and does not fail.

The warp fetch keeps its six cycles. The RTL has two edges from the fetch
address to the SRAM and four from the SRAM to the lane, as planned, and its
tightest stage is the SRAM read into ``rdata_q`` (104 ps, est.), followed
by the crossbar from the data stations to ``lane_state`` (134 ps). The plan
of the architecture put the longest fetch trip at 220 um and 425 ps. On the
layout the slowest stages of the fetch path are the SRAM read (490 ps,
est.), the crossbar (430 ps over at most 121 um) and the SRAM address
(378 ps, est.).

Two listed buses stay under a third of the outline: the block vectors (at
most 68 um east to west, 20 %) and the spine leg of the fetch address
(68 um). They are kept because they belong to the warp fetch.

Fetch address stations
----------------------

The micro-architecture first placed the address stations at the foot of
each bank channel. The layout keeps them beside the fetch unit instead,
which sits at mid-height of the spine next to the two inner channels. In
r18 the fetch unit's ``rd_word`` registers lie at x 154 to 261 um and y 111
to 122 um of the die, the ``rd_station_word`` registers of banks 0 to 3 at
x 151 to 183 um and those of banks 4 to 7 at x 237 to 264 um, all but one
(a bank 0 register at y 171 um) between y 107 and 126 um.

The routed timing is better this way. From mid-height a station reaches
the four macros of its column within about half a column (85 um) north or
south. From the foot, the leg from the station to the top macro would run
the whole 169 um column, and the leg from the fetch unit to the station
would add about 80 um down to the edge of the south band. As placed, both
stages of the fetch address have ample slack:

=================================================  ===========  ============  =============================================
Stage                                              Slack (ps)   Delay (ps)    Farthest path
=================================================  ===========  ============  =============================================
``fetch.rd_word`` to ``rd_station_word``           323          243           68 um east to west, 76 um routed
``rd_station_word`` to the macros                  157 (est.)   378 (est.)    58 um east to west, 114 um north to south,
                                                                              237 um routed, one repeater
=================================================  ===========  ============  =============================================

The Stations table and ``scripts/bus_plan/buses.json`` give the place that
the layout uses, so the plan and the layout agree.

Running the check
-----------------

The check reads the RTL in ``rtl/``, the routed layout of an outline
(``ceiba_tnr.def`` and ``ceiba_tnr.spef``) and the constraints in
``constraints/ceiba_tnr.sdc``. For the standard outline it reads
``build/flow/final/`` and writes to ``build/bus_plan/``. For another
outline it reads ``build/OUTLINE/final/`` and writes to
``build/OUTLINE/bus_plan/``. From the project's root::

    make -f scripts/bus_plan/bus_plan.mk bus-plan
    make -f scripts/bus_plan/bus_plan.mk bus-plan OUTLINE=compact
    bash scripts/bus_plan/check.sh --outline NAME --def FILE --spef FILE --plan FILE --out DIR

``--outline`` is ``standard`` when you leave it out. ``--def``, ``--spef``
and ``--out`` override the outline's own paths, and the layout is still
held to the size of the outline given.

It times the stages at the period of the first clock in ``design.json``
(625.0 ps), which it gives the constraints as ``CORE_PERIOD``. You judge the
layout at the 1.475 GHz grade with ``--period 677.9``, and ``--sdc FILE``
reads other constraints. The measurement fails when the constraints time
``core_clk`` at another period than the one asked for.

It takes about three minutes on two threads. It first copies the layout,
so that a flow run in the meantime cannot mix two layouts, and compares the
die of the DEF (``DIEAREA``) and its core (the bounding box of the rows)
with the plan's sizes for the outline. It stops on a difference of more
than 0.5 nm or on an outline that the plan does not give. Then it runs
three steps:

1. The RTL is elaborated with the macros and clock gates as black boxes, and
   the register edges between each station and the one before it are
   counted along the shortest register path. Each station must exist, must
   be reached at its planned edge, and the bus must have its planned
   latency.
2. Every one-cycle stage is timed at SS on the copy. Stages inside a unit's
   own pipeline (the lane's 12 edges) are left to that unit.
3. Each bus is printed with its planned and measured figures, and the
   result is kept in ``bus_plan.txt`` of the output folder. The budget of
   a stage is its slack plus its delay, the time that the cycle leaves its
   data after setup, uncertainty and clock skew, so it follows the period.

The check fails when the layout is not of the outline given, when a
station is missing from the RTL or the layout, when a station's edge or a
bus's latency in the RTL differs from the plan, when
no one-cycle path joins two stations on the layout, when a net of a
measured path has no routed wire, when a stage has negative slack at SS,
and when it cannot run (a missing tool or file, an incomplete DEF, a
measurement that does not finish). It marks a spacing above the plan and
gives the share of wire on the planned layers without failing.

You see it reject bad inputs with::

    make -f scripts/bus_plan/bus_plan.mk bus-plan-bad

which runs it on a plan whose bank read data are one cycle short, on a
copy of the DEF in which the data stations of the fetch unit carry another
name, with constraints that keep 625.0 ps where 677.9 ps is asked for,
with the compact outline on the standard layout, with the standard outline
on a compact layout and with an outline that the plan lacks. Every run
must fail with the expected message. The layouts of either outline for the
outline cases hold only the die and rows that the flow's settings give,
and the test first sees each of them pass against its own outline.

The release 1.4 layout (run r37) was laid out for 677.9 ps. On commit
6e8ae64 the check passes on it with ``--period 677.9`` and fails seven
stages at 625.0 ps, which the layout of the 1.6 GHz grade must close:

==============================================  ============  ============
 Stage                                           r37 (ps)      r42 (ps)
==============================================  ============  ============
``cdc.active > ref.red``                         -38.0         +6.1
``matcher.difference > matcher.sum_active``      -37.8         +5.6
``sequencer.tok_j > fetch.rd_word``              -37.8         +7.9
``matcher.active > matcher.difference``          -36.8         +5.7
``ref.s1_rgb_odd > ref.red``                     -36.0         +7.1
``ref.red > ref.west_odd``                       -28.4         +5.8
``matcher.lane_x > fetch.rd_word``               -22.3         +29.0
==============================================  ============  ============

The base of release 1.5 closes them: in the ``make signoff`` of run r42
the check passed at 625.0 ps, 12 buses with no failure, and the stages
above came out as in the second column.

The check does not time hold or the fast corner, which sign-off covers. It
looks at the 256 worst endpoints of each stage for the distances and the
layers, and it finds no bus that the plan does not list.
