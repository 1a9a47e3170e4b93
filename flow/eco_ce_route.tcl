source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_ce_settings.tcl]

# SCRATCH LAYOUT
# The router moves the wires of neighbours and clock trunks on a routed database, whatever
# their status. In this scratch copy, read from the edited DEF, every net that the fix does not
# rewire becomes a special net whose wires are fixed shapes, so that only the rewired nets and
# the new branches are routed. Their wiring is then spliced into the edited DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/eco_1_edit.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE FIX
set route_nets [dict create]
set branch_pins [dict create]
set channel [open $results_dir/eco_ce_nets.txt]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    route {
      dict set route_nets [lindex $line 1] 1
    }
    branch {
      lassign $line - tree inverter tap_inst tap_pin
      dict lappend branch_pins [list $tree $tap_inst $tap_pin] $inverter
    }
  }
}
close $channel

# BRANCHES
# Each tap pin of the test_mode tree and the inverters that it feeds form one branch net here.
# The tree's own wires stay as they are.
set index 0
dict for {tap inverters} $branch_pins {
  lassign $tap tree tap_inst tap_pin
  set branch [odb::dbNet_create $block ${tree}_branch_$index]
  [[$block findInst $tap_inst] findITerm $tap_pin] connect $branch
  foreach inverter [lsort -unique $inverters] {
    [[$block findInst $inverter] findITerm A] connect $branch
  }
  dict set route_nets [$branch getName] 1
  incr index
}

# HELD NETS
# Wires within reach of the fix become special wires of their net. Further away they are
# dropped from this copy, since nothing is routed there.
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set low_x [expr {min($low_x, [$box xMin])}]
    set low_y [expr {min($low_y, [$box yMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
  }
}
set margin [expr {round($ce_held_margin_um * $dbu)}]
set low_x [expr {$low_x - $margin}]
set low_y [expr {$low_y - $margin}]
set high_x [expr {$high_x + $margin}]
set high_y [expr {$high_y + $margin}]
puts [format "eco: fix within %.1f %.1f to %.1f %.1f um" [expr {$low_x / double($dbu)}] [expr {$low_y / double($dbu)}] \
  [expr {$high_x / double($dbu)}] [expr {$high_y / double($dbu)}]]

set held 0
set dropped 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $low_x && [$box xMin] <= $high_x && [$box yMax] >= $low_y && [$box yMin] <= $high_y} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set via_box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      incr held
    } else {
      incr dropped
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco: $held nets held as special wires, $dropped dropped from the copy, [dict size $route_nets] nets to route"

# ROUTING
set_routing_layers -signal $ce_route_layers
global_route -verbose
detailed_route -output_drc $results_dir/logs/eco_ce_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $ce_route_layers -] 0] -top_routing_layer $ce_top_layer -verbose 1

# ROUTER FINDINGS
# Here a tree net and its branch are two nets, so the router reports a short and a minimum
# area where the branch lands on the tree's wire at the tap pin. In the spliced layout they
# are one net. Any other finding stops the ECO.
set channel [open $results_dir/logs/eco_ce_route_drc.rpt]
set report [read $channel]
close $channel
set tap_boxes {}
set findings {}
foreach entry [lrange [split [regsub -all {violation type:} $report "\x01"] "\x01"] 1 end] {
  regexp {^\s*([^\n]+)} $entry -> type
  regexp {srcs:([^\n]*)} $entry -> sources
  regexp {bbox = ([^\n]*)} $entry -> box
  lappend findings [list [string trim $type] [string map {net: {}} [string trim $sources]] [string trim $box]]
}
foreach finding $findings {
  lassign $finding type sources box
  lassign $sources first second
  if {$type eq "Short" && [llength $sources] == 2 && [string match ${first}_branch_* $second]} {
    lappend tap_boxes $box
  }
}
set other {}
foreach finding $findings {
  lassign $finding type sources box
  if {$box in $tap_boxes && ($type eq "Short" || ($type eq "Min Area" && [llength $sources] == 1))} {
    continue
  }
  lappend other $finding
}
puts "eco: [llength $findings] router findings, [llength $tap_boxes] at tap pins"
if {[llength $other] > 0} {
  error "eco: router findings away from the tap pins: [lrange $other 0 4]"
}

write_def $results_dir/eco_2_route.def
