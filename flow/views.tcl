source [file join [file dirname [info script]] setup.tcl]

set mode $::env(VIEWS_MODE)
set corner [lindex $flow_corners 0]
set views_dir $results_dir/views
file mkdir $views_dir

# MODE CONSTRAINTS WITHOUT DRIVERS
# A timing model written with the port drivers of the SDC counts the driver's delay into every
# arc, and the top would count it again. The drivers are set in the shared port file that each
# mode sources, so set_driving_cell is stubbed out while the mode's SDC is read.
set sdc_file constraints/$mode.sdc
set ::clock_tree_built 1
rename set_driving_cell driving_cell_of_sdc
proc set_driving_cell {args} {}
load_stage 6_final
rename set_driving_cell {}
rename driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.$corner.spef

# TIMING VIEW
set model kilauea_upt_${mode}_$corner
write_timing_model -library_name $model $views_dir/$model.lib

# PHYSICAL VIEW, NETLIST AND PARASITICS
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef $views_dir/kilauea_upt.lef
  write_verilog $views_dir/kilauea_upt.v
}
if {$mode eq "func" && $corner in {ss ff}} {
  file copy -force $results_dir/6_final.$corner.spef $views_dir/kilauea_upt_$corner.spef
}
