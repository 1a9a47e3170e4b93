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

The routed block of run 002 (commit 6e5bdc5): the four context macros along the
south edge as two facing pairs with their register channels, the statistics
macros at the south-east, lanes entering on the west edge and soft bits
leaving on the east edge.

**Status: not signed off.** The last whole sign-off run gave SIGNOFF FAIL;
the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the sign-off run named in each row, on the layout built
from the commit given there. SRAM figures rest on typical-only views and are
estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | -211 / -5 / +104 ps | 002, 6e5bdc5 |
| Hold slack, func and shift, all corners | >= 0 | +4.6 ps | 002, 6e5bdc5 |
| Throughput (`FIGURE symbols_per_cycle`) | 1.0 | 1.0 | 002, 6e5bdc5 |
| Core clock insertion delay at SS (registers) | <= 350 ps | 241 ps | 002, 6e5bdc5 |
| Clock skew within a domain at SS | <= 80 ps | 18 ps | 002, 6e5bdc5 |
| Static IR drop per rail, SS | <= 2% | 6.2% | 002, 6e5bdc5 |
| Placed cells (planned about 50,000) | ceiling 100,000 | 70,694 | 002, 6e5bdc5 |
| Utilization at floorplan | 53% | 53.0% (55.5% routed) | 002, 6e5bdc5 |
| Router and DRC violations | 0 | 0 | 002, 6e5bdc5 |

## What is closed and what is open

Closed at run 002: bench (nine runs, bit for bit against the reference
model), coverage, mutants, gate-level simulation, equivalence, routing, DRC,
LVS, grid, clocks, constraints and exceptions.

Open:

- Port paths at the slow corner: the grant and soft-bit registers must stand
  by their pins, and every port needs a buffer.
- Static IR drop of 6.2% at the statistics macros against 2%.
- The reset crossing, fixed in the RTL at 481d7e9 and not yet judged on a
  layout.

## Using the repository

The project needs the `signoff` command (the sign-off) and the four tools in
`tools/README.rst`, with OpenROAD, Verilator, Yosys and KLayout. Tool
versions and which tool runs each step are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants, the flow through global placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make finish` | Synthesis to GDS in `build/flow` |
| `make views` | Hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make model` | The two Murphi models of the context store (outside CI) |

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
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table and run records |
| `tools/` | Tool include, synthesis script, equivalence job, tool notes |
