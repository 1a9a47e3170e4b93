source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement -verbose
check_supplies

# FINAL DATABASE
save_stage 6_final
write_verilog $results_dir/6_final.v

# PARASITICS
# After the database is written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The kit has one set of extraction rules, so every corner gets the same parasitics.
foreach corner {ss ff tt} {
  write_spef $results_dir/6_final.$corner.spef
}

# REPORTS
foreach corner $flow_corners {
  read_spef -corner $corner $results_dir/6_final.$corner.spef
}
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
