005: sign-off from a clean checkout, and the release bars
=========================================================

The limits now bound the die at 31,815 um2, the outline that 53%
utilization and 1.5:1 give from the frozen netlist. To show that the signed
off block stands from committed files under those limits, we cloned commit
0db27c4 into a new folder, linked ``build/`` to an empty folder and ran
``make signoff`` with the thread counts as committed (8 for the layout, 4
for synthesis, ``-j 8`` for the sign-off). It synthesized, laid out and
signed off the block in 44 minutes, and every step passed.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  crossings    11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilauea_upt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan check passed in 7 s
   reset check passed in 0 s
   reset check passed in 1 s
   limits: delay 800 ps, spread 150 ps; 0 misses
   SLVT share 2.0% of 72233 cells, limit 28%
   check_floorplan 1_floorplan: 0 failed
   check_floorplan 3_place: 0 failed
   7 passed, 0 failed

The layout is the same as that of runs 003 and 004: the record check held
all 18 figures within 2%, and each figure equals the earlier one. The die is
217.404 x 146.34 um, 31,814.9 um2 against the goal of 31,815 um2. The
synthesized netlist has 62,009 cells against the size bar of 150,000 (1.5
times the reference of 100,000).

We then ran ``signoff run signoff/kilauea_upt.toml --release --out
build/signoff/release -j 8`` on the same layout, with its own output folder
so that the first run's reports stayed. It took 27 minutes and gave the same
verdict on every check, with the release bars applied and nothing open:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilauea_upt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge on this block: no frozen
start, no antenna rules in the kit, no committed view at 0db27c4, no hardened
level and no planted fault. The sign-off's notes name what it left out or
estimated, and they stand as before: equivalence and the RTL check compare
with ``scan_en`` at 0; 1,941 of 33,754 compare points of the RTL check rest
on 20,000 random cycles; the shift-mode reset crossing is listed with a
reason and not verified; the DRC deck ran on 66 of 330 windows; LVS traced
metal and vias to the cells' pins; one set of RC rules serves the slow and
the fast corner; paths through the SRAMs and their power are estimates from
typical-only views.

Figures
-------

=========================================  ============  ============
Figure                                     Limit         Run 005
=========================================  ============  ============
Setup slack, func, SS / TT / FF (ps)       >= 0          +36.7 / +282.1 / +314.8
Setup slack, shift, SS (ps)                >= 0          +578.5
Hold slack, both modes, FF (ps)            >= 0          +8.5
Core clock latency, skew (ps)              350, 80       217.5, 16.3
IR drop, VDD / VSS                         2%            0.65% / 0.64%
Power on the workload, SS (mW)                           49.5
Placed cells, cell area                                  72,233, 10,525 um2
Die area (um2)                             <= 31,815     31,814.9
Synthesized cells                          <= 150,000    62,009
Lines, branches covered                    >= 90%        97.3%, 95.0%
Mutants caught, all and control            >= 85%, 70%   100%, 100%
=========================================  ============  ============


Finding 1: the project's own checks on bad inputs
-------------------------------------------------

We gave each of the six checks that ``make signoff`` runs beside the sign-off command one bad
input, to see that it fails when it should. The layout was the reference build of commit 0db27c4.
We copied its floorplan, placement and final stages into a scratch clone, and every fault went
into a copy of a layout, netlist, parasitics file or RTL file there. The checks' own scripts and
limits were left as committed. No stage was rerun: each ``make`` call was first tried with
``-n``, and the stage databases were named with ``-o``.

Unchanged layout
~~~~~~~~~~~~~~~~

On the unchanged copy every check passed and returned 0:

- scan-check: ``SCAN SHIFT PASS: 13 chains, 4696 shifts``
- reset-check: ``RESET CHECK PASS: control outputs known in all 10 phases``, for the RTL and for
  ``6_final.v``
- clock-report: SS insertion at most 251.9 ps (``core_clk``) and skew at most 58.5 ps, with
  ``lane0_clk`` at 92.3 to 114.0 ps
- gray-report: ``limits: delay 800 ps, spread 150 ps; 0 misses``, with ``write lane0`` at 88.2 ps
  worst and 9.0 ps spread (SS)
