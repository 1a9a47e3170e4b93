003: port registers, port buffers and the power mesh
=====================================================

Run 002 left four misses: setup on the grant ports at SS (-211 ps), no
buffers at the ports, IR drop of 6.2% and the reset crossing. The reset
crossing was an RTL fault (commit 481d7e9). This run is the layout of commit
7c20e4a from a clean synthesis, judged by ``make signoff``: one whole
sign-off run and the project's own checks.

Causes and fixes
----------------

* The route, finish and ECO stages read the constraints without the clock
  tree marked as built. Their port budgets then counted from an ideal clock,
  so the route stage's hold repair saw -227 ps on every port path and put
  eight hold buffers (about 580 ps) on ``grant_length[5]``. The flow's own
  report showed +14 ps where sign-off showed -211 ps. Every stage after the
  tree now reads the constraints with the tree built.
* The registers behind the grant, lane and soft-bit ports are held beside
  their pins through global placement (149 registers), then legalized.
* ``buffer_ports`` puts a ``BUFx2`` at each port (260 buffers).
* IR drop: a grid analysis of the routed run-002 database, fed with the
  sign-off's per-instance power, reproduced its 6.17%. The drop sat in the M6
  runs to the nearest M7 strap, not in the macro connections: M8 and M9 at a
  10.8 um pitch gave 2.69%, with M7 at 10.8 um as well 0.69%, and extra straps
  over the SRAMs only 0.60%, so we kept the first two. M7 routing capacity
  falls by 7.4% at 13.4% use, with no overflow and no router violation.
* The hold margin went from 8 to 14 ps, since sign-off read one FF hold path
  (``scan_in[0]`` to a scan input) at -1.8 ps with 8 ps of margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Setup slack, func, SS (ps)
     - -211
     - +36.7
   * - Setup slack, func, TT / FF (ps)
     - -5 / +104
     - +282 / +315
   * - Hold slack, worst of all modes and corners (ps)
     - +4.6
     - +8.5
   * - IR drop, VDD / VSS
     - 6.17% / 6.20%
     - 0.65% / 0.64%
   * - Ports without a buffer
     - 116
     - 0
   * - Placed cells
     - 70,694
     - 72,233
   * - Cell area (um2)
     - 10,414
     - 10,525
   * - Utilization
     - 55.5%
     - 56.1%
   * - Core clock latency, skew at SS, registers (ps)
     - 241, 18
     - 218, 16
   * - Power (mW)
     - 49.7
     - 49.5

Sign-off report of the whole run (28 checks passed):

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for kilauea_upt: run once with --record
   SIGNOFF FAIL kilauea_upt (not signed off): 28 passed; failed: record

The project's own checks on the same layout, from ``make signoff``:

.. code-block:: text

   SCAN SHIFT PASS: 13 chains, 4696 shifts
   RESET CHECK PASS: control outputs known in all 10 phases

   clock      corner  sinks macros  gated    min ps    max ps   mean ps    skew  status
   core_clk   ss       9207      6   7095     193.4     251.9     232.7    58.5  ok
   lane0_clk  ss        430      0      0      92.3     114.0     112.6    21.7  ok
   apb_clk    ss         97      0      0      63.0      75.5      74.7    12.5  ok
   core_clk   ff       9207      6   7095     110.3     143.5     133.2    33.2  ok

   bus          corner bits   worst_ps  spread_ps  verdict
   read lane0   SS     5      194.9       74.8  pass
   write lane2  SS     5      136.4       49.0  pass

The clock report counts every sink, the SRAM clock pins and the gated
branches included, so its core skew (58.5 ps) is wider than the sign-off
figure for registers alone. The two Gray-bus rows are the worst of the
sixteen (eight buses at SS and FF), all of which pass. SLVT cells are 2.0%
of the total.

The only failure was the run record, which a whole run with ``--record``
writes (run 004).
