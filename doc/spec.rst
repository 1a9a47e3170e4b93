=========================
Kilauea-UPT specification
=========================

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in the
OLT line terminal. It takes four ADC lanes (XI, XQ, YI, YQ), aligns them,
recovers the symbol timing, separates the two polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise, and sends 5-bit LLRs to the FEC decoder. Upstream bursts are DP-QPSK
at 1 GBd. ONUs lock to the downstream clock. The frequency offset is
therefore small, while the clock phase differs from burst to burst. Each
burst starts from the state that its ONU left at the end of its last burst,
which is kept in six SRAM macros.

The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with about
50,000 placed cells and six macros. The single level is ``kilauea_upt``. We do
not harden partitions. The largest unit is about 12,000 cells, and a hierarchy
would only add budgets between levels.

Sizes, formats and stage counts are fixed in the package
(``kilauea_upt_pkg``). The bit-true definition of each unit is in its
section below, and the ports, registers and contention outcomes are in the
interface specification.


Data flow
=========

The data flows west to east. Lane words enter on the west edge, the
equalizer and its update engine sit in the middle above the context macros,
and the soft bits leave on the east edge.

===================  ==================================================  =======  ===========
Unit                 Contents                                            Planned  Synthesized
===================  ==================================================  =======  ===========
Lane ingress (x4)    16-word x 24-bit elastic buffer in flops per lane,  6,000    7,923
                     written on the lane clock. 5-bit write and read
                     pointers crossing in Gray code. One read pointer
                     shared by the four lanes. Deskew of 0 to 15
                     samples per lane. Fill monitor and slip counter.
Timing loop          8 linear interpolators (4 lanes x 2 outputs) over   3,500    3,406
                     a 6-sample window, Gardner detector summed over
                     both polarizations, PI loop filter, phase
                     accumulator.
Butterfly equalizer  hxx, hxy, hyx and hyy with ``TAPS`` complex         12,000   10,088
                     T/2-spaced taps each, 4 x ``TAPS`` complex
                     multipliers, output at the symbol rate.
DD-LMS engine        Decision and error in the derotated frame, error    11,000   13,710
                     rotated back, error x conj(input) for each tap,
                     step 2^-``mu_shift``, tap accumulators.
Carrier recovery     Frequency NCO and integrator, blind phase search    11,500   18,355
                     with 8 test phases per quadrant over 9 symbols,
                     unwrap with slip count, preamble search and
                     quadrant decision, final derotation, LLR mapper,
                     output register.
Context manager      Grant register, preload and write-back sequencer,   4,500    7,162
                     capture and write registers, APB slave, toggle
                     handshake, register file, indirect SRAM access,
                     statistics, burst copy of the configuration.
Total                Before clock tree, scan and repair                  48,500   62,609
===================  ==================================================  =======  ===========

The planned column is the first estimate, at three taps. The synthesized
column is at ``TAPS`` = 2: each unit alone for the rows, the whole block for
the total (run 001 and the synthesis of the routed run). ``TAPS`` was set
within 2 to 4 to come nearest 50,000 placed cells. Three taps gave 72,678
cells and two gave 63,038, so neither comes near, and we took two and
corrected this table rather than pad or cut. The estimate missed mainly in
the multipliers, which are split into 4-bit halves to close 1.0 GHz, and in
the carrier's eight test rotations. Two T/2-spaced taps span one symbol,
which is enough without bulk dispersion at access reach. The clock tree,
scan and repair add about 7% more.

The algorithms follow two papers. The butterfly and its decision-directed
update are those of "Analysis of Signal Processing Techniques for Optical
112 Gb/s DP-QPSK Receivers with Experimental Data", sections II.C and II.E.
The blind phase search is that of "Advanced Digital Signal Processing and
Variable-Rate Coding for Unrepeatered Optical Transmission", section II. At
access reach there is no bulk dispersion filter.

Throughput
----------

The design processes one symbol per polarization in each core cycle. The
rates balance as follows.

* Each lane delivers 4 samples per 2 ns word, which is 2 GS/s, or two samples
  per symbol at 1 GBd.
* The shared reader takes one word per lane every two core cycles and hands
  two consecutive T/2 samples per lane to the timing loop in each cycle.
* The output carries two QPSK symbols (X and Y) of two 5-bit LLRs each per
  cycle, 20 bits in all, with no backpressure.

The stream through the ingress is continuous. Bursts are marked only by the
symbol tag (valid, first, last, abort) that travels with the data.


Stage counts and the burst timeline
===================================

Stage counts
------------

Each unit passes the tag along with its data with a fixed latency. The
counts below are the package constants, in core cycles.

===============  ======  ==========================================================
Constant         Cycles  From and to
===============  ======  ==========================================================
``GRANT_LEAD``   8       Grant edge 1 to the first symbol at the ingress output
``LAT_TIMING``   4       Ingress output to the timing loop output (``tl_*``)
``LAT_EQ``       6       ``tl_*`` to the equalizer output register (``eq_*``)
``LAT_CARRIER``  16      ``eq_*`` to the soft-bit output register (``cr_*`` is one
                         cycle ahead of the pins)
``LMS_LOOP``     7       ``eq_*`` of a symbol to the tap registers holding its update
``GAP_MIN``      36      Idle symbols at the ingress output between two bursts
===============  ======  ==========================================================

A symbol therefore spends LAT_TIMING + LAT_EQ + LAT_CARRIER = 4 + 6 + 16 = 26
cycles between the ingress output and the pins.

Tap update loop
---------------

The requirement is that an equalizer output reaches the taps within 8 core
cycles. The loop takes 7 and keeps one in reserve.

=====  ===============================================================
Cycle  Step
=====  ===============================================================
0      Equalizer output register (``eq_out``)
1      Phasor look-up for ``lms_phase``, the NCO phase for the symbol
       plus the newest blind-phase-search estimate available
2      Decision from the signs of the derotated output, and the
       reference level times the cosine and sine
