source [file join [file dirname [info script]] scan.tcl]

# ECO SETTINGS
set eco_copy_bits       54
set eco_copy_cell       SDFHx1_ASAP7_75t_L
set eco_copies_per_leaf 3
set eco_leaf_min_sinks  8
set eco_scan_buffer     HB1xp67_ASAP7_75t_L
set eco_fill_margin_x   3.0
set eco_fill_margin_y   0.6

set eco_new_insts {}
set eco_new_nets 0
set eco_touched [dict create]

# OBJECTS
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc new_net {name} {
  incr ::eco_new_nets
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master_name name x y pins} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_new_insts $inst
  return $inst
}

proc touch_net {net} {
  dict set ::eco_touched $net 1
}

proc touched_nets {} {
  return [dict keys $::eco_touched]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_location {net} {
  return [[[driver_of $net] getInst] getLocation]
}

# The net ahead of any buffers that repair placed on the way to a pin.
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc load_centre {net exclude} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $exclude} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "eco: net [$net getName] has no load"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}]
}

# CONE SPLIT
# pairs holds old and new versions of some nets. Every input pin that is_target accepts and
# that an old net reaches through combinational logic is moved to the new version. Gates that
# reach only such pins are rewired; gates that also reach other pins are duplicated, and the
# duplicate takes the new versions.
proc split_cone {pairs is_target} {
  set block [ord::get_db_block]
  set ::split_reach [dict create]
  set ::split_targets {}
  set sources [dict create]
  foreach {old new} $pairs {
    dict set sources $old $new
  }

  # Reach of each net of the cone: 1 for target pins, 2 for other pins.
  set order {}
  foreach old [dict keys $sources] {
    split_reach_net $old $is_target order
  }

  # New versions in the order in which the cone was finished, drivers first.
  set version $sources
  set duplicated 0
  set rewired 0
  foreach inst [lreverse $order] {
    set reach 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set reach [expr {$reach | [dict get $::split_reach [$iterm getNet]]}]
      }
    }
    if {!($reach & 1)} {
      continue
    }
    if {$reach & 2} {
      lassign [$inst getLocation] x y
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          set copy [new_net eco_split_net_$::eco_new_nets]
          dict set version $net $copy
          lappend pins $pin $copy
        } elseif {[dict exists $version $net]} {
          lappend pins $pin [dict get $version $net]
        } else {
          lappend pins $pin $net
          touch_net $net
        }
      }
      new_cell [[$inst getMaster] getName] eco_split_[llength $::eco_new_insts] $x $y $pins
      incr duplicated
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          dict set version $net $net
        } elseif {[$iterm isInputSignal] && [dict exists $version $net] && [dict get $version $net] ne $net} {
          $iterm disconnect
          $iterm connect [dict get $version $net]
          touch_net $net
          incr rewired
        }
      }
    }
  }

  set moved 0
  foreach iterm $::split_targets {
    set net [$iterm getNet]
    if {[dict exists $version $net] && [dict get $version $net] ne $net} {
      $iterm disconnect
      $iterm connect [dict get $version $net]
      touch_net $net
      incr moved
    }
  }
  puts "eco: cone split: $rewired gate inputs moved, $duplicated gates duplicated, $moved register inputs moved, [llength $::split_targets] register inputs reached"
  if {$rewired + $moved == 0} {
    error "eco: the cone split moved nothing"
  }
}

proc split_reach_net {net is_target order_name} {
  upvar $order_name order
  if {[dict exists $::split_reach $net]} {
    return [dict get $::split_reach $net]
  }
  dict set ::split_reach $net 0
  set reach 0
  if {[llength [$net getBTerms]]} {
    set reach 2
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_combinational $inst]} {
      set reach [expr {$reach | [split_reach_inst $inst $is_target order]}]
    } elseif {[$is_target $iterm]} {
      set reach [expr {$reach | 1}]
      lappend ::split_targets $iterm
    } else {
      set reach [expr {$reach | 2}]
    }
  }
  dict set ::split_reach $net $reach
  return $reach
}

proc split_reach_inst {inst is_target order_name} {
  upvar $order_name order
  if {[dict exists $::split_reach $inst]} {
    return [dict get $::split_reach $inst]
  }
  dict set ::split_reach $inst 0
  set reach 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set reach [expr {$reach | [split_reach_net [$iterm getNet] $is_target order]}]
    }
  }
  dict set ::split_reach $inst $reach
  lappend order $inst
  return $reach
}

