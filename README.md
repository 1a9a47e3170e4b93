# Kilauea-UPT

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in an
OLT line terminal. It takes four 500 MHz ADC lanes (XI, XQ, YI, YQ), aligns
them, recovers the symbol timing, separates the polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise by blind phase search, and sends 20-bit soft bits (two DP-QPSK symbols
of two 5-bit LLRs) to the FEC decoder at 1 GBd. Each burst starts from its
ONU's state, kept in six SRAM macros. The block is a flat ASAP7 layout at a
1.0 GHz core clock.

![Layout of release 2.0, cells coloured by unit, spare cells marked](doc/figures/layout.png)

The routed block of release 2.0, with the cells coloured by unit and its
1,468 spare cells in black. The context macros lie along the south edge,
lanes enter on the west and soft bits leave on the east.

## Targets and results

Release 2.0 is a new layout from the RTL, with three mends of the register
interface (SRAM_COMMAND values, an APB access cut by a short APB reset, and
the order of the core reset and the acknowledge at the APB side). Releases
1.1 to 1.4 were ECOs on the layout of the release before; the [release
notes](doc/releases.rst) describe each release and its known weaknesses,
and the [runs table](runs/runs.rst) holds the figures of releases 1.0 to
1.3. Each figure below comes from the sign-off run at the head of its
column, a clean checkout of the commit named there; this README's figures
of release 2.0 are from run 015 on commit ac4aa34, and the commits after it
change only documents and run records. The sign-off report
gives every figure unless a row names one of the project's own scripts.
Figures that touch the SRAMs rest on typical-only views and are estimates.