3      Error: the decision turned back into the equalizer frame, minus
       the output
4, 5   Error x conj(window) in a two-stage multiplier array
6      Scaling by 2^-``mu_shift`` and accumulation
7      Tap register written
=====  ===============================================================

The plan derotated the output in cycle 1 and rotated the error back in
cycle 3. Because ``lms_phase`` arrives in cycle 1 and the table and a complex
multiply do not fit one cycle together, the look-up takes cycle 1 and only
the decision is turned back into the equalizer frame. This equals rotating
the error back, up to rounding.

Two stages are given to the multiplier because an 8x14 multiply with its
accumulate does not fit one cycle at the slow corner (about 12 to 15 gate
levels per cycle). The phase estimate used here lags the symbol by the
blind-phase-search latency. The centred estimate is used for the output
decisions only. The taps have one writer in each cycle, the LMS engine during
a burst and the preload between bursts.

Preload
-------

Edges are counted from the core edge that samples ``grant_start``, which is
edge 1.

====  ================================================================
Edge  Step
====  ================================================================
1     Grant registered at the north pins, unit clock gates opened
2     Address and chip enable registered beside each macro
3     The six macros read at the ONU address
4     Read data captured in the channel registers beside the macros
5     Tap, clock-phase, loop-integrator, frequency and carrier-phase
      registers loaded (``preload_valid`` is high in the cycle before)
====  ================================================================

The strobe is presented in the cycle that ends at edge 1 and the state is
loaded at edge 5, the end of the fifth cycle. This is one cycle inside the
6-cycle preload target. It holds for all accepted grants, because
``GAP_MIN`` keeps any write-back away from the macros at edges 2 to 4.

Burst timeline
--------------

A burst of ``L`` symbols (``grant_length``, preamble included) with a
preamble of ``P`` symbols runs as follows. Symbol ``s`` (0 to L-1) reaches the
ingress output at edge 9 + s and the pins at edge 35 + s.

=======  =============================================================
Edge     Event
=======  =============================================================
1        Grant registered, clock gates open
5        Units loaded from the context store
9        First symbol at the ingress output (``first`` and ``valid``)
13       First symbol at ``tl_*``
19       First symbol at ``eq_*`` (its tap update lands at edge 26)
35 + P   First payload symbol at the pins (``sb_first``)
8 + L    Last symbol at the ingress output (``last``)
25 + L   Last tap update written, followed by the LMS capture
34 + L   Last payload symbol at the pins (``sb_last``), carrier capture
35 + L   The six macros written, one cycle after the carrier capture
37 + L   Earliest legal next grant (edge 1 of the next burst)
=======  =============================================================

The carrier may frame the burst up to two symbols later or earlier than the
tags (see Preamble offset below). With an offset ``o`` the payload edges
above move by ``o``, and so does the write-back.

Burst gap
---------

``GAP_MIN`` is the number of idle symbols between two bursts at the ingress
output. The earliest legal grant after an accepted grant at edge 1 is at edge
1 + L + GAP_MIN. We need two things from it.

1. The write-back has completed before the next grant reads the macros.
   The next read is at edge 3 + L + GAP_MIN. The latest write is at edge
   35 + L + 2 = 37 + L, with the largest preamble offset of +2. The write
   must be at least one edge before the read, so
   37 + L <= 2 + L + GAP_MIN, which gives GAP_MIN >= 35.
2. No unit is preloaded while it holds the previous burst. The carrier holds
   it longest, until its capture at edge 36 + L (offset +2). The next
   preload is at edge 5 + L + GAP_MIN, which gives GAP_MIN >= 32.

The first condition binds. ``GAP_MIN`` = 36 leaves one edge of margin at the
worst offset and four at offset 0. The rule for verification is that the six
macros are written no later than edge 38 + L, one edge before the earliest
next read at edge 39 + L. This covers the same ONU back to back, whose second
preload then reads the words the first burst has just written.

Grant lead
----------

``GRANT_LEAD`` = 8 places the first symbol at the ingress output at edge 9,
and at the first gated register (the timing loop input) at edge 10.

* The preload lands at edge 5, five edges before the first symbol reaches
  the timing loop.
* The clock gates open at edge 1, and the first gated edge is edge 2. The
  two symbols ahead of the first one, which fill the 6-sample window of the
  timing loop, leave the ingress at edges 7 and 8 and are clocked in at
  edges 8 and 9. The windows that the units read at the first symbol are
  therefore all in fresh stream.

Preamble offset
---------------

The MAC times each grant from the ingress latency that it measured when it
ranged the ONU. That latency is fixed while the lanes stay aligned, but it can
change at a realignment. The shared read pointer starts eight words behind
the slowest synchronized write pointer, and whether a pointer is seen in one
core cycle or the next depends on the lane phases. The start can therefore
move by one word, which is four samples or two symbols, either way.

The carrier searches for the known preamble over symbol offsets -2 to +2,
frames the burst from the best match and reports the offset in the burst
offset register. The MAC reads it and corrects its grant timing. A change of
lane skew at calibration also moves the latency and calls for new ranging.


Burst sequence and the context store
====================================

Grants
------

A grant is one cycle of ``grant_start`` with the 8-bit ONU ID and the burst
length in symbols, preamble included. It is accepted only if all of the
following hold:

* the CONTROL enable bit is set,
* no lane is in reset and the lanes are aligned,
* no preload is pending,
* ``GAP_MIN`` is kept after the previous accepted burst,
* the length is larger than the preamble length.

A rejected grant is dropped, counted by reason and flagged in a sticky status
bit. The running burst is not disturbed. The registers are listed in the
interface specification.

Memories
--------

============  ====================  ============================================
Instance      Macro                 Word at the ONU address
============  ====================  ============================================
``u_ctx0``    ``fakeram_256x128``   hxx taps and the 16-bit frequency offset
``u_ctx1``    ``fakeram_256x128``   hxy taps and the 16-bit clock phase (tau)
``u_ctx2``    ``fakeram_256x128``   hyx taps and the 16-bit carrier phase
``u_ctx3``    ``fakeram_256x128``   hyy taps and the 16-bit timing-loop
                                    integrator
