Runs
====

One row for each run that reached a stage. Slack figures are at the slow
corner in the func mode. Hold is the worst hold slack over both corners.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001 synthesis, TAPS = 3
     - c40cdfc
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,678
     - 10,286
   * - 001 synthesis, TAPS = 2
     - c40cdfc
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,038
     - 8,881
   * - 002 first routed block, whole sign-off
     - 6e5bdc5
     - GDS, sign-off FAIL
     - -211
     - -5,110
     - +4.6
     - 0
     - 0
     - 70,694
     - 10,414
   * - 003 port registers, port buffers, power mesh
     - 7c20e4a
     - GDS, sign-off FAIL (record only)
     - +36.7
     - 0
     - +8.5
     - 0
     - 0
     - 72,233
     - 10,525
   * - 004 whole sign-off with the record
     - 7c20e4a
     - GDS, SIGNOFF PASS
     - +36.7
     - 0
     - +8.5
     - 0
     - 0
     - 72,233
     - 10,525
   * - 005 clean checkout, whole sign-off and the release bars
     - 0db27c4
     - GDS, SIGNOFF PASS (both runs)
     - +36.7
     - 0
     - +8.5
     - 0
     - 0
     - 72,233
     - 10,525
   * - 006 release 1.0, clean checkout, sign-off with the release bars
     - b473935
     - GDS and views, SIGNOFF PASS (release)
     - +36.7
     - 0
     - +8.5
     - 0
     - 0
     - 72,233
     - 10,525
   * - 007 release 1.1, ECO on release 1.0's layout, clean checkout, both releases with the release bars
     - 025c8ec
     - GDS and views of both releases, SIGNOFF PASS (release) for each
     - +36.7
     - 0
     - +9.0
     - 0
     - 0
     - 72,519
     - 10,565
   * - 008 release 1.2, power ECO on release 1.1's layout, clean checkout, three releases with the release bars
     - 106d10c
     - GDS and views of three releases, SIGNOFF PASS (release) for each
     - +37.7
     - 0
     - +11.6
     - 0
     - 0
     - 72,521
     - 10,567
   * - 009 release 1.3, spare cells on release 1.2's layout, first sign-off (leakage goal missed)
     - 3f7b019 (not in the history)
     - GDS and views of release 1.3, SIGNOFF FAIL (goals, record)
     - +37.6
     - 0
     - +11.6
     - 0
     - 0
     - 73,995
     - 10,767
   * - 009 release 1.3, inputs tied at their lower-leakage level, then clean checkout, four releases with the release bars
     - ea2d3c9 (not in the history)
     - GDS and views of four releases, SIGNOFF PASS (release) for each
     - +37.6
     - 0
     - +11.6
     - 0
     - 0
     - 73,989
     - 10,765
   * - 010 release 1.3 committed again, clean checkout, four releases with the release bars (repeats 009)
     - 38d9c46
     - GDS and views of four releases, SIGNOFF PASS (release) for each
     - +37.6
     - 0
     - +11.6
     - 0
     - 0
     - 73,989
     - 10,765
   * - 011 release 1.4, metal-only ECO on release 1.3's spares, sign-off of release 1.4 alone
     - a866c8a
     - GDS and views of release 1.4, SIGNOFF PASS (record run)
     - +37.6
     - 0
     - +11.6
     - 0
     - 0
     - 73,989
     - 10,765
   * - 012 clean checkout, five releases side by side with the release bars
     - a866c8a
     - GDS and views of five releases, SIGNOFF PASS (release) for 1.0 to 1.3, release 1.4's sign-off failed (no design files built)
     - +37.6
     - 0
     - +11.6
     - 0
     - 0
     - 73,989
     - 10,765
   * - 013 clean checkout, release 1.4 with the release bars after the make fix
     - 896222c
     - GDS and views of five releases, SIGNOFF PASS (release) for release 1.4
     - +37.6
     - 0
     - +11.6
     - 0
     - 0
     - 73,989
     - 10,765
   * - 014 release 2.0, new layout from the RTL, working tree with an empty build
     - af0c5c5
     - GDS and views, SIGNOFF FAIL (record only), then SIGNOFF PASS with ``--record``
     - +47.4
     - 0
     - +12.2
     - 0
     - 0
     - 74,866
     - 10,817
   * - 015 clean checkout, release 2.0 with the release bars
     - ac4aa34
     - GDS and views, SIGNOFF PASS (release), every own check passed
     - +47.4
     - 0
     - +12.2
     - 0
     - 0
     - 74,866
     - 10,817
