009: release 1.3, spare cells as an ECO
=======================================

Release 1.3 places 71 clusters of spare cells, 1,468 cells in all, in the
fill of release 1.2's routed layout, so that a later logic fix can be made in
the metal layers alone. The RTL is release 1.2's. This run was made on
commit ea2d3c9, a commit of release 1.3 that is not in the project's
history: the change was committed again, as commit 38d9c46, and run 010
repeats this release run on it. We cloned ea2d3c9 into a new folder,
linked ``build/`` to an empty folder and ran
``make signoff SIGNOFF_FLAGS=--release`` with the thread counts as committed.
It built release 1.0 to GDS and its views, then releases 1.1, 1.2 and 1.3,
each as an ECO on the layout of the one before, and ran the sign-off with
the release bars and every own check on each of the four layouts, with the
spare-cell report on release 1.3. Every step passed, 33 of 33, in 194
minutes.

.. code-block:: text

   SIGNOFF PASS kilauea_upt: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kilauea_upt-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kilauea_upt-1.2: 31 passed; not applicable: antenna, levels, faults
   == release 1.3
   PASS  frozen       7 of 7 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 986 s
   PASS  power        8 of 8 items passed, 1007 s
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
   check_floorplan 6_final: 0 failed
   spare_report 6_final: 1468 spare cells in 71 clusters, 72025 logic cells, 0 failed
   33 passed, 0 failed

The final DEFs of the four releases were byte-identical to those of the
working build on which the figures below were read and recorded, and
releases 1.0 to 1.2 gave run 008's figures. CI (``.ci/run`` in a fresh
clone with an empty home folder) passed 14 of 14 steps on commit ea2d3c9 in
17 minutes, and on commit daff12a, which adds the spare probe, in 18
minutes (neither commit is in the history; see run 010). In the release run the spare stage took 33 s and its extraction
and timing report about 1.5 minutes, and release 1.3's sign-off 24 minutes.

The plan
--------

The specification (Spare cells) gives the mix of a cluster, the reach of
each unit and the placement of the clusters, each with its reason. In short:

* A logic cluster holds three ``SDFHx1`` flops, two each of NAND2, NOR2 and
  AOI22, one each of OAI22, AOI21, OAI21, AND2, OR2 and XOR2, two inverters
  and a BUFx2, all LVT, and one TIELO and one TIEHI cell. The six clusters
  beside the macro ports add two each of ``HB1xp67`` to ``HB4xp67``.
* The reach of a unit spends its worst setup slack at SS, less 10 ps for the
  spare's own stage and at most 30 ps, on the wire that a spare at that
  distance adds: 15 um in the carrier (+26.4 ps on the router's extraction
  of release 1.2), 25 um in the LMS update (+39.7 ps) and 26 um elsewhere
  (+45.5 ps and more).
* Fixed clusters stand beside each macro's pins and at the centres of the
  register file and the APB slave. Logic clusters follow by a greedy cover
  of the logic cells at their reach, then pruning and relocation, and every
  logic cell is checked against the placed centres.
* Each spare flop joins a register-only leaf of the core tree, of its unit's
  branch.

On release 1.2's layout the plan gives these clusters (``spare_plan.tsv``):

=================  ========  =========  ==========  =======================
Unit (region)      Logic     Macro      Registers   Leaf branch
=================  ========  =========  ==========  =======================
Carrier            29        2          0           behind ``u_cg_carrier``
LMS update         11        1          1           behind ``u_cg_lms``
Equalizer          9         0          0           behind ``u_cg_equalizer``
Context manager    8         3          1           ungated
Ingress            4         0          0           ungated (core tree)
Timing loop        2         0          0           behind ``u_cg_timing``
=================  ========  =========  ==========  =======================

A cluster's region is the unit that holds most of the cells whose nearest
cluster it is, so the cluster beside ``u_ctx0`` counts with the LMS update,
and those of ``u_err`` and ``u_slip`` with the carrier. The channel between
``u_err`` and ``u_slip`` has no rows, so the cluster of ``u_slip`` stands
west of ``u_err``, beside that of ``u_err``, about 21 um from the pins of
``u_slip``. The stub from a spare flop to the nearest flop of its leaf is
1.1 um at the median and 20.1 um at worst (cluster 10, in the ingress, whose
region has no core leaf nearby).

How we came to it
-----------------

The stage was tried on release 1.2's layout, to the router's extraction,
before the goals were written. These trials were runs of the ECO on its
start layout, so the goals were set after the ECO's first runs, from the
plan that they led to, and before the first sign-off run of release 1.3.

