013: release 1.4 from a clean checkout of commit 896222c
========================================================

Run 012 failed release 1.4's sign-off because ``make finish`` had not built
its patched RTL and resynthesized netlist. Commit 896222c builds them. We
cloned it into a new folder, linked ``build/`` to an empty folder and ran
``make signoff SIGNOFF_FLAGS=--release`` with the release list narrowed to
release 1.4 (``SIGNOFF_RELEASES=1.4:1.4:build/eco14/flow SPARE_RELEASES=1.4``)
and its sign-off at -j 8 (``SIGNOFF_SLOT1_JOBS=8``). Building release 1.4
built releases 1.0 to 1.3 first, each on the layout of the one before, and
then the sign-off and every own check ran on release 1.4's layout. All 9
steps passed in 76 minutes (21:52 to 23:09 UTC), with a CI run at low
priority beside the builds for its first 32 minutes.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 589 s
   PASS  bench        20 of 20 items passed, 1428 s
   PASS  power        8 of 8 items passed, 1987 s
   PASS  gatesim      24 of 24 items passed, 2234 s
   PASS  mutants      2 of 2 items passed, 2400 s
   PASS  rtl          7 of 7 items passed, 2494 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilauea_upt-1.4: 31 passed; not applicable: antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4792 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.0% of 73989 cells, limit 28%
   check_floorplan 6_final: 0 failed
   spare_report 6_final: 1468 spare cells in 71 clusters, 72025 logic cells, 0 failed
   9 passed, 0 failed

Every figure equals run 011's: 32.474 mW on the workload at SS, 23.7965 mW
in the macros, 1.20375 mW of leakage, setup +37.6, +262.1 and +301.8 ps at
SS, TT and FF, +547.2 ps in shift, hold +11.6 ps, IR drop 0.28%, 73,989
placed cells, 467,532 um of wire, 0 cells added and 27 nets rerouted. The
core clock reaches 9,474 sinks from 194.4 to 254.2 ps at SS (skew 59.7 ps),
and the views built equal those committed in ``views/1.4``. The spare report
here includes the check of the unused spares' marks. The control mutant of
run 011 survives again (95% of control mutants caught).

The release list was narrowed because a run of all five releases takes about
three hours, and releases 1.0 to 1.3 had passed in run 012 on commit
a866c8a. The commits between a866c8a and 896222c change nothing that their
layouts, sign-offs and own checks use but the spare report, which passed on
run 012's layout of release 1.3. No single run has signed off all five
releases at 896222c.
