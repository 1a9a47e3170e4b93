source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]

# REPAIR MARGINS
# The ECO is timed on its own extraction, which the sign-off reads alike, so small margins serve.
set eco_setup_margin 5.0
set eco_hold_margin  4.0

# ECO DATABASE AND ITS PARASITICS
# Release 1.2 repairs into a stage of its own ahead of its last one.
set repair_from [expr {[info exists ::env(ECO_REPAIR_FROM)] ? $::env(ECO_REPAIR_FROM) : "eco_1_edit"}]
set repair_to   [expr {[info exists ::env(ECO_REPAIR_TO)] ? $::env(ECO_REPAIR_TO) : "6_final"}]
set ::clock_tree_built 1
load_stage $repair_from
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $results_dir/$repair_from.$corner.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# START CELLS AND NETS
# Only paths through the new and rewired cells can need repair, because the start database met
# timing at sign-off. Its cells and nets are held, so the repair works on the ECO's own.
set block [ord::get_db_block]
set eco_start [dict create]
set names [open $results_dir/eco_start_cells.txt]
while {[gets $names name] >= 0} {
  dict set eco_start [find_inst $name] 1
}
close $names
set start_nets [dict create]
set names [open $results_dir/eco_start_nets.txt]
while {[gets $names name] >= 0} {
  dict set start_nets [$block findNet $name] 1
}
close $names

# The edit stage's cells are routed already and stay where they are too.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst 1
}

# REPAIR
global_route -start_incremental
hold_start 1
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
hold_start 0

set eco_start $placed
remove_fill_near [new_cells]
legalize_new_cells
check_placement -verbose

# ROUTING
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      touch_net [$iterm getNet]
    }
  }
}
foreach net [touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas
detailed_route -output_drc $results_dir/logs/eco_2_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_eco_counts
save_stage $repair_to
write_verilog $results_dir/$repair_to.v
