012: releases 1.0 to 1.4 from a clean checkout of commit a866c8a
================================================================

We cloned a866c8a into a new folder, linked ``build/`` to an empty folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` with the thread counts as
committed. It built the five layouts in order and ran each release's
sign-off and own checks beside the next build. 41 of 42 steps passed in 181
minutes (19:16 to 22:18 UTC on 2026-12-21), against 366 minutes for four
releases in run 010. Releases 1.0 to 1.3 gave SIGNOFF PASS under the release
bars, and every own check passed on all five layouts, the spare-cell report
on releases 1.3 and 1.4 included. Release 1.4's sign-off failed.

.. code-block:: text

   SIGNOFF PASS kilauea_upt: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kilauea_upt-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kilauea_upt-1.2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kilauea_upt-1.3: 31 passed; not applicable: antenna, levels, faults
   == release 1.4
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 31 named files do not exist: build/eco14/src/rtl/kilauea_upt_pkg.sv, ...
   PASS  frozen       19 of 19 items passed, 242 s
   SIGNOFF FAIL kilauea_upt-1.4 (not signed off): 18 passed; failed: design, bench, coverage,
     mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record
   41 passed, 1 failed

Cause and fix
-------------

Release 1.4's layout stages need neither its patched copy of the RTL nor its
resynthesized netlist, so ``make finish views ECO=1.4`` built neither, and
the sign-off, which reads both, found no design files. The development run
(011) had them from an earlier ``make ECO=1.4 synth``. The own checks of
release 1.4 passed, since the reset check builds the copy itself, but only
after the sign-off had started. Commit 896222c makes ``finish`` build both
for release 1.4, and run 013 signs off release 1.4 from a clean checkout of
that commit. The layouts and the checks of releases 1.0 to 1.3 do not depend
on the change.

Releases 1.0 to 1.3 gave the figures of runs 006 to 010 as the README's
table gives them, to the last digit of the report. The spare report was
changed after this commit to check the do-not-touch marks of unused spares,
and run again on this run's layout of release 1.3: ``0 failed``.

Schedule
--------

The layouts were built in order at eight threads, a first sign-off slot ran
at -j 4 from the first layout on, a second at -j 8 once the last layout was
built, and the own checks ran one at a time at two threads
(``build/schedule/schedule.log``). The machine's used memory, sampled every
10 s, peaked at 33 GB of 47 GB, with the two sign-offs side by side.

========  ===========  =====================  ===================  ===================
Release   Layout       Sign-off (slot)        Gray-bus report      Model check
========  ===========  =====================  ===================  ===================
1.0       19:16-19:25  19:25-20:22 (-j 4)     19:25-19:46          19:46-19:57
1.1       19:25-19:34  19:59-20:40 (-j 8)     19:58-20:19          20:19-20:34
1.2       19:34-19:47  20:22-21:25 (-j 4)     20:35-20:55          20:55-21:09
1.3       19:47-19:53  20:40-21:14 (-j 8)     21:10-21:31          21:31-21:42
1.4       19:53-19:59  21:14-21:35 (-j 8)     21:43-22:02          22:02-22:17
========  ===========  =====================  ===================  ===================

The own checks of a release wait for those of the release before, so the
check lane ended last: its Gray-bus report at two threads takes about 20
minutes and its model check 12 to 15. A second check lane would bring the
five releases under three hours.
