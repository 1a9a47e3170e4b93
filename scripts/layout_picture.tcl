source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Supply straps and fill hide the cells, so by default the picture shows macros, cells, pins and
# blockages, and the wires only with LAYOUT_WIRES=1.
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer $wires]
}
lappend options -display_option {Instances/Physical/Fill\ cell false}

save_image -width 1600 {*}$options $::env(LAYOUT_PNG)
