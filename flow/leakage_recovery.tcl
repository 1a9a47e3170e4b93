source [file join [file dirname [info script]] setup.tcl]

# SWAP MARGINS
# On this block the router has read the worst setup about 11 ps and the worst hold about 1 ps
# below the sign-off. Swapped cells keep 50 ps of setup at SS and 10 ps of hold at FF, so their
# paths stay above the sign-off's worst ones even where the timers disagree as much the other way.
set vt_setup_margin 50.0
set vt_hold_margin  10.0

# ROUTED LAYOUT AND ITS PARASITICS
set from 5_1_fill
set ::clock_tree_built 1
load_stage $from
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $results_dir/$from.$corner.spef
}

# RVT MASTERS
# read_db brings only the libraries that the database was written with, so the RVT LEF is
# read into it here. Its Liberty is read by setup.tcl where FLOW_VT_FLAVOURS names R.
if {!$rvt_cells} {
  error "leakage recovery: FLOW_VT_FLAVOURS does not name R"
}
set db [ord::get_db]
set rvt_lef [lsearch -inline $cell_lefs *_R_1x_*]
if {[$db findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
  read_lef $rvt_lef
}
if {[$db findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  error "leakage recovery: no RVT masters in the database after reading $rvt_lef"
}

# FIGURES BEFORE
proc leakage {corner} {
  set total 0.0
  foreach cell [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $cell $corner] 2]}]
  }
  return $total
}

set setup_before [worst_slack -max -corner ss]
set hold_before [worst_slack -min -corner ff]
set leakage_before [leakage ss]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "leakage recovery: before, setup %.1f ps at SS, hold %.1f ps at FF, leakage %.4f mW at SS" \
  $setup_before $hold_before [expr {$leakage_before * 1e3}]]

# CLOCK ARRIVALS, PLACES AND WIRES BEFORE
set block [ord::get_db_block]
set clock_pins [get_pins -of_objects [get_cells *] -filter "direction == input && is_register_clock"]
set clock_arrivals {}
foreach pin $clock_pins {
  lappend clock_arrivals [get_property $pin arrival_max] [get_property $pin arrival_min]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
}
set wires [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wires $net [list [[$net getWire] count] [[$net getWire] getLength]]
  }
}

# CLOCK NETWORK
# Every cell from the clock ports up to the register clock pins, clock gates included, and every
# driver of a net that the tree marked as a clock net.
set clock_cells [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      error "leakage recovery: clock source [get_full_name $source] is not a port"
    }
    lappend nets [$port getNet]
  }
}
set traced [dict create]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL" || [dict exists $traced $net]} {
    continue
  }
  dict set traced $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [$iterm getInst] 1
    }
  }
}
puts "leakage recovery: [dict size $clock_cells] cells in the clock network"

# CANDIDATES
# Scan flops are swapped too. The RVT scan flop loads its clock leaf 3% less (SDFHx1 CLK 0.448 fF
# against 0.462 fF at SS), which moves the leaf's arrivals by well under a picosecond; the check
# at the end bounds that. Synchronizer stages and clock gates stay as they are.
proc in_every_corner {master} {
  foreach corner $::flow_corners {
    set found 0
    foreach lib_cell [get_lib_cells -quiet */$master] {
      if {[string match *_[string toupper $corner]_* [get_property $lib_cell filename]]} {
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

set twins [dict create]
set excluded [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[dict exists $clock_cells $inst]} {
    dict incr excluded "clock network"
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr excluded "dont touch"
    continue
  }
  if {[regexp {(_sync|u_first|u_second|hold_reset)} [$inst getName]]} {
    dict incr excluded "synchronizer"
    continue
  }
  if {![dict exists $twins $master]} {
    set twin [$db findMaster [string range $name 0 end-1]R]
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq "" || [get_property $lib_cell is_clock_gate]
        || ([get_property $lib_cell is_sequential] && ![string match SDFH* $name])} {
      set twin "sequential"
    } elseif {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      set twin "no twin"
    } elseif {![in_every_corner [$twin getName]]} {
      set twin "no twin"
    }
    dict set twins $master $twin
  }
  set twin [dict get $twins $master]
  if {$twin in {sequential "no twin"}} {
    dict incr excluded $twin
    continue
  }
  lappend candidates $inst
}
puts "leakage recovery: [llength $candidates] candidates, passed by: $excluded"

# SLACK THROUGH A CELL
# Every path through a combinational cell leaves it by an output, so the outputs give the cell's
# worst setup and hold slack. A flop also ends paths at its data inputs. Unconstrained pins count
# as infinite slack.
proc cell_slack {inst} {
  set setup 1e30
  set hold 1e30
  set cell [get_cells [$inst getName]]
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  if {[$inst findITerm CLK] ne "NULL"} {
    set pins [concat $pins [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]]
  }
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# The delay of the cell on its latest arrival, from the latest input to the latest output, and
# of a flop from its clock to its output.
proc stage_delay {inst} {
  set cell [get_cells [$inst getName]]
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [get_property [get_pins [$inst getName]/CLK] arrival_max]
    set output [get_property [get_pins [$inst getName]/QN] arrival_max]
    if {[string is double -strict $clock] && [string is double -strict $output]} {
      return [expr {max(0.0, $output - $clock)}]
    }
    return 0.0
  }
  set latest_in -1e30
  set latest_out -1e30
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin arrival_max]
    if {![string is double -strict $value]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set latest_out [expr {max($latest_out, $value)}]
    } else {
      set latest_in [expr {max($latest_in, $value)}]
    }
  }
  return [expr {$latest_in > -1e29 && $latest_out > -1e29 ? max(0.0, $latest_out - $latest_in) : 0.0}]
}

