r41: closing the base at 625.0 ps
=================================

Run r41 laid out the RTL and flow of release 1.4 with ``core_clk`` at
625.0 ps, then put in the fixes that the path classes called for, a few
at a time, each judged at global routing and the last ones to GDS. Every
figure is at SS with OCV and uncertainty, from the flow's own timing on
global routes (``make flow-classes``) unless marked as the sign-off
command's. The steps ran in scratch folders at four threads, and the last
one again in the repository at eight, to the same sums.

Where the 52.9 ps came from
---------------------------

With the SDC alone at 625.0 ps, the repair after the clock tree stopped at
-122 ps (``RSZ-9960``: it took the clock to be out of reach and spent
little), and global routing missed by 105.9 ps before repair, so the stage
stopped. The classes on global routes after the tree's repair:

=======================================  ======  ======  =========  ========================================================
Class                                    Ends    < 0     < -31.2    Worst (ps), path
=======================================  ======  ======  =========  ========================================================
Port to register                         284     263     104        -97.6, ``st_wr_ready`` to an inferred gate of ``out_entry``
Inside the reference builder             98      50      26         -90.5, ``s1_rgb_even`` to ``blue``
Clock gate enables, matcher              9       4       4          -81.0, ``load_block`` to an inferred gate
Inside a lane                            802     125     34         -73.2, ``prior_line`` to ``keep_low_9``
Configuration to reference builder       4       4       3          -68.6, ``active`` to ``green``
Inside the matcher                       1,365   61      18         -66.8
Register to port                         149     130     62         -65.0, ``out_entry`` to ``st_wr_data``
Reference builder to matcher             1       1       1          -46.0
Inside the prefetch                      4       1       1          -34.3
Sequencer token to the fetch unit        59      0       0          +10.8
SRAM read data                           1       0       0          +24.8
SRAM address and write data              6       0       0          +43.4
=======================================  ======  ======  =========  ========================================================

The eight inferred gates of the write stream's output stage take their
enable from ``st_wr_ready``, which arrives 370 ps into the cycle, while a
gate is clocked about 110 ps ahead of its registers and needs about 67 ps
of setup. Those gates missed by up to 116 ps, and that one far miss made
the repair give up on the whole clock. The other classes were the repair's
leftovers.

Steps
-----

=====  ==========================================================  ============  ===========  ===============
Step   Change (each on the step named, or on the one before)       Tree repair   Global       End of flow
                                                                                 route
=====  ==========================================================  ============  ===========  ===============
A      SDC at 625.0 ps alone                                       -122          -105.9 *     \-
B      ``out_entry`` and ``bay_out_data`` off inferred gates,      -10.8         -55.1        \-
       synthesis at high effort
C      as B at normal effort, repair prices speed higher           -12.8         -27.6        \-
       (``-area_per_period 10``) and closes the ends within
       reach
D      B and ``-useful_skew 30``                                   as B          -55.1        \-
E      B and a skew limit of 20 ps                                 \-            -58.6        \-
F      C at high synthesis effort                                  +0.7          -28.1        \-
G      C and inferred gates swapped to LVT ``ICGx2``               -2.8          -16.9        \-
H      G and a hold margin of 5 ps in place of 10                  -2.9          -4.4         +3.7
I      H with an SLVT tree                                         \-            \-           +13.7
b      H and every port buffer kept                                \-            \-           -7.4
c      b and the prefetch's skid buffer loads without              \-            -26.7        -13.8
       ``st_rd_valid``
d      c and the skid buffer gated again                           +0.4          +6.8         +0.9
J      d and clock buffers at most 60 um apart                     \-            \-           +1.3
K      d without the RVT delay cells                               \-            \-           +0.4
L      d with an RVT unit gate for the prefetch                    \-            \-           -8.9
=====  ==========================================================  ============  ===========  ===============

(* before repair: the stage stops on a miss over 60 ps.) Figures are the
worst setup slack in ps after the repair of each stage.

- B: without the far miss the tree's repair closed to -10.8 ps. Global
  routing then showed the sequencer's token into the fetch unit at
  -56.1 ps, with the launch 58 ps late and the capture early.
- D, E: the tree builder kept its whole 40 ps skew limit as a reserve for
  routing (``CTS-0911``), so it had no useful skew to give; a tighter
  limit made the tree worse.
- C: the repair's price of period is the lever. The classes left were
  the read stream into the prefetch's skid buffer, -38.4 ps with 97 ps of
  hold cells on the path, and 26 ends in the lanes.
- G: the registers behind the RVT ``ICGx1`` gates were late at SS and
  early at FF against the LVT tree, and the port budgets count from a
  register near the mean at both corners. The read stream's capture
  registers, clocked through long wires, were 50 ps early at SS and 41 ps
  late at FF against that register, so their hold cells cost setup.
- H: the sign-off command's slack, clock and electrical checks on this
  layout: setup +6.1 ps, hold +4.3 ps, clocks passed, electrical failed on
  ``apb_presetn``, whose port buffer the repair had taken out.
- b: keeping every port buffer cost the read stream again (-7.4 ps),
  since the input buffers now stand at the pins.
- c, d: the skid buffer no longer waits for ``st_rd_valid``, which had
  selected 260 register inputs. With its inferred gates back, its data
  comes straight from the port through one multiplexer.
- I: an SLVT tree gave 10 ps more at the end of the flow, but the LVT
  tree closes, and the SLVT tree costs about 3.5 mW (doc/power.rst), so the
  tree stays LVT.
- J, K, L: no gain, not taken.

Layout d
--------

The classes of layout d after global routing, and at the end of the flow
on its extracted wires:

=======================================  =====================  =====================
Class                                    Global route           End of flow
=======================================  =====================  =====================
Port to register                         +4.0                   +0.9
Register to port                         +8.2                   +2.8
Sequencer token to the fetch unit        +5.3                   +7.5
Inside a lane                            +10.7                  +5.3
Inside the matcher                       +17.6                  +5.3
Configuration to reference builder       +23.8                  +5.4
Clock gate enables, matcher              +26.3                  +7.8
SRAM address and write data              +62.4                  above +62.5
=======================================  =====================  =====================

The end of flow is flat at about +5 ps because the threshold recovery
moves SLVT cells to LVT down to the worst slack that the routed design
had (floors 5.3 ps setup and 3.0 ps hold on the stage's own wires, which
the final extraction reads 4.4 ps worse). Global routing had
16 tracks of overflow on 16 edges, all with free tracks left, so detailed
routing started with none short.

==========================================  ==========
Layout d, end of flow                       Figure
==========================================  ==========
Standard cells                              87,655
Cell area                                   16,147 um2
Setup, SS                                   +0.9 ps
Hold, SS and FF                             +16.4, +4.5 ps
Hold cells                                  2,499
SLVT cells                                  1,651 (1.9 %)
Clock buffers                               2,684
Inferred and unit gates                     1,363
==========================================  ==========

The sign-off command on layout d (``--only slack,clocks,electrical,power``,
16.6 minutes at four jobs) passed all four checks: setup +3.8 ps, hold
+0.7 ps, ``power_mw`` 139.12 mW (an estimate, the SRAM views being typical
only). Both the worst setup and the worst hold path are the read stream
into the prefetch's skid buffer (``st_rd_data`` to ``head``), whose clock
arrives 53 ps before the budgets' reference register at SS and 30 ps after
it at FF. That spread between the corners is the limit of this layout.
