014: release 2.0, the first layout from the RTL since release 1.0
=================================================================

Commit af0c5c5, in the working tree with ``build/`` linked to an empty
folder at the start of the session. ``make route`` and ``make finish`` at 8
threads first stopped in the spare-cell stage with "chain 4 does not end on
its scan output": timing repair had sized an inverter on a chain link to a
CKINVDCx20, which the chain record's tracer did not follow (fixed in
3129361). ``make flow`` then built the layout to GDS and views, and ``make
signoff`` ran the sign-off at -j 8 beside the own checks at four threads.

The sign-off's first step stopped at once: ``signoff.mk`` is read before the
Makefile sets ``BENCH_SRC``, so the prerequisite read ``/patched`` (fixed in
af0c5c5, which changes only that line). ``make signoff-run`` then ran it
alone, and every group passed but ``record``, since ``runs/signoff.csv`` had
no row for ``kilauea_upt-2.0``. A second run, ``make signoff-run
SIGNOFF_FLAGS=--record``, wrote its 16 figures to ``runs/signoff.csv`` and
gave ``SIGNOFF PASS kilauea_upt-2.0: 29 passed; not applicable: frozen,
antenna, levels, faults, record`` with the same figures. From the first run:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 350 s
   PASS  slack        42 of 42 items passed, 777 s
   PASS  gatesim      24 of 24 items passed, 1726 s
   PASS  power        8 of 8 items passed, 1730 s
   PASS  bench        20 of 20 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 2113 s
           note: survivor 98 (control): rtl/context/upt_macro_port.sv:38
   PASS  ir           2 of 2 items passed, 2225 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kilauea_upt-2.0
   SIGNOFF FAIL kilauea_upt-2.0 (not signed off): 29 passed; failed: record

The own checks, in 31 minutes, all passed:

.. code-block:: text

   SCAN SHIFT PASS: 13 chains, 4732 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   core_clk   ss       9490      6   7257     197.3     258.8     238.8    61.5  214.1-258.8            ok
   write lane3  SS     5      155.2       49.0  pass
   crossing order passed
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 3.0% of 74866 cells, limit 28%
   check_floorplan 6_final: 0 failed
   spare_report 6_final: 1468 spare cells in 71 clusters, 72830 logic cells, 0 failed

Figures: setup +47.4, +251.4 and +307.4 ps at SS, TT and FF in the func
mode, +617.9 ps in shift at SS, hold +12.2 ps (FF); 32.563 mW on the
workload at SS, 23.7965 mW in the macros, 1.229 mW of leakage (goals 33.45,
24.03 and 1.240 mW, set before the first run); IR drop 0.28%; 62,508
synthesized and 74,866 placed cells, 10,817 um2 of cells, 464,144 um of
wire, 0 router and DRC violations. The leakage recovery swapped 59,496
cells to RVT (1.576 to 1.094 mW by the router's sum). The crossings check,
which failed on the layout of bb6ecbf because a chain ended on a
synchronizer's first stage, passes.

The crossing-order report was seen failing once on a bad input: with
``CROSSING_ORDER_LEADS=0`` every one of its 16 rows failed and make stopped
with an error (``ss  core reset, acknowledge cleared  0.0  614.5  252.2
-362.2  FAIL``).
