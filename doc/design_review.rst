====================
Design review record
====================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it (area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself) and
reported only faults that they could show with a failing case. The plan was
then fixed, and the specification carries the fixes. Rows R1 to R14 are that
review. Rows S1 to S6 come from a second review of the fixed plan.

Bench runs are named by their ``+test=`` plusarg. Every run named here
passes on the RTL at commit ed0efc3, and the unit benches pass on their
units.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The ingress read side was clock-gated between bursts. The lanes keep
       writing one word per 2 ns, and a 16-word buffer holding 8 words
       overflows after about 16 ns of gap. After a 1 us gap the reader
       resumes 12 words deep, the burst leaves 8 cycles late and each lane
       counts a slip.
     - serious
     - The elastic buffers, the shared read pointer, its Gray encoder and the
       pointer synchronizers run at all times. Only the units after the
       ingress are gated, from grant edge 1.
     - ``drift`` run, with gaps of 36 symbols (18 words, the shortest that
       ``GAP_MIN`` allows) and of 1,000 symbols: zero slips, constant ingress
       latency. Ingress unit bench, idle periods of 6 and 600 words.
   * - R2
     - Toggle handshake, one side reset alone. A core reset with an access in
       flight returns ``apb_pslverr``, after which the core performs the
       failed write and the next read returns stale data at once. An APB reset
       after an odd number of accesses makes the core perform an access that
       nobody issued.
     - serious
     - Either reset clears the handshake on both sides (each reset
       synchronized into the other domain). No new request starts until both
       sides are idle. ``apb_pslverr`` is given without a request toggle.
       Both resets are in the message-level model.
     - Message-level model ``formal/context_messages.m``. ``core_reset``
       and ``apb_reset`` runs, each with an access in the first cycle after
       the reset.
   * - R3
     - The lane resets had no timing. A release that falls in the recovery
       window of one lane starts that lane a word (4 samples, 2 symbols)
       later than the others, and the shared reader then misaligns it for
       every burst.
     - serious
     - Lane resets are synchronous inputs on their lane clocks with the lane
       data budget. The ADC interface releases all four on the same word, as
       the integration notes require.
     - Constraints of ``lane<k>_rst_n`` in both modes. Every run starts
       with the four lanes released on one word at independent phase
       extremes.
   * - R4
     - A lane reset alone mid-burst aborts the burst, but LMS keeps adapting
       on invalid samples and the write-back stores divergent taps. Each later grant
       until realignment does the same.
     - serious
     - The reset state of each lane crosses into the core through a
       synchronizer. While a lane is in reset or misaligned, a burst ends with
       ``sb_abort``, its write-back is dropped, grants are dropped and
       counted, and a sticky status bit is set.
     - ``lane_reset`` run, with the context read back over APB and grants
       counted until a joint lane reset
   * - R5
     - The scan flip-flops have no asynchronous clear. Clock gates closed at
       reset leave gated units, and ``sb_valid``, unknown until the first
       grant.
     - serious
     - All registers reset synchronously from a synchronizer that holds reset
       for longer than the pipeline depth. Each gate enable is ORed with the
       reset. The ``sb_*`` flags are free-running registers.
     - Four-state reset check (``make reset-check``) on the RTL and the
       netlist. ``core_reset`` run, mid-burst.
   * - R6
     - The write-back took the error magnitude and slip count at tap-update
       time, before the carrier had decided the last symbols.
     - minor
     - Each unit captures its state when the last symbol has left it, and the
       statistics are written after the carrier flags its last symbol.
     - ``review`` run, a burst ending in a 45 degree phase jump whose slip
       appears in ``u_slip``
   * - R7
     - An APB reset alone returned the configuration registers to reset values
       while the core kept its shadow copies. Reads disagreed with the values
       in use, and a read-modify-write could push a lane skew of 0 into the
       core.
     - minor
     - Configuration registers live in the core domain only. An APB reset
       clears the bus interface and its half of the handshake.
     - ``apb_reset`` run, configuration read back and traffic undisturbed
   * - R8
     - The stored carrier phase carries no quadrant across a burst gap, and
       the phase search is blind to multiples of 90 degrees. A burst at 200
       degrees against a stored 37 is output rotated by 180 degrees with all
       LLR signs inverted, and three bursts in four are wrong.
     - serious
     - A quadrant decision per polarization and burst from the known preamble
       (pattern and length in registers), applied to the rest of the burst.
     - ``review`` run, one burst per quadrant relative to the stored phase,
       bit for bit against the model. Carrier unit bench.
   * - R9
     - Nothing adapted the stored frequency offset. With 8 MHz of residual
       offset the LMS reference, about 10 symbols old, is 29 degrees off. At
       12.5 MHz the decisions fail.
     - serious
     - A frequency integrator driven by the unwrapped phase steers the NCO
       during the burst and is written back as the ONU offset.
     - ``review`` run, 0.008 and 0.0125 turns per symbol from a stored 0,
       two bursts each, the second starting from the written-back offset
   * - R10
     - An APB write to one word of the ONU in progress (a cleared slip count)
       dropped the whole write-back of that burst, and the adapted taps were
       lost.
     - serious
     - A 6-bit mask of the macros that APB wrote for the ONU in progress. The
       write-back skips those words only.
     - Message-level model ``formal/context_messages.m``.
       ``apb_collisions`` run, writing ``u_slip`` of the live ONU and reading
       back its taps.
   * - R11
     - With an equalizer latency of 3 to 7 cycles, a gap of about 16 symbols
       lets the same ONU be granted again before its write-back, and the
       preload then lands at edge 7 or 8, past the 6-cycle target.
     - serious
     - All stage counts are fixed in the package, and ``GAP_MIN`` = 36 is
       derived from them so that the write-back completes before the earliest
       next read. The preload then lands at edge 5.
     - ``back_to_back`` run at exactly ``GAP_MIN``. Preload assertion in
       the context manager RTL. Cycle-level model
       ``formal/context_sequencer.m``.
   * - R12
     - 13,400 scan flip-flops alone take about 4,900 um2, more than the 6,500 um2
       planned for all cells. With upright 84 um macros the equalizer band was
       66% full, where legalization loses timing.
     - serious
     - Cells planned at about 8,000 um2 and a core of about 201 x 134 um at
       53%. Equalizer and LMS spread over about 140 um of the band and the
       channels, ingress and timing loop west, carrier east. No region planned
       above 55%. The outline follows the synthesized area at 53%: the
       frozen netlist's 9,719 um2 of cells, flip-flops counted at the size
       of their scan twins, gives a core of 213.1 x 142.0 um (run 005).
     - Run records in ``runs/``. ``scripts/check_floorplan.tcl`` in CI
       (utilization 53.0% at the floorplan).
   * - R13
     - A hand-built trunk with one coarse gate per unit leaves gated registers
       about 80 ps after their free neighbours before any tree skew, which
       breaks the 80 ps skew limit and the port-register arrival.
     - serious
     - The tree builder builds the whole core net with the gates inside and a
       skew bound. A hand trunk is tried only if insertion misses 350 ps, and
       then with the gates cloned at every tap.
     - ``scripts/clock_report.tcl`` (``make clock-report``), insertion and
       skew per clock at SS and FF with macro clock pins and gated branches
   * - R14
     - The limits had no insertion or skew goal, the cell limit was twice the
       estimate, and IR drop was judged at the typical corner although the
       requirements list it with the slow-corner targets.
     - minor
     - IR corner set to SS in the limits. Not adopted: insertion and skew
       goals, because the sign-off figures count the registers of one clock
       only and leave out macro clock pins. The project script measures each
       clock instead and fails on a miss. Not adopted: a tighter cell limit, because
       synthesis settings alone move the count by half. The planned size is
       tracked through ``TAPS`` against 50,000.
     - ``scripts/clock_report.tcl`` in ``make signoff``. Cell count in
       ``runs/`` at each synthesis.
   * - S1
     - A grant that its ONU does not answer adapts on noise, and the
       write-back overwrites the good context of that ONU.
     - serious
     - The four context words are written only if the burst converged (final
       error magnitude below the error limit register). The statistics words
       are still written, and the burst is counted and flagged.
     - ``review`` run, a noise-only burst with the stored context read
       back. Context unit bench.
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset registers part
       way through a cycle. A macro can then sample a mix of old and reset
       address bits with write enabled, and another ONU loses its word.
     - serious
     - Each reset synchronizer is followed by two plain flops, so that
       assertion lands on a clock edge as release does. No macro is written in
       the reset cycles.
     - ``core_reset`` run, whose synchronized reset meets a write-back, with
       the ONU's old context read back. Reset crossing check of sign-off.
   * - S3
     - The final frequency offset was captured after its context word had
       already been written. The next burst then started from a stale
       offset.
     - serious
     - Each unit captures its state at its last symbol, and all six macros
       are written once, after the carrier capture. ``GAP_MIN`` is derived
       from that write.
     - ``back_to_back`` run. ``review`` run, frequency offset bursts with
       the written-back offset compared with the model.
   * - S4
     - The ingress latency can change by a word at each realignment, while
       the burst start is a fixed count from the grant. Bursts after a
       realignment are framed two symbols off.
     - serious
     - The carrier searches the preamble over offsets -2 to +2 symbols,
       frames the burst from the best match and reports the offset in a
       register for the ranging of the MAC.
     - Carrier unit bench over all five offsets. ``lane_reset`` run, with the
       latency estimate put off by -1 to +2 symbols and re-ranged after each
       realignment.
   * - S5
     - After a core reset, bursts would run with the default lane skew,
       preamble and step sizes before software restores them.
     - serious
     - The CONTROL enable bit resets to 0. Grants are dropped and counted
       until software sets it after restoring the configuration.
     - ``core_reset`` and ``grant_errors`` runs, grants while disabled
   * - S6
     - A core reset erases the record that a lane lost alignment, and bursts
       would then run on misaligned lanes.
     - serious
     - Alignment resets to unaligned, and grants are dropped until all four
       lanes have been reset together. The integration notes state it for
       the ADC interface.
     - ``core_reset`` run. Ingress unit bench, core reset alone.


