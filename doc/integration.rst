=================
Integration notes
=================

Kilauea-UPT is delivered as one flat hard block, ``kilauea_upt``, with six
SRAM macros inside. The die is 217.4 x 146.3 um (31,815 um2) with the core
2.16 um inside it, 213.1 x 142.0 um, long side east-west. The flow derives
this outline from the netlist frozen at RTL freeze, at 53% utilization and
1.5:1. Signals and clocks use M1 to M7, and the supply pins are on M9. Port
widths, budgets and the register map are in the interface specification.
Every figure in these notes is from run 006, the sign-off of release 1.0
(commit b473935 from a clean checkout), unless another run is named.
Release 2.0 is a new layout: its section at the end gives the pins, clock
insertion, power and scan chains that replace those below for a top that
takes release 2.0.

Outline and pins
================

The pins on the west and east edges are on M4, those on the north and south
edges on M5. The spans below are measured on the routed layout from the
lower left corner of the die.

=======  ===================================  ======  ====================
Edge     Group                                Pins    Span (um)
=======  ===================================  ======  ====================
West     ``lane0_*`` (clock, reset, data)     26      y = 131.1 to 133.5
West     ``lane1_*``                          26      y = 105.3 to 107.7
West     ``lane2_*``                          26      y = 68.7 to 71.1
West     ``lane3_*``                          26      y = 32.2 to 34.6
North    ``grant_*``                          25      x = 77.6 to 105.4
North    ``core_clk``, ``core_rst_n``         2       x = 107.7 to 107.8
North    ``apb_*``                            83      x = 110.8 to 118.7
East     ``sb_*``                             24      y = 80.9 to 83.1
South    ``scan_en``, ``test_mode``,          28      x = 4.2 to 47.0
         ``scan_in``, ``scan_out``
=======  ===================================  ======  ====================

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the power mesh,
1.6 um wide with one pair every 10.8 um, which gives 60 pin shapes for each
net.

ADC interface
=============

Each lane (lane 0 to 3 carry XI, XQ, YI, YQ) arrives on a separate 500 MHz
clock with 24-bit words of four 6-bit samples, the oldest in bits 5:0. Data
and lane resets are timed to the lane clock with 0.90 ns maximum and 0.15 ns
minimum input delay.

The lane resets are synchronous inputs, and the block aligns the four lanes
only on a joint release. The ADC interface must therefore follow these rules:

* Hold the four ``lane<k>_rst_n`` asserted together for at least four lane
  cycles, so that the core sees all four in reset in the same cycle.
* Release all four on the same ADC word, each synchronous to its lane clock
  with the lane data budget, and present each ADC word on the four lanes
  within one lane period of each other. A lane released one word late stays
  misaligned by four samples for all later bursts.
* After any core reset, reset the four lanes together once more. The block
  does not know whether a lane lost alignment while the core was in reset,
  and it drops all grants until the joint reset.
* A lane reset of one lane alone, or an elastic-buffer slip, clears
  alignment. A joint reset of all four lanes restores it.

Fixed skew between the lanes is removed with the per-lane skew registers
(0 to 15 samples), set at calibration.

MAC scheduler
=============

A grant is one core cycle of ``grant_start`` with ``grant_onu`` and
``grant_length``. The inputs have a 0.55 ns budget to the core clock.

=================================  ==============================================
Rule                               Value
=================================  ==============================================
Grant lead                         The grant is sampled 8 core cycles
                                   (``GRANT_LEAD``) before the first symbol of
                                   the burst leaves the ingress
Burst length                       ``grant_length`` counts the preamble and must
                                   be larger than the preamble length
Burst gap                          The next grant comes no earlier than
                                   ``grant_length`` + 36 cycles (``GAP_MIN``)
                                   after the previous accepted grant
First payload symbol at ``sb_*``   34 + preamble length + offset core cycles
                                   after the edge that samples the grant
Payload length                     ``grant_length`` minus the preamble length
=================================  ==============================================

The MAC places each grant from the ingress latency of the block, which it
learns when it ranges the ONUs. The latency is constant while the lanes stay
aligned. It can move by one lane word (two symbols) at a realignment, and it
changes with the lane skew registers. The block finds the preamble within -2
to +2 symbols of its expected place and reports the offset in the burst
offset register. The MAC reads that register after a ranging burst, and after
each realignment or calibration, and moves its later grants by the offset.

