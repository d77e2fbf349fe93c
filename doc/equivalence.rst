Equivalence of netlist and RTL
==============================

The last netlist of the flow, ``build/flow/final/ceiba_tnr.v``, is proved
equal to the RTL at every output port. This netlist has the scan flip-flops
swapped in, 16 stitched chains, the clock trees, the repair and hold buffers
and the resized cells. Fill, tap and decap cells are not in it. The proof
runs in CI after the flow, and a landing fails unless it passes.

Running the proof
-----------------

The make rules are in the tools folder. From the project's root::

    make equivalence          # the final netlist
    make equivalence-synth    # the synthesized netlist
    make equivalence-bad      # a netlist with one gate changed

The proof reads a netlist that the flow has already written, and never
builds or falls back to an earlier one. A missing netlist or a missing set
of synthesis hints fails the target. Each run writes a fresh reference from
the RTL files listed in ``design.json``, copies the netlist and the hints,
and works in ``build/equivalence/<run>/`` (``final``, ``synth`` or ``bad``).
Because of the copies, a flow run that starts in the meantime can't mix two
netlists. The verdict, the log and a report are in that folder.

Only a proof of equivalence passes. A difference fails, and so does a run
that ends without an answer, because a real fault can end that way too.
``EQ_THREADS`` (4) and ``EQ_WALL`` (480 s) set the threads and the time
limit of the search.

What is proved
--------------

Every state in which the netlist can power up behaves as some state of the
RTL, from the first clock edge on, for every sequence of inputs. Registers
are matched by their behaviour, not one to one, and no reset sequence is
assumed. Where the RTL gives an unknown value, the netlist must agree with
every value that it can take. Outputs are compared on every cycle of
``core_clk`` and ``apb_pclk``. The 44 SRAM macros are compared at their
pins, so their address, data, enable and clock inputs must agree as well.

=========================  =====================================================
Setting                    Value and reason
=========================  =====================================================
``scan_en``                held at 0, since scan shift is checked by the scan
                           shift simulation
``scan_out[15:0]``         removed from the reference and from the netlist copy,
                           since the RTL ties it low and the chains drive it
``scan_in[15:0]``          free, and unread in the RTL
Clocks                     ``core_clk`` and ``apb_pclk``, asynchronous
Clock gates                a gate inferred by synthesis may stand for the
                           enable of the registers behind it
Unknown values of the RTL  free, so the netlist must agree with every value
=========================  =====================================================

Every array read of the RTL stays inside its array by construction. The
matcher's tables with one entry for each of its three blocks are read with
the block index split into its two bits, so that an index of 3 reads
block 2. The Bayer and state write skid buffers (24 entries) select their
head entry by a decode of the read pointer, which gives 0 past the end. The
reference still contains two kinds of x, both of which the proof shows to
be unobservable: the default of a select in front of a register enable,
taken only while the enable is off, and the far side of an index guard that
the reference adds to one-bit reads such as ``next_base[load_block[0]]``,
which can never be taken.

The search is guided by the hints and intermediate stages that synthesis
writes to ``build/flow/synth/hints/``. Nothing in them is trusted, and a
stale set only makes the search slower.

Results
-------

Measured with 4 threads on the 75,000-cell design. The outputs compared are
the 194 bits of the functional output ports and the 2,916 input pins of the
macros.

===============================  =========  =====  ===========
Netlist                          Result     Wall   Peak memory
===============================  =========  =====  ===========
Synthesized                      equal      38 s   2.3 GB
Final (routed)                   equal      42 s   2.5 GB
Final, APB register AND2 as OR2  not equal  252 s  2.3 GB
Final, divider pin on scan net   no answer  447 s  2.4 GB
Final, lane AND2 as OR2          no answer  449 s  \-
===============================  =========  =====  ===========

The last row was measured while an unknown value of the RTL was still a
don't care, and has not been repeated since. The other rows were measured
with unknown values free.

A whole ``make equivalence`` takes about 45 s, of which
writing the reference and copying the inputs take 3 s. Expect about 5
minutes for ``equivalence-bad``.

What is left out
----------------

Glitches and crossings
   With two asynchronous clocks the checker can't rule out pulses on
   clocks, resets and crossings, so that guard is off. Glitches on the
   clock gates and resets, and every crossing between ``core_clk`` and
   ``apb_pclk``, are left to the crossings check of sign-off.

Scan shift
   With ``scan_en`` held at 0 the chains are not checked. The scan shift
   simulation of the own checks shifts through every chain.

Timing
   The proof is purely logical. Timing is checked at sign-off.

A faulty netlist
----------------

``make equivalence-bad`` runs
``tests/unit/equivalence/make_bad.tcl`` on the final netlist. It turns the
first ``AND2x2`` that feeds the D pin of a chosen register into an
``OR2x2`` with the same pins, and proves the copy. The test passes only if
the proof ends with a difference. A refused input, a run that can't start
or a run without an answer fails the test, because none of them shows that
the proof sees the fault. The register is chosen by the start of its name
(``EQ_BAD_PREFIX``, by default ``u_apb_regs.``).

With the default, the changed gate feeds one bit of the ``WEST`` register,
and the proof reports a difference at the matching bit of ``apb_prdata``
(bit 7 or bit 8, since the gate chosen follows the mapping). With
``EQ_BAD_PREFIX=lane[0].u_update_lane.`` the gate computes bit 0 of a
product in the lane (``west_low_r_1[0]``). That proof found no relation
between the registers and gave no answer after 449 s. The proof on such a
netlist fails as well, but it can take most of the time limit before it
does.

A fault made in the layout stages can also end without an answer. In one
routed netlist the ``C2`` pin of an ``OA222x2`` gate in the cone of
``lane[0].u_update_lane.divide_step[4].quotient[0]`` was connected to the
net that drives ``scan_out[8]``, in place of the output of
``divide_step[3].divisor[12]``. The proof found no relation between the
registers and gave no answer at the time limit, with unknown values free,
with unknown values as don't care, and with both resets named. Its
diagnosis named the clock gate of the line buffer, which was not the
cause. A register-by-register proof of the same netlist against the
synthesized netlist, with ``scan_en`` held at 0, found the wrong pin in
5 s. The scan reorder had moved a buffer with a functional load to a new
chain end (run r17); with that fixed, the routed netlist passes both the
register-by-register comparison and the proof against the RTL. When the
final proof gives no answer, run that comparison before you change a
setting of the job, because a setting such as a named reset adds an
assumption and does not mend a wrong wire.
