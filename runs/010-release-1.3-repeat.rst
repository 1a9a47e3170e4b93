010: release 1.3 from a clean checkout of commit 38d9c46
========================================================

Run 009 signed off release 1.3 on commit ea2d3c9, which is not in the
project's history. The same change was committed again, in steps, ending in
commit 38d9c46, and this run repeats run 009's release run on it. We cloned
38d9c46 into a new folder, linked ``build/`` to an empty folder and ran
``make signoff SIGNOFF_FLAGS=--release`` with the thread counts as committed.
It built release 1.0 to GDS and its views, then releases 1.1, 1.2 and 1.3,
each as an ECO on the layout of the one before, and ran the sign-off with
the release bars and every own check on each of the four layouts, with the
spare-cell report on release 1.3. Every step passed, 33 of 33, in 366
minutes (10:32 to 16:38 UTC on 2026-12-21). Run 009 took 194 minutes for the
same steps; here each release's sign-off took 36 to 48 minutes against 23 to
25, and the own checks of a release about half an hour. Why the machine ran
slower was not looked into; the figures do not depend on it, since every
stage runs at its committed thread count.

.. code-block:: text

   SIGNOFF PASS kilauea_upt: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kilauea_upt-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kilauea_upt-1.2: 31 passed; not applicable: antenna, levels, faults
   == release 1.3
   PASS  frozen       7 of 7 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 1644 s
   PASS  power        8 of 8 items passed, 2110 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilauea_upt-1.3: 31 passed; not applicable: antenna, levels, faults
   spare flops off the chains: 213
   SCAN SHIFT PASS: 13 chains, 4792 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   START STATES PASS: control outputs alike from all 3 starts
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.0% of 73989 cells, limit 28%
   spare flops off the chains: 213
   check_floorplan 6_final: 0 failed
   spare_report 6_final: 1468 spare cells in 71 clusters, 72025 logic cells, 0 failed
   33 passed, 0 failed

Releases 1.0 to 1.2 gave the setup, hold, power, leakage, cell counts and
wire lengths of runs 006 to 008 as the README's table gives them. For
release 1.3 the sign-off read:

============================  ===================  ===================
Figure (sign-off)             Run 009              Run 010
============================  ===================  ===================
Power on the workload, SS     32.47 mW             32.47 mW
  macros                      23.80 mW             23.80 mW
  leakage                     1.204 mW             1.204 mW
Setup slack, func, SS/TT/FF   +37.6/+261.7/+301.8  +37.6/+261.7/+301.8
Setup slack, shift, SS        +547.2 ps            +547.2 ps
Hold slack, worst (FF)        +11.6 ps             +11.6 ps
IR drop                       0.28%                0.28%
Placed cells                  73,989               73,989
Wire length                   467,102 um           467,102 um
Cells added / nets rerouted   1,468 / 378          1,468 / 378
============================  ===================  ===================

The views that release 1.3's build wrote are byte-identical to those
committed in ``views/1.3`` (the sign-off's ``rebuilt`` check passed, and a
file comparison of the eight files agreed).

CI (``.ci/run`` in a fresh clone of 38d9c46 with an empty home folder)
passed 14 of 14 steps in 25 minutes, 16 of them beside the start of
this run; alone it took 17 to 18 minutes in run 009's runs.

The final DEFs could not be compared with run 009's, whose build folders
were no longer on the machine. Run 009's record holds the plan, the trials,
the frozen and clock figures, the probe and what was not checked; they
stand for this commit too, since the figures above and the views agree.