Grants are dropped and counted, with a sticky status flag, while CONTROL
enable is 0, while a lane is in reset or the lanes are unaligned, during a
preload, inside the burst gap, or when the length does not exceed the
preamble. A dropped grant does not disturb the burst in progress.

FEC decoder
===========

``sb_data`` carries the X symbol and then the Y symbol, two 5-bit LLRs each,
one pair per core cycle, with ``sb_valid``, ``sb_first``, ``sb_last`` and
``sb_abort``. There is no backpressure. The outputs have a 0.40 ns output
budget. A burst cut short ends with one cycle of ``sb_abort`` and
``sb_valid`` low.

Clock insertion
===============

Port budgets are counted from the mean clock arrival at the registers. The
top must balance its ADC-interface and FEC clock trees to the insertion of
the block, which is limited to 350 ps on the core clock and on each lane
clock, with 80 ps skew within a domain. The as-built figures are taken from
the clock report (``make clock-report``) on the routed block.

==============================  ===========  ======================  ======================
Clock                           Budget (ps)  As built, SS (ps)       As built, FF (ps)
==============================  ===========  ======================  ======================
``core_clk``                    350          194 to 254, mean 234    111 to 146, mean 134
``lane0_clk`` to ``lane3_clk``  350          87 to 114, means 104    49 to 66, means 58
                                             to 113                  to 64
``apb_clk``                     no limit     62 to 75, mean 74       36 to 44, mean 43
==============================  ===========  ======================  ======================

The figures are from run 006, measured by the clock report from the clock
pin to every sink, the SRAM clock pins (215 to 254 ps at SS) and the 7,095
gated sinks of the core clock included. ``make views`` writes them per corner
into the views folder, and the interface constraints carry the means. The
sign-off reads the core clock's latency as 218 ps at SS from the register
nearest the midpoint of its early and late arrivals, without the SRAMs.

The SRAM macros have typical-corner views only. Any timing figure that rests
on them, the views of the block included, is an estimate.

IR drop
=======

The static drop limit is 2% of the supply per rail, 12.6 mV at SS (0.63 V).
Measured from the block's M9 pins to its cells, with 5.0 mW for each
256x128 macro and 1.5 mW for each 256x32 macro, the block drops 0.65% on VDD
(4.12 mV) and 0.64% on VSS (4.04 mV), both worst at ``u_slip``. The drop of
the chip grid up to those pins adds to it, so the top's share of the 2% is what the block leaves, 1.35% per
rail.

Power
=====

On the workload run of the testbench (sustained bursts near the shortest
gap) the block takes 49.5 mW at SS: 39.9 mW in the macros, 2.1 mW in the
clock tree, 5.1 mW in the other sequential cells and 2.5 mW in
combinational logic. Leakage is 1.7 mW of the total. The macro figure rests on the typical-only SRAM views and is an estimate, and the activity
comes from a zero-delay run, so glitch power is left out. Release 1.2 takes
32.4 mW on the same run (Release 1.2, below).

Configuration during traffic
============================

The registers that shape a burst (timing loop, equalizer, preamble length and
patterns, carrier and error limit) can be written at any time on a live port.
Each accepted grant copies them, and its burst runs on that copy up to its
write-back, so a write takes effect from the next grant accepted after the
core has performed it. A burst in progress is not disturbed, and a read
returns the written value.

To apply a change to a known burst, software writes it before that burst's
grant, allowing for the APB access. An access takes about four APB cycles and
the core performs a write before ``apb_pready`` is returned, so a write whose
access has ended before the grant applies to that burst. The edge at which a
write is taken is given under Contention in the interface specification.

CONTROL enable and the lane skews are used as written. The lane skews move
the ingress latency and are written only while no burst is in flight, before
a joint lane reset, as in the sequence below.

Programming after reset
=======================

After ``core_rst_n`` the configuration registers hold their reset values,
CONTROL enable is 0 and the lanes are unaligned. APB accesses that need the
core end with ``apb_pslverr`` until the core reset has been released. The
sequence is:

1. Restore the configuration: lane skews, timing-loop and frequency-loop
   shifts, LMS step, reference level, preamble length and patterns, LLR
   shift and error limit.
