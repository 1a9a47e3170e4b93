source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set stage $::env(CHECK_STAGE)
read_db $results_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr ::failures
  } else {
    puts "pass $message"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
expect {abs($aspect - $core_aspect) < 0.02} \
  [format "core %.2f x %.2f um, aspect %.3f, long side east-west" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "1_floorplan"} {
  expect {abs($utilization - 100.0 * $core_utilization) < 1.0} \
    [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
} else {
  puts [format "note utilization now %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# MACROS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    regexp {u_(ctx[0-3]|err|slip)} [$inst getName] -> role
    set macro($role) $inst
  }
}
expect {[array size macro] == 6} "six macros: [lsort [array names macro]]"

proc box_of {role} {
  set box [$::macro($role) getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set planned {ctx0 MY ctx1 R0 ctx2 MY ctx3 R0 err R0 slip R0}
set previous_east $core_x0
foreach {role orient} $planned {
  if {![info exists macro($role)]} {
    continue
  }
  lassign [box_of $role] x0 y0 x1 y1
  expect {[$macro($role) getOrient] eq $orient} "u_$role orientation [$macro($role) getOrient], planned $orient"
  expect {abs($y0 - $core_y0) < 0.01} "u_$role stands on the south edge"
  expect {$x0 >= $previous_east} "u_$role lies east of the macro before it"
  set previous_east $x1
}
if {[array size macro] == 6} {
  foreach {west east} {ctx0 ctx1 ctx2 ctx3} {
    set channel [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    expect {abs($channel - $ctx_channel) < 1.0} [format "channel u_$west to u_$east %.2f um" $channel]
  }
  expect {abs([lindex [box_of slip] 2] - $core_x1) < 0.01} "u_slip flush with the east edge"
}

# HALOS AND ROWS
set halo_failures 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < $min_row_width - 0.06} {
    incr halo_failures
  }
  foreach role [array names macro] {
    lassign [box_of $role] x0 y0 x1 y1
    if {[microns [$box xMin]] < $x1 + $macro_halo - 0.01 && [microns [$box xMax]] > $x0 - $macro_halo + 0.01 &&
        [microns [$box yMin]] < $y1 + $macro_halo - 0.01 && [microns [$box yMax]] > $y0 - $macro_halo + 0.01} {
      incr halo_failures
    }
  }
}
expect {$halo_failures == 0} "no row under $min_row_width um and none within $macro_halo um of a macro ($halo_failures found)"

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
expect {$mouths >= 3} "soft blockages over the three channel mouths ($mouths)"

# PINS
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
proc side {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 1} { return [list west $x $y] }
  if {$x > $::die_width - 1} { return [list east $x $y] }
  if {$y < 1} { return [list south $x $y] }
  return [list north $x $y]
}
set rules {
  lane* west grant_* north core_* north apb_* north sb_* east scan_* south test_mode south
}
set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side $port] edge x y
  set position([$port getName]) [list $x $y]
  foreach {pattern wanted} $rules {
    if {[string match $pattern [$port getName]]} {
      if {$edge ne $wanted} {
        lappend misplaced "[$port getName]:$edge"
      }
      break
    }
  }
}
expect {[llength $misplaced] == 0} "every port on its edge [lrange $misplaced 0 5]"

lassign $position(core_clk) clock_x clock_y
expect {abs($clock_x - $die_width / 2) < 2.0} [format "core_clk at the north mid-edge (x %.1f of %.1f)" $clock_x $die_width]
set west_of 0
set east_of 0
foreach name [array names position] {
  lassign $position($name) x y
  if {[string match grant_* $name] && $x > $clock_x} { incr west_of }
  if {[string match apb_* $name] && $x < $clock_x} { incr east_of }
}
expect {$west_of == 0 && $east_of == 0} "grant pins west of core_clk, APB pins east of it"

