=======================
Patches of the releases
=======================

Releases 1.1 to 1.4 were made as ECOs on the routed layout of the release
before, with their RTL and bench changes kept here as patches. Release 2.0
is a new layout from the RTL in ``rtl/``, which holds the RTL changes of
releases 1.1, 1.2 and 1.4. The testbench, its reference model and its
vectors stay as release 1.0 had them, so make applies the bench patches of
this folder to a copy in ``build/src``, in this order:

==========================  =======  ===============================================
Patch                       Release  What it changes
==========================  =======  ===============================================
``bench.patch``             1.1      per-burst configuration in the bench, the
                                     reference model and the unit benches
``1.4/bench.patch``         1.4      a test-mode window in the ``core_reset`` run
``2.0/bench.patch``         2.0      refused SRAM_COMMAND values, and an APB reset
                                     pulse that cuts an access
==========================  =======  ===============================================

The rest of this folder, ``rtl.patch``, ``1.2/rtl.patch`` and
``1.4/rtl.patch``, the make includes ``eco.mk``, ``1.2/eco.mk`` to
``1.4/eco.mk`` and the design descriptions beside them, and the ECO stages in
``flow/`` that the new layout does not use (``eco_burst_config.tcl``,
``eco_macro_gates.tcl``, ``eco_repair.tcl``, ``eco_ce_*.tcl`` and
``splice_routes.py``), with their sign-off configurations
``signoff/kilauea_upt_eco.toml`` and ``signoff/kilauea_upt_1.2.toml`` to
``signoff/kilauea_upt_1.4.toml``, build releases 1.0 to 1.4 at commit
896222c (``make ECO=1``, ``make ECO=1.2`` to ``make ECO=1.4``). Neither make
nor CI runs them at later commits.