=========================================================  ========  =======  ================
Trial                                                      Clusters  Cells    Reason to change
=========================================================  ========  =======  ================
Reach 15 um (LMS, carrier) and 22 um, 21 spares and five   85        2,258    too many cells
tie cells a cluster
The same on 2 um squares of cells                          90        2,388    too many cells
Reach from each unit's slack (15, 25, 26 um)               71        1,687    too many cells
Mix of 18 spares and two TIELO cells                       71        1,474    goals set here
=========================================================  ========  =======  ================

A set-cover search over a 3 um grid of candidate centres needed 90 clusters
at 15 and 22 um too, so the greedy cover was kept. The first sign-off run,
on the last of these layouts, passed every check but two: the record, which
had no row for release 1.3 yet, and the leakage goal.

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail leakage_power_mw: 1.2059 (at most 1.205)

With every input tied low, the spares leaked 14.6 uW against the 13 uW of the
estimate, because the kit's Liberty gives the NOR2, AOI21, OR2, buffers and
hold buffers more leakage with their inputs low. We tied each kind's inputs
to its lower-leakage level instead, through one TIELO and one TIEHI cell a
cluster, and took a BUFx2 for the BUFx4. OpenSTA's leakage sum of the
netlist, with no activity, rose over release 1.2's by 15.5 uW before this
change and by 13.3 uW after it. The goal stands. In the same change the
macro and register clusters were placed before the cover, which now works
from their placed centres: the cluster of ``u_slip`` had gone 21 um west of
the centre that the cover had counted on.

The ECO
-------

``flow/eco_spare_cells.tcl`` starts from release 1.2's final database as
make builds it, with no resynthesis and no replacement. It finds the runs of
fill and decap cells in each row by query, places each cluster's cells,
widest first, in the runs nearest its centre, removes the fill under them,
ties the inputs, joins the spare flops' clocks to their leaves and gives the
spares other than the flops the database's do-not-touch mark. It runs no
repair. Only the new tie nets and the leaves are routed, incrementally, and
the fill is put back around the spares.

The stage took 26 s, followed by 1.5 minutes of extraction and timing
report, on 8 threads. The router read +25.6 ps of setup at SS and +11.7 ps
of hold at FF (release 1.2: +26.4 and +11.7 ps). Of release 1.2's nets, 236
changed their wires: 68 leaves that took spare flops, three other clock
nets, and 165 signal nets whose wires on M1 and M2 crossed the pins of the
new cells, which the router moved. 34 of these nets changed on M5 to M7 (6 on M7), so
no routing layer is held by the frozen table. 142 tie nets are new.

Nets that the router rewired
----------------------------

Besides the 68 leaves and the new tie nets, the router rewired these nets of
release 1.2, found by comparing each net's routing in the two final DEFs.
The spares' cells cover runs of fill over which their wires ran on M1 and
M2, so the router moved them off the new cells' pins and obstructions.

Clock nets: ``clknet_leaf_17__0595_``, ``clknet_leaf_6__0598_`` and
``clknet_leaf_87_core_clk``.

Signal nets (165):

