015: release 2.0 from a clean checkout of commit ac4aa34
========================================================

Commit ac4aa34 was cloned into a new folder, ``build/`` linked to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--release`` run there: synthesis to
GDS and views at 8 threads, then the sign-off at -j 8 beside the own checks
at four threads. All 10 steps passed in 52 minutes (18:06 to 18:59 UTC).

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 1650 s
   PASS  bench        20 of 20 items passed, 1711 s
   PASS  power        8 of 8 items passed, 1933 s
   PASS  gatesim      24 of 24 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  mutants      2 of 2 items passed, 2154 s
   PASS  ir           2 of 2 items passed, 2318 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilauea_upt-2.0: 30 passed; not applicable: frozen, antenna, levels, faults
   == release 2.0: layout PASS in 840 s
   == release 2.0: scan-check PASS in 7 s
   == release 2.0: reset-check PASS in 4 s
   == release 2.0: clock-report PASS in 2 s
   == release 2.0: gray-report PASS in 983 s
   == release 2.0: crossing-order PASS in 51 s
   == release 2.0: check-views PASS in 779 s
   == release 2.0: vt-mix PASS in 3 s
   == release 2.0: check-floorplan PASS in 7 s
   == release 2.0: spare-report PASS in 5 s
   == release 2.0: signoff-run PASS in 2334 s
   10 passed, 0 failed

The report's verdict is PASS with the release bars applied
(``"release": true`` in its ``report.json``). The synthesized netlist and
the final DEF are byte-identical to those of run 014 in the working tree
(SHA-256 ``9caf68fa...`` and ``46575562...``), and every figure equals run
014's: setup +47.4, +251.4 and +307.4 ps at SS, TT and FF, +617.9 ps in
shift, hold +12.2 ps, 32.563 mW on the workload, 23.7965 mW in the macros,
1.229 mW of leakage, IR drop 0.28%. The built views equal those committed in
``views/`` (``rebuilt``). The control mutant of release 1.4 survives again
(95% of control mutants caught).

Beside this run, on run 014's identical layout in the working tree, the
checks outside ``make signoff`` passed too: ``make context-bench`` (5,037
checks, 0 misses), ``make end-sequence-check`` (all 24 words kept),
``make equivalence`` and ``make equivalence-placed`` (both EQUIVALENT), and
``make ce-report``, whose CE pins keep at least 397.2 ps of setup at SS and
46.1 ps of hold at FF in the func mode.

After the run, ``.ci/run`` passed 10 of 10 steps in a fresh clone of
ac4aa34 with an empty ``HOME`` and an empty build, in 16 minutes (19:13 to
19:29 UTC).
