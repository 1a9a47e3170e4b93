# Kilauea-UPT

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in an
OLT line terminal. It takes four 500 MHz ADC lanes (XI, XQ, YI, YQ), aligns
them, recovers the symbol timing, separates the polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise by blind phase search, and sends 20-bit soft bits (two DP-QPSK symbols
of two 5-bit LLRs) to the FEC decoder at 1 GBd. Each burst starts from its
ONU's state, kept in six SRAM macros. The block is a flat ASAP7 layout at a
1.0 GHz core clock.

![Layout of release 1.3, cells coloured by unit, spare cells marked](doc/figures/layout_1.3.png)

The routed block of release 1.3, with the cells coloured by unit and its 71
clusters of spare cells in black. The context macros lie along the south
edge, lanes enter on the west and soft bits leave on the east.

## Targets and results

Release 1.1 is a functional ECO on release 1.0's routed layout, release 1.2
a power recovery ECO on release 1.1's, and release 1.3 adds spare cells to
release 1.2's layout for later metal-only fixes. The [release notes](doc/releases.rst)
describe each release and its known weaknesses. Each figure comes from the
sign-off run at the head of its column, except release 1.0's macro power and
leakage, which come from run 007's sign-off of release 1.0, whose figures
equal run 006's. The sign-off report gives every figure unless a row names
one of the project's own scripts. Figures that touch the SRAMs rest on
typical-only views and are estimates.

