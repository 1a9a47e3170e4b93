011: release 1.4, macros held idle in test mode as a metal-only ECO
===================================================================

Release 1.4 gives each SRAM macro's CE pin its ``ce`` AND NOT
``test_mode``, so that a scan test no longer reads and writes the macros at
random and the contexts survive it. The RTL change is ``eco/1.4/rtl.patch``.
The layout change uses two of release 1.3's spares for each macro, the AND2
and an inverter of the macro's own cluster, and touches nothing else: no
cell was added, removed, moved, resized or renamed, and the fill stayed.
This run built release 1.4 with ``make ECO=1.4 finish views`` on the
layouts of run 010 (the working tree of commit a866c8a, whose only later
change was two layers added to the frozen list), then signed it off alone
with ``signoff run signoff/kilauea_upt_1.4.toml --record -j 8`` and ran every
own check on it. Runs 012 and 013 repeat it from clean checkouts.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  bench        20 of 20 items passed, 1350 s
   PASS  rtl          7 of 7 items passed, 1635 s
   PASS  power        8 of 8 items passed, 1705 s
   PASS  gatesim      24 of 24 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2197 s
           note: survivor 98 (control): .../rtl/context/upt_macro_port.sv:38: bit 0 of a constant
           inverted in 'if (reset) begin', in the logic of u_context.u_err_port.ce_q
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS kilauea_upt-1.4: 30 passed; not applicable: antenna, levels, faults, record
   SCAN SHIFT PASS: 13 chains, 4792 shifts
   RESET CHECK PASS: control outputs known in all 10 phases
   spare_report 6_final: 1468 spare cells in 71 clusters, 72025 logic cells, 0 failed

The fix
-------

``flow/eco_ce_edit.tcl`` found the ``test_mode`` tree by query (five nets,
14 sink pins), and for each macro took the cluster's AND2 and the inverter
nearer to it, and the nearest sink pin of the tree as the inverter's tap.
The nets that it routes again used M1 to M4 in release 1.3, and the tree
nets, which keep their wires, use M1 to M7.

=====  =======================================  ==================  ==========================================================
Macro  Spares (AND2, inverter)                  Tap pin             Nets (ce, gated, inverted)
=====  =======================================  ==================  ==========================================================
ctx0   ``spare_00_and2_0``, ``spare_00_inv_0``  ``u_cg_timing`` SE  net6157, ``u_ctx0_ce_test_gated``, ``u_ctx0_test_mode_n``
ctx1   ``spare_01_and2_0``, ``spare_01_inv_1``  ``u_cg_timing`` SE  net6454, ``u_ctx1_ce_test_gated``, ``u_ctx1_test_mode_n``
ctx2   ``spare_02_and2_0``, ``spare_02_inv_0``  ``u_cg_ctx2`` SE    net6688, ``u_ctx2_ce_test_gated``, ``u_ctx2_test_mode_n``
ctx3   ``spare_03_and2_0``, ``spare_03_inv_0``  ``u_cg_ctx3`` SE    net11453, ``u_ctx3_ce_test_gated``, ``u_ctx3_test_mode_n``
err    ``spare_04_and2_0``, ``spare_04_inv_1``  ``u_cg_err`` SE     net6185, ``u_err_ce_test_gated``, ``u_err_test_mode_n``
slip   ``spare_05_and2_0``, ``spare_05_inv_1``  ``u_cg_err`` SE     net11178, ``u_slip_ce_test_gated``, ``u_slip_test_mode_n``
=====  =======================================  ==================  ==========================================================

The first trial of the scratch route showed what the stage must expect. In
the copy each branch of the tree is a net of its own, so the router reported
a short and a minimum-area fault where each of the four branches lands on
its tree's via at the tap pin (8 findings), and nothing else. The stage now
stops on any other finding, and was seen to stop on a report with one more
short added. The route took 8 s: 531 um of wire (17 on M2, 363 on M3, 151
on M4) and 665 vias, for the six ``ce`` nets, twelve new nets, six tie nets
and four branches.

Masks
-----