.. code-block:: text

   _0082_, _0084_, _0110_, _0123_, _0124_, _0472_, _0738_, _1378_, _1508_,
   _1764_, _1869_, _2129_, _2132_, _2183_, _2316_, net184, net185, net302,
   net332, net618, net671, net694, net721, net972, net1022, net1024, net1758,
   net1943, net2080, net2380, net2467, net2543, net2598, net2611, net2612,
   net2670, net3041, net3077, net3221, net3605, net3671, net3673, net3689,
   net3809, net3827, net4357, net4368, net4796, net4814, net4835, net4836,
   net5063, net5100, net5103, net5117, net5261, net5340, net5445, net5619,
   net5638, net5756, net5767, net5788, net5937, net6004, net10337,
   u_lms/_00059_, u_lms/_01041_, u_lms/_01062_, u_lms/_02176_, u_lms/_03071_,
   u_lms/_03636_, u_lms/_03843_, u_lms/_04049_, u_lms/_06881_, u_lms/_08631_,
   u_lms/_09129_, u_lms/_09895_, u_lms/_10690_, u_lms/_11746_, u_lms/_14291_,
   u_lms/_14901_, u_lms/_15655_, u_timing/_1920_, u_timing/_3507_,
   u_carrier/_00126_, u_carrier/_00302_, u_carrier/_00303_, u_carrier/_00305_,
   u_carrier/_00721_, u_carrier/_01347_, u_carrier/_01546_, u_carrier/_01557_,
   u_carrier/_01617_, u_carrier/_01767_, u_carrier/_01886_, u_carrier/_02551_,
   u_carrier/_02604_, u_carrier/_02606_, u_carrier/_02651_, u_carrier/_02780_,
   u_carrier/_02794_, u_carrier/_02919_, u_carrier/_03047_, u_carrier/_03249_,
   u_carrier/_03309_, u_carrier/_03388_, u_carrier/_03408_, u_carrier/_04032_,
   u_carrier/_05956_, u_carrier/_06417_, u_carrier/_07296_, u_carrier/_07801_,
   u_carrier/_08093_, u_carrier/_08510_, u_carrier/_08900_, u_carrier/_08901_,
   u_carrier/_08904_, u_carrier/_09463_, u_carrier/_09675_, u_carrier/_09676_,
   u_carrier/_09847_, u_carrier/_09915_, u_carrier/_11558_, u_carrier/_11787_,
   u_carrier/_12204_, u_carrier/_12282_, u_carrier/_13186_, u_carrier/_13857_,
   u_carrier/_15368_, u_carrier/_16467_, u_carrier/_18103_, u_carrier/_18793_,
   u_carrier/_21074_, u_carrier/_21607_, u_context/_00314_, u_context/_00318_,
   u_context/_00321_, u_context/_00322_, u_context/_00496_, u_context/_02260_,
   u_context/_02302_, u_context/_02689_, u_context/_03319_, u_context/_04269_,
   u_ingress/_00166_, u_ingress/_00470_, u_ingress/_00478_, u_ingress/_02233_,
   u_ingress/_05085_, u_ingress/_05458_, u_equalizer/_00143_,
   u_equalizer/_00549_, u_equalizer/_00942_, u_equalizer/_01096_,
   u_equalizer/_01950_, u_equalizer/_03974_, u_equalizer/_03980_,
   u_equalizer/_04171_, u_equalizer/_04388_, u_equalizer/_05519_,
   u_equalizer/_06035_, u_equalizer/_08907_, u_equalizer/_09031_,
   u_equalizer/_10730_

Results
-------

The sign-off of release 1.3 with ``--record`` on this layout gave SIGNOFF
PASS (30 checks), and wrote its rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  power        8 of 8 items passed, 1209 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS kilauea_upt-1.3: 30 passed; not applicable: antenna, levels, faults, record

============================  ===================  ===================
Figure (sign-off)             Release 1.2          Release 1.3
============================  ===================  ===================
Power on the workload, SS     32.37 mW             32.47 mW
  macros                      23.80 mW             23.80 mW
  clock tree                  1.99 mW              2.01 mW
  other sequential cells      4.57 mW              4.65 mW
  combinational cells         2.01 mW              2.02 mW
  leakage                     1.191 mW             1.204 mW
Setup slack, func, SS         +37.7 ps             +37.6 ps
Setup slack, func, TT         +263.1 ps            +261.7 ps
Setup slack, func, FF         +302.0 ps            +301.8 ps
Setup slack, shift, SS        +547.2 ps            +547.2 ps
Hold slack, worst (FF)        +11.6 ps             +11.6 ps
IR drop, VDD and VSS          0.28%, 0.28%         0.28%, 0.28%
Placed cells                  72,521               73,989
Cell area                     10,566.6 um2         10,765.1 um2
Wire length                   465,673 um           467,102 um
============================  ===================  ===================

The goals were 32.71, 23.80 and 1.205 mW. The frozen check compared the
layout with release 1.2's: 1,468 cells added, none removed, resized or
moved, and 378 nets rerouted (the 236 above and the 142 new tie nets),
against goals of at most 1,500 added and 500 rerouted. The clock tree was
kept but for the 213 spare flops.

The clock report gives the core clock at 9,474 sinks, the spare flops
included:

=======  ===================  ===================  =======================
Corner   Release 1.2          Release 1.3          Spare flops
=======  ===================  ===================  =======================
SS       194.4 to 254.2 ps    194.4 to 254.2 ps    196.0 to 240.5 ps
FF       111.0 to 146.2 ps    111.1 to 146.2 ps    112.4 to 138.9 ps
=======  ===================  ===================  =======================

Skew stays at 59.7 ps at SS (limit 80 ps), and the mean arrival moves from
234.1 to 234.4 ps. The Gray-bus report is release 1.2's (worst 221.3 ps,
spread 100.5 ps), and the timing models match the block within 0.36 ps over
60 rows.

The views of release 1.3 (``views/1.3``) were written from the final
layout. The abstract equals release 1.2's in size and in all 268 pins, and
only its routing obstructions differ. The timing models differ from release
1.2's by 1.93 ps at most (the ``scan_in[0]`` checks at SS), arc by arc. The
layout picture (``doc/figures/layout_1.3.png``) marks the 1,468 spares.