2. Have the ADC interface reset the four lanes together, and wait until
   STATUS shows the lanes aligned.
3. Set CONTROL enable. The first burst accepted after that runs on the
   restored configuration.
4. Range again through the burst offset register, because the realignment
   may have moved the ingress latency.

An APB reset alone keeps the configuration and the traffic, and needs no
sequence. After a lane reset alone the ADC interface resets the four lanes
together, and the MAC ranges again. No register has to be restored.

Test
====

The 13 mux-D scan chains are numbered by their ``scan_in`` and ``scan_out``
bits. Chains 0 to 7 run on ``core_clk``, chains 8 to 11 on ``lane0_clk`` to
``lane3_clk`` and chain 12 on ``apb_clk``. Shift runs at 10 ns on all clocks
with ``scan_en`` and ``test_mode`` at 1. In test mode the clock gates are open.
Every register resets through its D input, which the scan enable overrides
during shift, so the resets need no path around their synchronizers.

In release 1.2 ``test_mode`` also holds the clock gates of the six SRAM
macros open. During shift the macros see every edge and take random reads and
writes, as in releases 1.0 and 1.1, so their contents are undefined after a
scan test and the contexts are rebuilt after the chip reset that follows it.
The macros' clock energy in shift is about 1.6 mW at 100 MHz (1.345 pJ per
edge, two edges per cycle, six macros). The tester needs nothing new for
release 1.2.

In release 1.4 ``test_mode`` also holds every macro's CE pin low, so a scan
test no longer accesses the macros, and they keep the contexts when the test
ends with the core and APB resets asserted before ``test_mode`` falls
(Release 1.4, Test sequence, below). The clock gates stay open as in release 1.2.

=========  ==============  ===========  ==========
Chains     Clock           Flip-flops   Output
=========  ==============  ===========  ==========
0          ``core_clk``    1,149        inverted
1 to 7     ``core_clk``    1,150        direct
8 to 11    lane clock      430          direct
12         ``apb_clk``     95           inverted
=========  ==============  ===========  ==========

The scan flip-flops of the kit have an inverting output only, so every
flip-flop inverts the pattern and a chain of odd length inverts it at its
output, as chains 0 and 12 do. The tester must expect the pattern inverted
at those two outputs. The figures are from the scan check of
run 006, which shifted a pattern through every chain of the final netlist.

Hand-off views
==============

``make views`` writes every view into ``build/flow/views`` from the final
layout, and ``make views-commit`` copies the abstract, the timing models and
the interface constraints of a release into ``views/``. The sign-off compares
those committed files with the ones just built, so the committed hand-off is
shown to equal the layout on every sign-off run. Netlist, parasitics and GDS
are rebuilt from a checkout and never committed.

==========================  ===================  ==========================  ===================================
View                        Modes and corners    Target                      File
==========================  ===================  ==========================  ===================================
GDS                                              ``make finish``             ``build/flow/6_final.gds``
LEF abstract                                     ``make views``              ``views/kilauea_upt.lef``
Liberty timing model        func at SS, TT, FF;  ``make views``              ``views/kilauea_upt_MODE_CORNER.lib``
                            shift at SS, FF
Interface constraints       func, shift          ``make views``              ``views/kilauea_upt_MODE.sdc``
Netlist                                          ``make views``              ``build/flow/views/kilauea_upt.v``
SPEF                        SS, FF               ``make views``              ``build/flow/views/kilauea_upt_CORNER.spef``
Insertion per clock         SS, FF               ``make views``              ``build/flow/views/clock_CORNER.rpt``
Gray-bus report             SS, FF               ``make gray-report``        ``build/flow/views/gray_bus_report.txt``
Model against the block     every model          ``make check-views``        ``build/flow/views/check_views.txt``
==========================  ===================  ==========================  ===================================

Each timing model is written in a session with one corner loaded, from the
mode's own constraints with their case analysis and without the port
drivers, so that the top does not count a driver twice. The models carry
the 5% OCV derate in their setup and hold arcs but not in their delay arcs:
the top must derate the models' delays as it derates its own cells. The func
and shift models differ only in their names and in the last digit of a few
figures, because the scan flip-flops of the kit do not tie their scan-input
checks to the scan enable, so case analysis removes no scan arc. Neither
model has an arc on ``scan_en`` or ``test_mode``, which are constants in
each mode.