# Least leakage per picosecond of added delay first.
proc by_efficiency {insts} {
  set ranked {}
  foreach inst $insts {
    lappend ranked [list $inst [dict get $::efficiency $inst]]
  }
  set sorted {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend sorted [lindex $entry 0]
  }
  return $sorted
}

# SWAP ROUNDS
# Candidates are taken in batches, most leakage per picosecond of added delay first, and a cell
# is swapped where its present slack covers the margin and the delay that its twin adds. After
# each batch the timing is updated. Where a path then falls below a margin, its swapped cells go
# back to LVT, least leakage per picosecond first, until the estimated delay covers the shortfall.
# The cells of a path are recognised by the slack that they share.
set delay_share 0.25  ;# of an LVT stage's delay at SS that its RVT twin adds
set start [dict create]
set cost [dict create]
set efficiency [dict create]
foreach inst $candidates {
  dict set start $inst [cell_slack $inst]
  set delay [expr {$delay_share * [stage_delay $inst]}]
  dict set cost $inst $delay
  set leakage [lindex [sta::instance_power [get_cells [$inst getName]] ss] 2]
  dict set efficiency $inst [expr {$leakage / max($delay, 0.1)}]
}
set order [lreverse [by_efficiency $candidates]]

proc take_back {insts} {
  for {set pass 1} {$pass <= 40} {incr pass} {
    set short [dict create]
    set back {}
    foreach inst $insts {
      if {![dict exists $::swapped $inst]} {
        continue
      }
      lassign [cell_slack $inst] setup hold
      if {$setup < $::vt_setup_margin} {
        dict lappend short [format %.3f $setup] $inst
      }
      if {$hold < $::vt_hold_margin && $hold < [lindex [dict get $::start $inst] 1]} {
        lappend back $inst
      }
    }
    if {[dict size $short] == 0 && [llength $back] == 0} {
      return
    }
    dict for {slack group} $short {
      set needed [expr {$::vt_setup_margin - $slack}]
      foreach inst [by_efficiency $group] {
        lappend back $inst
        set needed [expr {$needed - [dict get $::cost $inst]}]
        if {$needed <= 0} {
          break
        }
      }
    }
    foreach inst [lsort -unique $back] {
      $inst swapMaster [dict get $::swapped $inst]
      dict unset ::swapped $inst
      incr ::reverted
    }
  }
  error "leakage recovery: swapped cells still under a margin after 40 passes"
}

set swapped [dict create]
set reverted 0
set batch_size 2500
set round 0
for {set first 0} {$first < [llength $order]} {incr first $batch_size} {
  incr round
  set taken {}
  foreach inst [lrange $order $first [expr {$first + $batch_size - 1}]] {
    if {[lindex [cell_slack $inst] 0] - [dict get $cost $inst] >= $vt_setup_margin} {
      lappend taken $inst
    }
  }
  foreach inst $taken {
    dict set swapped $inst [$inst getMaster]
    $inst swapMaster [dict get $twins [$inst getMaster]]
  }
  set before_back $reverted
  take_back $taken
  puts "leakage recovery: round $round, [llength $taken] cells swapped, [expr {$reverted - $before_back}] back to LVT"
}
take_back [dict keys $swapped]
puts "leakage recovery: [dict size $swapped] cells swapped, $reverted taken back"

