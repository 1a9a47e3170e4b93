# Kilauea-UPT

Kilauea-UPT is the coherent burst-mode upstream tracker of one PON port in an
OLT line terminal. It takes four 500 MHz ADC lanes (XI, XQ, YI, YQ), aligns
them, recovers the symbol timing, separates the polarizations with a 2x2
butterfly equalizer adapted by DD-LMS, removes frequency offset and phase
noise by blind phase search, and sends 20-bit soft bits (two DP-QPSK symbols
of two 5-bit LLRs) to the FEC decoder at 1 GBd. Each burst starts from its
ONU's state, kept in six SRAM macros. The block is a flat ASAP7 layout at a
1.0 GHz core clock.

![Layout of release 1.2, cells coloured by unit, ECO cells marked](doc/figures/layout_1.2.png)

The routed block of release 1.2, with the placed cells coloured by unit and
the eight cells that its ECO added (the six macro clock gates at the macros'
clock pins and two buffers on the test-mode net) drawn as black squares. The
four context macros lie along the south edge as two facing pairs with their
register channels, the statistics macros at the south-east, lanes enter on
the west edge and soft bits leave on the east edge. `make ECO=1.2 picture` draws it from the final DEF,
`make ECO=1 picture` release 1.1 and `make picture` release 1.0.

**Release 1.2 is commit 106d10c.** It is release 1.1's routed layout with a
power recovery ECO: each SRAM macro's clock passes a gate enabled by the
macro's own `ce`, and cells with slack were swapped in place to the RVT cell
of the same footprint. From a clean checkout of that commit, `make signoff
SIGNOFF_FLAGS=--release` built release 1.0, release 1.1 on its layout and
release 1.2 on release 1.1's, and gave SIGNOFF PASS under the release bars for all three, with every own check of the project passing on each layout (run 008). The RTL change
is a patch in `eco/1.2/`, applied after release 1.1's patches to a copy in
`build/eco12`, and release 1.2's views are in `views/1.2/`.

**What changed for the chip.** Power on the workload at SS falls from
49.6 mW to 32.4 mW, the macros' share from 39.9 mW to 23.8 mW (23.0 mW of it
the fixed figure for IR analysis), and leakage from 1.72 mW to 1.19 mW. The
macro saving rests on the typical-only memory views, whose clock energy does
not depend on `ce`, so it is an estimate for a compiled memory. The static
IR drop falls from 0.65% to 0.28%. In scan shift, test mode holds the macro
gates open, and the macros are read and written at random as before. The
netlist and parasitics of the hand-off hold RVT cells, so a flat timing run
at the top reads the RVT Liberty too. Pins, outline and port budgets are
release 1.1's. **For software nothing changes.**