Release 1.1
-----------

Release 1.1 copies the burst-scoped configuration at each accepted grant
(interface specification, Register map). The request for it was reviewed
against the specification before any design work, with the same rule of a
shown failing case for each fault. Rows C1 to C4 are that review. The design
follows the corrected request, so it had no second review. The runs named in
these rows pass on release 1.1's RTL and fail on release 1.0's (run 007).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A copy loaded on any edge other than the one that samples the
       acceptance. Loaded at the preload (``E + 4``), a PREAMBLE_LENGTH
       write from 16 to 24 performed at ``E + 2`` lets a 20-symbol grant be
       accepted by 16 and framed by 24, so the burst has no payload. Loaded
       on the grant edge ``E``, a write performed at ``E`` reaches the
       acceptance but not the copy, with the same result the other way
       round.
     - serious
     - The copy is loaded at ``E + 1`` with the acceptance as its enable. A
       write performed at ``E`` or earlier applies to the burst, one at
       ``E + 1`` or later to the next accepted grant.
     - ``config_edges`` run, every burst-scoped register written on
       ``E - 1``, ``E``, ``E + 1``, ``E + 2``, in mid-burst and on the
       write-back edge.
   * - C2
     - The acceptance check reading the copy. The copy still holds the
       previous burst's PREAMBLE_LENGTH, so after a change from 24 to 16 a
       20-symbol grant is dropped as too short, and after 16 to 24 it is
       accepted and then framed by 24.
     - serious
     - The acceptance reads the written register, which is the value that
       the copy takes on the same edge.
     - ``config_bursts`` run, PREAMBLE_LENGTH moved between 16 and 24
       around grants of 20, 24 and 25 symbols.
   * - C3
     - Copy registers behind a clock gate hung on a core leaf. The latest
       core sinks arrive at 254.2 ps and the earliest at 194.4 ps at SS
       (run 006), 59.8 ps of the 80 ps skew target, so a gate and its
       branch below a leaf put the copies beyond the target.
     - serious
     - The copies are ordinary sinks of existing core leaves that clock
       registers alone, near their loads, with a load-enable multiplexer at
       D.
     - Clock report of the release 1.1 layout (run 007): core 194.7 to
       254.5 ps, skew 59.8 ps at SS.
   * - C4
     - Release 1.0's ``eco`` stage as the repair step. It loads
       ``6_final`` by name and repairs the whole block with free
       legalization, so it would either work on release 1.0's database or
       resize and move start cells of the ECO's.
     - serious
     - The ECO has its own repair step (``flow/eco_repair.tcl``) on its
       own database and extraction. Start cells and nets are held from the
       repair and locked in every legalization, so only paths through new
       and rewired cells are repaired.
     - ``frozen`` check of the release 1.1 sign-off (run 007): no cell
       moved, removed or resized.


