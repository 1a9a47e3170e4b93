source [file join [file dirname [info script]] .. flow setup.tcl]

# One mode and one corner a session, with the mode's own constraints and the corner's
# parasitics. Setup is read at SS and hold at FF.
set mode $::env(CE_MODE)
set corner [lindex $flow_corners 0]
set sdc_file constraints/$mode.sdc
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.$corner.spef

set lines {}
foreach macro {u_ctx0 u_ctx1 u_ctx2 u_ctx3 u_err u_slip} {
  set pin [get_pins "$macro\\/u_macro/ce_in"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  lappend lines [format "%-6s %-3s %-7s %10.1f %10.1f  %s" $mode $corner $macro [expr {$setup * 1.0}] [expr {$hold * 1.0}] $driver]
}
set report [open $results_dir/ce_pins_${mode}_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