- vt-mix: ``SLVT share 2.0% of 72233 cells, limit 28%``
- check-floorplan: ``check_floorplan 1_floorplan: 0 failed`` and ``check_floorplan 3_place: 0 failed``

Bad inputs
~~~~~~~~~~

``$B`` is the scratch folder, outside the repository, that held the bad copies. Every run used ``FLOW_THREADS=2`` and
``CHECK_THREADS=2``. An exit status of 2 is that of ``make`` after its recipe returned 1.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 40 8

   * - Check
     - What was broken
     - Command
     - What it printed
     - Exit
   * - scan-check
     - SI of ``u_ingress/g_lane[1].u_writer/buffer_word[100]`` moved from its chain neighbour onto
       its own D net (``6_final.v`` copy)
     - ``make scan-check SCAN_NETLIST=$B/scan/6_final.v``
     - ``FAIL: chain 9 broken after u_ingress/g_lane[1].u_writer/buffer_word[115]$_DFFE_PP_:
       reaches no scan input and no scan_out`` and ``SCAN SHIFT FAIL: 1 of 13 chains``
     - 2
   * - reset-check
     - the APB reset on the AO32 in front of ``u_context/u_apb/waiting`` tied inactive
       (``6_final.v`` copy)
     - ``make reset-check-netlist RESET_NETLIST=$B/reset/6_final.v``
     - ``unknown control output at 676.0 ns (all resets released): ... pready x pslverr x`` and
       ``RESET CHECK FAIL: 9 phases with unknown control outputs, 2 reads without pready``
     - 2
   * - reset-check
     - reset branch of ``apb_pready``, of ``sb_valid`` and of ``waiting`` dropped in the RTL, one
       at a time
     - ``make reset-check-rtl``
     - ``RESET CHECK PASS: control outputs known in all 10 phases`` (all three)
     - 0
   * - clock-report
     - 16 ``BUFx2_ASAP7_75t_L`` put in front of the CLK pin of
       ``u_ingress/g_lane[0].u_writer/buffer_word[0]`` (``6_final.odb`` copy)
     - ``make clock-report FLOW_RESULTS=$B/clock -o $B/clock/6_final.odb``
     - ``lane0_clk ss 430 0 0 92.3 412.1 113.3 319.8 - over 350.0 / 80.0`` and
       ``clock_report ss: 1 clocks miss the limits``
     - 2
   * - gray-report
     - R and C of ``u_ingress/_04907_`` (``wr_gray[2]`` of lane 0 to ``u_wr_sync/meta[2]``)
       times 100 (SS and FF SPEF copies)
     - the recipe's ``openroad`` command with ``-threads 2`` and ``GRAY_SPEF_SS``,
       ``GRAY_SPEF_FF`` on the copies
     - ``write lane0 SS 5 305.4 226.2 FAIL`` and ``limits: delay 800 ps, spread 150 ps; 2 misses``
     - 1
   * - vt-mix
     - every third LVT cell renamed to its SLVT twin, 23585 of 70757 (``6_final.def`` copy)
     - ``make vt-mix FLOW_RESULTS=$B/vt -o $B/vt/6_final.odb``
     - ``SL 25061 34.7%`` and ``SLVT share 34.7% of 72233 cells, limit 28%``
     - 2
   * - check-floorplan
     - ``u_ctx1`` turned from R0 to MY in place (``1_floorplan.odb`` and ``.def`` copies)
     - ``make check-floorplan CHECK_STAGES=1_floorplan FLOW_RESULTS=$B/floorplan
       -o $B/floorplan/1_floorplan.odb``
     - ``FAIL u_ctx1 orientation MY, planned R0`` and ``check_floorplan 1_floorplan: 1 failed``
     - 2

The Gray fault moved bit 2 of the lane 0 write pointer from 88.2 ps to 305.4 ps at SS, so the
spread went from 9.0 ps to 226.2 ps (157.2 ps at FF). The delay chain carried one ``lane0_clk``
sink from about 114 ps to 412.1 ps, past both clock limits.

Findings
~~~~~~~~