``make check-views`` times a lane input, a grant input, an ``sb_`` output,
an APB output and two scan ports in each model and on the routed block with
its parasitics, same mode and corner, and fails on a difference above 2 ps
or 2%. In run 006 the largest difference was 0.29 ps over 60 rows.

The Gray-bus report gives, for each of the eight pointer buses between the
lane clocks and the core clock, the worst delay and the bit-to-bit spread at
SS and FF. In run 006 the worst delay is 190.1 ps and the largest spread
72.9 ps, both on the read pointer into lane 0 at SS, against 800 ps and
150 ps.

The interface constraints are generated by
``scripts/interface_constraints.tcl`` from the mode's constraints and the
clock report of the routed block. They hold every clock with its period and
uncertainties, the case analysis, the drivers and loads assumed, every
port's budget against its clock, the treatment of the asynchronous inputs
inside the block, the scan chains and the test controls, and the as-built
insertion of each clock at SS and FF. Every budget counts from the mean
arrival of its clock at the block's registers.

Release 1.1
===========

Release 1.1 is release 1.0's routed layout with one functional ECO, the
burst copy of the configuration (interface specification, Register map). For
the chip it changes only what software may do on a live port
(Configuration during traffic, above). The outline, the pins and their
places, the supply pins and the port budgets are those of release 1.0. Its
views are in ``views/1.1``, written by ``make ECO=1 views`` into
``build/eco/flow/views`` and copied by ``make ECO=1 views-commit``. The
figures below are from run 007.

* The abstract equals release 1.0's in its size and in all 268 pins. Only
  its routing obstructions differ, where the ECO's nets were routed.
* The timing models and the interface constraints are written from the ECO
  layout as for release 1.0. ``make ECO=1 check-views`` finds the models
  within 0.29 ps of the block over its 60 rows. The interface constraints
  differ from release 1.0's only in the core clock's insertion.
* The core clock reaches 9,261 sinks, 54 more than in release 1.0, from 194.7
  to 254.5 ps at SS (mean 234.2 ps, skew 59.8 ps) and from 111.2 to
  146.0 ps at FF (mean 134.3 ps). The lane and APB clocks are unchanged, as
  is the Gray-bus report.
* Power on the workload is 49.6 mW at SS (49.5 mW in release 1.0), and the
  IR drop is unchanged, 0.65% on VDD and 0.64% on VSS.
* The 54 copy registers are scan flip-flops stitched into the core chains,
  so the chain lengths and the inverted outputs change as below.

=========  ==============  ===========  ==========
Chain      Clock           Flip-flops   Output
=========  ==============  ===========  ==========
0          ``core_clk``    1,149        inverted
1          ``core_clk``    1,151        inverted
2          ``core_clk``    1,152        direct
3          ``core_clk``    1,174        direct
4          ``core_clk``    1,154        direct
5          ``core_clk``    1,169        inverted
6          ``core_clk``    1,154        direct
7          ``core_clk``    1,150        direct
8 to 11    lane clock      430          direct
12         ``apb_clk``     95           inverted
=========  ==============  ===========  ==========

Release 1.2
===========

Release 1.2 is release 1.1's routed layout with a power recovery ECO. Each
SRAM macro's clock passes a clock gate enabled by the macro's ``ce``, in the
place of the macro's own clock buffer, and cells with slack were swapped in
place to the RVT cell of the same footprint. For software nothing changes.
The outline, the pins and their places, the supply pins, the port budgets
and the scan chains are those of release 1.1. Its views are in
``views/1.2``, written by ``make ECO=1.2 views`` into
``build/eco12/flow/views`` and copied by ``make ECO=1.2 views-commit``. The
figures below are from run 008.

* On the workload run the block takes 32.4 mW at SS, against 49.6 mW in
  release 1.1: 23.8 mW in the macros (23.0 mW of it the fixed figure for IR
  analysis), 2.0 mW in the clock tree, 4.6 mW in the other sequential cells
  and 2.0 mW in combinational logic. Leakage is 1.19 mW, of which 0.77 mW is
  the macros'. The macro saving rests on typical-only memory views whose
  clock energy does not depend on ``ce``, and is an estimate for a compiled
  memory.