| Target (the specification's) | Limit | Release 1.3 (38d9c46), run 010 | Release 1.2 (106d10c), run 008 | Release 1.1 (025c8ec), run 007 | Release 1.0 (b473935), run 006 |
|---|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +37.6 / +262 / +302 ps | +37.7 / +263 / +302 ps | +36.7 / +282 / +315 ps | +36.7 / +282 / +315 ps |
| Setup slack, shift, SS | >= 0 | +547 ps | +547 ps | +579 ps | +579 ps |
| Hold slack, every mode and corner (worst: FF) | >= 0 | +11.6 ps | +11.6 ps | +9.0 ps | +8.5 ps |
| Throughput (`FIGURE symbols_per_cycle`, workload run) | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Core clock insertion delay, SS, all sinks (clock report) | <= 350 ps | 194 to 254 ps | 194 to 254 ps | 195 to 255 ps | 194 to 254 ps |
| Lane clock insertion delay, SS (clock report) | <= 350 ps | 87 to 114 ps | 87 to 114 ps | 87 to 114 ps | 87 to 114 ps |
| Skew within a domain, SS, all sinks with SRAMs and gated branches (clock report) | <= 80 ps | 59.7 ps core, 21.0 ps lanes, 12.6 ps APB | 59.8 ps core, 21.0 ps lanes, 12.6 ps APB | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB |
| Gray pointer buses, worst delay and bit-to-bit spread, SS and FF (Gray-bus report) | <= 800 ps, <= 150 ps | 221.3 ps, 100.5 ps | 221.3 ps, 100.5 ps | 190.1 ps, 72.9 ps | 190.1 ps, 72.9 ps |
| Tap update, equalizer output to taps (RTL assertion, every bench run in the simulator) | <= 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Burst preload, grant strobe to loaded state (RTL assertion, every bench run in the simulator) | <= 6 cycles | loaded at edge 5 | loaded at edge 5 | loaded at edge 5 | loaded at edge 5 |
| Static IR drop per rail, SS | <= 2% | 0.28% VDD, 0.28% VSS | 0.28% VDD, 0.28% VSS | 0.65% VDD, 0.64% VSS | 0.65% VDD, 0.64% VSS |
| Power on the workload, SS (SRAM share an estimate; each release's own goal) | <= 32.71 mW (1.3), <= 34.0 mW (1.2) | 32.47 mW | 32.4 mW | 49.6 mW | 49.5 mW |
| Power of the six macros, SS (estimate; each release's own goal) | <= 23.80 mW (1.3), <= 24.5 mW (1.2) | 23.80 mW | 23.8 mW | 39.9 mW | 39.9 mW (run 007) |
| Leakage, SS (each release's own goal) | <= 1.205 mW (1.3), <= 1.4 mW (1.2) | 1.204 mW | 1.19 mW | 1.72 mW | 1.71 mW (run 007) |
| SLVT share of cells (Vt-mix script) | <= 28% | 2.0% | 2.1% | 2.1% | 2.0% |
| Outline (floorplan check) | 1.5:1, long side east-west | 213.1 x 142.0 um core | 213.1 x 142.0 um core | 213.1 x 142.0 um core | 213.1 x 142.0 um core |
| Die area at RTL freeze (outline goal) | <= 31,815 um2 | 31,814.9 um2 | 31,814.9 um2 | 31,814.9 um2 | 31,814.9 um2 |
| Utilization at floorplan (floorplan check) | 53% | 53.0% (56.9% routed) | 53.0% (56.2% routed) | 53.0% (56.2% routed) | 53.0% (56.1% routed) |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | as required | as required | as required |
| Router and DRC violations | 0 | 0 | 0 | 0 | 0 |
| Synthesized cells (size reference 100,000) | <= 150,000 | 62,932 (73,989 placed) | 62,932 (72,521 placed) | 62,805 (72,519 placed) | 62,009 (72,233 placed) |
| Coverage of lines and branches | >= 90% | 97.7%, 95.6% | 97.7%, 95.6% | 97.7%, 95.6% | 97.3%, 95.0% |
| Mutants caught, all modules and control | >= 85%, >= 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Timing models against the routed block (model check) | 2 ps or 2% | 0.36 ps worst of 60 | 0.35 ps worst of 60 | 0.29 ps worst of 60 | 0.29 ps worst of 60 |
| ECO: start cells moved or removed (each ECO's own goal) | 0 | 0 | 0 | 0 | n/a |
| ECO: cells added (own goal) | <= 1,500 (1.3), <= 20 (1.2), <= 350 (1.1) | 1,468 | 8 | 286 | n/a |
| ECO: cells resized (own goal) | 0 (1.3), <= 50,000 (1.2) | 0 | 49,988 | 0 | n/a |
| ECO: nets rerouted (own goal) | <= 500 (1.3), <= 150 (1.2), <= 1,200 (1.1) | 378 | 21 | 593 | n/a |

## What is closed and what is open

Closed: run 010 built the four releases from a clean checkout of 38d9c46
(repeating run 009, made on a commit not in the history) and gave SIGNOFF PASS under the release bars for each, in func and shift
mode at SS, TT and FF with extracted parasitics and 5% OCV. Every own check
of the project passed on each layout, the spare-cell report on release 1.3
included, and every target in the table is met, with the ECO goals and
frozen tables of releases 1.1 to 1.3. The review findings R1 to R14, the
second review's six cases and the faults of the release 1.1 to 1.3 requests
(C1 to C4, P1 to P5, T1 to T5) are fixed, each with the run that covers it
([design review record](doc/design_review.rst)). Nothing stands in
`signoff/pending`.

Open: the SRAM figures, and release 1.2's macro saving above all, rest on
typical-only memory views and are estimates. A spare at the full reach of
its unit costs 53 to 77 ps of setup by a probe on the placement estimate, so
3 to 27% of a unit's register endpoints need a spare from a nearer cluster
for a metal-only fix. DRC ran on 66 of the die's 330
windows, and LVS traced metal and vias only. The release notes list every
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
| `make ci` | The test command, run by `.ci/run`: release 1.2's bench copy check, then lock, design, bench, coverage, mutants and the RTL reset check of releases 1.0 to 1.2, lock and design of release 1.3 (whose RTL and bench are release 1.2's), release 1.1's context unit bench, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check and the scan shift simulation |
| `make signoff` | For releases 1.0 to 1.3 in turn, synthesis or the ECO to GDS and views, then the sign-off and the project's own checks on that layout (scan shift, reset, clock insertion and skew, Gray buses, models against the block, Vt mix, floorplan, and the spare-cell report on release 1.3). `SIGNOFF_FLAGS=--release` applies the release bars |
| `make finish` | Synthesis to GDS in `build/flow`, with the final extraction and timing report |
| `make views`, `views-commit` | Hand-off views in `build/flow/views`, then the LEF, timing models and interface constraints copied into `views/` |
| `make path-report` | Worst paths by group at SS and FF, in `build/flow/path_report.txt` |
| `make picture` | The layout picture, `doc/figures/layout.png` |
| `make ECO=1 ...`, `make ECO=1.2 ...`, `make ECO=1.3 ...` | The same targets for release 1.1 in `build/eco`, release 1.2 in `build/eco12` and release 1.3 in `build/eco13`, with views in `views/1.1/` to `views/1.3/` and pictures `layout_1.1.png` to `layout_1.3.png` |
| `make ECO=1.3 spare-report` | Spare cells by kind and unit, and the distance from every logic cell to its nearest cluster |
| `make model` | The two Murphi models of the context store (outside CI) |

The documents (specification, interface, design review, integration notes
and release notes) are in `doc/`, and the runs table and run records in
`runs/`.
