r17: a functional fault from the scan reorder
=============================================

The first layout with the new RTL (output ports closed at the second reset
edge, in-range table reads), the outline of r16 and the chains ordered
along the clock tree (r14) routed clean and passed the sign-off slack,
electrical, crossings, structure, placement and size groups (setup
+7.6 ps and hold +9.5 ps on the flow's own figures). Three other runs
found that the routed netlist no longer did what the synthesized one did:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 202 s
         fail registers: 1 of 25007 registers' next states differ from the synthesised netlist: lane[0].u_update_lane.divide_step[4].quotient[0]

   ERROR ... state write beat 1653 of frame 0 (stripe 0, line 29 ...): expected 00271d001d001d00000e0fa00fa00fa0, got 00271d001d001d00000f0fa00fa00fa0

   proof of the routed netlist against the RTL: no answer (exit 2) after 447 s

The second line is the four-state blanking run of the idle power check on
the routed netlist, which passes on the synthesized netlist of the same RTL.

The cone of that register showed one pin on another net. In the
synthesized netlist input ``C2`` of ``_116988_`` reads ``divisor[12]``; in
the routed one it read the end of scan chain 8 through two inverters. After
the first stitch, placement repair had put ``C2`` and the buffer towards
``scan_out[8]`` on one repair net behind ``divisor[12]``, the chain's end
at that time. When the clock tree stage reordered the chains, the search
for the pin that takes a chain's end walked back from ``scan_out[8]``
through every buffer to the first one behind the flip-flop, and moved that
buffer's input to the new chain end, taking ``C2`` along.

The search now stops at the first net that feeds any other pin, so only
buffers that serve the scan output alone follow the chain end. Run r18
rebuilt the layout from placement with the fix.

Not found by the flow's own checks: the floorplan and scan checks passed,
since the chains themselves were whole. The fault was found by the
sign-off command's equivalence of the routed and synthesized netlists,
the equivalence proof of the routed netlist against the RTL and the
four-state netlist run, which is why all three run on every layout.
