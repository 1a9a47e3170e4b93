include = ["signoff/kilauea_upt.limits.toml", "signoff/kilauea_upt.common.toml"]
name = "kilauea_upt-1.2"
design = "eco/1.2/design.json"

# The patched copy's runs read their vectors from the copy.
[power]
workload = "+test=workload +vectors=build/eco12/src/tests/cases"

[files]
synth = "build/eco12/synth/kilauea_upt.v"
def = "build/eco12/flow/6_final.def"
gds = "build/eco12/flow/6_final.gds"

# FROZEN
# The ECO starts from release 1.1's final layout as make builds it. The netlist and the logic
# are left out because the change adds clock gates and a test-mode buffer, and the base layers
# because the threshold swap changes the implant of the swapped cells in place. Each gate
# replaces its macro's clock buffer on the same tree net, whose route is kept, and drives the
# macro's clock net. The gates, the buffers they replace and the macros' clock pins are the only
# changes to the clock tree.
[frozen]
start = "build/eco/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cg_ctx*", "u_cg_err*", "u_cg_slip*", "sram_clkbuf_*", "u_ctx*/u_macro", "u_err/u_macro", "u_slip/u_macro"]
reason = "netlist and logic change with the new gates, base_layers with the threshold swap; the macro clock gates replace the macros' clock buffers on the same tree nets, whose routes are kept, and drive the macros' clock nets"

# POWER TARGETS
[[goal]]
figure = "power_mw"
max = 34.0

[[goal]]
figure = "macro_power_mw"
max = 24.5

[[goal]]
figure = "leakage_power_mw"
max = 1.4

# ECO TARGETS
# Set from the design of the ECO before its first run. Cells added: six gates, one test-mode
# buffer, and a few repair buffers on the new nets, so about 10. Cells resized: the threshold
# swap, which may take most of the roughly 68,000 LVT logic cells that are off the critical
# paths, so up to 50,000. Nets rerouted: three tree nets that feed the gates, five that lose a
# macro buffer, six enable nets, the test-mode net and the new nets, about 25, and as many
# neighbours that the router moves again, so up to 150.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_resized"
max = 50000

[[goal]]
figure = "nets_rerouted"
max = 150

# VIEWS
# Release 1.2's abstract, timing models and interface constraints, copied by make ECO=1.2 views-commit.
[[rebuilt]]
committed = "views/1.2/kilauea_upt.lef"
built = "build/eco12/flow/views/kilauea_upt.lef"

[[rebuilt]]
committed = "views/1.2/kilauea_upt_*.lib"
built = "build/eco12/flow/views/kilauea_upt_*.lib"

[[rebuilt]]
committed = "views/1.2/kilauea_upt_*.sdc"
built = "build/eco12/flow/views/kilauea_upt_*.sdc"