* The static IR drop is 0.28% on VDD and on VSS.
* The core clock reaches 9,261 sinks from 194.4 to 254.2 ps at SS (skew
  59.8 ps) and from 111.0 to 146.2 ps at FF. Each macro's clock arrives
  within 1.3 ps of release 1.1's at SS, with a slew of 35 to 48 ps.
* The netlist and parasitics hold 49,988 RVT cells, so a flat timing run at
  the top reads the kit's RVT Liberty as well as the LVT and SLVT.
* The abstract equals release 1.1's in its size and in all 268 pins. Only
  its routing obstructions differ. The timing models and interface
  constraints differ in their delays.
* In scan shift, test mode holds the macro gates open, as in Test above, and
  the tester needs nothing new.



Release 1.3
===========

Release 1.3 is release 1.2's routed layout with 71 clusters of spare cells in
what was fill, for later fixes in the metal layers alone. The RTL, the
netlist's function, the outline, the pins, the supply pins, the port budgets
and the scan chains are those of release 1.2, and for software nothing
changes. Its views are in ``views/1.3``, written by ``make ECO=1.3 views``
into ``build/eco13/flow/views`` and copied by ``make ECO=1.3 views-commit``.
The figures below are from run 009.

* On the workload run the block takes 32.5 mW at SS, 0.10 mW more than
  release 1.2, nearly all in the spare flops' clock pins. Leakage is
  1.20 mW, 12 uW more. The macros take 23.8 mW as before, an estimate from
  typical-only views.
* The static IR drop is 0.28% on VDD and on VSS.
* The core clock reaches 9,474 sinks, the 213 spare flops included, from
  194.4 to 254.2 ps at SS (skew 59.7 ps) and from 111.1 to 146.2 ps at FF.
  The spare flops' clocks arrive from 196.0 to 240.5 ps at SS.
* Setup and hold are release 1.2's within 1.5 ps: +37.6 ps of setup at SS
  and +11.6 ps of hold at FF.
* The netlist and parasitics hold the spares. A flat timing run at the top
  sees each spare flop as an unconstrained register with a clock and tied
  inputs, and the spare gates as cells without a path.
* The abstract has release 1.2's size and all 268 pins. Only its routing
  obstructions differ.

Where the spares are
--------------------

The clusters and their mix are planned in the specification (Spare cells).
``build/eco13/flow/spare_plan.tsv`` lists each cluster with its kind, unit,
centre, reach, cell count and the leaf net of its flops, and
``make ECO=1.3 spare-report`` prints the counts by kind and by unit and the
distance from every logic cell to its nearest cluster.

=====================  ========  ============================================
Clusters               Cells     Where
=====================  ========  ============================================
``spare_00`` to        28 each   Beside the input pins of ``u_ctx0`` to
``spare_05``                     ``u_ctx3``, ``u_err`` and ``u_slip``. The
                                 cluster of ``u_slip`` stands west of
                                 ``u_err``, beside that of ``u_err``, as the
                                 channel between the two macros has no rows.
``spare_06``           20        At the centre of the register file
``spare_07``           20        At the centre of the APB slave
``spare_08`` and up    20 each   Logic clusters over the whole core, closer
                                 together in the carrier
=====================  ========  ============================================

Using a spare
-------------

* Spares are named ``spare_<cluster>_<kind>_<n>``, for example
  ``spare_07_nand2_1`` or ``spare_31_flop_0``, and are found by name. The
  kinds are those of the specification's table (``flop``, ``nand2``,
  ``nor2``, ``aoi22``, ``oai22``, ``aoi21``, ``oai21``, ``and2``, ``or2``,
  ``xor2``, ``inv``, ``buf2``, ``hold1`` to ``hold4``, ``tielo``,
  ``tiehi``).
* Every input of a spare is on a tie net of its level,
  ``spare_<cluster>_tie_low_<n>`` or ``spare_<cluster>_tie_high_<n>``,
  driven by ``spare_<cluster>_tielo_<n>`` or ``spare_<cluster>_tiehi_<n>``
  (specification, Spare cells). A fix disconnects the pins that it uses from
  the tie net and connects them to its nets, and connects the output, which
  is open. Unused inputs of a used spare stay tied.
