# Kilauea-UPT

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in an
OLT line terminal. It takes four 500 MHz ADC lanes (XI, XQ, YI, YQ), aligns
them, recovers the symbol timing, separates the polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise by blind phase search, and sends 20-bit soft bits (two DP-QPSK symbols
of two 5-bit LLRs) to the FEC decoder at 1 GBd. Each burst starts from its
ONU's state, kept in six SRAM macros. The block is a flat ASAP7 layout at a
1.0 GHz core clock.

![Layout of the routed block, cells coloured by unit](doc/figures/layout.png)

The routed block of release 1.0, with the placed cells coloured by unit: the
four context macros along the south edge as two facing pairs with their
register channels, the statistics macros at the south-east, lanes entering on
the west edge and soft bits leaving on the east edge. `make picture` draws it
from the final DEF; run 005 compares it with the floorplan of the
specification.

**Release 1.0 is commit b473935.** From a clean checkout of that commit,
`make signoff SIGNOFF_FLAGS=--release` built the block and its views and gave
SIGNOFF PASS under the release bars (run 006, 30 checks passed), and every own check
of the project passed on the same layout. The hand-off to chip integration is
described in the integration notes (`doc/integration.rst`), and the
abstract, timing models and interface constraints of the release are in
`views/`.

## Targets and results

Figures come from run 006 (commit b473935), from the sign-off report unless a
row names one of the project's own scripts. Figures that touch the SRAMs
rest on typical-only views and are estimates.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +36.7 / +282 / +315 ps |
| Setup slack, shift, SS | >= 0 | +579 ps |
| Hold slack, every mode and corner (worst: FF) | >= 0 | +8.5 ps |
| Throughput (`FIGURE symbols_per_cycle`, workload run) | 1.0 | 1.0 |
| Core clock insertion delay, SS, all sinks (clock report) | <= 350 ps | 194 to 254 ps |
| Lane clock insertion delay, SS (clock report) | <= 350 ps | 87 to 114 ps |
| Skew within a domain, SS, all sinks with SRAMs and gated branches (clock report) | <= 80 ps | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB |
| Gray pointer buses, worst delay and bit-to-bit spread, SS and FF (Gray-bus report) | <= 800 ps, <= 150 ps | 190.1 ps, 72.9 ps |
| Tap update, equalizer output to taps (RTL assertion, every bench run in the simulator) | <= 8 cycles | 7 cycles |
| Burst preload, grant strobe to loaded state (RTL assertion, every bench run in the simulator) | <= 6 cycles | loaded at edge 5 |
| Static IR drop per rail, SS | <= 2% | 0.65% VDD, 0.64% VSS |
| Power on the workload, SS (SRAM share an estimate) | none | 49.5 mW |
| SLVT share of cells (Vt-mix script) | <= 28% | 2.0% |
| Outline (floorplan check) | 1.5:1, long side east-west | 213.1 x 142.0 um core |
| Die area at RTL freeze (outline goal) | <= 31,815 um2 | 31,814.9 um2 |
| Utilization at floorplan (floorplan check) | 53% | 53.0% (56.1% routed) |
| Routing layers | signals M1 to M7, power M8 and M9 | as required |
| Router and DRC violations | 0 | 0 |
| Synthesized cells (size reference 100,000) | <= 150,000 | 62,009 (72,233 placed) |
| Coverage of lines and branches | >= 90% | 97.3%, 95.0% |
| Mutants caught, all modules and control | >= 85%, >= 70% | 100%, 100% |
| Timing models against the routed block (model check) | 2 ps or 2% | 0.29 ps worst of 60 |

## What is closed and what is open

Closed: every sign-off check in both modes (func and shift) at SS, TT and
FF, with extracted parasitics and 5% OCV, under the release bars, and every
target in the table above. The review findings R1 to R14 and the second
review's six cases are fixed, each with the run that covers it
(`doc/design_review.rst`). Nothing stands in `signoff/pending`.

Open, and known weaknesses:

- The placed size is above the plan: at `TAPS` = 2, the nearest setting to
  the estimate of about 50,000, the block has 72,233 placed cells
  (`runs/001-synthesis-taps.rst`). The locked `cells` = 100,000 is the size
  reference, and the sign-off allows 1.5 times that, 150,000 synthesized
  cells, against 62,009 at freeze.
