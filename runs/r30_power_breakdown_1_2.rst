r30: power breakdown of release 1.2
===================================

The sign-off run r26 gave 283.3 mW for the workload run on the layout of
change rev2, of which 237.3 mW fell in the SRAM macros (estimates). This
run split that figure, and the power of the idle check's blanking and
preview states, with ``make power-breakdown`` at commit ``4022a19``. It
read r26's own inputs: the layout ``build/eco_rev2/final/ceiba_tnr.def``
(listed among the inputs of r26's ``report.json``), the slow-corner
parasitics and workload activity that r26 made from it, and the functional
constraints. The blanking and preview activity is that of the idle check
of rev2 in ``build/eco_rev2/own_checks/power`` (blanking from 8,314 to
11,026 ns, preview from 631.4 to 14,190.9 ns of the bench's runs on the
layout's netlist).

.. code-block:: text

   make power-breakdown POWER_BUILD=build/power_breakdown_r26 \
     POWER_LAYOUT=build/eco_rev2/final/ceiba_tnr.def \
     POWER_SIGNOFF_DIR=build/signoff/ceiba_tnr-rev2 \
     POWER_IDLE_DIR=build/eco_rev2/own_checks/power POWER_THREADS=4

The timer took 8 minutes 9 seconds. Every pin took its workload activity
from r26's file, and 98.6 % of the pins took the idle activity from the
idle check's files (the rest from another pin on their net):

.. code-block:: text

   power_breakdown: classes physical 730952 logic 57362 register 25117 clock_buffer 2371 clock_gate 1149 macro 44
   power_breakdown: workload: 364436 of 364436 pins take their activity from the table, 0 more from another pin on their net
   power_breakdown: workload: the clock's activity differs from the file's by at most 0.015%
   power_breakdown: blanking: 359220 of 364436 pins take their activity from the table, 5128 more from another pin on their net
   power_breakdown: blanking: the clock's activity differs from the file's by at most 0.074%
   power_breakdown: PASS: 3 states broken down, figures in build/power_breakdown_r26/breakdown.json

SRAM macros
-----------

All SRAM figures rest on the kit's typical-only views and are estimates.
Clock pin is the internal power of ``clk``. Other pins is the rest of the
internal power and the switching power of the read data nets. The clock
runs in the share of cycles given by its pin's transitions over
``core_clk``'s, and ``ce`` is the duty of ``ce_in``, both averaged over
the group.

========  ============  ======  =========  =========  =======  =======  ==========  ========
State     Group         Macros  Clock pin  Other      Leakage  Total    Clock runs  ce high
                                (mW)       pins (mW)  (mW)     (mW)     (%)         (%)
========  ============  ======  =========  =========  =======  =======  ==========  ========
Workload  line buffer   8       30.486     0.110      1.031    31.628   96.05       23.92
Workload  reference     4       15.243     0.147      0.516    15.906   96.05       32.14
Workload  state window  32      121.946    0.472      4.125    126.542  96.05       8.93
Blanking  line buffer   8       0.012      0.000      1.031    1.043    0.04        0.00
Blanking  reference     4       0.006      0.000      0.516    0.522    0.04        0.00
Blanking  state window  32      0.048      0.000      4.125    4.172    0.04        0.00
Preview   line buffer   8       0.000      0.000      1.031    1.031    0.00        0.00
Preview   reference     4       0.000      0.000      0.516    0.516    0.00        0.00
Preview   state window  32      0.000      0.000      4.125    4.125    0.00        0.00
========  ============  ======  =========  =========  =======  =======  ==========  ========

At full load the SRAM clock pins take 167.7 mW, 59 % of the sign-off
total. Every macro's clock runs in 96.05 % of the cycles, while ``ce`` is
high in 9 % (state window) to 32 % (reference) of them. In both idle
states the macro clocks are stopped and the SRAMs draw their leakage only.

Clock edges with ce low
-----------------------

Both views, ``fakeram7_256x32`` and ``fakeram_256x64``, have one
``internal_power`` group on ``clk``, with no ``when`` condition, and the
same values over the whole slew range (9 to 227 ps):

============================  ==========  ==========  ======================
Pin                           Rise (pJ)   Fall (pJ)   ``when``
============================  ==========  ==========  ======================
``clk``                       1.345       1.345       none
``ce_in``, ``we_in``          0.013       0.013       none
``addr_in`` (bus)             0.013       0.013       none
``wd_in`` (bus)               0.013       0.013       ``we_in``, ``!we_in``
``rd_out``                    none        none        \-
============================  ==========  ==========  ======================

A clock edge is therefore charged in full whatever ``ce_in`` and ``we_in``
are: 2.69 pJ per clock cycle, the same for an idle cycle as for a read or
a write, which is 3.968 mW per macro whose clock runs every cycle at
1.4749 GHz. ``ce_in`` itself costs 0.013 pJ per transition. Only a
stopped clock saves the clock-pin energy. Leakage is 128.9 uW per macro
for either size, and the views give the two sizes the same energies. They
are characterized at 0.7 V and 25 C, not at the slow corner of the
standard cells.

By the same rule, a clock that ran only in the cycles with ``ce`` high
would charge 24.0 mW in place of 167.7 mW. This is arithmetic on the
views, not a measured figure, and it leaves out the clock gates that it
would need.

Standard cells
--------------

========  ===========  ======  ========  =========  =======  =======
State     Class        Cells   Internal  Switching  Leakage  Total
                               (mW)      (mW)       (mW)     (mW)
========  ===========  ======  ========  =========  =======  =======
Workload  clock tree   2,371   8.047     6.940      0.964    15.951
Workload  clock gates  1,149   0.648     0.170      0.007    0.825
Workload  registers    25,117  16.828    1.768      0.190    18.786
Workload  logic        57,362  3.716     6.272      0.459    10.447
Workload  all          85,999                                46.009
Blanking  clock tree   2,371   0.555     0.464      1.215    2.234
Blanking  clock gates  1,149   0.043     0.000      0.007    0.050
Blanking  registers    25,117  0.425     0.006      0.192    0.623
Blanking  logic        57,362  0.012     0.031      0.644    0.687
Blanking  all          85,999                                3.594
Preview   clock tree   2,371   0.554     0.462      1.215    2.231
Preview   clock gates  1,149   0.043     0.000      0.007    0.050
Preview   registers    25,117  0.422     0.006      0.202    0.630
Preview   logic        57,362  0.007     0.018      0.505    0.531
Preview   all          85,999                                3.441
========  ===========  ======  ========  =========  =======  =======

The clock tree holds the buffers and inverters reached from ``core_clk``
and ``apb_pclk`` through buffers, inverters and clock gates. No other cell
sits on a clock net. The clock tree is 62 % of the standard-cell power in
blanking and 65 % in preview, and its leakage alone about a third.

========  ======  ======  ======  ========  ========  =========
State     LVT     RVT     SLVT    LVT (mW)  RVT (mW)  SLVT (mW)
          cells   cells   cells
========  ======  ======  ======  ========  ========  =========
Workload  11,526  65,438  9,035   0.118     0.141     1.361
Blanking  11,526  65,438  9,035   0.166     0.160     1.731
Preview   11,526  65,438  9,035   0.140     0.150     1.638
========  ======  ======  ======  ========  ========  =========

SLVT cells are 10.5 % of the standard cells and draw 84 % of their
leakage at full load.

Totals against the sign-off figure
----------------------------------

The sign-off command adds the specification's full-load SRAM power
(``macro_mw`` in ``signoff/ceiba_tnr.limits.toml``: 32 x 1.6 mW and
12 x 1.0 mW, 63.2 mW) to the macros' Liberty power. With that allowance
the breakdown gives r26's figures to within 0.001 mW:

==============  ===========  =========  ==========
Figure          r26 (mW)     Here (mW)  Difference
==============  ===========  =========  ==========
Macros          237.276      237.276    0.000
Standard cells  46.009       46.009     0.000
Total           283.285      283.285    0.000
==============  ===========  =========  ==========

The standard-cell classes also match r26's groups: its clock group
(16.776 mW) is the clock tree and the clock gates, its sequential group
the registers and its combinational group the logic. The allowance does
not depend on activity, so the idle totals are read without it: 9.331 mW
in blanking and 9.113 mW in preview. The idle standard-cell power is
7.81 % (blanking) and 7.48 % (preview) of full load.

What was not measured
---------------------

* The SRAM power is an estimate throughout: typical-only views, no size
  dependence, and a fixed allowance on top.
* The views give ``addr_in`` and ``wd_in`` their 0.013 pJ per transition
  at the level of the bus, and the timer charges none of it, so neither
  r26 nor this breakdown counts it. By the views it would add 4.56 mW at
  full load (line buffer 0.688, reference 0.219, state window 3.655 mW).
* Glitches, since every activity comes from a simulation without delays.
* The idle check's runs do not record the SRAMs' read data nets, so those
  pins took the activity of the pins they drive. 88 read data pins drive
  nothing and took the clock's activity, and their power is below 1 uW.
* The idle check itself gives lower standard-cell power than this
  breakdown on the same activity: 40.15 mW against 45.67 mW for its own
  workload run, and 3.335 mW against 3.594 mW in blanking. The check reads
  the clocks as ideal, extracts its own parasitics and gets no activity on
  the SRAM read data, and which of these makes the difference was not
  measured. Its ratio stays below the 15 % limit in both readings.
* The breakdown of release 1.3 was not run, since its sign-off run did not
  exist yet. ``make power-breakdown`` with its defaults reads it from
  ``build/signoff/ceiba_tnr`` and ``build/flow/final`` once ``make
  signoff`` has run.