- The RTL half of reset-check did not see any of the three dropped resets. The reset
  synchronizer's plain stages are X for the first edges, and ``if (reset)`` with an X condition
  takes the ``else`` branch, which loads a known value before the reset settles. A register
  without a reset therefore enters the held reset with a known value. A probe run with the
  ``apb_pready`` fault showed it at x at 5 ns and at 0 by 50 ns, with the APB reset at 1. The netlist half caught the same fault on ``waiting``, because the gates carry the X. We did
  not change the check, so reset-check-netlist is the half that can be relied on for a missing
  reset.
- The SS, FF and TT parasitics of the reference build (``6_final.*.spef``) are byte-identical, so
  the two corners of clock-report and gray-report differ only in the cell libraries.
- vt-mix prints no failure word. Only its exit status and the share line against the limit show
  the violation.
- The gray-report recipe runs ``openroad`` with four threads and fixed paths under
  ``build/flow``, so we ran its command by hand with two threads and the copied SPEF files. Each
  run took about 13.5 minutes.
- clock-report stops at the first corner that fails, so the FF table of the bad layout was not
  printed.
- scan-check looks for ``scan_chains.txt`` beside the netlist. Without it the check still passes
  and says ``lengths are checked against the flop count only``, so we copied the file from the
  reference build for both the clean and the bad netlist.
- The clock fault's buffers sit unrouted on top of the sink, and 16 nets have no parasitics
  (STA-3366). The check read the cell delays and pin loads of the chain only.
- Only the floorplan stage was run with the turned macro. The placement stage of
  check-floorplan was not given a fault.

Finding 1, continued: the checks mended
---------------------------------------

The fault runs on the reference layout of commit 0db27c4 left three of the project's own checks
weak. The RTL half of reset-check passed all three dropped resets, scan-check passed a netlist
that had no stitching record beside it, and vt-mix failed without a failure word. We changed the
checks and left the design alone. Each check was then run in a scratch clone on the unchanged
input and on the bad one. The netlists and the final DEF were copied from the reference build,
and the bad inputs were those of the fault runs. No layout stage was rerun: every ``make`` call
was first tried with ``-n``, and ``vt-mix`` was given ``-o`` for its stage database. Every run
used ``CHECK_THREADS=2``. An exit status of 2 is that of ``make`` after its recipe returned 1.

RTL reset check
~~~~~~~~~~~~~~~

The two plain stages of the reset synchronizer, its hold counter and its output register start
at X. The reset is therefore X for the first edges, and ``if (reset)`` with an X condition takes
the ``else`` branch, which gives a register without a reset a known value before the reset
settles. The RTL run now binds a small module into every ``upt_reset_sync``. It forces the kit
stages to their cleared and set values, forces the plain stages to asserted with the counter at
``HOLD_CYCLES`` (32), and releases all of them at 0.2 ns, before the first clock edge. A register
without a reset then stays X while the reset is held, and the existing four-state check sees it
from 200 ns on. That alone does not catch ``waiting``, which drives no output and is read only in
an ``if``, so the X is lost again and the first APB read sets it to 1. The RTL therefore also
runs in two states three times, from all zeros, from all ones and from a random start (seed
``CHECK_SEED``), with the same synchronizer start. Each run writes the six control outputs at
every checked core edge (4837 edges from 200 ns on), and the traces must equal that of the
all-zero start. The netlist half was left as it was. Simulator options stay in the make include
of ``tools/``.

With the ``apb_pready`` reset dropped, the check now prints::

      100 core cycles,    100 with an unknown control output: all resets held
   RESET CHECK FAIL: 2 phases with unknown control outputs, 0 reads without pready
   start 1: control outputs differ from start 0, first on this edge:
     start 0: 201.0 ns (all resets held): valid 0 first 0 last 0 abort 0 pready 0 pslverr 0
     start 1: 201.0 ns (all resets held): valid 0 first 0 last 0 abort 0 pready 1 pslverr 0
   START STATES FAIL: 1 of 3 two-state runs differ or failed

With the ``waiting`` reset dropped, the four-state run still passes, and the two-state runs fail
at the same time as the netlist half did in the fault run::

   start 1: control outputs differ from start 0, first on this edge:
     start 0: 676.0 ns (all resets released): valid 0 first 0 last 0 abort 0 pready 0 pslverr 0
     start 1: 676.0 ns (all resets released): valid 0 first 0 last 0 abort 0 pready 1 pslverr 1
   START STATES FAIL: 2 of 3 two-state runs differ or failed

