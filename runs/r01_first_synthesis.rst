r01: first synthesis of the full design
=======================================

The first synthesis of all units at ``LANES = 2``, with registers kept for
the proofs, gave 103,179 cells and 26,171 registers, against the plan's
80,000 to 85,000. The layout estimate missed the clock by 83 ps.

Registers by unit (from the register record):

=================  =========
Unit                Registers
=================  =========
block matcher       10,031
state writeback     4,447
update lanes (2)    4,041
state window        1,256
reference builder   1,168
prefetch            1,023
=================  =========

Every register carried a synchronous reset, which costs a gate for each
bit, and every kit flop has only an inverted output, which costs an
inverter for each register whose polarity is kept. The specification was
changed so that only control registers reset; data registers qualified by
a valid bit do not.
