source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a tree of their own that arrives well before the registers.
# Take their clock pins off the net now and hang them on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, a copy of the nearest register leaf
# buffer that is driven straight from core_clk (never from behind a unit's clock gate), on the same
# net as that buffer. Hung on a register leaf net directly, an SRAM 60 um or more from it arrived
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
set copies 0
foreach pin $sram_clock_pins {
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
  set name sram_clkbuf_[incr copies]
  set buffer [odb::dbInst_create $block [$model getMaster] $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$model findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s clocked by %s, a copy of %s %.1f um away" [[$pin getInst] getName] $name $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