| Target (the specification's) | Limit | Release 2.0 (ac4aa34), run 015 | Release 1.4 (896222c), run 013 |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +47.4 / +251 / +307 ps | +37.6 / +262 / +302 ps |
| Setup slack, shift, SS | >= 0 | +618 ps | +547 ps |
| Hold slack, every mode and corner (worst: FF) | >= 0 | +12.2 ps | +11.6 ps |
| Throughput (`FIGURE symbols_per_cycle`, workload run) | 1.0 | 1.0 | 1.0 |
| Core clock insertion delay, SS, all sinks (clock report) | <= 350 ps | 197 to 259 ps | 194 to 254 ps |
| Lane clock insertion delay, SS (clock report) | <= 350 ps | 74 to 96 ps | 87 to 114 ps |
| Skew within a domain, SS, all sinks with SRAMs and gated branches (clock report) | <= 80 ps | 61.5 ps core, 17.5 ps lanes, 11.5 ps APB | 59.7 ps core, 21.0 ps lanes, 12.6 ps APB |
| Gray pointer buses, worst delay and bit-to-bit spread, SS and FF (Gray-bus report) | <= 800 ps, <= 150 ps | 155.2 ps, 49.0 ps | 221.3 ps, 100.5 ps |
| Ordered crossings, margin of each pair at SS and FF (crossing-order report) | > 0 | 1,767.6 ps smallest | not reported |
| Tap update, equalizer output to taps (RTL assertion, every bench run in the simulator) | <= 8 cycles | 7 cycles | 7 cycles |
| Burst preload, grant strobe to loaded state (RTL assertion, every bench run in the simulator) | <= 6 cycles | loaded at edge 5 | loaded at edge 5 |
| Static IR drop per rail, SS | <= 2% | 0.28% VDD, 0.28% VSS | 0.28% VDD, 0.28% VSS |
| Power on the workload, SS (SRAM share an estimate; each release's own goal) | <= 33.45 mW (2.0), <= 32.51 mW (1.4) | 32.563 mW | 32.474 mW |
| Power of the six macros, SS (estimate; each release's own goal) | <= 24.03 mW (2.0), <= 23.797 mW (1.4) | 23.7965 mW | 23.7965 mW |
| Leakage, SS (each release's own goal) | <= 1.240 mW (2.0), <= 1.2038 mW (1.4) | 1.229 mW | 1.20375 mW |
| SLVT share of cells (Vt-mix script) | <= 28% | 3.0% | 2.0% |
| Outline (floorplan check) | 1.5:1, long side east-west | 213.1 x 142.0 um core | 213.1 x 142.0 um core |
| Die area at RTL freeze (outline goal) | <= 31,815 um2 | 31,814.9 um2 | 31,814.9 um2 |
| Utilization at floorplan (floorplan check) | 53% | 53.2% (57.0% routed) | 53.0% (56.9% routed) |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | as required |
| Router and DRC violations | 0 | 0 | 0 |
| Synthesized cells (size reference 50,000) | <= 75,000 | 62,508 (74,866 placed) | 62,891 (73,989 placed) |
| Coverage of lines and branches | >= 90% | 97.7%, 95.7% | 97.7%, 95.6% |
| Mutants caught, all modules and control | >= 85%, >= 70% | 100%, 95% | 100%, 95% |
| Timing models against the routed block (model check) | 2 ps or 2% | 0.48 ps worst of 60 | 0.35 ps worst of 60 |

## What is closed and what is open

Closed: release 2.0 is commit ac4aa34. From a clean checkout of it with an
empty build, `make signoff SIGNOFF_FLAGS=--release` built the layout from
synthesis to GDS and views and gave SIGNOFF PASS under the release bars for
kilauea_upt-2.0, in func and shift mode at SS, TT and FF with extracted
parasitics and 5% OCV, and every own check of the project passed on its
layout, the crossing-order and spare-cell reports included (run 015, in 52 minutes).
`.ci/run` passed 10 of 10 steps in a fresh clone of ac4aa34 with an empty
HOME.
Its figures equal those of run 014 in the working tree. The three faults of
release 1.4's register interface are mended in the RTL, each with a bench
run that fails on release 1.4's RTL (7 and 20 errors), and the margins of
the ordered crossings are reported on the layout. Release 1.4 stays signed
off at 896222c (run 013), and releases 1.0 to 1.4 build there. The review
findings R1 to R14, the faults of the release 1.1 to 1.4 requests and the
findings of the two fresh reviews (E6 to E13, N1 to N14) are answered in the
[design review record](doc/design_review.rst), each with the run that
covers it or the reason why none does. Nothing stands in `signoff/pending`.

Open: the SRAM figures rest on typical-only memory views and are
estimates. The block's pins moved against release 1.4 (145 of 268, up to
19.9 um along their edge), so a top must take the new abstract. The Murphi
message model does not model an abandoned APB access, the bench has no APB
master that keeps its access through an APB reset, and the fixed part of
the echo's round trip in the crossing-order report comes from analysis, not
simulation. One control mutant survives, reasoned equivalent at the block's
pins. The `rtl` check left 1,944 of 33,970 compare points (the carrier's
NCO products) to 20,000 random cycles rather than a proof. DRC ran on 66 of
the die's 330 windows, and LVS traced metal and vias only. A spare at the
full reach of its unit costs 53 to 77 ps of setup by a probe on release
1.3's placement, not repeated on this layout. The release notes list every
known weakness of each release.

## Using the repository

The installed `signoff` command runs the sign-off. It is one of the tools
the project needs, and only its SIGNOFF PASS counts as signed off. The
project also needs the four tools in [`tools/README.rst`](tools/README.rst)
(versions and which tool runs each step), OpenROAD, OpenSTA, Verilator,
Yosys, KLayout, the ASAP7 kit and flow scripts at `/opt/orfs/flow`, and
Rumur (a Debian package) for the context-store models.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the bench copy, then lock, design, bench, coverage and mutants beside the flow through global placement, then the context unit bench, the RTL reset check, the end-of-scan-test bench, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check and the scan shift simulation |
| `make signoff` | Synthesis to GDS and views, then the sign-off beside the project's own checks on the layout (scan shift, reset, clock insertion and skew, Gray buses, ordered crossings, models against the block, Vt mix, floorplan, spare cells). `SIGNOFF_FLAGS=--release` applies the release bars, and `build/schedule` holds each step's log and times |
| `make finish` | Synthesis to GDS in `build/flow`, with the final extraction and timing report |
| `make views`, `views-commit` | Hand-off views in `build/flow/views`, then the LEF, timing models and interface constraints copied into `views/` |
| `make crossing-order` | The margin of each ordered pair of synchronized bits at SS and FF, in `build/flow/views/crossing_order_report.txt` |
| `make path-report` | Worst paths by group at SS and FF, in `build/flow/path_report.txt` |
| `make spare-report` | Spare cells by kind and unit, and the distance from every logic cell to its nearest cluster |
| `make end-sequence-check` | The end of a scan test as the specification orders it, with a scanned APB request forced, and every context word read back |
| `make picture` | The layout picture, `doc/figures/layout.png` |
| `make model` | The two Murphi models of the context store (outside CI) |

Releases 1.0 to 1.4 build at commit 896222c with `make ECO=1`, `make
ECO=1.2` to `make ECO=1.4` ([patches of the releases](eco/README.rst)); their
views stay in `views/1.1/` to `views/1.4/`. The documents (specification,
interface, design review, integration notes and release notes) are in
`doc/`, and the runs table and run records in `runs/`.
