include = ["signoff/kilauea_upt.limits.toml", "signoff/kilauea_upt.common.toml"]
design = "design.json"

[power]
workload = "test=workload"

[files]
synth = "build/synth/kilauea_upt.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
