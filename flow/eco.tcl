source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_final
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $results_dir/6_final.$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON EXTRACTED PARASITICS
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ROUTE AND FILL AGAIN
detailed_route -output_drc $results_dir/logs/7_eco_drc.rpt -droute_end_iter $route_iterations
filler_placement $fill_cells
check_placement -verbose
check_supplies

save_stage 7_eco
write_verilog $results_dir/7_eco.v
