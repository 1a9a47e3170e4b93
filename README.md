# Kilauea-UPT

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in an
OLT line terminal. It takes four 500 MHz ADC lanes (XI, XQ, YI, YQ), aligns
them, recovers the symbol timing, separates the polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise by blind phase search, and sends 20-bit soft bits (two DP-QPSK symbols
of two 5-bit LLRs) to the FEC decoder at 1 GBd. Each burst starts from its
ONU's state, kept in six SRAM macros. The block is a flat ASAP7 layout at a
1.0 GHz core clock.

![Layout of release 1.4, cells coloured by unit, the spares used by its fix marked](doc/figures/layout_1.4.png)

The routed block of release 1.4, with the cells coloured by unit and the
twelve spare cells that its fix uses in black. The context macros lie along
the south edge, lanes enter on the west and soft bits leave on the east.

## Targets and results

Release 1.1 is a functional ECO on release 1.0's routed layout, release 1.2
a power recovery ECO on release 1.1's, release 1.3 adds spare cells to
release 1.2's layout for later metal-only fixes, and release 1.4 holds the
SRAM macros idle in test mode with a fix in the metal layers alone, made
with those spares. The [release notes](doc/releases.rst) describe each
release and its known weaknesses. Each figure comes from the sign-off run at
the head of its column, except release 1.0's macro power and leakage, which
come from run 007's sign-off of release 1.0, whose figures equal run 006's.
Run 012 rebuilt releases 1.0 to 1.3 from a clean checkout and gave the same
figures. The sign-off report gives every figure unless a row names one of the
project's own scripts. Figures that touch the SRAMs rest on typical-only
views and are estimates.

