include = ["signoff/kilauea_upt.limits.toml", "signoff/kilauea_upt.common.toml"]
name = "kilauea_upt-eco"
design = "eco/design.json"

# The patched copy's runs read their vectors from the copy.
[power]
workload = "+test=workload +vectors=build/eco/src/tests/cases"

[files]
synth = "build/eco/synth/kilauea_upt.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# FROZEN
# The ECO starts from release 1.0's final layout as make builds it. The netlist, the logic and the
# base layers are left out, because the change adds registers, gates and their wiring. The 54 copy
# registers are new sinks of existing core leaves.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_context/u_registers/burst_*"]
reason = "netlist, logic and base_layers change with the new registers and their wiring, and the copy registers join existing clock leaves"

# ECO TARGETS
# Set from the design of the ECO before its first sign-off run, after the edit script's
# development runs had counted 286 to 289 cells: 54 copy registers with a select and a reset
# gate each, four shared buffers and inverters, about 100 gates duplicated where the written
# fields also feed the context manager, and up to 40 repair buffers, so about 310 cells. The
# nets are the 54 written fields' and about 500 others whose pins move, the new nets of those
# cells, the clock leaves that take the copies and the scan links, so about 1,000.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "nets_rerouted"
max = 1200

# VIEWS
# Release 1.1's abstract, timing models and interface constraints, copied by make ECO=1 views-commit.
[[rebuilt]]
committed = "views/1.1/kilauea_upt.lef"
built = "build/eco/flow/views/kilauea_upt.lef"

[[rebuilt]]
committed = "views/1.1/kilauea_upt_*.lib"
built = "build/eco/flow/views/kilauea_upt_*.lib"

[[rebuilt]]
committed = "views/1.1/kilauea_upt_*.sdc"
built = "build/eco/flow/views/kilauea_upt_*.sdc"
