include = ["signoff/kilauea_upt.limits.toml", "signoff/kilauea_upt.common.toml"]
name = "kilauea_upt-1.3"

# Release 1.3 adds spare cells to release 1.2's layout and leaves the RTL as it is. Its design,
# netlist, vectors and workload are release 1.2's patched copy, so the bench, coverage and
# mutant runs of this configuration are release 1.2's runs again.
design = "eco/1.2/design.json"

[power]
workload = "+test=workload +vectors=build/eco12/src/tests/cases"

[files]
synth = "build/eco12/synth/kilauea_upt.v"
def = "build/eco13/flow/6_final.def"
gds = "build/eco13/flow/6_final.gds"

# FROZEN
# The ECO starts from release 1.2's final layout as make builds it. The spare flops join leaf
# nets of the core clock tree, which is otherwise kept. The netlist changes with the spares and
# their tie cells, and the base layers with the cells that take the place of fill. The router
# rewires the leaf nets that take the spare flops' clock pins from M1 up to M7, so no routing
# layer is held.
[frozen]
start = "build/eco12/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops' clock pins join leaf nets of the core tree; netlist and base_layers change with the spares and their tie cells, and the rerouted leaf nets reach every routing layer"

# POWER TARGETS
# Release 1.2's figures at SS (run 008) and the spares' own share. The 213 spare flops' clock
# pins take about 0.94 uW each in internal power at 1 GHz and about 0.6 uW in switching with
# their stubs, 0.33 mW in all. The spares' leakage at SS is about 0.18 uW a cluster, 0.013 mW
# for 71 clusters. The macros are not touched. The first sign-off run, with every spare input
# tied low, read 1.2059 mW of leakage. The inputs are now tied to each cell's lower-leakage
# level (specification, Spare cells), and the goal stands.
[[goal]]
figure = "power_mw"
max = 32.71

[[goal]]
figure = "macro_power_mw"
max = 23.80

[[goal]]
figure = "leakage_power_mw"
max = 1.205

# ECO TARGETS
# No start cell moves, changes or goes. Cells added: 71 clusters of 18 spares and their tie
# cells, with eight hold buffers in each of the six macro clusters, about 1,480.
# Nets rerouted: about 150 new tie nets, 71 leaf nets, and the neighbours whose wires on M1 and
# M2 cross a spare's pins, about one for every ten spares in the stage's trial, so up to 500.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "nets_rerouted"
max = 500

# VIEWS
# Release 1.3's abstract, timing models and interface constraints, copied by make ECO=1.3 views-commit.
[[rebuilt]]
committed = "views/1.3/kilauea_upt.lef"
built = "build/eco13/flow/views/kilauea_upt.lef"

[[rebuilt]]
committed = "views/1.3/kilauea_upt_*.lib"
built = "build/eco13/flow/views/kilauea_upt_*.lib"

[[rebuilt]]
committed = "views/1.3/kilauea_upt_*.sdc"
built = "build/eco13/flow/views/kilauea_upt_*.sdc"
