007: release 1.1, burst configuration as an ECO
================================================

Release 1.1 is commit 025c8ec. We cloned it into a new folder, linked
``build/`` to an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release``
with the thread counts as committed. It built release 1.0 to GDS and its
views, ran the sign-off with the release bars and every own check on that
layout, then applied the patches of ``eco/`` to a copy, synthesized it, ran
the ECO and its repair on release 1.0's final database, wrote release 1.1's
views and ran the ECO's configuration with the release bars and every own
check on that layout. Every step passed, 16 of 16, in 95 minutes.

.. code-block:: text

   == release 1.0
   SIGNOFF PASS kilauea_upt: 30 passed; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4696 shifts
   START STATES PASS: control outputs alike from all 3 starts
   RESET CHECK PASS: control outputs known in all 10 phases
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.0% of 72233 cells, limit 28%
   check_floorplan 1_floorplan: 0 failed
   check_floorplan 3_place: 0 failed
   == release 1.1
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilauea_upt-eco: 31 passed; not applicable: antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4792 shifts
   START STATES PASS: control outputs alike from all 3 starts
   RESET CHECK PASS: control outputs known in all 10 phases
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.1% of 72519 cells, limit 28%
   check_floorplan 6_final: 0 failed
   16 passed, 0 failed

The RTL check of release 1.1 compares the ECO's netlist with the patched RTL
and the equivalence check with its resynthesized netlist, register by
register: the copies pair by name. The frozen check held ports, pins, pin
order, outline, placement and the clock tree of release 1.0, the 54 copies
allowed as new clock sinks. CI (``.ci/run`` in a fresh clone of the same
commit with an empty home folder) passed 9 of 9 steps in 22 minutes, while
this run was going. With the context unit bench added as a tenth step, it
passed 10 of 10 on commit 09b2791 in 23 minutes.

Release 1.0's figures in this run equal run 006's (setup +36.7 ps, hold
+8.5 ps, IR drop 0.65%, 49.5 mW, 72,233 placed cells).

The defect
----------

Release 1.0 used each configuration register as it was written. Two new
bench runs write the burst-scoped registers so that the core performs each
write on a chosen edge around a grant, and compare every burst with the
reference model, which gives each burst the configuration standing on its
grant edge. The bench measures the APB-to-core latency through the ports (24
core edges from the APB setup phase to the perform edge) and places each
write by holding a low phase of the APB clock. On release 1.0's RTL, with
release 1.1's bench, both runs fail (``make sim``):

.. code-block:: text

   BENCH ERROR 20672.5 ns: burst 3 symbol 2: sb_data 0xc1ce7, model 0xb9d07
   BENCH ERROR 30571.5 ns: burst 33: no soft bits by edge 30571
   config_edges: 38 bursts, 0 aborted, 543 APB transfers, 48273 core cycles, 226 errors
   BENCH FAIL config_edges
   BENCH ERROR 12409.5 ns: burst 1 symbol 53: sb_data 0x6be4f, model 0x3a328
   BENCH ERROR 15029.5 ns: burst 13: no soft bits by edge 15029
   config_bursts: 17 bursts, 0 aborted, 358 APB transfers, 29338 core cycles, 20 errors
   BENCH FAIL config_bursts

Burst 3 of ``config_edges`` took a TIMING_LOOP write performed on its edge
``E + 1``, and burst 33 a PREAMBLE_LENGTH write of 24 on ``E + 1``: accepted
with 16, framed with 24, no payload. In the first five register groups the
writes on ``E + 1``, ``E + 2`` and in mid-burst fail, and those on ``E - 1``,
``E`` and the write-back edge pass, as the change predicts. In
``config_bursts``, burst 13 (20 symbols, accepted with a preamble of 16) took
the write of 24 on ``E + 1``, and burst 15 (25 symbols, preamble 24) took the
write of 16 on ``E + 2`` and sent 9 payload symbols for 1. On release 1.1
both runs pass, and moving every timed write one edge early or late makes
``config_edges`` fail.

The review of the request is rows C1 to C4 of the design review record
(copy edge, acceptance check, clocking of the copy, repair step).

The ECO
-------

``flow/eco_burst_config.tcl`` reads release 1.0's ``6_final.odb`` as make
builds it and edits it:

* 54 copy registers (SDFHx1) under the names that synthesis gives the
  patched RTL (``u_context/u_registers/burst_*``), each with an AOI22
  select and an AND2 or OR2 for its reset value. The load enable is the
  acceptance where it enters the sequencer's read-issued register, the reset
  the core synchronizer's last stage, each taken through one new buffer.
* A cone split moves every register input of the four units that a written
  field reaches to the copies: 1,035 gate inputs moved, and 96 gates that
  also feed the context manager (readback, acceptance, the registers' own
  hold) duplicated for the units' side. The same split moves the carrier's
  pattern load from the preload register to the inverted acceptance: 54
  inputs moved, 12 gates duplicated.
* Each copy sits at the centre of its loads and joins the nearest core leaf
  that clocks registers alone (26 leaves, at most three copies each), and is
  stitched into a chain behind a scan flop of its own leaf.
