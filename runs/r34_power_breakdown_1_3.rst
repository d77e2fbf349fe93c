r34: power breakdown of release 1.3
===================================

``make power-breakdown`` split the power of the signed-off base of release
1.3 (run r32, commit ``ee5030b``) in the same clean checkout, with its
defaults: the layout ``build/flow/final/ceiba_tnr.def``, r32's slow-corner
parasitics and workload activity from ``build/signoff/ceiba_tnr``, and the
idle check's blanking and preview activity from ``build/own_checks/power``
of the same ``make signoff``. It took 422 s at four threads.

.. code-block:: text

   make power-breakdown POWER_THREADS=4

   power_breakdown: workload: 364730 of 364730 pins take their activity from the table, 0 more from another pin on their net
   power_breakdown: blanking: 359514 of 364730 pins take their activity from the table, 5128 more from another pin on their net
   power_breakdown: preview: 359514 of 364730 pins take their activity from the table, 5128 more from another pin on their net
   power_breakdown: PASS: 3 states broken down, figures in build/power_breakdown/breakdown.json

Its report follows (``build/power_breakdown/breakdown.txt``). Every SRAM
figure rests on the kit's typical-only views and is an estimate. The
methods, classes and the reading of the views are in ``doc/power.rst``.

.. code-block:: text

   Macros (typical-only views: estimates)
   
   ========  ============  ======  ============  =============  ==========  ========  ============  =========  ===========
   state     group         macros  clock pin mW  other pins mW  leakage mW  total mW  clock runs %  ce high %  bus pins mW
   ========  ============  ======  ============  =============  ==========  ========  ============  =========  ===========
   workload  line buffer   8       30.486        0.113          1.031       31.630    96.05         23.92      0.688      
   workload  reference     4       15.243        0.145          0.516       15.904    96.05         32.14      0.219      
   workload  state window  32      121.946       0.467          4.125       126.538   96.05         8.93       3.655      
   blanking  line buffer   8       0.012         0.000          1.031       1.043     0.04          0.00       0.000      
   blanking  reference     4       0.006         0.000          0.516       0.522     0.04          0.00       0.000      
   blanking  state window  32      0.048         0.000          4.125       4.172     0.04          0.00       0.000      
   preview   line buffer   8       0.000         0.000          1.031       1.031     0.00          0.00       0.000      
   preview   reference     4       0.000         0.000          0.516       0.516     0.00          0.00       0.000      
   preview   state window  32      0.000         0.000          4.125       4.125     0.00          0.00       0.000      
   ========  ============  ======  ============  =============  ==========  ========  ============  =========  ===========
   
   The last column is the internal power that the views give to the address and write data buses, which the timer does not charge, so it is in no total.
   
   Standard cells
   
   ========  ===========  =====  ===========  ============  ==========  ========
   state     class        cells  internal mW  switching mW  leakage mW  total mW
   ========  ===========  =====  ===========  ============  ==========  ========
   workload  clock tree   2310   7.930        6.941         0.966       15.838  
   workload  clock gates  1149   0.648        0.171         0.007       0.826   
   workload  registers    25118  16.764       1.761         0.171       18.697  
   workload  logic        57708  3.713        6.290         0.478       10.481  
   workload  all          86285                                         45.841  
   blanking  clock tree   2310   0.536        0.452         1.213       2.201   
   blanking  clock gates  1149   0.043        0.000         0.007       0.050   
   blanking  registers    25118  0.430        0.015         0.173       0.618   
   blanking  logic        57708  0.011        0.025         0.667       0.703   
   blanking  all          86285                                         3.572   
   preview   clock tree   2310   0.535        0.450         1.213       2.198   
   preview   clock gates  1149   0.043        0.000         0.007       0.050   
   preview   registers    25118  0.427        0.015         0.182       0.624   
   preview   logic        57708  0.005        0.010         0.518       0.533   
   preview   all          86285                                         3.404   
   ========  ===========  =====  ===========  ============  ==========  ========
   
   Standard-cell leakage by threshold class
   
   ========  =========  =========  ==========  ======  ======  =======
   state     LVT cells  RVT cells  SLVT cells  LVT mW  RVT mW  SLVT mW
   ========  =========  =========  ==========  ======  ======  =======
   workload  11264      66180      8841        0.111   0.143   1.368  
   blanking  11264      66180      8841        0.159   0.163   1.739  
   preview   11264      66180      8841        0.131   0.153   1.635  
   ========  =========  =========  ==========  ======  ======  =======
   
   Totals
   
   ========  =========  ========  ================  ==================  =================
   state     macros mW  cells mW  Liberty total mW  macro allowance mW  with allowance mW
   ========  =========  ========  ================  ==================  =================
   workload  174.072    45.841    219.913           63.200              283.113          
   blanking  5.737      3.572     9.309             63.200              72.509           
   preview   5.672      3.404     9.076             63.200              72.276           
   ========  =========  ========  ================  ==================  =================
   
   The allowance is the specification's full-load SRAM power from signoff/ceiba_tnr.limits.toml ([power] macro_mw), 12 x 1.0 mW (fakeram7_256x32), 32 x 1.6 mW (fakeram_256x64).
   
   Reconciliation of the workload state with build/signoff/ceiba_tnr/report.json (verdict PASS)
   
   ==============  ===========  =======  =============
   figure          sign-off mW  here mW  difference mW
   ==============  ===========  =======  =============
   macros          237.272      237.272  -0.000       
   standard cells  45.841       45.841   +0.000       
   total           283.113      283.113  +0.000       
   ==============  ===========  =======  =============
   
   Clock edges of the macros, from their Liberty views
   
   fakeram7_256x32: clk internal_power, when none: rise 1.345 pJ, fall 1.345 pJ
   fakeram7_256x32: ce_in internal_power, when none: rise 0.013 pJ, fall 0.013 pJ
   fakeram7_256x32: leakage 128.9 uW
   fakeram7_256x32: no when condition on clk, so an edge with ce_in low costs the same 2.690 pJ per cycle as a read or a write
   fakeram_256x64: clk internal_power, when none: rise 1.345 pJ, fall 1.345 pJ
   fakeram_256x64: ce_in internal_power, when none: rise 0.013 pJ, fall 0.013 pJ
   fakeram_256x64: leakage 128.9 uW
   fakeram_256x64: no when condition on clk, so an edge with ce_in low costs the same 2.690 pJ per cycle as a read or a write
   workload: core_clk runs at 1.4749 GHz in the activity
   blanking: core_clk runs at 1.4749 GHz in the activity
   preview: core_clk runs at 1.4749 GHz in the activity
   fakeram7_256x32: a clock that runs every cycle at 1.4749 GHz costs 3.968 mW on clk, whatever ce_in does
   fakeram_256x64: a clock that runs every cycle at 1.4749 GHz costs 3.968 mW on clk, whatever ce_in does

