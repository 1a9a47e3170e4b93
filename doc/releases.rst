=============
Release notes
=============

Kilauea-UPT has six signed-off releases. Release 1.0 is built from the RTL
as frozen at commit 481d7e9, releases 1.1 to 1.4 are ECOs on the routed
layout of the release before, built at commit 896222c from patched copies of
the sources, and release 2.0 is a new layout from the RTL. The targets and the
figures of releases 2.0 and 1.4 are in the README's table of targets and
results, those of the earlier releases in the runs table, and each release's
hand-off is described in the integration notes.

Release 2.0
===========

Release 2.0 is commit ac4aa34, a new layout built from the RTL, not an ECO.
From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` built
the layout and gave SIGNOFF PASS under the release bars, with every own
check passed on its layout (run 015). It mends three
faults of release 1.4's register interface, which change the register file
and the APB slave and so could not be made with the spares:

* SRAM_COMMAND started a read or a write from bits 1:0 alone, so 6, 0x102
  or 0x80000002 started a write. Only the whole values 1 and 2 start a
  command now. Any other value ends in ``apb_pslverr`` and changes nothing.
* A pulse of ``apb_rst_n`` shorter than three APB cycles left the APB slave
  waiting, and it answered the master's next access with the abandoned
  one's acknowledge, error flag and read data. An access that its master
  abandons now gets no answer, a new request waits for the old
  acknowledge, and no request is taken while the reset synchronizer's
  plain stages see the pin low.
* A core reset cleared the core's acknowledge one cycle after the reset,
  while the two crossings to the APB side were bounded by 10 ns each, so
  only their wires ordered them. The core clears it in the 17th reset cycle
  now, the core to APB crossings are bounded by 3 ns, and every pair of
  synchronized bits whose order the logic relies on is listed with its lead
  and bound (specification, Ordered crossings). ``make crossing-order``
  reports the margin of each pair on the final layout at SS and FF.

The RTL of releases 1.1, 1.2 and 1.4 is folded into ``rtl/``, and the bench
copy takes ``eco/2.0/bench.patch`` after the patches of releases 1.1 and
1.4: refused SRAM_COMMAND values in the ``apb_collisions`` run, which fails
on release 1.4's RTL with 7 errors, and 20 short APB reset pulses in the
``apb_reset`` run, which fails on it with 20 errors. ``make finish`` builds
the layout from synthesis in one flow. The clock tree step hangs each SRAM's
own clock gate beside its clock pin and sizes it, and fill, leakage
recovery (release 1.2's swap to RVT) and release 1.3's spare cells are stages
of the flow. The outline is the one frozen at RTL freeze, the same die as
releases 1.0 to 1.4. The ECO scripts and patches of releases 1.1 to 1.4 stay
in the tree and run at commit 896222c (``eco/README.rst``).

What changed for the chip
-------------------------

Software sees the three mends above. The block is a new placement, clock
tree and route of the same function with 16 more flops: the die, the pin
edges, layers and groups are release 1.4's, but 145 of the 268 pins moved
along their edge, the ``sb_data`` pins by up to 19.9 um, so the top takes
the new abstract. Figures of run 014 on the layout of commit af0c5c5:
32.563 mW on the workload at SS (release 1.4 32.474 mW), 23.7965 mW in the
macros as before, 1.229 mW of leakage (1.204 mW), setup +47.4, +251.4 and
+307.4 ps at SS, TT and FF, +617.9 ps in shift, hold +12.2 ps, IR drop
0.28%, 74,866 placed cells and 464,144 um of wire. The integration notes
give the clock insertion, the pins and the chains (Release 2.0).

Known weaknesses
----------------

Release 2.0 keeps the weaknesses of releases 1.0 to 1.4 that concern what
it still holds, and adds these:

* The Murphi message model of the context store does not model an
  abandoned APB access, so the new rule for it is checked only by the
  bench's 20 short APB reset pulses.
* The fresh review of the plan found that an APB master which keeps its
  access through a pulse of ``apb_rst_n`` has it performed twice. The
  interface specification requires the master to be reset by
  ``apb_rst_n``; the bench has no master that breaks the rule (design
  review record, N5).
* The end of a scan test waits four edges of each clock, because the
  synchronized reset can rise at the fourth edge. The end-of-scan-test bench
  has no metastability and shows only the order.
* The crossing-order report takes the fixed part of the echo's round trip
  (two APB and two core periods) from the analysis in the specification, not
  from a simulation of the synchronizers.
* The leakage recovery swapped 59,496 cells to RVT. Leakage is 1.229 mW,
  0.025 mW above release 1.4's, within the goal of 1.240 mW.
* One control mutant survives, as in release 1.4 (the reset value of
  ``ce_q`` in ``u_err``'s statistics port).
* The spare report's reach per unit and the spare probe's cost per um were
  measured on release 1.3's layout; on this layout only the report ran.

Release 1.4
===========

Release 1.4 is commit 896222c. It is release 1.3's routed layout with one
fix made in the metal layers alone, the first use of release 1.3's spares:
each SRAM macro's CE pin is its ``ce`` AND NOT ``test_mode``, so that a scan
test no longer reads and writes the macros at random, and the ONU contexts
are kept through it when the test ends with the core reset asserted before
``test_mode`` falls (specification, Macros in a scan test). The macro clock
gates stay open in test mode, so the shift mode still times the macro
inputs. From a clean checkout of commit a866c8a, ``make signoff
SIGNOFF_FLAGS=--release`` built releases 1.0 to 1.4, each on the layout of
the one before, gave SIGNOFF PASS under the release bars for releases 1.0 to
1.3, and passed every own check on all five layouts, the spare-cell report on
releases 1.3 and 1.4 included (run 012). Release 1.4's sign-off failed there,
because ``make finish`` had not built its patched RTL and resynthesized
netlist, which its layout stages do not need. Commit 896222c builds them, and
from a clean checkout of it ``make signoff`` for release 1.4 built the five
layouts and gave SIGNOFF PASS under the release bars for release 1.4, with
every own check on its layout (run 013). Run 011 had signed off release 1.4
alone on the same layout before.

The RTL is release 1.2's with ``eco/1.4/rtl.patch``, and its bench has a
test-mode window in the ``core_reset`` run (``eco/1.4/bench.patch``), which
fails on release 1.3's RTL. ``make ECO=1.4`` builds release 1.3's layout and
rewires two spares of each macro's own cluster, an AND2 and an inverter, in
a scratch copy where every other net is held (integration notes, Release
1.4). No cell was added, removed, moved, resized or renamed, and the fill
stayed. 27 nets changed: the six ``ce`` nets, twelve new nets, the six tie
nets that lost the spares' inputs and three nets of the ``test_mode`` tree
that gained a branch. Only M1 to M4 and the vias V1 to V3 changed, and the
frozen check holds V4 and every layer above as in release 1.3. Release
1.4's views are in ``views/1.4/``, and its layout picture
(``doc/figures/layout_1.4.png``, drawn by ``make ECO=1.4 picture``) marks
the twelve spares in black.

What changed for the chip
-------------------------

Power on the workload at SS is 32.474 mW, 0.3 uW more than release 1.3,
and leakage rises by 12 nW. The macros take 23.80 mW as before, an estimate
from typical-only views that give ``ce`` almost no energy, so the access
current that the fix saves in a scan test is not measured. Setup and hold
at the block's worst paths, the clock tree, the Gray buses and the IR drop
are release 1.3's. Setup on the CE pins at SS falls by 42 to 73 ps and keeps
87.7 ps or more, and their hold at FF rises by 15 to 32 ps (integration
notes, Release 1.4). In the shift mode the CE pins are constant. The
abstract keeps all 268 pins and its size, and the timing models differ
from release 1.3's by 2.2 ps at most. For software nothing changes. The
tester ends a scan test with the core reset asserted before ``test_mode``
falls, and the contexts then need not be rebuilt.

Known weaknesses
----------------

Release 1.4 adds these to the weaknesses of releases 1.3 to 1.0 (run 011):

* The contexts survive a scan test only if it ends with the APB reset
  beside the core reset (specification, Macros in a scan test), since a
  write request left in the APB slave by the last scan load writes one
  macro word after a core reset alone. ``make ECO=1.4 end-sequence-check``
  shows both, with that request forced in the RTL. No simulation loads the
  real chains, and the bench forces only the APB request path, not the rest
  of the scanned state.
* The test-mode window in the bench runs traffic and APB writes with
  ``scan_en`` low, as in capture, and raises ``test_mode`` during traffic,
  which the specification now allows only under the core reset and which a
  zero-delay RTL run permits. No simulation shifts the chains with the
  macros in place, and the scan check does not look at the CE pins.
* The bench reads back four ONUs after the window, those granted or written
  in it and one left idle, not every ONU.
* The flow's own constraints time ``test_mode`` as an input, and its report
  reads a hold miss of 7.5 ps at FF from ``test_mode`` to two CE pins. The
  sign-off modes hold ``test_mode`` constant, and the specification lets it
  change only while the core reset holds ``ce`` low.
* ``u_slip``'s ``ce`` runs 80 um to the cluster west of ``u_err`` and on to
  its pin, 74 um more than before, where the power goal's estimate allowed
  up to 55 um. ``u_ctx0`` and ``u_ctx1`` grew by 55 and 57 um. It costs
  ``u_slip``'s pin 50 ps of setup, which keeps 87.7 ps.
* The scratch route holds the wires of every net that reaches into the
  fix's bounding box plus 20 um and drops the rest from its copy. Nothing
  keeps the router inside that box, though its wires stayed there. In the
  copy a branch and its tree net are two nets, so the router kept
  tree-to-branch spacing where the real layout has one net. The sign-off's
  routing check found no new fault in the spliced layout, but the DRC
  deck's 66 windows hold only one of the four tap joints and one of the six
  clusters used.
* The mutant run of release 1.4 left one control mutant alive (95% of
  control mutants caught, against 70%): the reset value of ``ce_q`` in the
  statistics port of ``u_err`` inverted. The core reset still holds the
  macro's ``ce`` low, and the mutant adds one read with ``we`` low in the
  first cycle after the reset, whose data no register takes. It changes no
  stored word and nothing at the block's pins, so no bench run can catch it.

Release 1.3
===========

Release 1.3 is commit 38d9c46. It is release 1.2's routed layout with 71
clusters of spare cells, 1,468 cells in all, placed in what was fill, so
that a later logic fix can be made in the metal layers alone. The RTL and
its bench are release 1.2's. From a clean checkout of that commit, ``make
signoff SIGNOFF_FLAGS=--release`` built releases 1.0 to 1.3, each on the
layout of the one before, and gave SIGNOFF PASS under the release bars for
all four, with every own check of the project passing on each layout and
the spare-cell report on release 1.3 (run 010, which repeats run 009,
made on an earlier commit of the same change that is not in the history).

``make ECO=1.3`` builds release 1.2's layout as ``make ECO=1.2`` does, then
runs ``flow/eco_spare_cells.tcl`` on it, which plans and places the clusters,
ties their inputs, joins the spare flops' clocks to leaf nets of the core
tree and routes only the new tie nets and those leaves. The plan is in the
specification (Spare cells), and how a fix takes a spare is in the
integration notes (Release 1.3). Release 1.3's views are in ``views/1.3/``.

Release 1.3 keeps release 1.2's ports, pins, pin order, outline, placement
and clock tree, but for the spare flops' leaves. No start cell moved, changed
size or was removed. The router rewired 236 nets of release 1.2: 71 clock
nets (68 leaves that took spare flops and three neighbours) and 165 signal
nets whose wires crossed the new cells' pins, from M1 up to M7. Its layout
picture (``doc/figures/layout_1.3.png``, drawn by ``make ECO=1.3 picture``)
marks the spare cells in black.

What changed for the chip
-------------------------

Power on the workload at SS rises from 32.37 to 32.47 mW, nearly all in the
213 spare flops' clock pins, and leakage from 1.191 to 1.204 mW. Setup and
hold, the clock tree's insertion and skew, the Gray buses and the IR drop
are release 1.2's within 1.5 ps and 0.01%. The netlist and parasitics of the
hand-off hold the spares. The abstract keeps all 268 pins and its size, and
the timing models differ from release 1.2's by 1.93 ps at most. For software
nothing changes.

Known weaknesses
----------------

Release 1.3 adds these to the weaknesses of releases 1.2, 1.1 and 1.0
(run 009):

* The reach of each unit was set with a wire model that reads low. A probe
  of spares wired in series with gates (``make ECO=1.3 spare-probe``) costs
  about 20 ps and 2.2 ps per um, so a spare at full reach costs 53 ps in the
  carrier and 75 to 77 ps elsewhere. Of the register endpoints, 4.5% in the
  carrier, 27% in the LMS update and 3 to 15% in the other units have less
  setup slack on the router's timing, and a fix there needs a spare from a
  nearer cluster or new base layers. The probe ran on the placement
  estimate.
* The cluster of ``u_slip`` stands west of ``u_err``, about 21 um from the
  pins of ``u_slip``, because the channel between the two macros has no
  rows. The flops of cluster 10, in the ingress, reach their leaf through a
  20 um clock stub.
* The spares' tie levels were chosen from the kit's leakage tables at SS
  only.
* The router rewired 165 signal nets and three clock nets that the spares
  do not use, so no routing layer is held by the frozen check.
* Spare flops take no part in scan, so faults in them go untested.

Release 1.2
===========

Release 1.2 is commit 106d10c. It is release 1.1's routed layout with a
power recovery ECO. Each SRAM macro's clock passes a gate enabled by the
macro's own ``ce``, and cells with slack were swapped in place to the RVT
cell of the same footprint. From a clean checkout of that commit, ``make
signoff SIGNOFF_FLAGS=--release`` built release 1.0, release 1.1 on its
layout and release 1.2 on release 1.1's, and gave SIGNOFF PASS under the
release bars for all three, with every own check of the project passing on
each layout (run 008).

The RTL change, the macro clock gates, has its reason in run 007's power
report (39.9 of 49.6 mW in the macros). It is the patch
``eco/1.2/rtl.patch``, applied after release 1.1's patches to a copy in
``build/eco12``, which must keep release 1.1's bench. ``make ECO=1.2``
synthesizes the copy, builds release 1.1's layout as ``make ECO=1`` does,
then places the macro gates and runs the repair and the threshold swap.
Release 1.2's views are in ``views/1.2/``.

Release 1.2 keeps release 1.1's ports, pins, pin order, outline, placement
and clock tree but for the six macro clock gates, the macros' clock buffers
that they replace and the macros' clock pins. Its layout picture
(``doc/figures/layout_1.2.png``, drawn by ``make ECO=1.2 picture``) shows the
eight cells that the ECO added as black squares, which are the six macro
clock gates at the macros' clock pins and two buffers on the test-mode net.

What changed for the chip
-------------------------

Power on the workload at SS falls from 49.6 mW to 32.4 mW, the macros' share
from 39.9 mW to 23.8 mW (23.0 mW of it the fixed figure for IR analysis), and
leakage from 1.72 mW to 1.19 mW. The macro saving rests on the typical-only
memory views, whose clock energy does not depend on ``ce``, so it is an
estimate for a compiled memory. The static IR drop falls from 0.65% to 0.28%.

In scan shift, test mode holds the macro gates open, and the macros are read
and written at random as before. The netlist and parasitics of the hand-off
hold RVT cells, so a flat timing run at the top reads the RVT Liberty too.
Pins, outline and port budgets are release 1.1's. For software nothing
changes.

Known weaknesses
----------------

Release 1.2 adds these to the weaknesses of releases 1.1 and 1.0 (run 008):

* The macro saving (16.1 mW of clock energy) rests on typical-only memory
  views, whose clock energy does not depend on ``ce``. Against a compiled
  memory that gates its own clock, the gates would save much less.
* The threshold swap's margins (50 ps of setup at SS, 10 ps of hold at FF)
  were judged on the router's timing, and it stops at the ECO's ceiling of
  50,000 resized cells. Without the ceiling it took 58,646 cells, and the
  ceiling costs about 0.02 mW of leakage by the router's sum. Scan flops are
  swapped, which moves clock arrivals by up to 0.33 ps.
* The gates' choice was judged on the placement estimate. After routing the
  macros' clocks stayed within 1.3 ps of release 1.1's at SS, but 110 other
  sinks moved by 2 to 6.9 ps (the router's extraction of the edit stage).
* The swap took cells on the Gray pointer paths too, whose bounds are
  maximum delays with room to spare. The worst delay rose from 190.1 to
  221.3 ps and the bit-to-bit spread from 72.9 to 100.5 ps, against limits
  of 800 and 150 ps.
* Test mode holds the macro gates open, so the macros are still read and
  written at random during scan shift, as in releases 1.0 and 1.1.
* The RTL assertions on the macro clocks are judged outside test mode and
  once the core reset is known.

Release 1.1
===========

Release 1.1 is commit 025c8ec. It is release 1.0's routed layout with one
functional ECO. Each accepted burst now runs on the configuration that stood
when it was accepted (interface specification, Register map). From a clean
checkout of that commit, ``make signoff SIGNOFF_FLAGS=--release`` built
release 1.0, then the ECO on its layout, and gave SIGNOFF PASS under the
release bars for both (run 007), and every own check of the project passed
on both layouts.

The RTL change has its reason in the failure of the ``config_edges`` and
``config_bursts`` runs on release 1.0 (run 007), and it stands outside
``rtl/`` as ``eco/rtl.patch``. The ECO's RTL and bench changes are patches
in ``eco/``, applied to a copy in ``build/eco``, so release 1.0 still builds
from the same checkout. ``make ECO=1`` synthesizes the copy, builds release
1.0's layout, then runs the ECO and its repair. Release 1.1's views are in
``views/1.1/``, and its layout picture is ``doc/figures/layout_1.1.png``
(``make ECO=1 picture``).

What changed for software
-------------------------

Release 1.0 used each configuration register as soon as it was written, so
software had to keep TIMING_LOOP, EQUALIZER, PREAMBLE_LENGTH, the preamble
patterns, CARRIER and ERROR_LIMIT unchanged during bursts, which it cannot
see. In release 1.1 they may be written at any time. A write that the core
performs on the grant edge or earlier applies to that burst, a later one to
the next accepted grant, and a running burst is never disturbed. Readback
returns the written value, and CONTROL enable and LANE_SKEW act as before.
The integration notes give the programming rules (Configuration during
traffic).

Known weaknesses
----------------

Release 1.1 adds these to the weaknesses of release 1.0 (run 007):

* The copy's reset values cannot be seen at the ports, so the top-level
  bench would pass a wrong one. The context unit bench checks them
  (``make ECO=1 context-bench``, in CI, seen to fail on a copy reset to 8
  instead of 9), but not the sign-off. The other unit benches run outside
  make and CI. The context unit bench had not compiled since commit 481d7e9
  on release 1.0's RTL, and release 1.1's bench patch mends it.
* In the ``config_edges`` run the bursts at one write position share an ONU,
  so only each ONU's last context is read back directly and the earlier ones
  are checked through the next preload. A write during a dropped grant is
  seen only through the next accepted burst. The timed writes need an APB
  period of exactly ten core periods, and the bench is at its limit of
  twelve runs.
* The ECO's own repair step found nothing to repair within its margins
  (5 ps setup, 4 ps hold), so it ran but has not been seen mending a
  violation. Fill was removed around the new cells and placed again
  (4,110 fill cells out, 3,958 in), which the frozen check does not count.
* The timing models of release 1.1 were compared with its own layout, not
  arc by arc with release 1.0's models.

Release 1.0
===========

Release 1.0 is commit b473935, signed off in run 006. Its abstract, timing
models and interface constraints are in ``views/``, and the hand-off is
described in the integration notes. Its layout picture is
``doc/figures/layout.png`` (``make picture``). In the README's table its
macro power and leakage come from run 007's sign-off of release 1.0, whose
figures equal run 006's.

RTL freeze
----------

The RTL is frozen at commit 481d7e9. Any later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. The
changes of releases 1.1 and 1.2 are such cases, and stand outside ``rtl/`` as
patches (above).

At freeze the synthesized netlist has 62,009 cells (11,018 registers) and
8,788 um2 of cells plus 6,320 um2 of macros. 53% utilization and 1.5:1 give
a core of 213.1 x 142.0 um and a die of 217.4 x 146.3 um (31,815 um2, the
outline goal), which the flow derives from the netlist.

Known weaknesses
----------------

These were found on release 1.0 and stand for releases 1.1 and 1.2 as well:

* The placed size is above the plan. At ``TAPS`` = 2, the nearest setting to
  the estimate of about 50,000, the block has 72,233 placed cells (run 001).
  The size reference is the planned 50,000 cells, and the sign-off allows
  1.5 times that, 75,000 synthesized cells, against 62,009 at freeze.
* Equivalence runs in its settled mode, because synthesis prunes 103 register
  bits that nothing reads (low bits of wider arithmetic). Of the RTL check's
  33,754 compare points, 1,941 rest on 20,000 random cycles rather than a
  proof.
* The RTL assertions on the tap update and the preload are judged only after
  a reset has acted. The reset check compares only the six control outputs
  between start states.
* The shift-mode reset crossing is listed with a reason and not verified by
  the sign-off.
* DRC ran on 66 of the die's 330 windows, as the sign-off draws them, LVS
  traced metal and vias only (the kit has no LVS deck), and the SRAM figures
  rest on typical-only views.
* The placement departs from the plan in three places without timing cost.
  The equalizer sits in the north-west corner, the lane writers lie 21 to
  62 um south of their pins, and the timing-loop filter sits in a macro
  channel (run 005). Region guides are untried.
* The route stage keeps a 14 ps hold margin. Now that the flow extracts as
  the sign-off does, 8 ps would probably serve, but it is untried.
* The func and shift timing models are equal, because the kit's scan
  flip-flops do not tie their scan-input checks to the scan enable, and the
  models carry the OCV derate in their checks but not in their delays
  (integration notes).
* Each own check was seen to fail once on a bad input (run 005). Not
  faulted were the placement stage of the floorplan check, and the netlist
  half of the reset check with the three dropped resets of the RTL run. The
  clock fault was an unrouted buffer chain, and the Gray fault scaled one
  net's parasitics.
* The worst-path report runs in the router only, whose timer picks another
  reference register for the port budgets than the sign-off (26 ps on
  ``scan_out[7]``, with over 200 ps of slack).