``u_err``     ``fakeram7_256x32``   Error statistics of the last burst
``u_slip``    ``fakeram7_256x32``   Burst count (bits 31:16) and cycle-slip
                                    count (bits 15:0), both accumulated over
                                    the bursts of the ONU
============  ====================  ============================================

The word size follows from the taps. A complex tap is stored as two 14-bit
parts (1.0 = 4096), and four taps take 4 x 28 = 112 bits, leaving 16 bits for
one state field. Tap k occupies bits 28k+27 to 28k with I in the low 14 bits.
Bits 127:112 hold the 16-bit field, and the bits of taps that ``TAPS`` does
not use are written as 0. With 256 ONUs (8-bit ID) each ONU holds
4 x 128 = 512 bits of context.

The macros are single-port with no write mask. An address registered at edge
2 is read at edge 3 and its data captured at edge 4. They have typical-corner
Liberty only. Their timing is derated by 10% at all corners, and any figure
that rests on them is an estimate.

Write-back
----------

Each unit captures its state when the last symbol of the burst has left it. The
timing loop captures after its last update, the LMS engine once the last tap
update has landed, and the carrier when the last symbol leaves it, together
with the statistics. The context manager then writes all six macros once, in
the cycle after the carrier capture. Because the four context words and the two
statistics words are written together, none of them can be written before the
state it holds is final.

* An aborted burst writes nothing.
* A burst that did not converge (final error magnitude above the error
  limit register, for example a grant whose ONU did not answer) writes only
  ``u_err`` and ``u_slip``. The stored context survives, and the burst is
  counted and flagged.
* An APB write to the context of the ONU in progress takes effect. A 6-bit
  mask records which macros APB wrote for that ONU, and the write-back skips
  those words only, which is counted and flagged.

APB reaches the macros only through the indirect access registers, in cycles
that the sequencer leaves free. A preload or a write-back always wins the
cycle and the APB access waits. The message-level and cycle-level models of
this protocol are described in the context manager section.


Clocks and crossings
====================

=============  ======  ============  =================================================
Domain         Period  Registers     Tree
=============  ======  ============  =================================================
``core_clk``   1.0 ns  about 11,000  Root at the north mid-edge pin. The tree builder
                                     builds the whole net with the unit clock gates
                                     inside it and a skew bound. Target at SS 330 ps
                                     insertion and 60 ps skew. The macro clock pins
                                     hang on the register tree.
Lane clocks    2.0 ns  about 450     Local tree from the west pin to the write side of
                       each          the lane, placed as one compact group. Target
                                     insertion 150 ps.
``apb_clk``    10 ns   about 600     Small tree at the north-east
=============  ======  ============  =================================================

The lane clocks share the core reference, but their phases are unknown and
drift. They are treated as asynchronous to the core and to each other. The APB
clock is asynchronous. The five asynchronous pairs (the core with each lane,
the core with APB) are never cut by clock groups or full false paths. Each
crossing is bounded by a maximum delay that ignores clock latency, with hold
not checked.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 45 55

   * - Crossing
     - Scheme
   * - Write pointer lane k to core, read pointer core to lane k
     - Gray code from a register, two-flop synchronizer
   * - Lane k reset state to core
     - Two-flop synchronizer
   * - Elastic buffer words, lane k to core
     - Qualified by the synchronized write pointer
   * - APB register writes to the core, status and read data to APB
     - Toggle handshake through synchronizers, data held and qualified
   * - Resets
     - Reset synchronizer in each domain. The core and APB resets are also
       synchronized into each other's domain to clear the handshake.

Ordered crossings
-----------------

Two bits that pass separate synchronizers on one clock arrive in the order
of their wires, so where the logic must see one change no later than
another, the second is launched after the first by more than the bound that
the constraints put on each crossing. ``make crossing-order`` reports the
margin of each pair at SS and FF on the routed layout.

====================================  ============================  ==========  ======
First change, then second             How the second is held back   Lead        Bound
====================================  ============================  ==========  ======
Core reset, acknowledge cleared       the core clears ``ack`` in    17 core     3 ns
(into ``apb_clk``)                    the 17th cycle of the reset,  cycles
                                      after 16 asserted in a row
APB reset, request cleared            the APB side clears its       1 APB       1 ns
(into ``core_clk``)                   request at the edge after     period
                                      its reset rises
Request cleared, echo released        the echo stays high while     3 APB       1 ns
(into ``core_clk``)                   the APB side sees the core    periods
                                      reset, 30 or 40 ns
Echo of one core reset, start of      the core reset lasts at       33 core     3 ns
the next (round trip)                 least 33 cycles; an echo      cycles      and
                                      that falls before the APB                 1 ns
                                      side sees the next reset
                                      reaches the core within two
                                      APB and two core periods
                                      and the two bounds
Lane reset, write pointer cleared     the pointer is cleared at     1 lane      1 ns
(into ``core_clk``)                   the lane edge after the       period
                                      reset state rises
====================================  ============================  ==========  ======

The core to APB bound of 3 ns is tighter than the APB period so that the
round trip of the fourth row fits inside the shortest core reset: 20 ns and
2 ns of synchronizer periods and 4 ns of bounds leave 7 ns of the 33 cycles.
The first row holds for an APB period of up to 14 ns.

The report counts each time from the launching clock edge. The first change
is taken at its latest: clock latency at its register, the longest data path
and the setup time of its synchronizer flop, less the earliest clock arrival
there. The second is taken at its earliest: the lead, its register's clock
latency, the shortest data path, less the hold time and the latest clock
arrival at its flop. The margin is the second less the first, and the round
trip's margin is the lead less the synchronizer periods and the latest times
of its two crossings. A pair without a path, or with no margin, fails.

