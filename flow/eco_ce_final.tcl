source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] eco_ce_settings.tcl]

# FINAL LAYOUT
# The database is read again from the spliced DEF. DEF carries no do-not-touch marks, so the
# spares that the fix leaves alone get theirs back from the edit record.
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/eco_3_splice.def
read_constraints
set block [ord::get_db_block]

set kept 0
set channel [open $results_dir/eco_ce_nets.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "dont_touch"} {
    [find_inst [lindex $line 1]] setDoNotTouch 1
    incr kept
  }
}
close $channel
puts "eco: $kept cells kept from repair and resizing"

# CHECKS
set_propagated_clock [all_clocks]
check_placement -verbose
check_supplies

write_chain_record $::env(ECO_CHAIN_RECORD)
save_stage 6_final
write_verilog $results_dir/6_final.v
