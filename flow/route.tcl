source [file join [file dirname [info script]] setup.tcl]

# The port budgets count from the built tree's mean arrival. Without this they count from an ideal
# clock, and hold repair pads every port path by the tree's whole insertion delay.
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Lower layers lose more of their capacity to the pins and rails of the cells.
foreach {layer adjustment} $route_density_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/logs/5_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Detailed routing starts only on timing that is nearly met; a far miss is mended in placement first.
set worst [sta::worst_slack_cmd max]
if {$worst < $route_slack_floor} {
  error [format "setup slack %.0f ps on global routes, under the floor of %.0f ps for detailed routing" $worst $route_slack_floor]
}

# ANTENNAS
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $results_dir/logs/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage 5_route