The clean RTL prints ``RESET CHECK PASS: control outputs known in all 10 phases`` and
``START STATES PASS: control outputs alike from all 3 starts``. It also passed with
``CHECK_SEED`` set to 2, 7 and 13, and the whole RTL check takes about 1 s.

Scan check
~~~~~~~~~~

Without ``scan_chains.txt`` beside the netlist, ``scan_chains.py`` held the chains to the flop
count alone and still passed. A missing record is now a failure of the trace, whether it was
looked for beside the netlist or named with ``--record``. The make rule passes ``SCAN_RECORD`` as
``--record`` when it is set, so that a record kept elsewhere can still be used. The bad input was
a copy of ``6_final.v`` in a folder of its own.

VT mix
~~~~~~

``scripts/vt_mix.py`` showed a share over the limit only by its exit status. It now prints a
``FAIL`` line with the share and the limit before it exits with 1. The passing output is
unchanged.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Check
     - Input
     - Before (exit)
     - After (exit)
   * - reset-check-rtl
     - clean RTL
     - ``RESET CHECK PASS`` (0)
     - ``RESET CHECK PASS``, ``START STATES PASS: control outputs alike from all 3 starts`` (0)
   * - reset-check-rtl
     - ``apb_pready`` reset dropped
     - ``RESET CHECK PASS`` (0)
     - ``RESET CHECK FAIL: 2 phases``, 100 of 100 edges unknown with all resets held, start 1
       differs at 201.0 ns (2)
   * - reset-check-rtl
     - ``sb_valid`` reset dropped
     - ``RESET CHECK PASS`` (0)
     - ``RESET CHECK FAIL: 2 phases``, 100 of 100 edges unknown with all resets held, start 1
       differs at 201.0 ns (2)
   * - reset-check-rtl
     - ``waiting`` reset dropped
     - ``RESET CHECK PASS`` (0)
     - four-state pass, starts 1 and random:1 differ at 676.0 ns,
       ``START STATES FAIL: 2 of 3`` (2)
   * - reset-check-netlist
     - clean ``6_final.v`` and the AO32 fault
     - pass (0) and ``RESET CHECK FAIL: 9 phases ... 2 reads without pready`` (2)
     - unchanged, the same lines (0 and 2)
   * - scan-check
     - ``6_final.v`` with its record
     - ``SCAN SHIFT PASS: 13 chains, 4696 shifts`` (0)
     - the same (0), and also with the record named by ``SCAN_RECORD`` (0)
   * - scan-check
     - ``6_final.v`` without a record
     - ``no stitching record at build/norecord/scan_chains.txt: lengths are checked against the
       flop count only``, ``scan check passed in 8 s`` (0)
     - ``FAIL: no stitching record at build/norecord/scan_chains.txt, so the chains cannot be
       checked against the stitching (name one with --record, or SCAN_RECORD in make)``,
       ``scan check FAILED in 7 s`` (2)
   * - vt-mix
     - final DEF
     - ``SLVT share 2.0% of 72233 cells, limit 28%`` (0)
     - the same (0)
   * - vt-mix
     - every third LVT cell made SLVT
     - ``SLVT share 34.7% of 72233 cells, limit 28%`` (2)
     - the same and ``FAIL: SLVT share 34.7% is over the limit of 28%`` (2)

The scan fault of the fault runs (chain 9 broken after ``buffer_word[115]``) still fails with
``SCAN SHIFT FAIL: 1 of 13 chains``.

Not covered
~~~~~~~~~~~

- The two-state runs compare only the six control outputs (``sb_valid``, ``sb_first``,
  ``sb_last``, ``sb_abort``, ``apb_pready``, ``apb_pslverr``). A register without a reset whose
  value reaches none of them within the bench's sequence, or reaches only ``apb_prdata`` or
  ``sb_data``, is still not seen.
- The start module names the synchronizer's own registers. A renamed stage stops the RTL run at
  compile time, so the check fails rather than passing quietly.
- The simulator marks its two-state mode as a trial in this release. The random start uses one
  seed a run, and the all-zero and all-one starts carry the detection of single bits.
- The three RTL faults were not synthesized, so the netlist half was run only on the clean final
  netlist and on the AO32 fault.
