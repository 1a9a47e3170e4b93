source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]

# GATE SETTINGS
# Each gate takes the place of its macro's own clock buffer, beside the macro's clock pin, on
# the tree net that fed that buffer, and that net keeps its route. The gate's size and flavour
# are chosen so that neither the macro's clock nor the other sinks of that net move, within a
# slew limit at the macro. The larger gates have nearly three times the clock pin load of the
# others, which slows every sink of the net.
set kept_wires {}
set gate_macros     {u_ctx0 u_ctx1 u_ctx2 u_ctx3 u_err u_slip}
set gate_masters {}
foreach flavour {L R SL} {
  foreach size {x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {
    lappend gate_masters ICG${size}_ASAP7_75t_$flavour
  }
}
set gate_slew_limit 50.0   ;# ps at SS; the buffers gave 29 to 38
set gate_search_x   15.0   ;# um each side, for a free gap
set gate_search_y   3.0
set test_buffer     BUFx4_ASAP7_75t_L

# START
# Release 1.1's routed database as make builds it. Its cells, places and clock tree stay.
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_lef [lsearch -inline $cell_lefs *_R_1x_*]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_insts [$block getInsts]
set eco_start [dict create]
foreach inst $start_insts {
  dict set eco_start $inst 1
}
set start_net_names {}
foreach net [$block getNets] {
  lappend start_net_names [$net getName]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# NEW GATES
# The gates take the names that synthesis gives them in the patched RTL, so that equivalence
# pairs them.
set gate_names {}
set netlist [open $::env(ECO_NETLIST)]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*ICG\S+\s+\\(\S+)\s} $line -> name]} {
    set name [string map {/ \\/} $name]
    if {[$block findInst $name] eq "NULL"} {
      lappend gate_names $name
    }
  }
}
close $netlist
if {[llength $gate_names] != [llength $gate_macros]} {
  error "eco: [llength $gate_names] new clock gates in the patched netlist, expected [llength $gate_macros]"
}

# CLOCK ARRIVALS BEFORE
# Arrivals are compared on the placement estimate, before and after, so that only the change
# counts. The routed figures come from the extraction after this stage.
proc clock_pin_arrival {macro} {
  return [get_property [get_pins $macro/u_macro/clk] arrival_max_rise]
}

estimate_parasitics -placement
foreach macro $gate_macros {
  dict set arrival_before $macro [clock_pin_arrival $macro]
}

# TEST MODE
# One new buffer takes test_mode from its port buffer to the six gates, as a net of its own
# that the repair below may buffer.
set port_buffer [[lindex [[[$block findBTerm test_mode] getNet] getITerms] 0] getInst]
set test_mode_net [[$port_buffer findITerm Y] getNet]
lassign [driver_location $test_mode_net] test_x test_y
set gate_test_mode [new_net eco_test_mode]
new_cell $test_buffer eco_test_mode_buffer $test_x $test_y [list A $test_mode_net Y $gate_test_mode]
touch_net $test_mode_net

# GATES
# Each gate's enable is the net at its macro's ce pin. It takes the clock from the tree net of
# the macro's buffer, which is removed, and drives the macro's clock net.
proc driving_inst {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driving cell"
  }
  return [$driver getInst]
}

# FREE SITES
# A gate goes into the nearest gap of its width in the rows around its place, where only fill
# stands, so that legalization never has to push it away from its macro.
proc free_spot {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round($::gate_search_x * $dbu)}]
  set reach_y [expr {round($::gate_search_y * $dbu)}]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x
        || [$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} {
      continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach_y || [$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} {
      continue
    }
    set site [[$row getSite] getWidth]
    set spans {}
    dict for {span_y list} $occupied {
      foreach span $list {
        if {$span_y < [$box yMax] && [lindex $span 2] > $row_y} {
          lappend spans $span
        }
      }
    }
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax] 0]]] {
      lassign $span span_min span_max
      if {$span_min - $start >= $width} {
        set spot [expr {min(max($x, $start), $span_min - $width)}]
        set spot [expr {[$box xMin] + (($spot - [$box xMin] + $site - 1) / $site) * $site}]
        if {$spot + $width <= $span_min} {
          set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spot $row_y [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $span_max)}]
    }
  }
  if {$best eq ""} {
    error "eco: no free row space of [expr {$width / double($dbu)}] um near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  return [lrange $best 1 3]
}

proc place_in_free_spot {inst x y} {
  lassign [free_spot $x $y [[$inst getMaster] getWidth]] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
}

proc remove_fill_under {inst} {
  set box [$inst getBBox]
  foreach fill [[ord::get_db_block] getInsts] {
    if {![is_fill $fill]} {
      continue
    }
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > [$box xMin] && [$fill_box xMin] < [$box xMax]
        && [$fill_box yMax] > [$box yMin] && [$fill_box yMin] < [$box yMax]} {
      dict unset ::eco_start $fill
      odb::dbInst_destroy $fill
    }
  }
}

