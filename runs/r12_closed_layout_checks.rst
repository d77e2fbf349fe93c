r12: checks on the closed layout
================================

On the layout of r11 (ECO stage, frozen RTL), the checks that r10 failed on
configuration alone were run again with the updated configuration:

==========  ===========================================================
Check        Result
==========  ===========================================================
size         passed, 74,624 synthesized cells
structure    passed 7 of 7, with the 8 listed unread APB data inputs
crossings    passed 8 of 8
slack        passed every item: setup +11.9 ps, hold +9.4 ps (r11)
electrical   passed every item, worst slew 230 ps against 320 (r11)
clocks       passed 16 of 16 (r11)
==========  ===========================================================

Not run on this layout: the decks, routing, IR drop, power, gatesim and the
proofs, which passed on the r10 layout; the whole run with ``--record`` is
the next step.