Clock gates
-----------

One coarse gate per unit stops the timing loop, the equalizer, the LMS engine
and the carrier between bursts. The gates open at grant edge 1 and close after
the write-back. Each gate enable is ORed with the core reset, so that gated
registers see reset edges. The ingress is not gated. The lanes keep writing one
word per 2 ns, and a gated reader would let a 16-word buffer overflow after
about 16 ns of idle time. The gates are the integrated clock gates of the kit,
with the test enable driven by ``test_mode``.

Each SRAM macro has a gate of its own (``u_cg_ctx0`` to
``u_cg_ctx3``, ``u_cg_err``, ``u_cg_slip``), enabled by the macro's chip
enable ``ce``, so a macro sees a clock edge only in the cycles in which it is
read or written. ``ce`` is the command register ANDed with the inverted core
reset. Both terms are registers, so the enable check is a full-cycle path.
The rule for gate enables is:

* A gate in front of registers ORs its enable with the core reset, so that
  the registers see the reset edges.
* A gate in front of a macro takes the macro's ``ce`` alone, with no OR. A
  macro has no reset and must see no edge in a reset cycle.

The clock tree step places each macro gate beside the macro's clock pin, on
the tree net that feeds the nearest register leaf buffer outside the unit
gates, and sizes it so that the macro's clock arrives with that leaf's
registers.

Elastic buffer
--------------

Each lane buffer holds 16 words of 2 ns, or 32 ns. The reader starts eight
words behind the slowest synchronized write pointer. With the lane phases and
the synchronizer lag, a lane then holds 8 to 11 words. Measured against the
slip window of the Lane ingress section, this leaves each lane at least three
words (6 ns, three lane periods) of phase wander in either direction. The lanes share the core reference and do
not drift in frequency against it. Only their phase wander has to fit.

Gray pointer buses
------------------

Each Gray pointer bus is held to a bit-to-bit arrival spread of 150 ps and a
delay of 800 ps, at both corners.

* A Gray pointer changes one bit per word. Both pointers advance at most once
  per 2 ns (the write pointer once per lane cycle, the read pointer once per
  two core cycles).
* A destination sample sees a wrong code only if two changes are in flight at
  once. The bits of one bus arrive within the 150 ps spread, far below the
  2 ns between changes and below the 1 ns core period. A sample then sees at
  most one changing bit and reads either the old or the new pointer.
* The 800 ps delay keeps each change within one core period of its launch.
  The pointer lag then stays within the buffer sizing above.


Resets and alignment
====================

All registers reset synchronously, because the ASAP7 scan flip-flops have
no asynchronous clear. Datapath registers have no reset. ``core_rst_n`` and
``apb_rst_n`` each pass through a reset synchronizer made of two kit stages
with asynchronous set and clear, two plain stages, and a hold counter of 32
cycles. The plain stages make assertion land on a clock edge as well as
release, and all registers and macro enables of the domain see the reset in
the same cycle. The synchronized reset rises at the third edge after the pin
falls, or the fourth if the fall meets the setup window of the first plain
stage. It falls at the 37th edge after the pin rises, or the 38th if the
release meets the recovery window of the first stage. A pulse of any length
gives the full hold. The hold is longer than the 26-cycle pipeline from the
ingress output to the pins, which is flushed while the gates are held open by
the reset. The soft-bit flags come from free-running registers that reset
to 0.

The lane resets are synchronous inputs on their lane clocks, timed like the
lane data. They have no synchronizer. The reset state of each lane crosses into
the core through a synchronizer.

Reset of one domain alone
-------------------------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset, and the last column gives what each port does then.

======================  ==============================================  ============================
Reset                   What it does                                    Port while in reset
======================  ==============================================  ============================
``core_rst_n``          Returns the pipeline, the sequencer and the     Grants are ignored. An APB
                        configuration registers to idle and reset       access that needs the core
                        values, including CONTROL enable = 0. Keeps     ends with ``apb_pslverr`` at
                        the SRAM contents and the indirect access       once and is never performed
                        registers. Drops a write-back in progress,      later. ``sb_*`` flags are 0.
                        and no macro is written in the reset cycles.
                        Leaves the ingress unaligned.
                        Clears the APB handshake on both sides.
``apb_rst_n``           Clears the bus interface and its half of the    The bus interface accepts
                        handshake, and the core half through the        no access.
                        synchronized reset. Configuration and traffic
                        continue undisturbed.
One ``lane<k>_rst_n``   The lane writes from word 0 after release.      The lane writes nothing.
                        Alignment is lost. A burst in progress ends
                        with ``sb_abort`` and its write-back is
                        dropped. Grants are dropped and counted, and a
                        sticky status bit is set, until the next joint
                        lane reset.
All four lanes          The lanes restart from word 0 and the ingress   As for one lane
                        realigns on release.
======================  ==============================================  ============================

After any reset, the first access is served normally once the synchronized
reset has fallen and the handshake reads idle on both sides. A grant in the
first cycle after the core reset is dropped and counted, because CONTROL
enable is 0 and the lanes are unaligned. The outcome of each access in and
just after each reset is tabled in the interface specification.

Alignment
---------

* After a core reset the ingress is unaligned (``lanes_aligned`` = 0) and
  stays so until all four lanes have been in reset together and released. A
  core reset cannot know whether a lane lost alignment while it was held, so
  it assumes that one did.
* On that joint release each lane writes from word 0. The reader starts eight
  words behind the slowest synchronized write pointer, and the lanes leave
  the ingress aligned to the same sample whatever their clock phases.
* A lane reset alone, or a slip, clears alignment until the next joint lane
  reset.
* The ADC interface must release all four lanes on the same ADC word and
  present each ADC word on the four lanes within one lane period of each
  other. A lane released one word late would misalign its samples for all
  later bursts.
* ``LANE_SKEW`` removes any fixed skew found at calibration, 0 to 15 samples
  per lane.

