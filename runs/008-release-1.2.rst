008: release 1.2, power recovery as an ECO
==========================================

Release 1.2 is commit 106d10c. We cloned it into a new folder, linked
``build/`` to an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release``
with the thread counts as committed. It built release 1.0 to GDS and its
views, then release 1.1 as an ECO on that layout and release 1.2 as an ECO on
release 1.1's, and ran the sign-off with the release bars and every own
check on each of the three layouts. Every step passed, 24 of 24, in
144 minutes: SIGNOFF PASS under the release bars for each of the three
configurations, and every own check on each layout.

.. code-block:: text

   == release 1.0
   SIGNOFF PASS kilauea_upt: 30 passed; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4696 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   START STATES PASS: control outputs alike from all 3 starts
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.0% of 72233 cells, limit 28%
   check_floorplan 1_floorplan: 0 failed
   check_floorplan 3_place: 0 failed
   == release 1.1
   SIGNOFF PASS kilauea_upt-eco: 31 passed; not applicable: antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4792 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   START STATES PASS: control outputs alike from all 3 starts
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.1% of 72519 cells, limit 28%
   check_floorplan 6_final: 0 failed
   == release 1.2
   PASS  rebuilt      8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  power        8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       40 of 40 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilauea_upt-1.2: 31 passed; not applicable: antenna, levels, faults
   SCAN SHIFT PASS: 13 chains, 4792 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   START STATES PASS: control outputs alike from all 3 starts
   limits: delay 800 ps, spread 150 ps; 0 misses
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses
   SLVT share 2.1% of 72521 cells, limit 28%
   check_floorplan 6_final: 0 failed
   24 passed, 0 failed

Releases 1.0 and 1.1 gave run 007's figures again (setup +36.7 ps both,
hold +8.5 and +9.0 ps, 49.5 and 49.6 mW). Their final DEFs in this run were
byte-identical to those of run 007's release run, and release 1.2's to the
one that its ``--record`` run signed off. CI
(``.ci/run`` in a fresh clone with an empty home folder) passed 13 of 13
steps on commit 106d10c in 18 minutes, and on commit 789c81e, which moves the
context bench's simulator command into the tool include, in 15 minutes.

The goals of release 1.2's configuration were committed before the ECO's
first run on release 1.1's layout. The swap stage was written at the same
time on a copy of release 1.1's final layout, and none of its results had
been read when the ceilings were set.

Where the power went
--------------------

Before the design we split release 1.1's power on the workload at SS by
group and by instance, from the power report of run 007 (its
``power/instances.tsv``). The six macros take 39.9 of the 49.6 mW.

==========================================  ==========  =========================
Part of release 1.1's power, SS             mW          Source
==========================================  ==========  =========================
Macros, fixed figure for IR analysis        23.0        5.0 per 256x128, 1.5 per 256x32
Macros, clock pin internal energy           16.14       2.690 per macro, every cycle
Macros, leakage                             0.77        0.129 per macro
Clock tree                                  2.08
Other sequential cells                      5.12
Combinational cells                         2.46
Leakage of the logic (in the three above)   0.94        0.56 LVT logic, 0.27 LVT flops, 0.12 SLVT
==========================================  ==========  =========================

The memory Liberty charges 1.345 pJ on each clock edge whatever ``ce``
does, and the six macros had an edge every cycle, although the workload run
(17 bursts, 345 APB transfers in 28,741 core cycles) accesses a context macro
about twice per burst. Most of the logic's leakage was in LVT cells at SS,
100 C.

The change
----------

Each macro's clock now passes a gate of its own (``u_cg_ctx0`` to
``u_cg_ctx3``, ``u_cg_err``, ``u_cg_slip``) whose enable is the macro's
``ce``. Both terms of ``ce``, the command register and the core reset, are
registers, so the gate's enable check is a full-cycle path and no edge
reaches a macro in a reset cycle. Test mode holds the gates open, like the
unit gates. Holding them closed would leave the macro clock pins unclocked
in the shift mode's timing: a trial on release 1.1's layout with the six
clock pins held at 0 in the shift constraints gave 6 unclocked register pins
and 636 unconstrained endpoints. The specification (Clock gates, Test
structures) and the integration notes (Test) say so.

Two assertions per macro in ``eco/1.2/rtl.patch`` check, in every bench run,
that the macro's clock rises exactly on the core edges before which its
``ce`` was high, reset cycles included. We saw them fail on three bad
inputs in the simulator, on release 1.2's patched copy:

* a gate enabled always (``u_cg_err``): ``macro_no_edge_idle`` and
  ``macro_edge_on_access`` failed from 2.5 ns on in the workload run;
* a gate that drops write edges (``u_cg_ctx2`` enabled by ``ce`` and not
  ``we``): ``macro_edge_on_access`` failed at the first write-back, and the
  bench failed too;
* a gate that also opens in reset cycles (``u_cg_ctx0``): both assertions
  failed 234 times in the core reset run while the bench itself printed
  BENCH PASS, because the memory model ignores an edge with ``ce`` low.

