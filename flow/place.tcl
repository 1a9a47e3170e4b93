source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only to learn where the flops go: the chains are stitched by location, then placed again.
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $results_dir/scan_chains.txt
check_constraints

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# DESIGN REPAIR
# The fanout limit also gives scan_en its own buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
foreach tie $tie_pins {
  repair_tie_fanout -separation 2 $tie
}

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 3_place
write_verilog $results_dir/3_place.v