proc register_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getInst] findITerm SI] eq "NULL"} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks >= $::eco_leaf_min_sinks}]
}

# SCAN CHAINS
# A chain link runs from a flop's QN to the next SI, directly or through the buffers and
# inverters that repair put on it, the kit's clock inverters among them. Each link is given as
# the pin where it leaves the net and the SI that it reaches, and whether every cell on the way
# drives that link alone.
proc chain_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $iterm 1]
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|(CK)?INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set alone [expr {[llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0}]
    foreach link [chain_links $output] {
      lassign $link first si dedicated
      lappend found [list $iterm $si [expr {$alone && $dedicated}]]
    }
  }
  return $found
}

proc chain_successors {net} {
  set found {}
  foreach link [chain_links $net] {
    lappend found [lindex $link 1]
  }
  return $found
}

# The chains as stitched now, traced from each scan input, in the format of the flow's record.
proc write_chain_record {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        break
      }
      set inst [[lindex $next 0] getInst]
      lappend flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    # The scan output may sit behind port buffers or an inverter.
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$end ne $net && [driver_of $end] ne "NULL"
           && [regexp {^(BUF|HB|(CK)?INV)} [[[[driver_of $end] getInst] getMaster] getName]]} {
      set end [[[[driver_of $end] getInst] findITerm A] getNet]
    }
    if {$net ne $end} {
      error "eco: chain $chain does not end on its scan output"
    }
    puts $out "chain $chain [clock_port [$block findInst [lindex $flops 0]]] [llength $flops] [lindex $flops 0] [lindex $flops end]"
  }
  close $out
}

# PLACEMENT
proc new_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::eco_start $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Fill is removed only in a window around each new cell, so that the rest keeps its names.
proc remove_fill_near {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {round(5.0 * $dbu)}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lassign [$inst getLocation] x y
      dict lappend grid [expr {$x / $bucket}],[expr {$y / $bucket}] $inst
    }
  }
  set margin_x [expr {round($::eco_fill_margin_x * $dbu)}]
  set margin_y [expr {round($::eco_fill_margin_y * $dbu)}]
  set removed [dict create]
  foreach inst $insts {
    if {[is_fill $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set bx [expr {($x - $margin_x) / $bucket - 1}]} {$bx <= ($x + $margin_x) / $bucket} {incr bx} {
      for {set by [expr {($y - $margin_y) / $bucket - 1}]} {$by <= ($y + $margin_y) / $bucket} {incr by} {
        if {![dict exists $grid $bx,$by]} {
          continue
        }
        foreach fill [dict get $grid $bx,$by] {
          if {[dict exists $removed $fill]} {
            continue
          }
          set box [$fill getBBox]
          if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x
              && [$box yMax] > $y - $margin_y && [$box yMin] < $y + $margin_y} {
            dict set removed $fill 1
          }
        }
      }
    }
  }
  foreach fill [dict keys $removed] {
    dict unset ::eco_start $fill
    odb::dbInst_destroy $fill
  }
  puts "eco: [dict size $removed] fill cells removed around the new cells"
}

# Start cells are locked while the new cells are legalized, and get their own status back.
proc legalize_new_cells {} {
  set status [dict create]
  foreach inst [dict keys $::eco_start] {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
}

# START CELLS AND NETS
# While the ECO's own repair runs, the start database's cells and nets may not be resized,
# buffered or removed.
proc hold_start {value} {
  dict for {inst used} $::eco_start {
    $inst setDoNotTouch $value
  }
  dict for {net used} $::start_nets {
    $net setDoNotTouch $value
  }
}

# COUNTS
proc report_eco_counts {} {
  set by_master [dict create]
  set cells 0
  foreach inst [new_cells] {
    if {[is_fill $inst]} {
      continue
    }
    dict incr by_master [[$inst getMaster] getName]
    incr cells
  }
  puts "eco: $cells cells added"
  dict for {master count} $by_master {
    puts [format "eco:   %-24s %d" $master $count]
  }
  puts "eco: [llength [touched_nets]] start nets rewired, $::eco_new_nets nets created"
}