The bench copy check compares release 1.2's patched copy with release 1.1's
(testbench, reference model and vectors). A patch in ``eco/1.2/`` that adds
one comment line to ``tb/upt_tb.sv`` made ``make ECO=1.2 eco-src`` fail:

.. code-block:: text

   Files build/eco/src/tb/upt_tb.sv and build/eco12/src/tb/upt_tb.sv differ
   bench copy: tb differs from release 1.1's
   bench copy: model equals release 1.1's
   bench copy: tests/cases equals release 1.1's
   make: *** [eco/1.2/eco.mk:29: build/eco12/src/patched] Error 2

The review of the request is rows P1 to P5 of the design review record.

The ECO
-------

``flow/eco_macro_gates.tcl`` starts from release 1.1's final database as
make builds it. For each macro it removes the macro's own clock buffer
(``sram_clkbuf_1`` to ``_6``) and puts the gate in its place, on the same
tree net, into the nearest free gap of the gate's width, so that
legalization never pushes it away. That tree net keeps its route, and the
router only joins the new pin. The gate's size and flavour are chosen among
27 ICGs so that the macro's clock and the other sinks of that net move
least, with at most 50 ps of slew at SS. We came to this in four runs,
judged on the edit stage's extraction:

=================================================  ============  ===========  ===========
Gate placement                                     Worst setup   Sinks moved  Macros moved
                                                   (router, SS)  over 2 ps    (SS)
=================================================  ============  ===========  ===========
Release 1.1, no gates                              +26.1 ps      0            0
Fed one tree level up, driving the macro buffer    +14.0 ps      1,548        -9.3 to +4.2 ps
Fed one level up, beside the bypassed buffer       +16.5 ps      1,549        -2.7 to +6.2 ps
In place of the macro buffer, large gates          +15.9 ps      600          -5.1 to +0.1 ps
In place of the macro buffer, by arrival and load  +22.8 ps      110          -1.3 to +0.6 ps
=================================================  ============  ===========  ===========

A gate fed one level up lengthens a trunk net that drives whole subtrees,
and the DC gates (ICGx2p67DC to ICGx8DC) have 5.75 fF of clock pin load
against 2.13 fF for the others, which slows every sink of the net. The
final gates are ICGx5 SLVT for five macros and ICGx8DC LVT for ``u_err``,
whose buffer was a BUFx12.

The ECO's repair step (``flow/eco_repair.tcl``, start cells and nets held)
found no setup or hold violation. ``flow/eco_vt_swap.tcl`` then swaps cells
with slack to the RVT cell of the same footprint, in batches ordered by
leakage saved per picosecond, and takes cells back where a path falls under
50 ps of setup at SS or 10 ps of hold at FF. The router reads release 1.1
10.6 ps below the sign-off on setup, so 50 ps keeps every swapped path well
above the sign-off's worst of +36.7 ps even where the two timers disagree
the other way. Clock-network cells, clock gates and synchronizer stages
stay. The swap stops at the ECO's ceiling of 50,000 resized cells: the first
sign-off run of release 1.2, with scan flops taken in and no ceiling,
swapped 58,646 cells and failed that goal.

==================================  ==========  ==========
Threshold swap (``vt_swap.txt``)    Before      After
==================================  ==========  ==========
Leakage at SS, router's sum         1.523 mW    1.066 mW
Worst setup at SS, router           +22.8 ps    +26.4 ps
Worst hold at FF, router            +8.2 ps     +11.7 ps
==================================  ==========  ==========

Of 70,423 candidates it swapped 49,989 cells: 24,327 combinational, 10,288
scan flops, 13,562 buffers and inverters and 1,812 hold buffers, and took
2,296 back in its rounds. The largest families were INV (12,177), SDFH
(10,288), AO32 (6,614), AND2 (2,092) and OR2 (1,827). Setup and hold got
better, because the RVT cells hanging off the worst paths' nets load their
drivers less. The sign-off's own leakage figure fell from 1.717 to
1.191 mW.