The spare-cell report (``make ECO=1.3 spare-report``):

.. code-block:: text

   region       clusters  cells
   u_ingress           4     80
   u_timing            2     40
   u_equalizer         9    180
   u_lms              13    268
   u_carrier          31    636
   u_context          12    264

   unit          cells  reach    p50    p90    p99  worst  beyond
   u_ingress      7659   26.0   11.4   17.5   20.7   22.7       0
   u_timing       3312   26.0   10.6   16.7   19.9   22.2       0
   u_equalizer   10512   26.0    9.3   14.2   17.3   20.3       0
   u_lms         13896   25.0    9.2   14.0   18.1   21.5       0
   u_carrier     18625   15.0    6.6    9.6   11.4   14.3       0
   u_context      6881   26.0    8.2   13.2   18.2   21.4       0
   top           11140   26.0    8.6   15.1   20.6   25.2       0

What a spare costs a path
-------------------------

After the sign-off we measured what the reach buys, with ``make ECO=1.3
spare-probe``. It puts the nearest cluster's BUFx2 in series with gates of the
LMS update and the carrier at 5 to 21 um from their cluster, one probe for
each cluster, and reads the added arrival at the gates' loads on the
placement estimate:

==============  ======  ===============================
Distance        Probes  Added arrival at SS
==============  ======  ===============================
5 um            6       26.4 to 32.9 ps
10 um           6       29.8 to 45.4 ps
14 to 15 um     6       52.3 to 65.3 ps
20 to 21 um     6       58.6 to 77.2 ps
==============  ======  ===============================

That is about 20 ps for the stage and 2.2 ps per um, 2.5 times the wire cost
that the plan assumed, since the gate that drove the net also drives the
wire out to the spare. At full reach a spare costs about 53 ps in the
carrier and 75 to 77 ps elsewhere. On the router's timing of release 1.3,
158 of the carrier's 3,537 register endpoints (4.5%), 446 of the LMS
update's 1,667 (27%) and 3 to 15% of the other units' have less slack than
that, and a fix at those needs a spare from a nearer cluster or new base
layers. The plan meets its reach, but the reach does not give every path a
spare that keeps its timing, which the request asked of it. With this
block's worst slack of +26 ps in the carrier on the router's timing, a spare
would have to stand within about 3 um of every cell, which 1,500 cells
cannot give. The specification (Spare cells) says so.

How the checks see the spares
-----------------------------

* Sign-off: equivalence and the RTL comparison pass against release 1.2's
  netlist and RTL with the spares in. The timing checks find no unclocked
  register, since every spare flop has a clock. The spare gates have no
  timed path. The power check counts the spares' leakage at their tied
  states and the spare flops' clock pins.
* Scan shift check: 13 chains, 4,792 shifts, and ``spare flops off the
  chains: 213``. The reset check passes, since the spares drive nothing.
* Floorplan check: ``every scan flop on a chain or a spare (11068 on chains,
  213 spares, 0 others)``.
* Vt mix: SLVT 2.0% of 73,989 cells, the spares all LVT.
* Clock report: each spare flop with its leaf net and arrival at SS and FF.

Each check that accepts spares was seen to fail on a bad layout made from
release 1.3's in a scratch session:

.. code-block:: text

   scan check, a copy of spare_00_flop_0 named stray_flop_0:
   FAIL: 1 scan flops on no chain and not spares, first stray_flop_0 (not named as a spare)
   floorplan check, the same layout:
   FAIL every scan flop on a chain or a spare (11068 on chains, 213 spares, 1 others), first stray_flop_0 (not named as a spare)
   spare-cell report, the two timing-loop clusters removed:
   FAIL logic cells beyond their unit's reach: u_ingress 16, u_timing 1290, u_equalizer 59, top 218
   FAIL 2 planned clusters have no cells, first 23 (logic in u_timing), 56 (logic in u_timing)

The scan and floorplan checks also failed on a spare flop with D on a logic
net and on one with its clock on a tie net, and the report on a connected
spare output, an untied input, a missing spare and release 1.2's layout,
in the runs that developed them on release 1.3's first layout.

What was not checked
--------------------

* The reach was set with a wire model that reads low, and was not changed
  after the probe below showed it. The probe ran on the placement estimate,
  not on routed and extracted wires, and put each spare in series with a
  gate rather than making a real fix.
* The spares' input states were set for leakage from the kit's state tables
  at SS only.
* The cluster of ``u_slip`` stands 21 um from that macro's pins, and the
  flops of cluster 10 have a 20 um clock stub.
* Spare flops take no part in scan, so a fault in them is not tested.