* A spare flop's clock pin is already on a leaf net of the core tree, the one
  named in the plan, so a fix connects only D and QN. SE and SI stay tied
  low, and the flop stays off the scan chains.
* The spares other than the flops carry the database's do-not-touch mark, so
  that no repair resizes, buffers or removes them. A fix session clears it on
  the spares that it uses. The flops carry no mark, because a marked flop
  stops the tree builder.
* The fix is routed with every other net held, as release 1.4's was (How the
  fix was made, below), since an incremental route on ``6_final.odb`` also
  rewires neighbours on every layer.
* A spare costs a path about 20 ps plus 2.2 ps per um of its distance from
  the cell whose net it joins (run 009, on the placement estimate), so a
  fix on a path with little slack takes the nearest cluster that holds the
  kind it needs.


Release 1.4
===========

Release 1.4 is release 1.3's routed layout with one fix made in the metal
layers alone: each macro's CE pin is its ``ce`` AND NOT ``test_mode``, so
the macros are held idle through a scan test and keep the ONU contexts. The
outline, the pins, the supply pins, the port budgets, the placement, the
clock tree and the scan chains are those of release 1.3, and every cell,
fill included, stands where it stood. For software nothing changes. Its
views are in ``views/1.4``, written by ``make ECO=1.4 views`` into
``build/eco14/flow/views`` and copied by ``make ECO=1.4 views-commit``. The
figures below are from run 011.

Test sequence
-------------

A scan test runs with ``test_mode`` high as before, and shift and capture
need nothing new. ``test_mode`` rises and falls only while the core reset is
asserted. To keep the contexts, the test ends in this order (specification,
Macros in a scan test):

1. ``core_rst_n`` and ``apb_rst_n`` are asserted with ``scan_en`` low, for
   at least four edges of ``core_clk`` and of ``apb_clk``, so that the
   synchronized core reset holds every ``ce`` low and the APB slave drops
   any request that the last scan load left in it.
2. ``test_mode`` falls.
3. ``core_rst_n`` and ``apb_rst_n`` are released.

The configuration is programmed again and the lanes are aligned, as after
any core reset, but the contexts need not be rebuilt. Without the APB reset,
or with ``apb_clk`` stopped, a request left by the scan load can be carried
out as an indirect command after the core reset and write one macro word.
A test that lets ``test_mode`` change outside the core reset can cut an
access short and leave one word undefined.

What it costs
-------------

* On the workload run the block takes 32.474 mW at SS, 0.3 uW more than
  release 1.3, and leaks 12 nW more, since each AND2 now has one input high.
  The macros take 23.80 mW as before. The typical-only memory views give
  ``ce`` almost no energy, so the access current that the fix saves during a
  scan test is not measured, and the views cannot show it.
* Each macro's ``ce`` now runs from its hold buffer to the AND2 of its
  cluster and back to the CE pin, 27 to 74 um more wire than before. Setup
  on the CE pins at SS falls by 42 to 73 ps and hold at FF rises by 15 to
  32 ps, as the table shows. ``u_slip``, whose cluster stands west of
  ``u_err``, takes the longest path (80 um) and keeps 87.7 ps of setup.
  The block's worst setup and hold paths do not change: +37.6 ps at SS and
  +11.6 ps at FF.
* In the shift mode the CE pins are now constant, so the sign-off times no
  path into them there. The other macro inputs are timed in shift as before.
* The abstract keeps release 1.3's size and all 268 pins, and only its
  routing obstructions on M1 to M4 differ. The timing models differ from
  release 1.3's by 2.2 ps at most, from the extraction of the nets beside
  the new wires. The netlist holds two more connected cells for each macro.

=========  ==================  ==================  ==================  ==================
Macro      Setup at SS, 1.3    Setup at SS, 1.4    Hold at FF, 1.3     Hold at FF, 1.4
=========  ==================  ==================  ==================  ==================
u_ctx0     323.2 ps            255.7 ps            51.3 ps             79.0 ps
u_ctx1     352.8 ps            279.7 ps            43.3 ps             73.5 ps
u_ctx2     373.6 ps            306.0 ps            37.5 ps             64.9 ps
u_ctx3     461.8 ps            395.9 ps            40.0 ps             72.2 ps
u_err      140.0 ps            97.5 ps             48.9 ps             63.9 ps
u_slip     138.0 ps            87.7 ps             64.4 ps             84.0 ps
=========  ==================  ==================  ==================  ==================