set previous_lane_y $die_height
foreach lane {0 1 2 3} {
  set ys {}
  set above 0
  set below 0
  lassign $position(lane${lane}_clk) clock_x clock_y
  foreach name [array names position lane${lane}_data*] {
    set y [lindex $position($name) 1]
    lappend ys $y
    if {$y > $clock_y} { incr above } else { incr below }
  }
  set mean [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  expect {$mean < $previous_lane_y && abs($above - $below) <= 2} \
    [format "lane $lane below the lanes before it, clock between its data pins (%d above, %d below)" $above $below]
  set previous_lane_y $mean
}
set ys {}
foreach name [array names position sb_*] {
  lappend ys [lindex $position($name) 1]
}
set mean [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]
expect {abs($mean - $die_height / 2) < 0.1 * $die_height} [format "soft-bit pins centred on the east edge (%.1f of %.1f)" $mean $die_height]

# LAYERS
lassign [split $signal_layers -] lowest highest
expect {[string range $highest 1 end] <= 7 && [string range [lindex [split $clock_layers -] 1] 1 end] <= 7} \
  "signal and clock routing within M1 to M7 ($signal_layers, clock $clock_layers)"
set supply_layers {}
set pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {$stage ne "1_floorplan"} {
  expect {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply mesh on M8 and M9 ([dict keys $supply_layers])"
  expect {[dict keys $pin_layers] eq "M9"} "supply block pins on M9 only ([dict keys $pin_layers])"
}

set high_wires 0
set def [open $results_dir/$stage.def]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {\m(M8|M9)\M} $line]} {
    incr high_wires
  }
}
close $def
expect {$high_wires == 0} "no signal or clock wire on M8 or M9 ($high_wires wires)"

# SCAN CHAINS
if {$stage ne "1_floorplan" && $stage ne "2_pdn"} {
  set expected_clock {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend expected_clock core_clk
  }
  lappend expected_clock lane0_clk lane1_clk lane2_clk lane3_clk apb_clk

  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set domain([$inst getName]) [clock_port $inst]
    }
  }

  # The walk from one scan input passes buffers and inverters, which repair may have put on a chain.
  proc next_on_chain {net} {
    set todo [list $net]
    while {[llength $todo] > 0} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend todo [[$inst findITerm Y] getNet]
        }
      }
    }
    return {}
  }

  set in_chain 0
  set bad_chains {}
  for {set chain 0} {$chain < [llength $expected_clock]} {incr chain} {
    set clock [lindex $expected_clock $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set mixed 0
    set end ""
    while {$net ne "NULL"} {
      lassign [next_on_chain $net] kind item
      if {$kind eq "flop"} {
        incr length
        set last $item
        set chained([$item getName]) 1
        if {$domain([$item getName]) ne $clock} {
          incr mixed
        }
        set net [[$item findITerm QN] getNet]
        if {$length > [array size domain]} {
          set end loop
          break
        }
      } else {
        set end $item
        break
      }
    }
    incr in_chain $length
    set ends_on_first [expr {$last ne "" && [is_first_stage $last domain]}]
    set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0 && !$mixed && !$ends_on_first}]
    if {!$ok} {
      lappend bad_chains $chain
    }
    puts [format "chain %2d %-9s %5d flops, ends at %s%s%s" $chain $clock $length $end \
      [expr {$mixed ? ", $mixed from other clocks" : ""}] [expr {$ends_on_first ? ", last flop is a synchronizer's first stage" : ""}]]
  }
  expect {[llength $bad_chains] == 0} "13 chains, each whole, of one clock, not ending on a synchronizer's first stage (bad: $bad_chains)"

  # A flop off the chains passes only as a spare: named as one, with D, SE and SI driven by a tie
  # cell alone, QN open and CLK on the tree of a chain's clock.
  proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set drivers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        if {![regexp {^TIE(LO|HI)} [[[$pin getInst] getMaster] getName]]} {
          return 0
        }
        incr drivers
      }
    }
    return [expr {$drivers == 1}]
  }

  proc spare_fault {inst clocks} {
    if {![regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
      return "not named as a spare"
    }
    foreach pin {D SE SI} {
      if {![tied [$inst findITerm $pin]]} {
        return "$pin not on a tie net"
      }
    }
    if {[[$inst findITerm QN] getNet] ne "NULL"} {
      return "QN connected"
    }
    if {[clock_port $inst] ni $clocks} {
      return "CLK not on a clock tree"
    }
    return ""
  }

  set spares 0
  set strays {}
  foreach name [lsort [array names domain]] {
    if {![info exists chained($name)]} {
      set fault [spare_fault [$block findInst $name] $expected_clock]
      if {$fault eq ""} {
        incr spares
      } else {
        lappend strays "$name ($fault)"
      }
    }
  }
  set message "every scan flop on a chain or a spare ($in_chain on chains, $spares spares, [llength $strays] others)"
  if {[llength $strays] > 0} {
    append message ", first [lindex $strays 0]"
  }
  puts "spare flops off the chains: $spares"
  expect {$in_chain + $spares == [array size domain] && [llength $strays] == 0} $message

  set unscanned 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFFHQN|DFFLQN|DFFHQ|DFFLQ)} $master]} {
      incr unscanned
    }
  }
  expect {$unscanned == 0} "no plain flip-flop left besides the reset synchronizer cells ($unscanned)"
}

puts "check_floorplan $stage: $failures failed"
if {$failures > 0} {
  exit 1
}