- CI's scan step reads the placement's netlist, whose record the placement writes beside it. That
  step was not run here.

Finding 2: worst paths by group
-------------------------------

The block closes its core clock at 1.0 GHz with +36.7 ps of setup slack at SS
and +8.5 ps of hold slack at FF. We grouped the worst paths of the run 005
layout (commit 0db27c4) by the unit that holds their registers, using
``scripts/path_report.tcl`` (``make path-report``). It times the layout one
mode and corner per session with sign-off's parasitics and the mode's
constraints, so the propagated clocks, the 5% derates and the 10% on the SRAMs
are those of sign-off. Setup is read at SS and hold at FF. Depth counts the
cells after the launching register or port, and the shares are of the data
path alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Start
     - End
     - Depth
     - Cell / wire (%)
     - Slack (ps)
     - Limited by
   * - Tap update loop, setup
     - ``u_lms/window_4[61]``
     - ``u_lms/upper_5[254]``
     - 18
     - 99 / 1
     - +40.4
     - Full adders of the error x window product, one FAx1 at 120 ps. The
       capture clock is 33 ps ahead of the launch and CRPR returns 18 ps.
   * - Blind phase search, setup
     - ``u_carrier/r_s2[12]``
     - ``u_carrier/u_bps/test[329]``
     - 20
     - 100 / 0
     - +36.5
     - A chain of 11 FAx1 in the test rotations, one at 119 ps on an 84 ps
       input slew. The 33 ps of skew is all returned by CRPR.
   * - SRAM reads, setup
     - ``u_ctx0/u_macro`` (``rd_out[27]``)
     - ``u_context/u_registers/indirect_result[27]``
     - 4
     - 97 / 3
     - +419.4
     - The macro's clock-to-output, 240 ps with the 10% derate.
   * - Input ports, setup
     - ``grant_onu[4]``
     - ``u_context/u_sequencer/grant_onu_q[4]``
     - 5
     - 100 / 0
     - +216.0
     - Four hold buffers (128 ps) from the repair at FF.
   * - Output ports, setup
     - ``u_carrier/u_preamble/counts[51]``
     - ``scan_out[7]``
     - 5
     - 83 / 17
     - +216.8
     - The 400 ps output budget. Sign-off reads +243.2 ps.
   * - Crossings, max delay
     - ``u_ingress/u_reader/rd_gray[4]``
     - ``u_ingress/g_lane[0].u_writer/u_rd_sync/meta[4]``
     - 3
     - 98 / 2
     - +578.5
     - The 800 ps bound of the Gray pointer, far from reach.
   * - Hold, func and shift
     - ``scan_in[0]``
     - ``u_context/g_ctx_port[0].u_port/channel[70]`` (SI)
     - 2
     - 90 / 10
     - +8.8
     - A port with no external hold time, whose capture register sits 19 ps
       later in the tree than the budget's reference register.
   * - Shift, setup
     - ``u_ingress/u_reader/rd_gray[4]``
     - ``u_ingress/g_lane[0].u_writer/u_rd_sync/meta[4]``
     - 3
     - 98 / 2
     - +578.5
     - The same crossing. Shift paths of the chains have more than 5 ns.

The five worst setup paths of the block are all in these two groups, from
+36.5 to +41.8 ps, and every other group has more than 200 ps. Both groups
are carry-save adder trees, and the wires add nothing of note to them.
The load of the wires sits in the cells' delays, and no net on either path
carries more than 18 fF. The SRAM figures rest on typical-only views and are
estimates.

The router's timer reads the internal paths within 0.2 ps of sign-off and the
hold path 0.3 ps higher. It reads ``scan_out[7]`` 26 ps lower, because its
port budget for that chain counts from another reference register
(``u_timing/window[24]``, 201 ps early at SS) than sign-off's
(``u_ingress/g_deskew[3].u_deskew/history[43]``, 234 ps). This was not
pursued further, because that path has over 200 ps of slack.

What we would try next for margin:

* Vt swaps on the two adder trees. The loop's path has two SLVT cells of 18
  and the search's none of 20, and the block uses 2.0% SLVT against a limit
  of 28%. A setup margin of about 30 ps in the route stage's repair would
  let the repair make those swaps.
