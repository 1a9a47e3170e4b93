002: first routed block and the first whole sign-off
====================================================

The first full-size layout was built from commit 6e5bdc5 by ``make finish``
(8 threads, about 6 minutes from synthesis to GDS) and judged by one whole
sign-off run (22 minutes). The verdict was SIGNOFF FAIL with 24 checks
passed, among them placement, routing (0 router violations), drc, lvs,
grid, clocks, power, gatesim, equiv, rtl, bench, coverage and mutants.

.. code-block:: text

   FAIL  crossings    10 of 12 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 116 ports meet logic with no buffer or pad between
   FAIL  slack        40 of 42 items passed
           fail setup/func/SS: -0.21055 ns (at least 0), grant_length[5] to
                u_context/u_sequencer/grant_length_q[5]$_DFF_P_/D; 32 of 22672 endpoints miss
           fail setup/func/TT: -0.004754 ns (at least 0)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.1676 % (at most 2), 38.9 mV at u_slip/u_macro (211.766, 23.328)
           fail drop/VSS: 6.2049 % (at most 2), 39.1 mV at u_slip/u_macro (211.766, 22.944)
   ERROR record       runs/signoff.csv has no row for kilauea_upt

Figures from the run's report: 70,694 placed cells, 10,414 um2 of cells,
55.5% utilization of a 213.8 x 142.0 um core, core clock latency 241 ps and
skew 18 ps at SS (registers only), hold slack +4.6 ps (FF), power 49.7 mW of
which 39.9 mW in the macros, 1.0 symbol per cycle on the workload, 97.3% of
lines and 94.4% of branches covered, mutants 90% and 75% caught.

Diagnosis and fixes:

* Crossings: the raw reset pins reached 1,536 ordinary registers. Synthesis
  built the reset synchronizer's test-mode multiplexer glitch-free, and its
  consensus term passes the pin with test mode low. The multiplexer was not
  needed, since every register resets through its D input, which the scan
  enable overrides during shift; it was removed (commit 481d7e9).
* Setup: only port paths miss. The grant registers were placed beside the
  sequencer by the macros, 100 um and more from the north pins, which leaves
  no room in the 450 ps that the 550 ps input budget allows. The port
  registers must stand by their pins (layout).
* Port buffers: the flow put no buffer between the ports and the logic
  (layout).
* IR drop: the average drop is 1.0%, the worst 6.2% at the statistics
  macros in the south-east corner, with logic near them at 3.1%. Four fifths
  of the power is in the macros, and the grid feeds them through 0.12 um M5
  straps from 15 M9 pin shapes (layout).
* Record: the figures are recorded once the block passes.