Release 1.2
-----------

Release 1.2 recovers power on release 1.1's routed layout. It gates the clock
of each SRAM macro with the macro's chip enable (specification, Clock gates)
and swaps LVT cells that have slack to the RVT cell of the same footprint in
place. The request for it was reviewed before it was written, under the same
rule of a shown failing case for each fault. Rows P1 to P5 are that review.
The design follows the corrected request, so no second reviewer was used. The
checks named in these rows run in the sign-off of release 1.2 (run 008).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A release 1.2 patch placed beside release 1.1's in ``eco/``. Release
       1.1's copy is built from every ``eco/*.patch``, so the new patch
       would have gone into release 1.1's build as well, and release 1.1
       could no longer be rebuilt as it was signed off.
     - serious
     - Release 1.2's patch has its own folder, ``eco/1.2/``, and is applied
       after release 1.1's two patches (``eco/rtl.patch``,
       ``eco/bench.patch``) to a copy of its own in ``build/eco12/src``.
       Release 1.1's copy takes exactly its two patches.
     - ``make signoff`` rebuilding releases 1.0 and 1.1 with run 007's
       figures (run 008)
   * - P2
     - The ECO bench runs on a patched copy whose vectors the copy's own
       generator writes from the copy's model. The lock on ``tb/``,
       ``tests/cases/``, ``model/`` and ``eco/bench.patch`` covers only the
       checked-in files, so a release 1.2 patch that touched the bench or
       the model would change the checks and their expected vectors
       together, and the bench would still pass.
     - serious
     - Make compares the ``tb/`` and ``model/`` folders and the generated
       vectors of release 1.2's copy with those of release 1.1's copy, and
       fails on any difference.
     - The copy comparison in make, at every build of release 1.2's copy.
       A patch that touches ``tb/`` makes it fail.
   * - P3
     - The flow read the LVT and SLVT LEF and Liberty only (RVT for the
       buffers alone), barred ``*_ASAP7_75t_R`` and merged only the L and SL
       layouts into the GDS. A cell swapped to RVT would stop the GDS merge
       and drop out of the views and of our own timing scripts, where a
       cell without Liberty cuts every path through it, and no check would
       fail.
     - serious
     - Release 1.2's sessions, GDS merge, views and timing scripts read the
       RVT LEF, GDS and Liberty, and the ban on RVT cells is lifted for
       release 1.2 only. Releases 1.0 and 1.1 read L and SL as before. The
       swap stage fails if a swapped cell has no Liberty.
     - The swap stage's Liberty check. GDS merge, ``check-views``,
       ``gray-report`` and the sign-off's timing checks on release 1.2's
       layout (run 008).
   * - P4
     - An ICGx1 driving the 25 fF macro clock pin directly takes about
       141 ps with a 290 ps slew at SS, beyond the 227 ps at which the
       memory clock tables end. A gate added in series would also push the
       SRAM clock pins, already the latest core sinks (215 to 254 ps at SS
       against 194.7 to 254.5 ps for the whole tree), past the skew target,
       and their input hold checks (50 ps in the memory Liberty) would move
       with the arrival.
     - serious
     - Each gate is sized for its load and takes the place of the macro's
       own clock buffer (``sram_clkbuf_1`` to ``sram_clkbuf_6``) on the same
       tree net, whose route is kept. Its size and flavour are chosen so
       that the macro's clock and the other sinks of that net stay within a
       few picoseconds of release 1.1's. In trial runs, gates fed one tree
       level higher, which the request also allowed, moved about 1,550
       other sinks by more than 2 ps, and the larger gates, with nearly
       three times the clock pin load, moved 600 (run 008).
     - ``clock-report``, arrival and slew at each macro clock pin at SS and
       FF. The sign-off's clock and timing checks (run 008).
   * - P5
     - A gate enabled by the command register alone. The command register
       can hold a command issued before a core reset, so an edge would
       reach the macro in the reset cycles, which the macro port's
       ``ce_q && !reset`` exists to prevent (row S2).
     - serious
     - The gate's enable is the macro's ``ce`` itself, reset term included.
       The assertions ``macro_edge_on_access`` and ``macro_no_edge_idle``
       check that a macro's clock rises on every cycle with ``ce`` high and
       on no other, reset cycles included.
     - ``core_reset`` run, with both assertions on each of the six macros