The elastic buffers, the read pointer and the pointer synchronizers run at
all times, bursts or not.


Units
=====

Each unit has its bit-true definition below (number formats, rounding,
saturation, stage counts and loop delays). Its model follows that definition
and steps one symbol at a time, with the feedback delays of the RTL, so that
model and RTL agree bit for bit. The unit models meet only in the top-level
model.

====================  ========================  ==================  ==========================
Unit                  RTL                       Model               Unit bench
====================  ========================  ==================  ==========================
Lane ingress          ``rtl/ingress``           ``ingress.py``      ``tests/unit/ingress``
Timing loop           ``rtl/timing``            ``timing_loop.py``  ``tests/unit/timing``
Equalizer and DD-LMS  ``rtl/equalizer``         ``equalizer.py``    ``tests/unit/equalizer``
Carrier recovery      ``rtl/carrier``           ``carrier.py``      ``tests/unit/carrier``
Context manager       ``rtl/context``           ``context.py``      ``tests/unit/context``
Top level             ``rtl/kilauea_upt.sv``    ``top.py``          ``tb`` (top-level testbench)
====================  ========================  ==================  ==========================

.. include:: units/ingress.rst

.. include:: units/timing_loop.rst

.. include:: units/equalizer.rst

.. include:: units/carrier.rst

.. include:: units/context.rst


Budgets
=======

Area
----

The cells need about 8,000 um2.

* About 13,400 scan flip-flops (SDFHx1, 0.36 um2) take 4,820 um2.
* The remaining 36,600 or so of the 50,000 placed cells are logic with an
  adder-heavy mix near 0.085 um2 per cell, which is 3,110 um2.
* 4,820 + 3,110 = 7,930 um2, rounded to 8,000.

The macros take 6,320 um2, of which the context macros take
4 x 16.72 x 84 = 5,618 um2 and the statistics macros 2 x 8.36 x 42 = 702 um2.

As built, the synthesized netlist has 62,009 cells with 8,788 um2 of cells,
and the routed block has 72,233 placed cells with 10,525 um2 (run 006). The
scan flip-flops, the clock tree and the repair buffers make up the
difference.

Outline
-------

The outline is a rectangle of aspect 1.5:1 with the long side east-west, sized
for 53% utilization of cells and macros over the core.

* Core area (8,000 + 6,320) / 0.53 = 27,020 um2.
* Width sqrt(1.5 x 27,020) = 201 um, height 201 / 1.5 = 134 um.

The exact outline is fixed at RTL freeze from the synthesized area. From the
frozen netlist (8,788 um2 of cells, or 9,719 um2 with the flip-flops counted
at the size of their scan twins) the flow derives a core of 213.1 x 142.0 um and a die of
217.4 x 146.3 um (31,815 um2), with a core margin of 2.16 um (run 006).

Port budgets
------------

Budgets count from the mean clock arrival at the registers, because the top
balances its ADC-interface and FEC trees to our 350 ps insertion budget.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. The internal
budget below is the period less the external delay and the setup
uncertainty.

=======================  ============  ============  =========================================
Ports                    Clock         External      Internal budget
                                       delay
=======================  ============  ============  =========================================
Lane data, resets        lane, 2.0 ns  0.90 ns max,  2.0 - 0.90 - 0.04 = 1.06 ns to the input
                                       0.15 ns min   register. Hold margin 0.15 - 0.01 =
                                                     0.14 ns.
``grant_*``              core, 1.0 ns  0.55 ns       1.0 - 0.55 - 0.03 = 0.42 ns. The grant
                                                     register is placed at the north pins.
``apb_*``                APB, 10 ns    4.0 ns in     10 - 4.0 - 0.03 = 5.97 ns each way
                                       and out
``sb_*``                 core, 1.0 ns  0.40 ns out   1.0 - 0.40 - 0.03 = 0.57 ns clock to pin.
                                                     The output register is placed at the
                                                     east pins.
``scan_*``               chain clock,  40% of the    10 - 4.0 - 0.03 = 5.97 ns
                         10 ns         period
=======================  ============  ============  =========================================

Timing is checked at SS (0.63 V, 100 C) and FF with 5% OCV. Setup uncertainty
is 30 ps on the core and APB clocks and 40 ps on the lanes, and hold
uncertainty 10 ps.

Clock insertion and skew
------------------------

Insertion is limited to 350 ps on the core and on each lane, and skew to 80
ps within each domain. The core tree has no room for padding. Its insertion
is set by its farthest sinks, the read sides of the elastic buffers on the
west edge and the output register on the east edge, each about 100 um across
and up to 134 um down from the north mid-edge pin. All other sinks are
balanced to them within the skew limit, and any detour to these sinks adds
directly to the insertion. The read sides share the west region with the four
lane trees.

We estimate the longest core path (about 234 um, pin to the south-west
corner) with BUFx12 buffers and clock wires on M5 (19.3 ohm/um,
0.17 fF/um) at SS.

===========  ==========================================================  ==========
Stage        Basis                                                       Delay (ps)
===========  ==========================================================  ==========
Trunk        3 stages of BUFx12 driving 80 um of M5 and two buffers      138
             (about 16 fF), 36 ps cell and 10 ps wire each
Clock gate   Integrated gate driving a few buffers (about 6 fF). Free    45
             branches get a buffer of the same delay.
Branch       BUFx12 driving 10 leaf buffers and 50 um of wire (20 fF)    40
Leaf         BUFx12 driving about 30 flip-flops (0.46 fF each) and       42
             local wire
Total        With the 5% late derate                                     280
===========  ==========================================================  ==========

The estimate leaves 70 ps to the limit and 50 ps to the 330 ps target. A
hand-built trunk is tried only if the first tree misses 350 ps, and then with
each unit's gate cloned at every tap. The tree builder must bound skew,
because a coarse gate on a hand trunk leaves gated registers about 80 ps
after their free neighbours. The as-built figures come from the clock report
and are given in the integration notes. The core tree as built spans 194 to
254 ps at SS with 59.8 ps of skew, the SRAM clock pins and 7,095 gated sinks
included (run 006), so no hand-built trunk was needed.

