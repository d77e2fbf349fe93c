r09: the RTL as the mutant check reads it
=========================================

The first mutant run stopped before drawing a mutant: with no mutant on,
the workload run failed on the RTL as Yosys reads it, while it passed on
the RTL in Verilator and on the synthesized netlist.

Replacing one module at a time by its Yosys-written version found two
modules, the block matcher and the APB registers. Both wrote to a
part-select with a variable base (``request_addr[8 * slot +: 8]`` and
``noise[{index, 4'd0} +: 16]``). Yosys writes such a write back as a select
whose base can be negative, and the simulator cuts that base to the width
of the index, so the matcher's macros 1 to 3 lost their read addresses and
the noise table was written to the wrong entries. Both writes now decode
each target with a constant base. The whole design as Yosys writes it, flat
and hierarchical, then passed the workload, stalls, resets and apb runs.

The next mutant run caught 20 of the 30 mutants over all modules, against
the bar of 26. The survivors are listed in ``signoff/pending`` and the bench
is being extended for them.