- Equivalence runs in its settled mode, because synthesis prunes 103 register
  bits that nothing reads (low bits of wider arithmetic). Of the RTL check's
  33,754 compare points, 1,941 rest on 20,000 random cycles rather than a
  proof.
- The RTL assertions on the tap update and the preload are judged only after
  a reset has acted. The reset check compares only the six control outputs
  between start states.
- The shift-mode reset crossing is listed with a reason and not verified by
  the sign-off.
- DRC ran on 66 of the die's 330 windows, as the sign-off draws them, LVS
  traced metal and vias only (the kit has no LVS deck), and the SRAM figures
  rest on typical-only views.
- The placement departs from the plan in three places without timing cost:
  the equalizer sits in the north-west corner, the lane writers lie 21 to
  62 um south of their pins, and the timing-loop filter sits in a macro
  channel (run 005). Region guides are untried.
- The route stage keeps a 14 ps hold margin. Now that the flow extracts as
  the sign-off does, 8 ps would probably serve, but it is untried.
- The func and shift timing models are equal, because the kit's scan
  flip-flops do not tie their scan-input checks to the scan enable, and the
  models carry the OCV derate in their checks but not in their delays
  (integration notes).
- Each own check was seen to fail once on a bad input (run 005). Not
  faulted: the placement stage of the floorplan check, and the netlist half
  of the reset check with the three dropped resets of the RTL run. The clock
  fault was an unrouted buffer chain, and the Gray fault scaled one net's
  parasitics.
- The worst-path report runs in the router only, whose timer picks another
  reference register for the port budgets than the sign-off (26 ps on
  `scan_out[7]`, with over 200 ps of slack).

RTL freeze: the RTL is frozen at commit 481d7e9. Any later RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. At freeze the synthesized netlist has 62,009 cells (11,018
registers) and 8,788 um2 of cells plus 6,320 um2 of macros. 53% utilization
and 1.5:1 give a core of 213.1 x 142.0 um and a die of 217.4 x 146.3 um
(31,815 um2, the outline goal), which the flow derives from the netlist.

## Using the repository

The project needs the `signoff` command (the sign-off), the four tools listed
in `tools/README.rst` (versions and which tool runs each step), OpenROAD,
OpenSTA, Verilator, Yosys and KLayout, and the ASAP7 kit and flow scripts at
`/opt/orfs/flow`. Rumur (a Debian package) runs the context-store models.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, design, bench, coverage and mutants; the RTL reset check; the flow through global placement; equivalence of the placed netlist with the RTL; the early sign-off; the floorplan check; the scan shift simulation |
| `make finish` | Synthesis to GDS in `build/flow`, with the final extraction and timing report |
| `make views` | Hand-off views in `build/flow/views`: LEF, timing models by mode and corner, interface constraints, netlist, SPEF, clock reports |
| `make views-commit` | Copies the release's LEF, timing models and interface constraints into `views/` |
| `make signoff` | Synthesis to GDS and views, then the sign-off and the project's own checks: scan shift, reset, clock insertion and skew, Gray buses, models against the block, Vt mix, floorplan. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make path-report` | Worst paths by group at SS and FF, in `build/flow/path_report.txt` |
| `make picture` | The layout picture, `doc/figures/layout.png` |
| `make model` | The two Murphi models of the context store (outside CI) |

The block is flat, so the flat timing script that a hierarchy needs does not
apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, by unit |
| `tb/` | Top-level self-checking testbench and simulation models |
| `tests/` | Vectors (`tests/cases/`), unit benches, scan and reset checks |
| `model/` | Bit-true reference model |
| `formal/` | Murphi models of the context store |
| `constraints/` | SDC by mode |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, extraction, ECO and views |
| `scripts/` | The project's own checks and reports, the layout picture, the interface constraints and the trig table generator |
| `signoff/` | Sign-off configuration, locked limits |
| `views/` | The release's abstract, timing models and interface constraints, generated by `make views-commit` |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table and run records |
| `tools/` | Tool include, synthesis script, equivalence job, tool notes |