foreach macro $gate_macros {
  set name [lsearch -inline -glob $gate_names "u_cg_[string range $macro 2 end]\\\\/*"]
  if {$name eq ""} {
    error "eco: no new gate for $macro"
  }
  set macro_inst [find_inst $macro/u_macro]
  set macro_clock [[$macro_inst findITerm clk] getNet]
  set macro_buffer [driving_inst $macro_clock]
  set buffer_name [$macro_buffer getName]
  set branch [[$macro_buffer findITerm A] getNet]
  set sibling_before [dict create]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $macro_buffer} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict set sibling_before $pin [get_property $pin arrival_max_rise]
    }
  }
  set enable [[$macro_inst findITerm ce_in] getNet]
  lassign [$macro_buffer getLocation] x y

  lappend kept_wires $branch
  dict unset eco_start $macro_buffer
  odb::dbInst_destroy $macro_buffer
  set gate [new_cell [lindex $gate_masters 0] $name $x $y \
    [list CLK $branch ENA $enable SE $gate_test_mode GCLK $macro_clock]]
  foreach net [list $macro_clock $enable] {
    touch_net $net
  }

  # SIZE
  # The cost of a gate is the largest move of an arrival, at the macro or at another sink of
  # the tree net.
  set best ""
  foreach master_name $gate_masters {
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    place_in_free_spot $gate $x $y
    estimate_parasitics -placement
    set change [expr {[clock_pin_arrival $macro] - [dict get $arrival_before $macro]}]
    set cost [expr {abs($change)}]
    dict for {pin arrival} $sibling_before {
      set cost [expr {max($cost, abs([get_property $pin arrival_max_rise] - $arrival))}]
    }
    set slew [get_property [get_pins $macro/u_macro/clk] slew_max_rise]
    if {$slew <= $gate_slew_limit && ($best eq "" || $cost < $best_cost)} {
      set best $master_name
      set best_cost $cost
      set best_change $change
      set best_slew $slew
    }
  }
  if {$best eq ""} {
    error "eco: no gate meets the slew limit at $macro"
  }
  $gate swapMaster [[ord::get_db] findMaster $best]
  place_in_free_spot $gate $x $y
  remove_fill_under $gate
  lassign [$gate getLocation] gate_x gate_y
  puts [format "eco: %s gate placed at %.3f %.3f, %.2f um from the removed buffer" $macro \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]]
  puts [format "eco: %s gate %s in place of %s, clock arrival %+.1f ps, slew %.1f ps, largest move on its net %.1f ps" \
    $macro $best $buffer_name $best_change $best_slew $best_cost]
}

# LEGALIZATION
# Start cells are locked, so only the new cells move, into free sites near their places. Fill
# is taken out only around them and put back after routing.
remove_fill_near [new_cells]
legalize_new_cells
check_placement -verbose

# ELECTRICAL REPAIR
# Only the new nets may need buffers: start cells and nets are kept from the repair.
set start_nets [dict create]
dict for {inst value} $eco_start {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set start_nets [$iterm getNet] 1
    }
  }
}
foreach net [dict keys $start_nets] {
  if {[string match eco_* [$net getName]]} {
    dict unset start_nets $net
  }
}
hold_start 1
repair_design
hold_start 0
remove_fill_near [new_cells]
legalize_new_cells
check_placement -verbose

# CLOCK ARRIVALS AFTER
estimate_parasitics -placement
foreach macro $gate_macros {
  set change [expr {[clock_pin_arrival $macro] - [dict get $arrival_before $macro]}]
  puts [format "eco: %s clock arrival %.1f ps, %+.1f ps against release 1.1 on the placement estimate" \
    $macro [clock_pin_arrival $macro] $change]
}

# ROUTING
# Nets with a new or moved pin lose their wires and are routed again.
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      touch_net [$iterm getNet]
    }
  }
}
foreach net [touched_nets] {
  if {$net ne "NULL" && [$net getWire] ne "NULL" && $net ni $kept_wires} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas
detailed_route -output_drc $results_dir/logs/eco_1_edit_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_eco_counts
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The chains are those of release 1.1, recorded again beside this layout.
write_chain_record $::env(ECO_CHAIN_RECORD)

# The repair step keeps the start cells and nets apart from the ECO's own.
set out [open $results_dir/eco_start_cells.txt w]
dict for {inst used} $eco_start {
  puts $out [$inst getName]
}
close $out
set out [open $results_dir/eco_start_nets.txt w]
foreach name $start_net_names {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out

save_stage eco_1_edit
