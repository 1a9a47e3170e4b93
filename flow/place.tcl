source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS
# The registers that take the grant and the lanes, and those that drive the soft bits, stand
# beside their pins and are held there through global placement: the port budgets then pay for
# the pin's own wire alone, and the logic behind them has a whole cycle to reach the register.
proc port_registers {port depth} {
  set inward [expr {[$port getIoType] eq "INPUT"}]
  set registers {}
  set nets [list [$port getNet]]
  while {[llength $nets] && $depth >= 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] != $inward} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] in {D QN}} {
            lappend registers $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] != $inward && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
    incr depth -1
  }
  return [lsort -unique $registers]
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {round($port_register_inset * $dbu)}]
set held {}
set taken {}
foreach port [$block getBTerms] {
  set wanted 0
  foreach pattern $port_register_ports {
    set wanted [expr {$wanted || [string match $pattern [$port getName]]}]
  }
  if {!$wanted} {
    continue
  }
  set pin [$port getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst [port_registers $port $port_register_depth] {
    if {$inst in $held} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$pin_x <= [$core xMin]} {
      set x [expr {[$core xMin] + $inset}]
      set y $pin_y
      set step [list $width 0]
    } elseif {$pin_x >= [$core xMax]} {
      set x [expr {[$core xMax] - $inset - $width}]
      set y $pin_y
      set step [list [expr {-$width}] 0]
    } elseif {$pin_y >= [$core yMax]} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$core yMax] - $inset - $height}]
      set step [list 0 [expr {-$row_height}]]
    } else {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$core yMin] + $inset}]
      set step [list 0 $row_height]
    }
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set free 0
    while {!$free} {
      set free 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
          set free 0
          set x [expr {$x + [lindex $step 0]}]
          set y [expr {$y + [lindex $step 1]}]
          break
        }
      }
    }
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "place: [llength $held] port registers held beside their pins"

# FIRST PLACEMENT
# Only to learn where the flops go: the chains are stitched by location, then placed again.
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $results_dir/scan_chains.txt
check_constraints

# PORT BUFFERS
# After stitching, since the chains take over the scan outputs. The clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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