A comparison of release 1.3's and release 1.4's DEF, net by net, found
changed wiring in 27 nets (24 routed again and the three tree nets with a
branch), on M2, M3 and M4 and in the vias VIA12, VIA23 and VIA34. M1
changes only under the VIA12 landings. The frozen check found no change in
V4, M5 to M9 and their vias, and a frozen-only run with V9 and the pad
layer added also passed (19 of 19), so the masks that change are M1 to M4
and V1 to V3.

Before and after
----------------

====================================  ====================  ====================
Figure (sign-off)                     Release 1.3, run 010  Release 1.4, run 011
====================================  ====================  ====================
Power on the workload, SS             32.4735 mW            32.4738 mW
  macros                              23.79651 mW           23.79651 mW
  leakage                             1.203735 mW           1.203747 mW
Setup slack, func, SS/TT/FF (ps)      +37.6/+261.7/+301.8   +37.6/+262.1/+301.8
Setup slack, shift, SS                +547.2 ps             +547.2 ps
Hold slack, worst (FF)                +11.6 ps              +11.6 ps
IR drop, VDD and VSS                  0.28%                 0.28%
Wire length                           467,102 um            467,532 um
Cells added, moved, resized, removed  1,468, 0, 0, 0        0, 0, 0, 0
Nets rerouted                         378                   27 (goal 36)
====================================  ====================  ====================

The leakage rises by 12 nW, the six AND2s with one input high where both
were tied low (the estimate was 12.4 nW). The macro power is unchanged to
the fifth digit, since the CE pins see the same activity. The CE pins' own
slacks, from ``make ECO=1.3 ce-report`` and ``make ECO=1.4 ce-report``
(func mode, sign-off constraints, the flow's extraction):

======  ==========  ==========  ==========  ==========  ==============
Macro   Setup SS    Setup SS    Hold FF     Hold FF     ce wire (um)
        1.3 (ps)    1.4 (ps)    1.3 (ps)    1.4 (ps)    1.3 to 1.4
======  ==========  ==========  ==========  ==========  ==============
ctx0    323.2       255.7       51.3        79.0        3 to 58
ctx1    352.8       279.7       43.3        73.5        6 to 64
ctx2    373.6       306.0       37.5        64.9        3 to 55
ctx3    461.8       395.9       40.0        72.2        5 to 60
err     140.0       97.5        48.9        63.9        9 to 36
slip    138.0       87.7        64.4        84.0        6 to 80
======  ==========  ==========  ==========  ==========  ==============

``u_slip``'s cluster stands west of ``u_err``, 21 um from its pins, and its
``ce`` now runs 80 um, 74 um more than before and 19 um more than the 55 um
that the power goal's estimate allowed (``u_ctx1``'s grew by 57 um). It
costs the pin 50 ps of setup, and 87.7 ps remain. In the shift mode ``test_mode`` is 1, so the CE pins are
constant and have no timing check in release 1.4, where release 1.3 had 9.1
ns of setup and 37.5 ps of hold or more on them.

The flow's own timing report, whose constraints leave ``test_mode`` free,
reads a hold slack of -7.5 ps at FF from ``test_mode`` through the inverter
and AND2 of ``u_ctx0`` and ``u_ctx1``. Both sign-off modes hold
``test_mode`` constant, and the specification lets it change only while the
core reset holds every ``ce`` low (a rule added after this run, on a review
finding), so the path carries no transition that a CE pin samples. No
buffer was added for it.

The layout picture ``doc/figures/layout_1.4.png`` marks the twelve spares.

Not checked
-----------

* The access current that the fix saves in a scan test: the memory views are
  typical-only and give ``ce`` almost no energy.
* A shift of the chains with the macros in place. The bench's window runs
  with ``scan_en`` low, and the scan check does not look at the CE pins.
* The surviving control mutant (the reset value of ``u_err_port``'s
  ``ce_q``) was reasoned equivalent at the pins, not proved: the core reset
  holds the macro's CE low, and the mutant adds one read with ``we`` low
  after the reset, whose data the channel register takes only on a
  ``read_done`` that the grant sequencer raises for its own reads.
* The scratch route held only the wires within 20 um of the fix. The
  sign-off's routing and DRC checks found no fault in the spliced layout.
