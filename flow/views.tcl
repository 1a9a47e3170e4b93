source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $flow_corners 0]
set views_dir $results_dir/views
file mkdir $views_dir

# CONSTRAINTS WITHOUT DRIVERS
# A timing model written with the port drivers of the SDC counts the driver's delay into every
# arc, and the top would read hold from it too optimistically.
set written [open $results_dir/6_final.sdc]
set sdc [open $views_dir/kilauea_upt.sdc w]
while {[gets $written line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $written
close $sdc

read_db $results_dir/6_final.odb
read_sdc $views_dir/kilauea_upt.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.$corner.spef

# TIMING VIEW
write_timing_model -library_name kilauea_upt_$corner $views_dir/kilauea_upt_$corner.lib

# PHYSICAL VIEW, NETLIST AND PARASITICS
if {$corner eq "ss"} {
  write_abstract_lef $views_dir/kilauea_upt.lef
  write_verilog $views_dir/kilauea_upt.v
}
file copy -force $results_dir/6_final.$corner.spef $views_dir/kilauea_upt_$corner.spef
