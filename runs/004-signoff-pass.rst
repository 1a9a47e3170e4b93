004: whole sign-off with the run record
=======================================

Run 003 failed only on the run record, which needs a whole run with
``--record``. This run is that run, on the same layout (commit 7c20e4a, the
databases of ``make signoff`` in ``build/flow``), started with
``signoff run signoff/kilauea_upt.toml --record -j 8`` and finished in 22
minutes. It wrote ``runs/signoff.csv``, which later runs are held to.

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilauea_upt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of run 003: setup slack +36.7 ps at SS, +282 ps at
TT and +315 ps at FF in the functional mode, +579 ps at SS in shift, hold
+8.5 ps at FF, IR drop 0.65%, 72,233 placed cells. The not-applicable checks
have nothing to judge here: no ECO or frozen start, ASAP7 has no antenna
rules, no committed view is compared, no hardened level and no planted fault.

The DRC deck ran on 66 of the die's 330 windows, which the sign-off draws,
and LVS traced metal and vias to the cells' pins, since the kit has no LVS
deck. The SRAM figures rest on typical-only views and are estimates.

RTL freeze
----------

This layout is of the RTL frozen at commit 481d7e9. At freeze the
synthesized netlist holds 62,009 cells, 11,018 of them registers, with
8,788 um2 of cells and 6,320 um2 of macros. At 53% utilization and 1.5:1
the flow derives a core of 213.1 x 142.0 um and a die of 217.4 x 146.3 um
from that netlist, and uses that outline from then on.
