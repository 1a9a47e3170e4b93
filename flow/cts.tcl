source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK GATES
# The tree builder puts the SRAMs on a tree of their own that arrives well before the registers.
# Each SRAM is clocked through its own clock gate, so take the gate's clock input off the net
# now and hang the gate on the register tree once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$inst getName] has no clock gate of its own"
    }
    lappend sram_gates [list $inst $gate]
    [$gate findITerm CLK] disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# SRAMS ON THE REGISTER TREE
# Each SRAM's gate stands beside its clock pin, in place of a leaf buffer of its own, on the net
# that feeds the nearest register leaf buffer driven straight from core_clk (never from behind a
# unit's clock gate). Hung on a register leaf net directly, an SRAM 60 um or more from it arrived
# up to 100 ps after the registers.
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [$clock getNet]
  set net $leaf
  set gated 0
  set root ""
  set leaf_driver NULL
  while {$net ne "NULL" && $root eq ""} {
    foreach port [$net getBTerms] {
      set root [$port getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$root ne "" || $driver eq "NULL"} {
      break
    }
    if {$leaf_driver eq "NULL"} {
      set leaf_driver $driver
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$root eq "core_clk" && !$gated && $leaf_driver ne "NULL"} {
    dict set leaves [$leaf_driver getName] [$leaf_driver getLocation]
  }
}

# GATE SIZE
# The gate's size and flavour are those that bring the SRAM's clock nearest to the registers
# of the leaf that it copies, within a slew limit at the SRAM, while moving the other sinks of
# the net least. Arrivals are read on the placement estimate.
set gate_masters {}
foreach flavour {L SL} {
  foreach size {x1 x2 x3 x4 x5 x6p67DC x8DC} {
    lappend gate_masters ICG${size}_ASAP7_75t_$flavour
  }
}
set gate_slew_limit 50.0

set_propagated_clock [all_clocks]
foreach pair $sram_gates {
  lassign $pair sram gate
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set best ""
  set best_distance inf
  dict for {leaf location} $leaves {
    lassign $location x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  set model [$block findInst $best]
  set branch [[$model findITerm A] getNet]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $branch

  estimate_parasitics -placement
  set leaf_pins {}
  foreach iterm [[[$model findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaf_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set siblings [dict create]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      set sibling [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict set siblings $sibling [get_property $sibling arrival_max_rise]
    }
  }
  set sram_pin [get_pins [$sram getName]/clk]
  set best_master ""
  foreach master_name $gate_masters {
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set target 0.0
    foreach leaf_pin $leaf_pins {
      set target [expr {$target + [get_property $leaf_pin arrival_max_rise] / [llength $leaf_pins]}]
    }
    set offset [expr {[get_property $sram_pin arrival_max_rise] - $target}]
    set cost [expr {abs($offset)}]
    dict for {sibling arrival} $siblings {
      set cost [expr {max($cost, abs([get_property $sibling arrival_max_rise] - $arrival))}]
    }
    set slew [get_property $sram_pin slew_max_rise]
    if {$slew <= $gate_slew_limit && ($best_master eq "" || $cost < $best_cost)} {
      set best_master $master_name
      set best_cost $cost
      set best_offset $offset
      set best_slew $slew
    }
  }
  if {$best_master eq ""} {
    error "cts: no clock gate meets the slew limit at [$sram getName]"
  }
  $gate swapMaster [[ord::get_db] findMaster $best_master]
  puts [format "cts: %s gated by %s (%s) on the net of %s %.1f um away, clock %+.1f ps from its registers, slew %.1f ps" \
    [$sram getName] [$gate getName] $best_master $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
    $best_offset $best_slew]
}
detailed_placement
global_connect

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_design_area
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage 4_cts
