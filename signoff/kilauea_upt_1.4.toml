include = ["signoff/kilauea_upt.limits.toml", "signoff/kilauea_upt.common.toml"]
name = "kilauea_upt-1.4"

# Release 1.4 holds each macro's CE pin low in test mode, with two spares of release 1.3 for
# each macro. Its design, netlist and vectors are its own patched copy and resynthesis.
design = "eco/1.4/design.json"

[power]
workload = "+test=workload +vectors=build/eco14/src/tests/cases"

[files]
synth = "build/eco14/synth/kilauea_upt.v"
def = "build/eco14/flow/6_final.def"
gds = "build/eco14/flow/6_final.gds"

# FROZEN
# The fix starts from release 1.3's final layout and rewires twelve spares in the metal layers
# below M5. The netlist changes with the new connections and the logic with the new AND term,
# so neither is kept. The nets it rewires carry no wire above M4 in the start, and the new
# test_mode branches end on sink pins of the tree, so V4 and every layer above it, the pad
# layer included, stay as they are.
[frozen]
start = "build/eco13/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the netlist changes with the twelve spares that the fix connects, and the logic with the term ce AND NOT test_mode on each macro's CE pin, which is a new function"

# POWER TARGETS
# Release 1.3's figures at SS in run 010: 32.4735 mW in all (runs/signoff.csv), 23.7965 mW in
# the macros and 1.20373 mW of leakage (its sign-off report). The CE pins see the same activity
# and their energy in the typical-only macro view is flat in slew, so the macros get nothing.
# Each macro's ce now runs to its AND2 and back, up to 55 um more wire: about 5 fJ a ce
# transition with the gate's own energy, 30 uW if all six toggled every cycle. Each AND2 leaks
# 2.1 nW more with B high than tied low, 12 nW for six.
[[goal]]
figure = "power_mw"
max = 32.51

[[goal]]
figure = "macro_power_mw"
max = 23.797

[[goal]]
figure = "leakage_power_mw"
max = 1.2038

# ECO TARGETS
# Nothing is added, removed, moved or resized. Nets rerouted: six ce nets, twelve new ones,
# one or two low tie nets in each of the six clusters and one test_mode tree net a macro.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36

# VIEWS
# Release 1.4's abstract, timing models and interface constraints, copied by make ECO=1.4 views-commit.
[[rebuilt]]
committed = "views/1.4/kilauea_upt.lef"
built = "build/eco14/flow/views/kilauea_upt.lef"

[[rebuilt]]
committed = "views/1.4/kilauea_upt_*.lib"
built = "build/eco14/flow/views/kilauea_upt_*.lib"

[[rebuilt]]
committed = "views/1.4/kilauea_upt_*.sdc"
built = "build/eco14/flow/views/kilauea_upt_*.sdc"
