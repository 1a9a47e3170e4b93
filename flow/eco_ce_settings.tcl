# MACRO ENABLES IN TEST MODE
# Release 1.4 gives each macro's CE pin its ce AND NOT test_mode, from two spares of the macro's
# own cluster of release 1.3. The cluster of a macro is the one placed for it, in the order of
# the spare plan's macro list.
source [file join [file dirname [info script]] spare_settings.tcl]

set ce_pin            ce_in
set ce_gate_kind      and2
set ce_inverter_kind  inv
set ce_test_port      test_mode

# The fix needs no layer above M4: the nets it rewires carry no wire above M4 in the start,
# and a new branch of the test_mode tree ends on a sink pin of that tree.
set ce_route_layers   M2-M4
set ce_top_layer      M4
set ce_held_margin_um 20.0