**Release 1.1 is commit 025c8ec.** It is release 1.0's routed layout with
one functional ECO: each accepted burst now runs on the configuration that
stood when it was accepted (interface specification, Register map). From a
clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` built
release 1.0, then the ECO on its layout, and gave SIGNOFF PASS under the
release bars for both (run 007), and every own check of the project passed on
both layouts. The ECO's RTL and bench changes are patches in `eco/`, applied
to a copy in `build/eco`, so release 1.0 still builds from the same checkout.
Release 1.1's views are in `views/1.1/`.

**What release 1.1 changed for software.** Release 1.0 used each configuration register
as soon as it was written, so software had to keep TIMING_LOOP, EQUALIZER,
PREAMBLE_LENGTH, the preamble patterns, CARRIER and ERROR_LIMIT unchanged
during bursts, which it cannot see. In release 1.1 they may be written at any
time: a write that the core performs on the grant edge or earlier applies to
that burst, a later one to the next accepted grant, and a running burst is
never disturbed. Readback returns the written value, and CONTROL enable and
LANE_SKEW act as before. The integration notes give the programming rules.

**Release 1.0 is commit b473935** (run 006), and its figures stand in the
table below beside those of releases 1.1 and 1.2. Its abstract, timing models and interface
constraints are in `views/`, and the hand-off is described in the
integration notes (`doc/integration.rst`).

## Targets and results

Release 1.2's figures come from run 008 (commit 106d10c), release 1.1's
from run 007 (commit 025c8ec), release 1.0's from run 006 (commit b473935;
its macro power and leakage from run 007's sign-off of release 1.0, whose
figures equal run 006's), from the sign-off report unless a row names one of
the project's own scripts.
Figures that touch the SRAMs rest on typical-only views and are estimates.

| Target (the specification's) | Limit | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +37.7 / +263 / +302 ps | +36.7 / +282 / +315 ps | +36.7 / +282 / +315 ps |
| Setup slack, shift, SS | >= 0 | +547 ps | +579 ps | +579 ps |
| Hold slack, every mode and corner (worst: FF) | >= 0 | +11.6 ps | +9.0 ps | +8.5 ps |
| Throughput (`FIGURE symbols_per_cycle`, workload run) | 1.0 | 1.0 | 1.0 | 1.0 |
| Core clock insertion delay, SS, all sinks (clock report) | <= 350 ps | 194 to 254 ps | 195 to 255 ps | 194 to 254 ps |
| Lane clock insertion delay, SS (clock report) | <= 350 ps | 87 to 114 ps | 87 to 114 ps | 87 to 114 ps |
| Skew within a domain, SS, all sinks with SRAMs and gated branches (clock report) | <= 80 ps | 59.8 ps core, 21.0 ps lanes, 12.6 ps APB | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB | 59.8 ps core, 21.0 ps lanes, 12.5 ps APB |
| Gray pointer buses, worst delay and bit-to-bit spread, SS and FF (Gray-bus report) | <= 800 ps, <= 150 ps | 221.3 ps, 100.5 ps | 190.1 ps, 72.9 ps | 190.1 ps, 72.9 ps |
| Tap update, equalizer output to taps (RTL assertion, every bench run in the simulator) | <= 8 cycles | 7 cycles | 7 cycles | 7 cycles |
| Burst preload, grant strobe to loaded state (RTL assertion, every bench run in the simulator) | <= 6 cycles | loaded at edge 5 | loaded at edge 5 | loaded at edge 5 |
| Static IR drop per rail, SS | <= 2% | 0.28% VDD, 0.28% VSS | 0.65% VDD, 0.64% VSS | 0.65% VDD, 0.64% VSS |
| Power on the workload, SS (SRAM share an estimate; release 1.2's own goal) | <= 34.0 mW | 32.4 mW | 49.6 mW | 49.5 mW |
| Power of the six macros, SS (estimate; release 1.2's own goal) | <= 24.5 mW | 23.8 mW | 39.9 mW | 39.9 mW |
| Leakage, SS (release 1.2's own goal) | <= 1.4 mW | 1.19 mW | 1.72 mW | 1.71 mW |
| SLVT share of cells (Vt-mix script) | <= 28% | 2.1% | 2.1% | 2.0% |
| Outline (floorplan check) | 1.5:1, long side east-west | 213.1 x 142.0 um core | 213.1 x 142.0 um core | 213.1 x 142.0 um core |
| Die area at RTL freeze (outline goal) | <= 31,815 um2 | 31,814.9 um2 | 31,814.9 um2 | 31,814.9 um2 |
| Utilization at floorplan (floorplan check) | 53% | 53.0% (56.2% routed) | 53.0% (56.2% routed) | 53.0% (56.1% routed) |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | as required | as required |
| Router and DRC violations | 0 | 0 | 0 | 0 |
| Synthesized cells (size reference 100,000) | <= 150,000 | 62,932 (72,521 placed) | 62,805 (72,519 placed) | 62,009 (72,233 placed) |
| Coverage of lines and branches | >= 90% | 97.7%, 95.6% | 97.7%, 95.6% | 97.3%, 95.0% |
| Mutants caught, all modules and control | >= 85%, >= 70% | 100%, 100% | 100%, 100% | 100%, 100% |
| Timing models against the routed block (model check) | 2 ps or 2% | 0.35 ps worst of 60 | 0.29 ps worst of 60 | 0.29 ps worst of 60 |
| ECO: start cells moved (each ECO's own goal) | 0 | 0 | 0 | n/a |
| ECO: cells added (own goal, set before the ECO's first run) | <= 20 (1.2), <= 350 (1.1) | 8 | 286 | n/a |
| ECO: cells resized (own goal, set before the ECO's first run) | <= 50,000 | 49,988 | 0 | n/a |
| ECO: nets rerouted (own goal, set before the ECO's first run) | <= 150 (1.2), <= 1,200 (1.1) | 21 | 593 | n/a |

## What is closed and what is open

Closed: every sign-off check of the three releases in both modes (func and
shift) at SS, TT and FF, with extracted parasitics and 5% OCV, under the
release bars, and every target in the table above, the ECO goals of
releases 1.1 and 1.2 and their frozen tables included (release 1.2 keeps
release 1.1's ports, pins, pin order, outline, placement and clock tree but
for the six macro clock gates, the macros' clock buffers that they replace
and the macros' clock pins). The review findings R1 to R14, the second
review's six cases, the four faults of the release 1.1 request (C1 to C4) and
the five of the release 1.2 request (P1 to P5) are fixed, each with the run
that covers it (`doc/design_review.rst`). Nothing stands in
`signoff/pending`.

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

Release 1.1 adds these (run 007):

- The copy's reset values cannot be seen at the ports, so the top-level
  bench would pass a wrong one. The context unit bench checks them
  (`make ECO=1 context-bench`, in CI, seen to fail on a copy reset to 8
  instead of 9), but not the sign-off. The other unit benches run outside
  make and CI. The context unit bench had not compiled since commit 481d7e9
  on release 1.0's RTL, and release 1.1's bench patch mends it.
- In the `config_edges` run the bursts at one write position share an ONU,
  so only each ONU's last context is read back directly and the earlier ones
  are checked through the next preload. A write during a dropped grant is
  seen only through the next accepted burst. The timed writes need an APB
  period of exactly ten core periods, and the bench is at its limit of
  twelve runs.
- The ECO's own repair step found nothing to repair within its margins
  (5 ps setup, 4 ps hold), so it ran but has not been seen mending a
  violation. Fill was removed around the new cells and placed again
  (4,110 fill cells out, 3,958 in), which the frozen check does not count.
- The timing models of release 1.1 were compared with its own layout, not
  arc by arc with release 1.0's models.

Release 1.2 adds these (run 008):

- The macro saving (16.1 mW of clock energy) rests on typical-only memory
  views, whose clock energy does not depend on `ce`. Against a compiled
  memory that gates its own clock, the gates would save much less.
- The threshold swap's margins (50 ps of setup at SS, 10 ps of hold at FF)
  were judged on the router's timing, and it stops at the ECO's ceiling of
  50,000 resized cells; without the ceiling it took 58,646 cells, and the
  ceiling costs about 0.02 mW of leakage by the router's sum. Scan flops are
  swapped, which moves clock arrivals by up to 0.33 ps.
- The gates' choice was judged on the placement estimate. After routing the
  macros' clocks stayed within 1.3 ps of release 1.1's at SS, but 110 other
  sinks moved by 2 to 6.9 ps (the router's extraction of the edit stage).
- The swap took cells on the Gray pointer paths too, whose bounds are
  maximum delays with room to spare: the worst delay rose from 190.1 to
  221.3 ps and the bit-to-bit spread from 72.9 to 100.5 ps, against limits
  of 800 and 150 ps.
- Test mode holds the macro gates open, so the macros are still read and
  written at random during scan shift, as in releases 1.0 and 1.1.
- The RTL assertions on the macro clocks are judged outside test mode and
  once the core reset is known.

RTL freeze: the RTL is frozen at commit 481d7e9. Any later RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. Release 1.1's change is such a case: its reason is the failure of
the `config_edges` and `config_bursts` runs on release 1.0 (run 007), and it
stands outside `rtl/` as `eco/rtl.patch`. Release 1.2's change, the macro
clock gates, has its reason in run 007's power report (39.9 of 49.6 mW in
the macros) and stands in `eco/1.2/rtl.patch`. At freeze the synthesized netlist has 62,009 cells (11,018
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
| `make ci` | The test command, run by `.ci/run`: release 1.2's bench copy check; lock, design, bench, coverage and mutants for the three releases side by side, and the RTL reset check of each; release 1.1's context unit bench; the flow through global placement; equivalence of the placed netlist with the RTL; the early sign-off; the floorplan check; the scan shift simulation |
| `make finish` | Synthesis to GDS in `build/flow`, with the final extraction and timing report |
| `make views` | Hand-off views in `build/flow/views`: LEF, timing models by mode and corner, interface constraints, netlist, SPEF, clock reports |
| `make views-commit` | Copies the release's LEF, timing models and interface constraints into `views/` |
| `make signoff` | For releases 1.0, 1.1 and 1.2 in turn: synthesis to GDS and views, then the sign-off and the project's own checks on that layout: scan shift, reset, clock insertion and skew, Gray buses, models against the block, Vt mix, floorplan. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make path-report` | Worst paths by group at SS and FF, in `build/flow/path_report.txt` |
| `make picture` | The layout picture, `doc/figures/layout.png` |
| `make ECO=1 finish`, `views`, `views-commit`, `picture` | The same for release 1.1 in `build/eco`: the patches of `eco/` applied to a copy, its synthesis, release 1.0's layout as above, the ECO and its repair; views into `views/1.1/`, picture `doc/figures/layout_1.1.png` |
| `make ECO=1.2 finish`, `views`, `views-commit`, `picture` | The same for release 1.2 in `build/eco12`: release 1.1's patches and those of `eco/1.2/` applied to a copy (which must keep release 1.1's bench), its synthesis, release 1.1's layout as above, the macro gates, the repair and the threshold swap; views into `views/1.2/`, picture `doc/figures/layout_1.2.png` |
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
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, extraction, views, and the ECOs of releases 1.1 and 1.2 (`eco_*.tcl`) |
| `eco/` | Release 1.1's RTL and bench patches, its design description and its make rules, and release 1.2's in `eco/1.2/` |
| `scripts/` | The project's own checks and reports, the layout picture, the interface constraints and the trig table generator |
| `signoff/` | Sign-off configuration of each release, locked limits |
| `views/` | Release 1.0's abstract, timing models and interface constraints, generated by `make views-commit`, and those of releases 1.1 and 1.2 in `views/1.1/` and `views/1.2/` |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table and run records |
| `tools/` | Tool include, synthesis script, equivalence job, tool notes |