Release 1.3
-----------

Release 1.3 places clusters of spare cells in the fill of release 1.2's routed
layout (specification, Spare cells). The request for it was reviewed before
it was written, under the same rule of a shown failing case for each fault.
Rows T1 to T5 are that review. The design follows the corrected request, so
no second reviewer was used. The checks named in these rows run in the
sign-off of release 1.3 (run 009).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Spare flops are scan flops left off the chains. The project's scan
       shift check and floorplan check fail on any scan flop that is on no
       chain, so every layout with spares would fail them.
     - serious
     - Both checks accept exactly the spare flops, known by name
       (``spare_<cluster>_flop_<n>``) and by structure (SE, SI and D on tie
       cells, output open), count them in their reports, and still fail on
       any other flop that is on no chain.
     - ``scan-check`` and ``check-floorplan`` on release 1.3's layout,
       each seen failing on an unnamed flop left off the chains (run 009).
   * - T2
     - A spare flop with its clock pin tied is an unclocked register, which
       the sign-off's timing checks reject.
     - serious
     - Each spare flop's clock joins a leaf net of the core tree when the
       spare is placed.
     - The sign-off's timing and clock checks on release 1.3 (run 009). The
       clock report lists each spare flop's leaf and arrival at SS and FF.
   * - T3
     - The nearest clock net to a cluster can be one that feeds clock gates
       or macros. Release 1.1's first edit put copies on such nets at
       91.6 ps against 194 to 254 ps for the registers (run 007), so a fix
       that used such a flop would miss hold and skew.
     - serious
     - Only leaves that clock scan flops alone are taken, of the branch that
       serves the cluster's unit, ungated or behind the unit's own gate.
     - ``clock-report`` on release 1.3: every spare flop inside the core
       clock's range at SS and FF, skew within 80 ps (run 009).
   * - T4
     - The macro inputs have a 50 ps hold check in the memory Liberty, met
       today by hold buffers. A metal-only fix at a macro input cannot add a
       cell, and no delay cell would stand near the macro ports.
     - moderate
     - The six clusters beside the macro ports hold two each of
       ``HB1xp67`` to ``HB4xp67``.
     - ``spare-report`` counts by kind and by cluster (run 009).
   * - T5
     - Power goals set at release 1.2's goals (34.0, 24.5 and 1.4 mW) would
       let the spares give back most of release 1.2's saving unseen.
     - moderate
     - The goals are release 1.2's measured figures (run 008) plus the
       spares' estimate: 32.71 mW, 23.80 mW for the macros and 1.205 mW of
       leakage.
     - ``goals`` in the sign-off of release 1.3 (run 009).