The table is ``make ECO=1.3 ce-report`` and ``make ECO=1.4 ce-report``, in
the func mode with the sign-off's constraints and the flow's extraction.
The flow's own constraints leave ``test_mode`` free, so the flow's report
reads a hold miss of 7.5 ps at FF from ``test_mode`` to the CE pins of
``u_ctx0`` and ``u_ctx1``. Both sign-off modes hold ``test_mode`` constant,
and it changes only while the core reset holds ``ce`` low, so that path
carries no transition that a CE pin samples.

How the fix was made
--------------------

The fix is the first use of release 1.3's spares and shows the way for the
next one. ``make ECO=1.4`` builds release 1.3's layout as ``make ECO=1.3``
does and then runs four stages on it.

1. ``flow/eco_ce_edit.tcl`` reads release 1.3's ``6_final.odb`` and, for each
   macro, takes ``spare_NN_and2_0`` of the macro's own cluster (``spare_00``
   to ``spare_05`` in the order ``u_ctx0`` to ``u_ctx3``, ``u_err``,
   ``u_slip``) and the cluster's inverter nearer to it. It clears their
   do-not-touch mark, moves their inputs off the tie net, puts the AND2
   between the macro's ``ce`` net and its CE pin, and feeds the inverter from
   the nearest sink pin of the ``test_mode`` buffer tree. It lists by query
   the layers that each net to be routed again uses in the start (M1 to M4
   for the six ``ce`` nets and the six tie nets) and stops if one reaches
   above M4.
2. The router moves the wires of nets that it was not asked to route, on
   every layer and whatever their status, as release 1.3's ECO showed.
   ``flow/eco_ce_route.tcl`` therefore routes in a scratch copy read from the
   edited DEF. Every other net whose wires reach into the bounding box of
   the fix's pins, widened by 20 um, becomes a special net whose wires are
   fixed shapes, and the rest lose their wires in the copy.
   Each new branch of the ``test_mode`` tree is a net of its own, from its tap
   pin to the inverters, so that the tree keeps its wires (up to M7). Only
   M2 to M4 are open to the router. The stage stops on any router finding
   other than the short that each branch makes with its own tree net at the
   tap pin, which is one net in the real layout.
3. ``flow/splice_routes.py`` copies the routed nets' wiring into the edited
   DEF and adds each branch's wiring to its tree net.
4. ``flow/eco_ce_final.tcl`` reads the final database from that DEF and
   gives the unused spares their do-not-touch mark again, since DEF carries
   none. The extraction, the timing report, the GDS and the views follow as
   for every release.

``make ECO=1.4 spare-report`` reads release 1.3's plan and accepts exactly
the twelve spares named in ``eco/1.4/eco.mk`` as wired. A later fix adds
its own spares to such a list and follows the same four stages.

=====================  =====================  ============================  ======================
Macro                  Spares                 Tap on the test_mode tree     New wire (um)
=====================  =====================  ============================  ======================
``u_ctx0``             ``spare_00_and2_0``,   ``u_cg_timing/u_icg/SE``      58 (ce), 24 (branch)
                       ``spare_00_inv_0``
``u_ctx1``             ``spare_01_and2_0``,   ``u_cg_timing/u_icg/SE``      64 (ce), shared branch
                       ``spare_01_inv_1``
``u_ctx2``             ``spare_02_and2_0``,   ``u_cg_ctx2/u_icg/SE``        55 (ce), 28 (branch)
                       ``spare_02_inv_0``
``u_ctx3``             ``spare_03_and2_0``,   ``u_cg_ctx3/u_icg/SE``        60 (ce), 31 (branch)
                       ``spare_03_inv_0``
``u_err``              ``spare_04_and2_0``,   ``u_cg_err/u_icg/SE``         36 (ce), 22 (branch)
                       ``spare_04_inv_1``
``u_slip``             ``spare_05_and2_0``,   ``u_cg_err/u_icg/SE``         80 (ce), shared branch
                       ``spare_05_inv_1``
=====================  =====================  ============================  ======================

The ``ce`` column is the wire from the macro's hold buffer to the AND2 and
on to the CE pin, which was 3 to 9 um before. ``build/eco14/flow/eco_ce_plan.tsv``
lists the nets of each macro.

