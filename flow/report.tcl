source [file join [file dirname [info script]] setup.tcl]

set stage $::env(EXTRACT_STAGE)

set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $results_dir/$stage.$corner.spef
}
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
