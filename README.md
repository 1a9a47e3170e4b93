# Kilauea-UPT

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in an
OLT line terminal. It takes four 500 MHz ADC lanes (XI, XQ, YI, YQ), aligns
them, recovers the symbol timing, separates the polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise by blind phase search, and sends 20-bit soft bits (two DP-QPSK symbols
of two 5-bit LLRs) to the FEC decoder at 1 GBd. Each burst starts from its
ONU's state, kept in six SRAM macros. The block is a flat ASAP7 layout at a
1.0 GHz core clock.

![Layout of the routed block](doc/figures/layout.png)

The routed block of run 003 (commit 7c20e4a): the four context macros along
the south edge as two facing pairs with their register channels, the
statistics macros at the south-east, lanes entering on the west edge and soft
bits leaving on the east edge. The picture is made by `make picture` and
reduced to 720 pixels.

**Status: signed off.** `signoff run signoff/kilauea_upt.toml` gave SIGNOFF
PASS (28 checks passed) on the layout of commit 7c20e4a in run 004, and every
own check of `make signoff` passed on the same layout (run 003).

## Targets and results

Figures come from runs 003 and 004 (layout of commit 7c20e4a), from
the sign-off report unless a row names one of the project's own scripts.
Figures that touch the SRAMs rest on typical-only views and are estimates.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +36.7 / +282 / +315 ps |
| Setup slack, shift, SS | >= 0 | +579 ps |
| Hold slack, every mode and corner (worst: FF) | >= 0 | +8.5 ps |
| Throughput (`FIGURE symbols_per_cycle`, workload run) | 1.0 | 1.0 |
| Core clock insertion delay, SS, all sinks (clock report) | <= 350 ps | 193 to 252 ps |
| Lane clock insertion delay, SS (clock report) | <= 350 ps | 88 to 115 ps |
| Skew within a domain, SS, all sinks with SRAMs and gated branches (clock report) | <= 80 ps | 58.5 ps core, 21.7 ps lanes, 12.5 ps APB |
| Gray pointer buses, worst delay and bit-to-bit spread, SS and FF (Gray-bus report) | <= 800 ps, <= 150 ps | 194.9 ps, 74.8 ps |
| Tap update, equalizer output to taps (RTL assertion, every bench run in the simulator) | <= 8 cycles | 7 cycles |
| Burst preload, grant strobe to loaded state (RTL assertion, every bench run in the simulator) | <= 6 cycles | loaded at edge 5 |
| Static IR drop per rail, SS | <= 2% | 0.65% VDD, 0.64% VSS |
| SLVT share of cells (Vt-mix script) | <= 28% | 2.0% |
| Outline (floorplan check) | 1.5:1, long side east-west | 213.1 x 142.0 um core |
| Utilization at floorplan (floorplan check) | 53% | 53.0% (56.1% routed) |
| Routing layers | signals M1 to M7, power M8 and M9 | as required |
| Router and DRC violations | 0 | 0 |
| Placed cells (planned about 50,000) | ceiling 100,000 | 72,233 |
| Coverage of lines and branches | >= 90% | 97.3%, 95.0% |
| Mutants caught, all modules and control | >= 85%, >= 70% | 100%, 100% |

## What is closed and what is open

Closed: every sign-off check in both modes (func and shift) at SS, TT and
FF, with extracted parasitics and 5% OCV, and every target in the table
above. The review findings R1 to R14 and the second review's six cases are
fixed, each with the run that covers it (`doc/design_review.rst`).

Open, and known weaknesses:

- Size bar: the locked `cells` = 100,000 is the size reference (twice the
  estimate of about 50,000 placed cells), and the sign-off allows 1.5 times
  that, 150,000 synthesized cells; the frozen netlist has 62,009.
- The planned unit sizes were low: at `TAPS` = 2, the nearest setting to
  50,000, the block has 72,233 placed cells (`runs/001-synthesis-taps.rst`).
- Equivalence runs in its settled mode, because synthesis prunes 103 register
  bits that nothing reads (low bits of wider arithmetic).
- The RTL assertions on the tap update and the preload are judged only after
  a reset has acted.
- DRC ran on 66 of the die's 330 windows, as the sign-off draws them, and the
  SRAM figures rest on typical-only views.

RTL freeze: the RTL is frozen at commit 481d7e9. Any later RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. At freeze the synthesized netlist has 62,009 cells (11,018
registers) and 8,788 um2 of cells plus 6,320 um2 of macros; 53% utilization
and 1.5:1 give a core of 213.1 x 142.0 um and a die of 217.4 x 146.3 um,
which the flow derives from the netlist.

## Using the repository

The project needs the `signoff` command (the sign-off), the four tools listed
in `tools/README.rst` (versions and which tool runs each step), OpenROAD,
Verilator, Yosys and KLayout, and the ASAP7 kit and flow scripts at
`/opt/orfs/flow`. Rumur (a Debian package) runs the context-store models.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, design, bench, coverage and mutants; the flow through global placement; equivalence of the placed netlist with the RTL; the early sign-off; the floorplan check; the scan shift simulation |
| `make finish` | Synthesis to GDS in `build/flow` |
| `make views` | Hand-off views in `build/flow/views`: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Synthesis to GDS and views, then the sign-off and the project's own checks: scan shift, four-state reset, clock insertion and skew, Gray buses, Vt mix, floorplan |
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
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, ECO and views |
| `scripts/` | The project's own checks and the trig table generator |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table and run records |
| `tools/` | Tool include, synthesis script, equivalence job, tool notes |