Release 2.0
===========

Release 2.0 is a new layout of the RTL with the register-interface mends of
the release notes, built by one flow from synthesis to GDS. For the chip the
outline, the supply pins, the pin edges, layers and groups, the port budgets
and the register map are release 1.4's, and the interface specification
gives the three changed rules. The top takes the new abstract, since 145 of
the 268 pins moved along their edge. Its views are in ``views/``, written
by ``make views`` and copied by ``make views-commit``. The figures below are
from run 014, the sign-off of the layout of commit af0c5c5, and from the
project's own checks on the same layout.

Pins
----

=======  ===================================  ======  ====================
Edge     Group                                Pins    Span (um)
=======  ===================================  ======  ====================
West     ``lane0_*`` (clock, reset, data)     26      y = 131.7 to 134.1
West     ``lane1_*``                          26      y = 105.3 to 107.7
West     ``lane2_*``                          26      y = 68.7 to 71.1
West     ``lane3_*``                          26      y = 32.2 to 34.6
North    ``grant_*``                          25      x = 85.5 to 99.5
North    ``core_clk``, ``core_rst_n``         2       x = 107.7 to 107.8
North    ``apb_*``                            83      x = 110.8 to 118.7
East     ``sb_*``                             24      y = 63.2 to 83.1
South    ``scan_en``, ``test_mode``,          28      x = 4.2 to 47.0
         ``scan_in``, ``scan_out``
=======  ===================================  ======  ====================

The spans are those that ``make picture`` prints for the final layout. The
largest moves against release 1.4 are ``sb_data`` (19.9 um), ``grant_length``
(9.3 um) and ``grant_onu`` (7.2 um). No pin changed edge or layer.

Clock insertion
---------------

==============================  ===========  ======================  ======================
Clock                           Budget (ps)  As built, SS (ps)       As built, FF (ps)
==============================  ===========  ======================  ======================
``core_clk``                    350          197 to 259, mean 239    115 to 152, mean 140
``lane0_clk`` to ``lane3_clk``  350          74 to 96, means 90      43 to 55, means 52
                                             to 95                   to 54
``apb_clk``                     no limit     62 to 73, mean 72       35 to 42, mean 41
==============================  ===========  ======================  ======================

The core clock reaches 9,490 sinks, 7,257 of them behind clock gates, with
61.5 ps of skew at SS. The SRAM clock pins arrive from 214 to 259 ps at SS
and from 122 to 152 ps at FF, with a slew of 39 to 48 ps at SS. The tree
step put an ICGx6p67DC LVT gate beside five macros and an ICGx5 SLVT gate
beside ``u_slip``. The 213 spare flops hang on register leaves of their
unit's branch. The sign-off reads the core clock's latency as 221 ps at SS.

Ordered crossings
-----------------

``make crossing-order`` gives the margin of each pair of the specification's
Ordered crossings. The smallest at SS are 1,767.6 ps for a lane reset ahead
of its write pointer (lane 3, lead 2,000 ps), 9,912.7 ps for the APB reset
ahead of the request, and 16,637.8 ps for the core reset ahead of the
acknowledge. The echo's round trip keeps 10,403 ps of its 33 cycles. At FF
every margin is larger.

IR drop, power and test
-----------------------

* The static IR drop is 0.28% on each rail (1.76 mV).
* On the workload run the block takes 32.563 mW at SS: 23.80 mW in the
  macros, 2.05 mW in the clock tree, 4.68 mW in the other sequential cells
  and 2.04 mW in combinational logic. Leakage is 1.229 mW. The leakage
  recovery swapped 59,496 cells to RVT, so a flat timing run at the top
  reads the kit's RVT Liberty as well as the LVT and SLVT.
* The 13 scan chains keep their ports and clocks. Chains 0, 2 and 5 have
  1,158 flip-flops, chains 1, 3, 4, 6 and 7 have 1,159, chains 8 to 11 have
  430 and chain 12 has 95. Chains 1, 3, 4, 6, 7 and 12 have an odd length
  and invert the pattern at their output. The tester needs the new chain
  lengths and output senses. No chain ends on a synchronizer's first stage.
* The timing models differ from the block by 0.48 ps at most over the 60
  rows of ``make check-views``.