* Faster sum outputs in the adder trees. FAx1 is the only full adder in the
  kit, and its sum output is slowest where it drives more than one load (the
  119 and 120 ps stages). Sizing the fanout behind it, or mapping those bits
  to XOR and MAJ cells, would shorten the stage.
* Useful skew on the LMS capture registers. The loop's capture registers
  (``u_lms/upper_5``, ``u_lms/lower_5``) are clocked 33 ps before the
  launching window registers and get only 18 ps back by CRPR. A leaf buffer
  that delays them by about 10 ps would give that to setup. Their hold
  slack at FF is at least 13.1 ps, so about 3 ps would be left there, and
  hold must be read again afterwards.
* Hold on ``scan_in[0]``. The route stage's estimate read this path at
  +31 ps, so the hold margin never reached it. It is best mended by an ECO
  round on extracted parasitics, once the flow extracts as sign-off does
  (see the correlation section).

The report comes from the router's timer only. OpenROAD cannot read the
router's database, and it stopped with a segmentation fault when the same
script read the DEF.

Finding 3: flow and sign-off correlation
----------------------------------------

The flow repairs hold to a 14 ps margin, because sign-off had read hold lower
than the flow's own final report. On the run 005 layout (commit 0db27c4) that
report reads +30.5 ps of setup and +12.2 ps of hold, with both corners loaded
in one session, the flow constraints and the flow's own extraction. Sign-off
reads +36.7 ps of setup at SS and +8.5 ps of hold at FF, one mode and corner
per session. The worst setup path is the same in both (``u_carrier/r_s2[12]``
to ``u_carrier/u_bps/test[329]``). Sign-off's worst hold path, ``scan_in[0]``
to the scan input of ``u_context/g_ctx_port[0].u_port/channel[70]``, reads
+12.4 ps in the flow, 0.2 ps above the flow's worst.

We timed the same layout in separate sessions of two threads, each changing
one factor of the flow's report toward sign-off's. Both readings were first
reproduced to the tenth of a picosecond.

.. list-table:: Readings of the same layout
   :header-rows: 1

   * - Reading
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - Flow's final report (finish stage log)
     - +30.5
     - +12.2
   * - Flow's report, reproduced
     - +30.5
     - +12.2
   * - Sign-off (report of the run)
     - +36.7
     - +8.5
   * - Sign-off, reproduced in OpenROAD
     - +36.7
     - +8.5
   * - Flow's report with the proposed extraction
     - +36.5
     - +8.3

.. list-table:: One factor changed from the flow's report
   :header-rows: 1

   * - Factor
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Effect
   * - Sign-off's parasitics in place of the flow's
     - +36.5
     - +8.3
     - +6.0 and -3.9 ps, the whole gap
   * - 5% derate removed
     - +74.3
     - +15.1
     - None between the two, since the flow's SDC carries the same derate
   * - 5% in place of 10% on the SRAMs
     - +30.5
     - +12.2
     - None on the worst paths. The worst SRAM read goes from +417.3 to
       +428.2 ps
   * - CRPR off
     - -3.0
     - -5.2
     - None between the two, since both have it on
   * - One corner per session
     - +30.5
     - +12.2
     - None on the worst paths. ``scan_in[0]`` goes from +12.4 to +14.4 ps
       with another reference register for its budget
   * - Functional constraints in place of the flow's
     - +30.5
     - +12.2
     - None at SS and FF hold. FF setup goes from +301.3 to +313.5 ps, as
       the scan enable is no longer free
   * - Parasitics read before the constraints
     - +30.5
     - +11.9
     - -0.3 ps, another reference register
   * - OpenROAD's timer in place of the router's, same files
     - +30.6
     - +12.2
     - +0.1 ps
   * - Layout read from DEF in place of the database
     - +30.5
     - +12.2
     - None

Both sides read the clock uncertainty from the same constraints and propagate
the clocks, so neither was varied.

Cause
~~~~~

The gap is the extraction. The router's own extractor and OpenROAD's, which
sign-off runs, read the same routing with the kit's one rules file. The
router's gives 77.1 pF of wire capacitance where OpenROAD's gives 70.4 pF
(9.6% more, and 14% more on the median net), with resistance within 2%.
OpenROAD's extraction of the flow's DEF, with the kit's via resistances,
equals sign-off's parasitics line for line. None of the router's own
extraction options came close. Its older engine versions gave 6.6% more
capacitance, and a shorter coupling reach brought the total to within 1.5%
but left the median net 5.7% high.

