source [file join [file dirname [info script]] setup.tcl]

set stage $::env(EXTRACT_STAGE)

# LAYOUT
# OpenROAD reads the layout from DEF, since the router's database has a newer schema.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/$stage.def
source $platform_dir/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff tt} {
  write_spef $results_dir/$stage.$corner.spef
}