Main figures
------------

- At full load the workload's 283.1 mW splits into 237.3 mW in the SRAMs
  (174.1 mW from their views and the specification's 63.2 mW allowance)
  and 45.8 mW in the standard cells. The SRAM clock pins take 167.7 mW,
  59 % of the total.
- The views charge every SRAM clock edge 2.69 pJ, with no ``when``
  condition, so an edge with ``ce`` low costs as much as a read or a
  write. The macro clocks run in 96.05 % of the workload's cycles, while
  ``ce`` is high in 23.9 % (line buffer), 32.1 % (reference) and 8.9 %
  (state window) of them.
- Of the standard cells, the clock tree takes 15.8 mW, the registers
  18.7 mW, the clock gates 0.8 mW and the logic 10.5 mW. SLVT cells, 10.2 %
  of them, draw 1.37 of the 1.62 mW of standard-cell leakage.
- In blanking and preview the SRAM clocks are stopped, and the block draws
  9.3 and 9.1 mW from the views (5.7 mW of it SRAM leakage); the clock tree
  is 2.2 mW of the 3.6 and 3.4 mW of the standard cells.
- Against release 1.2 (run r30) every figure is within 0.2 mW: the
  standard cells 45.84 mW against 46.01 mW, the SRAMs the same.

Not measured: glitches, the views' bus-level pin energy (3.6 mW at full
load in the state window, 4.6 mW in all), which neither the timer nor the
sign-off figure charges, and the cause of the 10 % gap between this
reading and the idle check's own (ideal clocks, its own parasitics, no
activity on the SRAM read data).