* Start cells are locked in every legalization. Fill is taken out only
  around the new cells and put back after routing. Electrical repair runs
  with every start cell and net held, and buffered four new nets.

The ECO's own repair step (``flow/eco_repair.tcl``) reads the edit's
database and its OpenROAD extraction, holds the start cells and nets, and
runs setup and hold repair with 5 ps and 4 ps of margin. It found no
violation, so the final layout is the edit's with the same routing.

============================  ===================  ===================
Figure                        Release 1.0          Release 1.1
============================  ===================  ===================
Setup slack, func, SS         +36.7 ps             +36.7 ps
Setup slack, func, TT         +282.1 ps            +281.5 ps
Setup slack, func, FF         +314.8 ps            +315.2 ps
Setup slack, shift, SS        +578.5 ps            +578.5 ps
Hold slack, worst (FF)        +8.5 ps              +9.0 ps
Core clock insertion, SS      194.4 to 254.2 ps    194.7 to 254.5 ps
Core clock skew, SS           59.8 ps              59.8 ps
Power on the workload, SS     49.5 mW              49.6 mW
IR drop, VDD and VSS          0.65%, 0.64%         0.65%, 0.64%
Synthesized cells             62,009               62,805
Registers                     11,018               11,072
Placed cells                  72,233               72,519
Cell area                     10,524.9 um2         10,565.2 um2
Utilization, routed           56.1%                56.2%
Wire length                   462,693 um           465,414 um
Timed endpoints               45,488               45,704
Coverage, lines               97.3%                97.7%
Coverage, branches            95.0%                95.6%
============================  ===================  ===================

The frozen check compared the final layout with release 1.0's: 286 cells
added, none removed, resized or moved, and 593 nets rerouted, against the
ECO's goals of at most 350 cells and 1,200 nets. We set those from the
design of the ECO before its first sign-off run, but after the edit script's
development runs had counted 286 to 289 cells, so the cell goal is not an
estimate made blind. The added cells by kind:

.. code-block:: text

   copy registers (SDFHx1)                54
   copy selects (AOI22x1)                 54
   copy resets (AND2x2, OR2x2)            24, 30
   shared controls (buffers, inverters)   4
   gates duplicated by the cone split     108 (107 inverters and buffers, one AND2x2)
   electrical repair buffers              12

The ECO's own stages took 33 s for the edit and 22 s for the repair step,
each followed by about a minute of extraction and timing, at 8 threads. The
release 1.1 layout and its views were built in about 7 minutes, synthesis of
the patched copy included.

The views of release 1.1 (``views/1.1``) were written from the ECO layout,
and the rebuilt check found them equal to those committed. The abstract
equals release 1.0's in its size and in all 268 pins, and only its routing
obstructions differ. The interface constraints differ only in the core
clock's insertion (0.3 ps higher at SS, 0.2 ps at FF), and the models are
within 0.29 ps of the block over the 60 rows of the model check.

The layout picture marks the ECO's cells (``doc/figures/layout_1.1.png``).
Most sit between the context manager and the LMS update, where the copies
of the equalizer and carrier fields meet their loads. The duplicated gates
sit beside their originals.

.. image:: ../doc/figures/layout_1.1.png
   :width: 100%

Development runs
----------------

The first edits hung some copies on the core leaves nearest their loads
whatever those leaves clocked. Some of those nets feed the clock gates and
the macros, high in the tree, and arrived at 91.6 ps at SS against 194 to
254 ps for the registers. The copies' scan links then missed hold by up to
74.9 ps, and the repair could not mend them, because it may not move the
pins of the start cells. The ECO now takes only leaves that clock registers
alone, and stitches each copy behind a flop of its own leaf: hold met with
+8.3 ps in the flow, as in release 1.0. Electrical repair first ran with the
placement stage's fanout limit of 24 and inserted 277 buffers in 242 nets.
The ECO now holds the start nets from the repair and sets no fanout limit of
its own, and the repair buffers four new nets.

The first sign-off of the ECO's configuration passed every check but the
record, which had no row for it. The next, with ``--record``, failed the two
new bench runs with unreadable vectors: the sign-off runs the bench from the
project's root, where ``tests/cases`` holds release 1.0's vectors. Each run
of ``eco/design.json`` now names the patched copy's vector folder.

Not checked
-----------

* The copy's reset values are not visible at the ports, so the top-level
  bench would pass a wrong one. The context unit bench checks them. After
  this run it became a make target (``make ECO=1 context-bench``) and a CI
  step, and it failed with one miss on a copy of ``burst_mu_shift`` reset
  to 8 instead of 9, and passed again on the patched copy. The sign-off does
  not run it.
* Only one drawn mutant fell in the new logic (the load condition of one
  copy, caught by ``config_edges``).
* The ECO's repair step found nothing to repair, so its repair path has not
  been seen acting on a violation.
* The release 1.1 timing models were compared with release 1.1's layout
  (0.29 ps worst of 60), not arc by arc with release 1.0's.