| Target (the specification's) | Limit | Release 1.4 (896222c), run 013 | Release 1.3 (38d9c46), run 010 | Release 1.2 (106d10c), run 008 | Release 1.1 (025c8ec), run 007 | Release 1.0 (b473935), run 006 |
|---|---|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +37.6 / +262 / +302 ps | +37.6 / +262 / +302 ps | +37.7 / +263 / +302 ps | +36.7 / +282 / +315 ps | +36.7 / +282 / +315 ps |
| Setup slack, shift, SS | >= 0 | +547 ps | +547 ps | +547 ps | +579 ps | +579 ps |
| Hold slack, every mode and corner (worst: FF) | >= 0 | +11.6 ps | +11.6 ps | +11.6 ps | +9.0 ps | +8.5 ps |
| Throughput (`FIGURE symbols_per_cycle`, workload run) | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Core clock insertion delay, SS, all sinks (clock report) | <= 350 ps | 194 to 254 ps | 194 to 254 ps | 194 to 254 ps | 195 to 255 ps | 194 to 254 ps |
| Lane clock insertion delay, SS (clock report) | <= 350 ps | 87 to 114 ps | 87 to 114 ps | 87 to 114 ps | 87 to 114 ps | 87 to 114 ps |
| Skew within a domain, SS, all sinks with SRAMs and gated branches (clock report) | <= 80 ps | 59.7 ps core, 21.0 ps lanes, 12.6 ps APB | 59.7 ps core, 21.0 ps lanes, 12.6 ps APB | 59.8 ps core, 21.0 ps lanes, 12.6 ps APB | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB |
| Gray pointer buses, worst delay and bit-to-bit spread, SS and FF (Gray-bus report) | <= 800 ps, <= 150 ps | 221.3 ps, 100.5 ps | 221.3 ps, 100.5 ps | 221.3 ps, 100.5 ps | 190.1 ps, 72.9 ps | 190.1 ps, 72.9 ps |
| Tap update, equalizer output to taps (RTL assertion, every bench run in the simulator) | <= 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Burst preload, grant strobe to loaded state (RTL assertion, every bench run in the simulator) | <= 6 cycles | loaded at edge 5 | loaded at edge 5 | loaded at edge 5 | loaded at edge 5 | loaded at edge 5 |
| Static IR drop per rail, SS | <= 2% | 0.28% VDD, 0.28% VSS | 0.28% VDD, 0.28% VSS | 0.28% VDD, 0.28% VSS | 0.65% VDD, 0.64% VSS | 0.65% VDD, 0.64% VSS |
| Power on the workload, SS (SRAM share an estimate; each release's own goal) | <= 32.51 mW (1.4), <= 32.71 mW (1.3), <= 34.0 mW (1.2) | 32.474 mW | 32.47 mW | 32.4 mW | 49.6 mW | 49.5 mW |
| Power of the six macros, SS (estimate; each release's own goal) | <= 23.797 mW (1.4), <= 23.80 mW (1.3), <= 24.5 mW (1.2) | 23.7965 mW | 23.80 mW | 23.8 mW | 39.9 mW | 39.9 mW (run 007) |
| Leakage, SS (each release's own goal) | <= 1.2038 mW (1.4), <= 1.205 mW (1.3), <= 1.4 mW (1.2) | 1.20375 mW | 1.204 mW | 1.19 mW | 1.72 mW | 1.71 mW (run 007) |
| SLVT share of cells (Vt-mix script) | <= 28% | 2.0% | 2.0% | 2.1% | 2.1% | 2.0% |
| Outline (floorplan check) | 1.5:1, long side east-west | 213.1 x 142.0 um core | 213.1 x 142.0 um core | 213.1 x 142.0 um core | 213.1 x 142.0 um core | 213.1 x 142.0 um core |
| Die area at RTL freeze (outline goal) | <= 31,815 um2 | 31,814.9 um2 | 31,814.9 um2 | 31,814.9 um2 | 31,814.9 um2 | 31,814.9 um2 |
| Utilization at floorplan (floorplan check) | 53% | 53.0% (56.9% routed) | 53.0% (56.9% routed) | 53.0% (56.2% routed) | 53.0% (56.2% routed) | 53.0% (56.1% routed) |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | as required | as required | as required | as required |
| Router and DRC violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Synthesized cells (size reference 50,000) | <= 75,000 | 62,891 (73,989 placed) | 62,932 (73,989 placed) | 62,932 (72,521 placed) | 62,805 (72,519 placed) | 62,009 (72,233 placed) |
| Coverage of lines and branches | >= 90% | 97.7%, 95.6% | 97.7%, 95.6% | 97.7%, 95.6% | 97.7%, 95.6% | 97.3%, 95.0% |
| Mutants caught, all modules and control | >= 85%, >= 70% | 100%, 95% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Timing models against the routed block (model check) | 2 ps or 2% | 0.35 ps worst of 60 | 0.36 ps worst of 60 | 0.35 ps worst of 60 | 0.29 ps worst of 60 | 0.29 ps worst of 60 |
| ECO: start cells moved or removed (each ECO's own goal) | 0 | 0 | 0 | 0 | 0 | n/a |
| ECO: cells added (own goal) | 0 (1.4), <= 1,500 (1.3), <= 20 (1.2), <= 350 (1.1) | 0 | 1,468 | 8 | 286 | n/a |
| ECO: cells resized (own goal) | 0 (1.4, 1.3), <= 50,000 (1.2) | 0 | 0 | 49,988 | 0 | n/a |
| ECO: nets rerouted (own goal) | <= 36 (1.4), <= 500 (1.3), <= 150 (1.2), <= 1,200 (1.1) | 27 | 378 | 21 | 593 | n/a |

## What is closed and what is open

Release 2.0 is in progress and not signed off. Its RTL (rtl/, with the three
register-interface mends), bench patch (eco/2.0/bench.patch), flow (fill,
leakage recovery and spare cells as stages, macro gates hung by the tree
step, the frozen outline), constraints (3 ns core to APB bound) and
sign-off configuration are committed. On the layout of commit bb6ecbf
(working build, not a clean checkout) the sign-off passed lock, design,
bench, coverage, mutants, placement, size (62,844 synthesized cells), grid,
structure, equiv, lvs, macros, rebuilt, slack (setup +45.3 ps, hold +12.6 ps
on the first full layout), corners, clocks, electrical, sdc, constrained,
exceptions, routing and drc, and failed crossings because a scan chain ended
on a synchronizer's first stage. Commit fixing the stitcher then stopped the
spare-cell stage with "chain 4 does not end on its scan output", which is
open. Power, IR, gatesim, goals and record of release 2.0 were not run, the
crossing-order report is not in the tree, and no clean-checkout run exists.
The table below is still that of releases 1.0 to 1.4.

Closed: run 012 built the five releases from a clean checkout of a866c8a,
with the sign-offs and own checks side by side in 181 minutes, and gave
SIGNOFF PASS under the release bars for releases 1.0 to 1.3, in func and
shift mode at SS, TT and FF with extracted parasitics and 5% OCV. Every own
check of the project passed on each of the five layouts, the spare-cell
report on releases 1.3 and 1.4 included. Release 1.4's sign-off failed there
because make had not built its patched RTL and resynthesized netlist. Commit
896222c builds them, and run 013 built the five layouts from a clean
checkout of it and gave SIGNOFF PASS under the release bars for release 1.4,
with every own check on its layout. Release 1.4 is commit 896222c, and the
commits after it change only documents and run records. The commits from
a866c8a to 896222c change nothing that the layouts, sign-offs and own checks
of releases 1.0 to 1.3 use but the spare report, whose new check of the
spares' marks passed on run 012's layout of release 1.3. Every target in the table is met, with the ECO goals and frozen
tables of releases 1.1 to 1.4. Release 1.4's fix changed only M1 to M4 and
the vias V1 to V3, and the frozen check holds V4 to the pad layer as in
release 1.3. The review findings R1 to R14, the second review's six
cases, the faults of the release 1.1 to 1.4 requests (C1 to C4, P1 to P5,
T1 to T5, E1 to E5) and the findings of release 1.4's fresh review (E6 to
E13) are answered in the [design review record](doc/design_review.rst),
each with the run that covers it or the reason why none does. Nothing
stands in `signoff/pending`.

Open: the SRAM figures, and release 1.2's macro saving above all, rest on
typical-only memory views and are estimates, and the access current that
release 1.4 saves in a scan test is not measured. A spare at the full reach
of its unit costs 53 to 77 ps of setup by a probe on the placement
estimate, so 3 to 27% of a unit's register endpoints need a spare from a
nearer cluster for a metal-only fix. Release 1.4 keeps the contexts through
a scan test only if the test ends with the core and APB resets as specified,
which a bench shows with the scanned APB request forced, since no
simulation loads the real chains. One control mutant
of release 1.4 survives, reasoned equivalent at the block's pins. DRC ran on
66 of the die's 330 windows, which hold only one of the fix's four tap
joints, and LVS traced metal and vias only. The release notes list every
known weakness of each release. No single run has yet signed off all five
releases at 896222c: releases 1.0 to 1.3 were signed off in run 012 and
release 1.4 in run 013.

## Using the repository

The installed `signoff` command runs the sign-off. It is one of the tools
the project needs, and only its SIGNOFF PASS counts as signed off. The
project also needs the four tools in [`tools/README.rst`](tools/README.rst)
(versions and which tool runs each step), OpenROAD, OpenSTA, Verilator,
Yosys, KLayout, the ASAP7 kit and flow scripts at `/opt/orfs/flow`, and
Rumur (a Debian package) for the context-store models.

| Command | What it does |
|---|---|---|
| `make ci` | The test command, run by `.ci/run`: release 1.2's bench copy check and release 1.4's patched copy, then lock, design, bench, coverage, mutants and the RTL reset check of releases 1.0 to 1.2 and 1.4, lock and design of release 1.3 (whose RTL and bench are release 1.2's), release 1.1's context unit bench, release 1.4's end-of-scan-test bench, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check and the scan shift simulation |
| `make signoff` | Releases 1.0 to 1.4 built in turn, synthesis or the ECO to GDS and views, and beside each next build the sign-off and the project's own checks on each layout (scan shift, reset, clock insertion and skew, Gray buses, models against the block, Vt mix, floorplan, and the spare-cell report on releases 1.3 and 1.4). `SIGNOFF_FLAGS=--release` applies the release bars, and `build/schedule` holds each step's log and times |
| `make finish` | Synthesis to GDS in `build/flow`, with the final extraction and timing report |
| `make views`, `views-commit` | Hand-off views in `build/flow/views`, then the LEF, timing models and interface constraints copied into `views/` |
| `make path-report` | Worst paths by group at SS and FF, in `build/flow/path_report.txt` |
| `make picture` | The layout picture, `doc/figures/layout.png` |
| `make ECO=1 ...`, `make ECO=1.2 ...` to `make ECO=1.4 ...` | The same targets for release 1.1 in `build/eco` and releases 1.2 to 1.4 in `build/eco12` to `build/eco14`, with views in `views/1.1/` to `views/1.4/` and pictures `layout_1.1.png` to `layout_1.4.png` |
| `make ECO=1.3 spare-report`, `make ECO=1.4 spare-report` | Spare cells by kind and unit, the distance from every logic cell to its nearest cluster, and on release 1.4 the spares its fix uses |
| `make ECO=1.4 ce-report` | Setup and hold on each macro's CE pin, in both modes at SS and FF |
| `make ECO=1.4 end-sequence-check` | The end of a scan test as the specification orders it, with a scanned APB request forced, and every context word read back |
| `make model` | The two Murphi models of the context store (outside CI) |

The documents (specification, interface, design review, integration notes
and release notes) are in `doc/`, and the runs table and run records in
`runs/`.
