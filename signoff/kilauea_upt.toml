include = ["signoff/kilauea_upt.limits.toml", "signoff/kilauea_upt.common.toml"]
name = "kilauea_upt-2.0"
design = "design.json"

[power]
workload = "+test=workload +vectors=build/src/tests/cases"

[files]
synth = "build/synth/kilauea_upt.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# POWER TARGETS
# Release 1.4's figures at SS in run 013 were 32.474 mW on the workload, 23.7965 mW in the
# macros and 1.20375 mW of leakage. Release 2.0 is a new placement, clock tree and route of the
# same function with 16 more flops, so the logic's share and the leakage recovery move by a few
# percent. The goals allow 3% on the total and on leakage. The macros' figure follows their
# accesses and their gated clocks, which do not change, so it gets 1%.
[[goal]]
figure = "power_mw"
max = 33.45

[[goal]]
figure = "macro_power_mw"
max = 24.03

[[goal]]
figure = "leakage_power_mw"
max = 1.240

# VIEWS
# The release's abstract, timing models and interface constraints, copied by make views-commit.
[[rebuilt]]
committed = "views/kilauea_upt.lef"
built = "build/flow/views/kilauea_upt.lef"

[[rebuilt]]
committed = "views/kilauea_upt_*.lib"
built = "build/flow/views/kilauea_upt_*.lib"

[[rebuilt]]
committed = "views/kilauea_upt_*.sdc"
built = "build/flow/views/kilauea_upt_*.sdc"