The extra capacitance makes setup read 6 ps worse, so the flow is
pessimistic there. On hold it mostly cancels between data and clock, but not
on ``scan_in[0]``. There a hold buffer (HB1xp67) drives 7 fF to the register,
so the data reads 2.2 ps slower and the capture clock 2.0 ps earlier, and the
flow reads that path 4.0 ps above sign-off. This is the "about 5 ps" that the
hold margin was set for.

.. list-table:: Per endpoint, sign-off minus flow
   :header-rows: 1

   * - Endpoints
     - Flow as it stands
     - With sign-off's extraction
   * - Hold at FF, 11,347 under 25 ps
     - median -0.3 ps, lowest -4.0 ps
     - median 0.0 ps, lowest -0.5 ps
   * - Setup at SS, 101 under 60 ps
     - median +7.3 ps, lowest +3.6 ps
     - median +0.1 ps, lowest -0.1 ps

What remains (up to 0.5 ps) comes from the port budgets' reference register,
which each timer chooses with its own version of the mean-arrival procedure.

Change
~~~~~~

The flow now extracts as sign-off does, and the rest of the flow stays with
the router:

* ``flow/extract.tcl`` runs in OpenROAD after the finish and ECO stages. It
  reads the stage's DEF with the kit's LEFs and via resistances and writes one
  SPEF per corner from the kit's rules.
* ``flow/report.tcl`` times the stage on those parasitics in the router, with
  both corners and ``read_spef -corner`` for each, as the finish stage did.
* The finish and ECO stages lose their own extraction and report, and both
  scripts are in the stages' input stamps.

On the same layout (the DEF is byte-identical) the new extraction equals
sign-off's parasitics line for line, apart from the date, and the flow's
final report reads +36.5 ps of setup and +8.3 ps of hold, against sign-off's
+36.7 and +8.5. The views, the clock and Gray-bus reports, the ECO round and
the model check now take the same parasitics as sign-off.

.. list-table:: Flow and sign-off on the run 005 layout
   :header-rows: 1

   * - Reading
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - Flow's final report, router's extraction
     - +30.5
     - +12.2
   * - Flow's final report, OpenROAD's extraction
     - +36.5
     - +8.3
   * - Sign-off
     - +36.7
     - +8.5