IR drop
-------

The static drop is limited to 2% of 0.63 V, 12.6 mV, on each rail at SS.

* Macros: 4 x 5.0 + 2 x 1.5 = 23 mW.
* Logic: about 20 mW at 1 GHz, our estimate from the register count and an
  activity of 0.2, until the workload run gives the activity.
* Total about 43 mW, or 68 mA per rail at 0.63 V. The grid from the block
  pins to the furthest cell must then stay below about 0.19 ohm effective.

As built, the workload run gives 49.5 mW at SS, of which the macros take
39.9 mW by their typical-only views, and the drop is 0.65% on VDD (4.1 mV) and
0.64% on VSS (run 006).

In a hierarchy the limit would be shared out between the levels, because
their drops add. This block is flat and takes the whole 2% from its M9 pins
to its cells. The drop in the chip grid up to those pins is the share of the
top and is left to it, as the integration notes state.

Threshold voltage mix
---------------------

Cells are LVT by default. SLVT is used only where slack needs it, on at most
28% of cells, and includes the core clock buffers if insertion needs them.

Routing layers
--------------

Signals and clocks route on M1 to M7. M8 and M9 carry power only.


Floorplan
=========

The floorplan follows the data flow from the west pins to the east pins. The
four context macros form one row along the south edge under the equalizer,
whose taps they load. The pins of each macro are on its west edge on M4. Each
pair therefore faces a shared channel: ``u_ctx0`` mirrored (MY), channel,
``u_ctx1`` unrotated (R0), then ``u_ctx2`` (MY), channel, ``u_ctx3`` (R0). Each
channel is about 20 um wide and holds the capture and write registers of its
pair. The backs of ``u_ctx1`` and ``u_ctx2`` abut with their halos.

The area each region needs is the share of the 8,000 um2 that its units'
planned cells take (0.165 um2 per planned cell).

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Region
     - Contents
     - Needed (um2)
     - Available (um2)
     - Density
   * - West strip, 25 um wide, full height
     - Lane write sides, synchronizers, reader, deskew, timing loop
     - 1,570
     - 3,350
     - 47%
   * - Band above the macro row (140 x 48 um) and the two channels
       (2 x 16 x 84 um)
     - Equalizer, LMS engine, capture and write registers
     - 4,260
     - 9,410
     - 45%
   * - East strip beside and above the statistics macros
     - Carrier, output register, sequencer, register file, APB slave
     - 2,170
     - 5,740
     - 38%

No region is planned above 55% local density.

* The macro row spans 4 x 16.72 + 2 x 20 + 4 = 111 um from the west strip.
  The band above it is 134 - 84 - 2 = 48 um high.
* The derotation stage of the LMS engine sits at the east end of the band, next
  to the carrier, because ``lms_phase`` crosses from the carrier to it every
  cycle.
* ``u_err`` and ``u_slip`` stand side by side at the south-east, R0, beside
  the carrier unit that produces the error and slip counts.
* The write side and synchronizers of each lane are kept as one compact
  group next to its pins, with lane 0 northmost.

Halos of 2 um surround the macros, with soft blockages at the channel mouths.
Rows narrower than 14 um beside a macro get no tap cells in this kit and are
left empty.

=============  ===========================================  ================================
Edge           Pins                                         Reason
=============  ===========================================  ================================
West           ``lane<k>_*`` grouped per lane, lane 0       The write sides and lane trees
               northmost, each lane clock in the middle     sit by their pins
               of its data pins
North          ``core_clk`` and ``core_rst_n`` at           The core tree is rooted at the
               mid-edge, ``grant_*`` west of them,          centre. The MAC is across the
               ``apb_*`` east of them                       die.
East, centred  ``sb_*``                                     The output register ends the
                                                            data flow
South          ``scan_en``, ``test_mode``, ``scan_in``,     Placed on the free stretches
               ``scan_out``                                 west of the macro row and east
                                                            of the statistics macros
=============  ===========================================  ================================

The supply uses M1 and M2 rails, M5 and M6 straps, and a mesh on M7 to M9
with block pins on M9. Macro grids strap the SRAMs' M4 rails on M5.

Spare cells
-----------

From release 1.3 the block holds clusters of spare cells, so that a logic
fix can be made in the metal layers alone. The spares stand in what was fill
and decap in release 1.2's layout, and every start cell, wire and tree buffer
stays where it was. The mix follows the changes that this block has needed
and may need. Release 1.1's change took scan flops, AOI22, AND2 and OR2 gates.
A fix to an enable, a select or a reset takes NAND, NOR, AOI and OAI gates,
inverters and buffers, and a fix that adds state takes flops.

===========================  =====  =============================================
Cell (LVT)                   Count  Use
===========================  =====  =============================================
``SDFHx1``                   3      Added state
``NAND2x1``, ``NOR2x1``      2 + 2  Enables and selects
``AOI22x1``, ``OAI22x1``     2 + 1  Select and merge, as in release 1.1
``AOI21x1``, ``OAI21x1``     1 + 1  Reset and enable terms
``AND2x2``, ``OR2x2``        1 + 1  As in release 1.1
``XOR2x1``                   1      Compare and invert
``INVx2``                    2      Polarity
``BUFx2``                    1      Drive and delay
``TIELOx1``, ``TIEHIx1``     1 + 1  Every spare input, 34 pins at most on each
===========================  =====  =============================================

The six clusters beside the macro ports also hold two each of ``HB1xp67`` to
``HB4xp67``, enough to re-time three or four macro inputs against their
50 ps hold check. All spares are LVT, the flavour that synthesis maps to, so
that a spare can join a critical path. The inputs of each kind are tied to
the level at which the cell leaks least at SS in the kit's Liberty, high for
the NOR2, AOI21, OR2, BUFx2 and hold buffers and low for the rest, the flops'
D, SE and SI included. Tied low alone, the spares leaked about 15 uW at SS. A
cluster then leaks about 0.19 uW at SS, and its three flops draw about
1.5 uW of clock power.