The stage checks that the worst setup and hold did not get worse, that
every swapped cell has Liberty at every corner, that no cell or wire moved,
and that no clock arrival moved by more than 1 ps (the largest was
0.33 ps, from the RVT flops' 3% smaller clock pin load).

Release 1.2's sessions read the RVT LEF and Liberty, and its GDS merge the
RVT layouts, where ``FLOW_VT_FLAVOURS`` names R, which make sets with
``ECO=1.2`` alone.

Results
-------

============================  ===================  ===================
Figure (sign-off)             Release 1.1          Release 1.2
============================  ===================  ===================
Power on the workload, SS     49.57 mW             32.37 mW
  macros                      39.91 mW             23.80 mW
  clock tree                  2.08 mW              1.99 mW
  other sequential cells      5.12 mW              4.57 mW
  combinational cells         2.46 mW              2.01 mW
  internal                    22.34 mW             5.76 mW
  switching                   2.51 mW              2.42 mW
  leakage                     1.72 mW              1.19 mW
  fixed, macros for IR        23.0 mW              23.0 mW
Clock pin energy, one macro   2.690 mW             0.002 to 0.004 mW
Setup slack, func, SS         +36.7 ps             +37.7 ps
Setup slack, func, TT         +281.5 ps            +263.1 ps
Setup slack, func, FF         +315.2 ps            +302.0 ps
Setup slack, shift, SS        +578.5 ps            +547.2 ps
Hold slack, worst (FF)        +9.0 ps              +11.6 ps
IR drop, VDD and VSS          0.65%, 0.64%         0.28%, 0.28%
Placed cells                  72,519               72,521
Cell area                     10,565.2 um2         10,566.6 um2
Synthesized cells             62,805               62,932
Coverage, lines, branches     97.7%, 95.6%         97.7%, 95.6%
============================  ===================  ===================

The leakage of the logic fell from 0.94 to 0.42 mW: LVT logic from 0.56 to
0.19 mW (39,701 cells now RVT, 0.055 mW), LVT flops from 0.27 to 0.02 mW
(10,288 now RVT, 0.035 mW). SLVT cells and the macros' 0.77 mW are as
before. Setup at TT and FF and in shift mode fell by 13 to 31 ps, as the
swapped cells are slower, and stays far above the limit.

The frozen check compared the final layout with release 1.1's: 8 cells
added (six gates, the test-mode buffer and one buffer that the edit's
electrical repair put on the test-mode net), 6 removed (the macro clock
buffers), 49,988 resized (the swap), none moved, and 21 nets rerouted,
against the ECO's goals of 0 moved and at most 20 added, 50,000 resized and
150 rerouted. The goals were set from the ECO's design before its first
run. The clock tree was kept but for the six gates, the macros' clock
buffers and the macros (18 changes allowed by the exceptions).

The macro saving rests entirely on the typical-only memory views: their
clock energy does not depend on ``ce``, so release 1.1 was charged 16.1 mW
for edges that a compiled memory, which gates its own clock with ``ce``,
would mostly not spend. The 15.6 mW saved is an estimate of what the gates
save against such views, not a figure for a compiled memory. The fixed
23.0 mW for IR analysis is unchanged, so the kinds (internal, switching,
leakage) sum to 23.0 mW less than the total.

The clock report (``make ECO=1.2 clock-report``) gives each macro's clock
at SS:

==========  ====================  ====================  ======================
Macro       Release 1.1           Release 1.2           Gate
            arrival, slew (ps)    arrival, slew (ps)
==========  ====================  ====================  ======================
u_ctx0      254.3, 36.6           254.2, 46.0           ICGx5, SLVT
u_ctx1      253.9, 37.7           254.1, 47.6           ICGx5, SLVT
u_ctx2      245.3, 36.5           244.6, 46.2           ICGx5, SLVT
u_ctx3      246.7, 37.6           245.4, 46.5           ICGx5, SLVT
u_err       247.0, 29.3           247.6, 35.2           ICGx8DC, LVT
u_slip      254.5, 37.8           253.3, 47.7           ICGx5, SLVT
==========  ====================  ====================  ======================

The core clock reaches its 9,261 sinks from 194.4 to 254.2 ps at SS (skew
59.8 ps, release 1.1 194.7 to 254.5 ps) and from 111.0 to 146.2 ps at FF,
within the 350 ps and 80 ps targets. The gates' slew at the macros is 10 ps
above the buffers' and well inside the memory clock tables.

The views of release 1.2 (``views/1.2``) were written from the ECO layout.
The abstract equals release 1.1's in size and in all 268 pins, and only its
routing obstructions differ. The timing models and interface constraints
differ in their delays, as the swap slowed paths with slack. The layout
picture marks the ECO's eight new cells (``doc/figures/layout_1.2.png``);
the swapped cells are not marked.

In this run the ECO's stages took 33 s for the gates, 27 s for the repair
step and 60 s for the swap, each followed by about 1.5 minutes of extraction
and timing report; the GDS merge and the views of release 1.2 took about
5 minutes more. Releases 1.0 and 1.1 were built as in run 007. The whole run
took 144 minutes, while CI ran beside it for part of the time.

What was not checked
--------------------

* The saving from the gates is an estimate against typical-only memory
  views (above).
* The swap took cells on the Gray pointer paths, which are bounded by
  maximum delays with room to spare. The Gray-bus report's worst delay rose
  from 190.1 to 221.3 ps and its spread from 72.9 to 100.5 ps (limits 800
  and 150 ps). Leaving those paths out of the swap is untried.
* The power comes from a zero-delay run of the workload, so glitch power is
  left out, and the clock gates' own enable toggling is counted only as the
  simulator sees it.
* The swap's margins were judged on the router's timing, and the sign-off
  checked the result. The swapped cells were not rechecked one by one at TT.
* The macro gates' shift-mode behaviour (held open) was checked by the
  sign-off's shift mode and the scan shift simulation, not by a test of the
  memories' contents after a scan test.
* Release 1.1's weaknesses stand as listed in run 007's record.
