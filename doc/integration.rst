=================
Integration notes
=================

Kilauea-UPT is delivered as one flat hard block, ``kilauea_upt``, with six
SRAM macros inside. The core is about 201 x 134 um (aspect 1.5:1, long side
east-west). The exact outline is fixed at RTL freeze from the synthesized
area. Signals and clocks use M1 to M7, and the supply pins are on M9. The
lane buses and clocks are on the west edge, the core clock, grant and APB
pins on the north edge, the soft-bit bus on the east edge and the scan pins
on the south edge. Port widths, budgets and the register map are in the
interface specification.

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
  with the lane data budget. A lane released one word late stays misaligned
  by four samples for all later bursts.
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
``core_clk``                    350          193 to 252, mean 233    110 to 144, mean 133
``lane0_clk`` to ``lane3_clk``  350          88 to 115, means 105    49 to 66, means 59
                                             to 114                  to 64
``apb_clk``                     no limit     63 to 76, mean 75       36 to 44, mean 43
==============================  ===========  ======================  ======================

The figures are from run 003 (commit 7c20e4a), measured by the clock report
(``make clock-report``) from the clock pin to every sink, the SRAM clock pins
and the gated branches included. The report writes them per corner as
``build/flow/clock_insertion_ss.tsv`` and ``clock_insertion_ff.tsv``, which
are part of the hand-off.

The SRAM macros have typical-corner views only. Any timing figure that rests
on them, the views of the block included, is an estimate.

IR drop
=======

The static drop limit is 2% of the supply per rail, 12.6 mV at SS (0.63 V).
Measured from the block's M9 pins to its cells, with 5.0 mW for each
256x128 macro and 1.5 mW for each 256x32 macro, the block drops 0.65% on VDD
and 0.64% on VSS (run 003). The drop of the chip grid up to those pins adds
to it, so the top's share of the 2% is what the block leaves, 1.35% per
rail.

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
3. Set CONTROL enable.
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

Hand-off views
==============

The views are built by ``make`` from a clean checkout into ``build/flow``.
Nothing built is committed. The finish and views stages of the flow are
planned and have not been run yet.

=======================  ============  ========================  ======================================
View                     Corners       Target                    Location
=======================  ============  ========================  ======================================
GDS                                    ``make finish``           ``build/flow/6_final.gds``
LEF abstract                           ``make views``            ``build/flow/views/kilauea_upt.lef``
Liberty timing model     SS, FF        ``make views``            ``build/flow/views``
Netlist                                ``make views``            ``build/flow/views``
SPEF                     SS, FF        ``make views``            ``build/flow/views``
SDC                      func, shift   source                    ``constraints``
Insertion per clock      SS, FF        ``make clock-report``     ``build/flow``
Gray-bus report          SS, FF        ``gray_bus_report.tcl``   file named by ``GRAY_REPORT``
=======================  ============  ========================  ======================================