A spare that replaces or joins a cell on a net adds up to twice its distance
from that cell in wire. The reach of a unit, the largest Manhattan distance
from any of its cells to the nearest cluster centre, was set to spend the
unit's worst setup slack at SS, less 10 ps for the spare's own stage and at
most 30 ps, on that wire, taken at about 0.9 ps per um and 0.011 ps per um2
with an x2 drive at SS. Hold at FF only gains from the added wire. Cells
outside the units (hold and repair buffers) take the default reach.

==================  ========================  ===========
Unit                Worst setup slack at SS   Reach (um)
==================  ========================  ===========
Carrier             26.4 ps                   15
LMS update          39.7 ps                   25
Other units         45.5 ps or more           26
==================  ========================  ===========

The slacks are the router's on release 1.2's extraction, about 11 ps below
sign-off's. That wire model reads low. A probe on release 1.3's layout
(``make ECO=1.3 spare-probe``) put the nearest cluster's spare buffer in
series with 24 gates of the LMS update and the carrier, 5 to 21 um from it,
and read the added arrival on the placement estimate: about 20 ps for the
stage and 2.2 ps per um of distance, since the gate that drove the net now
drives the wire out to the spare as well. A spare at the full reach of its
unit therefore costs about 53 ps in the carrier and 75 to 77 ps elsewhere,
and can join every path with that much slack, as an ordinary cell can join
a path with 20 ps. On the router's timing of release 1.3, 4.5% of the
carrier's register endpoints, 27% of the LMS update's and 3 to 15% of the
other units' have less. A fix there takes a spare from a nearer cluster
(half of the carrier's cells are within 6.6 um of one, 33 ps) or needs new
base layers.

The clusters are placed in three steps:

* One cluster beside the pins of each macro, 4 um from its edge, and one at
  the centre of the register file and one at the centre of the APB slave,
  where release 1.1's change fell.
* Logic clusters by coverage. The cell furthest beyond its reach gets a
  cluster at the centroid of the uncovered cells within its reach, so that
  clusters follow the cell density, until every logic cell is within reach.
  Clusters that only cover cells that others cover too are then dropped, and
  each remaining one moves to the centroid of the cells nearest to it where
  that keeps the cover.
* Each cluster's cells take the runs of fill nearest its centre, widest
  first. The centroid of the placed cells is then the cluster's centre, and
  every logic cell is checked against the placed centres, with one more
  cluster where a cell is out of reach.

On release 1.2's layout this gives 71 clusters and 1,468 cells, 2.0% of the
placed cells: 65 logic clusters of 20 cells and six macro clusters of 28.
The carrier, whose reach is shortest and whose cells are densest, takes 31
clusters, the LMS update 13, the equalizer 9, the context manager 12, the
ingress 4 and the timing loop 2, counted by the unit that holds most of the
cells nearest to each cluster.

Each spare flop joins a leaf net of the core tree at insertion, taken from
the leaves that clock scan flops alone, so that no clock gate or macro shares
it. The leaf is the one of the cluster's own unit whose nearest flop lies
closest to the centre, within 10 um. Failing that it is the nearest leaf that
is ungated or behind the unit's own clock gate. The carrier, LMS update,
equalizer and timing loop clusters therefore sit behind their unit's gate
and stop with it, and the context manager and ingress clusters are on the
ungated branch, as their registers are. The ingress clusters take leaves of
the core tree like every other cluster, so their flops cannot serve a fix on
a lane's write side. Spare flops are on no scan chain.


Test structures
===============

Mux-D scan replaces all flip-flops with scan flip-flops (``SDFH*``) except
the two kit stages of each reset synchronizer, which need an asynchronous set
and clear that the scan flip-flops lack. Every other register resets through
its D input, which the scan enable overrides during shift, so the reset needs
no path around the synchronizer in test mode. The clock gates are held open
by ``test_mode``, the macro gates included. Held closed, the macro gates would
leave the macro clock pins unclocked in the timing of the shift mode, and the
setup and hold checks at the macro inputs would be lost.

=================================  ==========  ================  ==============================
Domain                             Chains      Flip-flops each   Note
=================================  ==========  ================  ==============================
``core_clk``                       8 (0-7)     about 1,375       Longest, 13.8 us per load
``lane0_clk`` to ``lane3_clk``     1 each      about 450         Chains 8 to 11
``apb_clk``                        1           about 600         Chain 12
=================================  ==========  ================  ==============================

No chain crosses a domain, and none ends on the first stage of a
synchronizer, to avoid a scan output driven straight from a flop that can go
metastable in functional mode. ``scan_en`` has a buffer tree of its own.

=========  ===========  =============  ========================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ========================================
``func``   0            0              Core 1.0 ns, lanes 2.0 ns, APB 10 ns
``shift``  1            1              Every clock at 10 ns
=========  ===========  =============  ========================================

Equivalence is checked with ``scan_en`` = 0.

Macros in a scan test
---------------------

The macros hold no scan cells. In releases 1.0 to 1.3 each macro's CE pin is
its ``ce``, which comes from scan flip-flops (the command register and the
synchronized core reset), so a scan test reads and writes the macros at random
and leaves their contents undefined. The chip is reset and the contexts are
rebuilt after the test.

From release 1.4 each macro's CE pin is its ``ce`` ANDed with the inverted
``test_mode``, so it is held low while ``test_mode`` is high. The macro clock
gates keep ``ce`` as their enable and stay open in test mode, so the shift mode
still times the macro inputs. The term is ``test_mode`` and not ``scan_en``,
because the capture cycles run with ``scan_en`` low.

``test_mode`` rises and falls only while the synchronized core reset is high,
so that it never cuts a macro access short. The test ends in this order:

1. ``core_rst_n`` and ``apb_rst_n`` are asserted with ``scan_en`` low, and at
   least four edges of ``core_clk`` and of ``apb_clk`` pass, so that both
   synchronized resets are high.
2. ``test_mode`` falls.
3. ``core_rst_n`` and ``apb_rst_n`` are released.

The core reset already holds every ``ce`` low, so no macro is accessed while
``test_mode`` falls or during the reset. The APB reset clears any request
that the last scan load left in the APB slave, which the core would
otherwise carry out as an indirect command once its reset ends, with an ONU,
a macro and data that no reset defines. The macros then keep their contents
through a scan test, and the contexts need not be rebuilt. The configuration
is restored and the lanes are aligned again as after any core reset.


Verification plan
=================

The specification and the bit-true reference model (``model/kilauea_model``)
come before the RTL. The self-checking top-level testbench is written from the
specification and the interface specification, not from the RTL, and not by
the authors of the RTL. It compares ``sb_*`` with the model bit for bit and reads
back the written contexts over APB. Before comparing, it ranges as a MAC would:
it issues one burst, reads the burst offset register and corrects its grant
timing.

Testbench runs
--------------

The bench has twelve runs at most, selected by plusargs, all under 40 s
together in Verilator. Each run has a watchdog and ends with BENCH PASS or
BENCH FAIL. The last column names the rows of the design review record that a
run covers.

===============  =====================================================  ===============
Run              What it shows                                          Review rows
===============  =====================================================  ===============
Workload         Sustained bursts of several ONUs near ``GAP_MIN``,
                 soft bits exact, ``FIGURE symbols_per_cycle`` at
                 least 1.0, activity for power
Drifting lanes   Four lane clocks at independent, drifting phases,      R1, R3
                 idle gaps of 18 words (``GAP_MIN``, the shortest
                 legal gap) and of at least 1 us. Zero slips,
                 aligned lanes, constant ingress latency.
Core reset       Core reset alone in mid-traffic with an access in      R2, R5, S2, S5,
                 the first cycle after it. Ingress unaligned until a    S6
                 joint lane reset, grants dropped until CONTROL
                 enable is set, words of other ONUs unchanged.
                 From release 1.4 also a window with ``test_mode``
                 high, bursts and indirect writes, ended by a core
                 reset. No stored word changes in it.
APB reset        APB reset alone in mid-traffic and after an odd        R2, R7
                 number of accesses. Configuration kept, traffic
                 undisturbed, no access performed that was not
                 issued.
Lane reset       Each lane reset alone mid-burst: ``sb_abort``, the     R3, R4, S4
                 ONU context unchanged, grants dropped until a joint
                 reset. The four lanes released on one ADC word at
                 independent phase extremes.
Back to back     The same ONU at exactly ``GAP_MIN``. The second        R11, S3
                 burst starts from the state written back by the
                 first.
APB collisions   APB accesses against preload and write-back, and a     R10
                 write to the ``u_slip`` word of the live ONU
Grant errors     Grants inside ``GAP_MIN``, during a preload, while     S5
                 disabled, while unaligned and too short. They are
                 dropped and counted, and the running burst is not
                 disturbed.
Review cases     Initial carrier phase in each quadrant, frequency      R6, R8, R9, S1
                 offsets of 0.008 and 0.0125 turns per symbol from a
                 stored 0, a phase jump at the end of a burst, a
                 noise-only burst
===============  =====================================================  ===============

Assertions in the RTL check what the ports cannot show: the tap update lands
``LMS_LOOP`` cycles after its equalizer output, the taps have one writer per
cycle, and ``preload_valid`` is high in the cycle that ends at edge 5 of each
accepted grant.

Unit benches and models
-----------------------

Each unit has a self-checking bench under ``tests/unit/`` that compares the
unit with its model bit for bit from generated vectors, in the simulator and
in Verilator. A bench is trusted only after it has been seen to fail once on
a deliberate break.

The context store is model-checked before the RTL of its sequencer, with two
small Murphi models at the smallest size at which requests collide (two ONUs,
one or two grants, one APB access). One covers the messages (grant, preload,
write-back, indirect APB access with its write mask, the reset of each domain),
and an unexpected message in a state is an error. The other covers the
sequencer cycle by cycle with its tables and only the stalls and bypasses
stated here. Both check ownership of the live registers, data (each burst
starts from the latest state written for its ONU), order and deadlock. ``make
model`` runs them outside CI, each in under five minutes. Their findings and
counterexamples are given in the context manager section.

Project scripts
---------------

The sign-off command checks function, timing, layout and power. Short scripts
of ours cover the targets that it does not measure. Each has been seen to fail
on a bad input (run 005), and ``make signoff`` runs all of them on the final
layout.

=================================  ==============================================  ====================
Script                             Check                                           Target
=================================  ==============================================  ====================
``tests/scan/``                    Each chain traced against the stitching         ``scan-check``
                                   record, and a pattern shifted through each
                                   chain of the netlist
``tests/reset/``                   No control output unknown after reset, in a     ``reset-check``
                                   four-state run of the RTL and of the netlist,
                                   and the same control outputs from three
                                   two-state start states of the RTL
``scripts/gray_bus_report.tcl``    Spread (150 ps) and delay (800 ps) of each      ``gray-report``
                                   Gray bus at SS and FF
``scripts/clock_report.tcl``       Insertion (350 ps) and skew (80 ps) per clock   ``clock-report``
                                   at SS and FF, macro clock pins and gated
                                   branches included
``scripts/check_floorplan.tcl``    Utilization, outline, halos, pin sides, macro   ``check-floorplan``
                                   orientation, scan chains, routing layers
``scripts/vt_mix.py``              SLVT share of cells (28%)                       ``vt-mix``
=================================  ==============================================  ====================

The block is flat, and a flat-timing check across a hierarchy does not
apply.