# FIGURES AFTER
set setup_after [worst_slack -max -corner ss]
set hold_after [worst_slack -min -corner ff]
set leakage_after [leakage ss]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set kinds [dict create combinational 0 sequential 0 "buffers and inverters" 0 "hold buffers" 0]
set families [dict create]
dict for {inst lvt} $swapped {
  set name [$lvt getName]
  if {[regexp {^SDFH} $name]} {
    dict incr kinds sequential
  } elseif {[regexp {^HB} $name]} {
    dict incr kinds "hold buffers"
  } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
    dict incr kinds "buffers and inverters"
  } else {
    dict incr kinds combinational
  }
  regexp {^([A-Z0-9]+?)x} $name -> family
  dict incr families $family
}

# RECORD
set lines [list \
  [format "%-28s %10s" "Margin, setup at SS" [format "%.1f ps" $vt_setup_margin]] \
  [format "%-28s %10s" "Margin, hold at FF" [format "%.1f ps" $vt_hold_margin]] \
  [format "%-28s %10d" "Candidates" [llength $candidates]] \
  [format "%-28s %10d" "Taken back in the rounds" $reverted]]
dict for {kind count} $kinds {
  lappend lines [format "%-28s %10d" "Swapped, $kind" $count]
}
lappend lines [format "%-28s %10d" "Swapped, all" [dict size $swapped]] ""
lappend lines [format "%-28s %10s %10s" "" "Before" "After"]
lappend lines [format "%-28s %10.4f %10.4f" "Leakage at SS (mW)" [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]
lappend lines [format "%-28s %10s %10.4f" "Leakage saved (mW)" "" [expr {($leakage_before - $leakage_after) * 1e3}]]
lappend lines [format "%-28s %10.1f %10.1f" "Worst setup at SS (ps)" $setup_before $setup_after]
lappend lines [format "%-28s %10.1f %10.1f" "Worst hold at FF (ps)" $hold_before $hold_after] ""
lappend lines "Swapped cells by family"
set line ""
foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
  append line [format "  %-7s %6d" $family $count]
  if {[string length $line] > 60} {
    lappend lines $line
    set line ""
  }
}
if {$line ne ""} {
  lappend lines $line
}
set record [open $results_dir/leakage_recovery.txt w]
foreach line $lines {
  puts "leakage recovery: $line"
  puts $record $line
}
close $record

# CHECKS
# Swapped paths may come down to the margins, but never below them or below where they started.
if {$setup_after < min($setup_before, $vt_setup_margin) - 0.5} {
  error [format "leakage recovery: worst setup at SS fell from %.1f to %.1f ps" $setup_before $setup_after]
}
if {$hold_after < min($hold_before, $vt_hold_margin)} {
  error [format "leakage recovery: worst hold at FF fell from %.1f to %.1f ps" $hold_before $hold_after]
}

# A swapped cell without Liberty at every corner would drop its arcs from timing unseen.
set masters [dict create]
dict for {inst lvt} $swapped {
  set master [[$inst getMaster] getName]
  set lib_cell [get_property [get_cells [$inst getName]] liberty_cell]
  if {$lib_cell eq "" || [get_name $lib_cell] ne $master} {
    error "leakage recovery: [$inst getName] ($master) has no Liberty cell"
  }
  dict set masters $master 1
}
foreach master [dict keys $masters] {
  if {![in_every_corner $master]} {
    error "leakage recovery: $master is missing from the Liberty of a corner"
  }
}

# The clock network is untouched and only the swapped flops' clock pin loads change, so a clock
# arrival may move by a fraction of a picosecond at most.
set clock_move_limit 1.0
set clock_move 0.0
foreach pin $clock_pins {late early} $clock_arrivals {
  foreach before [list $late $early] now [list [get_property $pin arrival_max] [get_property $pin arrival_min]] {
    if {$now ne $before} {
      set clock_move [expr {max($clock_move, abs($now - $before))}]
    }
  }
}
puts [format "leakage recovery: largest clock arrival move %.2f ps" $clock_move]
if {$clock_move > $clock_move_limit} {
  error [format "leakage recovery: a clock arrival moved by %.2f ps, more than %.1f ps" $clock_move $clock_move_limit]
}

# Masters of the same size swap in place, and no wire is touched.
if {[llength [$block getInsts]] != [dict size $places]} {
  error "leakage recovery: the cell count changed"
}
dict for {inst place} $places {
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    error "leakage recovery: [$inst getName] moved"
  }
}
dict for {net shape} $wires {
  if {[$net getWire] eq "NULL" || [list [[$net getWire] count] [[$net getWire] getLength]] ne $shape} {
    error "leakage recovery: the wire of [$net getName] changed"
  }
}
puts "leakage recovery: [dict size $places] cells in place, [dict size $wires] wires unchanged"

save_stage 5_2_leakage
write_verilog $results_dir/5_2_leakage.v
