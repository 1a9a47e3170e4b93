006: release 1.0
================

Release 1.0 is commit b473935. We cloned it into a new folder, linked
``build/`` to an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` with the thread counts as committed. It
synthesized the block, laid it out, extracted it, wrote the views, ran the
sign-off once with the release bars and then every own check of the
project, in 54 minutes. Every step passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  crossings    11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilauea_upt: 30 passed; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4696 shifts
   START STATES PASS: control outputs alike from all 3 starts
   RESET CHECK PASS: control outputs known in all 10 phases
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.0% of 72233 cells, limit 28%
   check_floorplan 1_floorplan: 0 failed
   check_floorplan 3_place: 0 failed
   8 passed, 0 failed

The same command had passed in every step on commit 4d1559f, in 51
minutes and with the same figures. The committed views of that commit began
with the header line of the program that wrote them. ``flow/views.tcl`` now
replaces that line with the make target, the first line of each view is all
that changed, and the release was run again on b473935.

The layout is that of run 005: the DEF is byte-identical, and every figure
of the sign-off equals that run's (setup +36.7 ps at SS, hold +8.5 ps at FF,
IR drop 0.65%, 49.5 mW, 72,233 placed cells, die 31,814.9 um2). What
changed is the final extraction, which now runs in OpenROAD as the sign-off
does. The flow's own final report reads +36.5 ps of setup and +8.3 ps of
hold on it, where it read +30.5 and +12.2 ps with the router's extraction.
The rebuilt check found the committed abstract, the five timing models and
the two interface constraint files equal to those just built.

Clock insertion moved by up to 2.3 ps with the new parasitics:

.. code-block:: text

   clock      corner  sinks macros  gated    min ps    max ps   mean ps    skew  SRAMs min-max ps       status
   core_clk   ss       9207      6   7095     194.4     254.2     233.9    59.8  214.6-254.2            ok
   lane0_clk  ss        430      0      0      93.3     114.3     113.1    21.0  -                      ok
   apb_clk    ss         97      0      0      62.4      74.9      74.0    12.5  -                      ok
   core_clk   ff       9207      6   7095     111.1     145.8     134.1    34.7  121.2-145.8            ok

The Gray-bus report, on the same parasitics as the sign-off, gives every
pointer bus well inside its limits of 800 ps and 150 ps. The worst is the
read pointer into lane 0 (``build/flow/views/gray_bus_report.txt``):

.. code-block:: text

   bus          corner bits   worst_ps  spread_ps  verdict
   write lane0  SS     5       86.8        8.5  pass
   read lane0   SS     5      190.1       72.9  pass
   read lane0   FF     5       98.1       34.9  pass
   write lane2  SS     5      132.6       46.0  pass
   read lane3   SS     5       99.0       37.5  pass

The model check timed six ports in each of the five models and on the
routed block with its parasitics. The largest difference was 0.29 ps of 60
rows:

.. code-block:: text

   port           mode   corner arc      model ps   block ps  diff ps  verdict
   apb_pready     func   ss     late       214.63     214.47     0.16  ok
   grant_onu[3]   func   ss     setup      -17.22     -17.27     0.05  ok
   lane1_data[6]  func   ss     setup      -34.03     -34.07     0.04  ok
   sb_valid       func   ss     late       366.76     366.76     0.00  ok
   scan_out[12]   func   ss     early      374.91     375.20    -0.29  ok
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses

The CI command (``.ci/run``) passed in a fresh clone with an empty ``HOME``:
7 passed, 0 failed, in 16 minutes on 4d1559f and in 15 minutes on da6ce58,
which adds only the integration notes' scan table to b473935.

The sign-off's notes are those of run 005: equivalence and the RTL check
with ``scan_en`` at 0, 1,941 of 33,754 RTL compare points on random cycles,
the shift-mode reset crossing listed and not verified, DRC on 66 of 330
windows, LVS by metal and vias only, one set of RC rules for both corners,
and the SRAM paths and power as estimates from typical-only views.
