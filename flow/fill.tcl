source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement -verbose
check_supplies

# FINAL DATABASE
save_stage 5_1_fill
write_verilog $results_dir/5_1_fill.v