The hold margin of the route stage's repair stays at 14 ps. It now has only
to cover the step from the global-route estimate, on which that repair runs,
to the extraction. Of the endpoints that the estimate put within 6 ps of the
margin, none read more than 3.7 ps below it at sign-off, so an 8 ps margin
would probably serve. We did not lower it, because that changes the layout
and rests on this one layout until a run from the route stage to sign-off
shows it. The exception is ``scan_in[0]``, which the estimate read at +31 ps
(12 fF on the buffer's net, against 7 fF extracted), so no practical margin
reaches it. A path like this is now seen in the flow's own final report and
can be mended by an ECO round on the extracted parasitics.

Finding 4: the layout picture by unit
-------------------------------------

The picture in the README is now drawn by ``scripts/layout_picture.py``
(``make picture``) from the routed DEF, with every placed cell coloured by
the unit in its instance name, the six macros outlined and named, the pin
groups on their edges, and a legend with each unit's share of cell area.
The script prints each unit's centroid and the span of its cell centres
from the 10th to the 90th percentile, because every unit has a few cells
pulled out to a port or a macro pin. Coordinates are in um from the lower
left corner of the die (run 005).

.. image:: ../doc/figures/layout.png

=====================  =======  ==========  ===============  ===============
Unit                   Share    Centroid    Span in x        Span in y
=====================  =======  ==========  ===============  ===============
Ingress                12.5%    20, 40      6 to 38          11 to 76
Timing loop            5.3%     52, 58      30 to 131        40 to 76
Equalizer              15.1%    37, 107     16 to 57         85 to 129
LMS update             20.1%    99, 117     69 to 145        96 to 138
Carrier                28.2%    181, 83     162 to 205       29 to 124
Context manager        10.4%    126, 80     82 to 151        23 to 122
Other                  8.4%     106, 84     23 to 190        32 to 130
=====================  =======  ==========  ===============  ===============

Against the floorplan of the specification, most units sit where the data
flow puts them. The lanes enter on the west edge in the planned order, lane
0 northmost, and the ingress fills the south-west corner. The carrier holds
the east strip above and beside the statistics macros, and the soft output
register (centroid 210, 82) stands against the ``sb_*`` pins at y = 81 to
83 um. The context manager fills both register channels and the space above
``u_ctx2`` and ``u_ctx3``, beside its SRAMs. Its register file (137, 91) and
APB slave (122, 136) sit near the APB pins on the north edge rather than in
the east strip that the plan names. The LMS update runs along the band above
the macro row as planned.

Three placements depart from the plan:

- The equalizer was planned in the band above the macro row but sits in the
  north-west corner above the ingress, west of the LMS update. The band holds
  the LMS update, which is larger than planned, and the path turns north
  after the timing loop and then runs east along the north band to the
  carrier.
- The lane writers keep the lane order, but their centroids lie 21 to 62 um
  south of their pins (lane 0 at y = 70 um, lane 3 at 13 um). Only the port
  registers and 25 flip-flops of lane 0 lie near its pins.
- The timing loop has 589 cells east of x = 100 um, among them 93 of the 94
  cells of its loop filter, 317 of them in the channel between ``u_ctx2`` and
  ``u_ctx3``.

None of these costs timing in this run: the lane paths meet their budgets,
and the lane clocks stay within 88 to 115 ps at SS with at most 21.7 ps of
skew. The cells take 10,525 um2 against the 8,000 um2 of the plan, and the
carrier alone takes 2,966 um2, more than the 2,170 um2 planned for the whole
east strip, so the regions of the plan no longer hold their units. Region
guides for the equalizer and the lane writers would be the first change to
try at the next layout, judged at placement. The picture cannot show where
the derotation stage of the LMS update sits, because its cells carry no name
of their own after synthesis.

Hand-off views on this layout
-----------------------------

``make views`` now writes the timing models by mode (func at SS, TT and FF,
shift at SS and FF), each in a session with one corner loaded and without
the port drivers, the abstract, the interface constraints of each mode, and
the clock reports. Three builds at 2 threads and one at 4 from the same
final database gave byte-identical LEF, models, netlist and clock reports,
and no writer puts a date into them. ``make check-views`` timed six ports in
each model and on the routed block with its parasitics, same mode and
corner, and found the largest difference at 0.25 ps over 60 rows:

.. code-block:: text

   port           mode   corner arc      model ps   block ps  diff ps  verdict
   apb_pready     func   ss     late       216.67     216.51     0.16  ok
   grant_onu[3]   func   ss     setup      -15.48     -15.51     0.03  ok
   lane1_data[6]  func   ss     setup      -33.49     -33.52     0.03  ok
   sb_valid       func   ss     late       366.31     366.30     0.01  ok
   scan_out[12]   func   ss     early      381.51     381.74    -0.23  ok
   lane1_data[6]  shift  ff     setup      -23.40     -23.40     0.00  ok
   tolerance: 2.0 ps or 2.0% of the block figure; 0 misses

The check failed as it should on a copy of the func SS model with one setup
value moved by 10 ps (``grant_onu[3] func ss setup -5.48 -15.51 10.03
OVER``, exit 1). Its first run showed that the models carry the 5% derate in
their setup and hold arcs but not in their delay arcs, so the check derates
the models' delays as a top would, and the integration notes say so. The
func and shift models are equal apart from their names, because the kit's
scan flip-flops do not tie their scan-input checks to the scan enable.

These figures are from the models written with the router's extraction. The
views are rebuilt with the extraction above before release 1.0, and run 006
records the check on them.

Finding 5: documents
--------------------

The specification's table of project scripts now names each script with its
make target, all in place and each seen to fail on a bad input. The budgets
give the as-built area, outline, clock insertion, power and drop beside the
plan. The integration notes had a core of about 201 x 134 um and said that
the finish and views stages had not been run. They now give the outline and
the pin map measured on the layout, the views by mode, the model check, the
interface constraints, the insertion per clock, power on the workload at SS
and the drop per rail, each from run 005. The design review record's outline
figure is that of the frozen netlist.