Release 1.4
-----------

Release 1.4 holds each macro's CE pin low in test mode, as a metal-only fix
on release 1.3's spares (specification, Macros in a scan test). The request
for it was reviewed before it was written, and rows E1 to E5 are the five
faults that review found and the request corrected. Our design departs
from the request in two ways: each new ``test_mode`` branch ends on a sink
pin of the tree rather than on the nearest wire, and the scratch route keeps
only the wires near the fix and drops the rest from its copy. A fresh
reviewer, who had no part in the design, then worked concrete cases through
the design as built. That review came after the ECO's first sign-off run
(run 011), not before it, and rows E6 to E13 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A ``scan_en`` term leaves every capture cycle, and the first edges
       after a shift, accessing the macros with shifted ``ce``, ``we`` and
       addresses. The equivalence, RTL comparison and gate simulation hold
       ``scan_en`` at 0, so none of them would see the term.
     - serious
     - The term is ``test_mode``, which no table holds.
     - The ``core_reset`` bench run, which fails on release 1.3's RTL with
       18 words changed; ``equiv``, ``rtl`` and ``gatesim`` of release 1.4
       (run 011).
   * - E2
     - A thirteenth bench run for the window breaks the bench's limit of
       twelve runs and 40 s.
     - moderate
     - The window is part of the existing ``core_reset`` run. The bench
       took 6.3 s for its twelve runs against 7.0 s before.
     - ``bench`` in the sign-off of release 1.4 (run 011).
   * - E3
     - Power goals from rounded figures leave headroom in which the fix's
       cost is not seen.
     - moderate
     - The goals start from run 010's unrounded figures plus the estimate.
       They were then rounded up at the last digit, 6.5 uW, 0.49 uW and
       53 nW above the unrounded sums (E11).
     - ``goals`` of release 1.4 (run 011).
   * - E4
     - Own checks of two releases run side by side write the same
       ``build/scan`` and ``build/reset`` folders, and the makes rewrite the
       same input stamps.
     - serious
     - Each release's scan and reset results go to its own folder, the
       model check works in the release's folder, and each make writes its
       stamp hashes to a file of its own (2 of 20 concurrent makes failed
       before, 0 of 20 after).
     - ``make signoff`` with the releases side by side (run 012).
   * - E5
     - A frozen table that holds only M8 and M9, which carry power alone,
       proves nothing about a metal-only fix.
     - moderate
     - The fix routes with every other net held and needs no layer above
       M4. ``[frozen]`` holds V4 to the pad layer.
     - ``frozen`` of release 1.4 (run 011, and a frozen-only run with V9
       and the pad layer).
   * - E6
     - A test that ends with the core reset alone, ``apb_clk`` stopped,
       leaves the APB slave as the last scan load left it. A loaded write
       request to the SRAM command register is carried out after the core
       reset, with a scanned ONU, macro and data, and writes one word (shown
       in the reviewer's simulation with forced scan states). A loaded
       ``reset_echo`` of 0 leaves APB unanswered until an APB reset.
     - serious
     - The test ends with the APB reset asserted beside the core reset, for
       three edges of each clock (specification, Macros in a scan test;
       integration notes).
     - ``make ECO=1.4 end-sequence-check`` (CI): forced scan state in the
       APB slave and register file, kept words with the specified ending,
       seen failing with the core reset alone and with ``reset_echo``
       loaded low. Other scanned state is not emulated.
   * - E7
     - Nothing bounded when ``test_mode`` rises. Rising at a core edge while
       a write-back's ``ce`` is high cuts the access short. The flow's own
       report reads -7.5 ps of hold from ``test_mode`` to two CE pins.
     - moderate
     - ``test_mode`` rises and falls only while the core reset is asserted.
       The bench's window still raises it during traffic, which a
       zero-delay RTL run allows.
     - The sign-off modes, which hold ``test_mode`` constant (run 011).
   * - E8
     - The draft release notes and README stated the release run's results
       and the release commit before the run.
     - minor
     - Written after runs 012 and 013, from their logs.
     - The records of runs 012 and 013.
   * - E9
     - The layout DRC ran on 66 of 330 windows, and three of the four tap
       joints and clusters 01 to 05 lie in none of them. The notes also said
       that only nets within 20 um of the fix were held, where every net
       whose wiring reaches into the fix's bounding box plus 20 um was.
     - minor
     - The notes give the held box. The router's own rule check covers the
       whole die and found release 1.3's markers and no others.
     - ``routing`` of release 1.4 (run 011). The DRC deck on the fix's
       windows is not run.
   * - E10
     - The spare report did not check that unused spares keep their
       do-not-touch mark, which the final stage restores from a list after
       the DEF read drops it.
     - minor
     - The report fails on any spare but a flop without the mark, seen
       failing on a layout with one mark cleared.
     - ``spare-report`` on run 012's layout of release 1.3 and run 013's
       of release 1.4.
   * - E11
     - The goals were rounded up above the unrounded sums (E3), and the
       macros' estimate of nothing was 10 pW low.
     - minor
     - Not changed, since goals are set before the first run. Run 011's
       figures lie within the unrounded sums but for the macros' 10 pW.
     - ``goals`` (run 011).
   * - E12
     - The power estimate allowed 55 um more wire for each ``ce``;
       ``u_ctx1`` grew by 57 um and ``u_slip`` by 74 um.
     - minor
     - The notes give the measured lengths. The power rose by 0.3 uW in all.
     - ``power`` of release 1.4 (run 011).
   * - E13
     - CI ran five function steps side by side at 18 threads on 15 cores.
     - minor
     - Release 1.4's function step runs at two threads and release 1.3's
       design step after the parallel steps, 14 threads in all.
     - ``.ci/run``.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.4's function with three faults of
the register interface mended (specification, Ordered crossings; interface
specification, Register map and Resets). Rows N1 to N3 are the faults as the
request for the release gave them, each with its failing case. A fresh
reviewer, who had no part in the design, then worked cases through the
changed plan with a behavioural simulation of the APB slave, the register
file and both reset synchronizers, with wire delays on every crossing and no
metastability model. Rows N4 to N14 are its findings. That review came after
the RTL mends were written and before the layout's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - SRAM_COMMAND written with 6, 0x102, 0x80000002 or 0xFFFFFFFE starts a
       write, and with 5, 0x101 or 0x80000001 a read, with ``apb_pslverr`` 0,
       because the command was decoded from bits 1:0 alone.
     - serious
     - The whole value is compared with 1 and 2. No other register decodes a
       written value from part of its bits.
     - The ``apb_collisions`` run (refused commands), which fails on release
       1.4's RTL with seven errors.
   * - N2
     - An ``apb_rst_n`` pulse of 0.5 to 3 ns cuts an access, and the master,
       reset by the same pin, starts its next access at the first edge after
       the pin rises. The synchronized reset rises only at the third edge, so
       the APB slave, still waiting on the cut access, answers the new one
       with its acknowledge, error and read data (0x391 for a read of
       PREAMBLE_Y_LOW), and the reset then drops the new request.
     - serious
     - The slave leaves an abandoned access without an answer, holds a new
       request until the old acknowledge has arrived, and takes none while
       its reset synchronizer's plain stages see the pin low.
     - The ``apb_reset`` run (20 short pulses at two positions, each access
       cycle cut), which fails on release 1.4's RTL with 20 errors.
   * - N3
     - The APB side relied on seeing the core reset no later than the
       acknowledge change that it causes, which came one core cycle after the
       reset, while the constraints bounded each of the two crossings by
       10 ns on its own. A reset arriving more than about 1 ns after the
       acknowledge lets an edge complete a waiting write that the core never
       performed, with the previous access's error flag and read data.
     - serious
     - The core clears its acknowledge only after the reset has been asserted
       16 cycles in a row, longer than the bound. Every pair of synchronized
       bits whose order the logic relies on is listed with its lead and
       bound (specification, Ordered crossings).
     - ``make crossing-order`` at SS and FF, and ``slack`` and
       ``constrained`` for the bounds.
   * - N4
     - A core reset re-asserted a few ns after one ends: the echo still high
       from the first reset satisfies the rule as the notes worded it, and a
       write was performed twice in the reviewer's simulation of that
       wording. The RTL reads the echo only from the reset's last cycle and
       passed 810 placements, but failed 56 of 3,220 once the two crossings
       took 12 ns together, 1 ns more than their bounds allowed.
     - moderate
     - The notes give the rule as the RTL has it. The core to APB bound is
       3 ns instead of 10 ns, and the round trip is a row of Ordered
       crossings.
     - ``slack`` and ``constrained`` (the 3 ns bound), ``make
       crossing-order``.
   * - N5
     - The plan did not state that the APB master is reset by ``apb_rst_n``.
       A master that keeps its access through a pulse has it performed
       twice (132 of 174 placements).
     - moderate
     - The interface specification requires it.
     - Not simulated with such a master in the project's bench.
   * - N6
     - The outcome of an abandoned access was not given: performed if the
       request had reached the core, dropped otherwise (42 of 174 placements
       performed a write that got no answer).
     - moderate
     - The interface specification gives both outcomes and asks software
       to read back.
     - The short-pulse cases of the ``apb_reset`` run.
   * - N7
     - The synchronized reset rises at the fourth edge when the pin meets the
       setup window of the first plain stage, and the end of a scan test
       waited only three edges, so ``test_mode`` could fall before the core
       reset holds ``ce`` low.
     - moderate
     - The test waits four edges of each clock, and the documents give the
       fourth edge.
     - Analysis only; the end-of-scan-test bench has no metastability.
   * - N8
     - The notes assumed a core reset longer than one APB period, but the
       acknowledge is cleared only in the 17th reset cycle.
     - minor
     - The notes give 17 cycles; the synchronizer holds 33.
     - ``reset-check``.
   * - N9
     - Ordered crossings gave 16 cycles and two APB periods where the leads
       are 17 cycles and three periods.
     - minor
     - Corrected.
     - ``make crossing-order``.
   * - N10
     - The crossing constraints said that the acknowledge and the core reset
       share one synchronizer.
     - minor
     - The comment gives the lead and the bound.
     - Reading.
   * - N11
     - The register map said that unlisted bits are ignored on write, which
       SRAM_COMMAND no longer does.
     - minor
     - SRAM_COMMAND is excepted.
     - Reading.
   * - N12
     - An indirect command accepted but not yet issued is dropped by a core
       reset, which no document said.
     - minor
     - The core reset row says so.
     - Not run.
   * - N13
     - The interface gave the reset release as about 36 edges, the
       specification as the 37th or 38th.
     - minor
     - Both give the 37th or 38th.
     - Reading.
   * - N14
     - Ordered crossings named ``make crossing-order`` before its script was
       in the tree.
     - minor
     - The script and target are committed with the release.
     - ``make crossing-order`` in ``make signoff``.

