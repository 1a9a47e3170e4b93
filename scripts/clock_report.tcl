source [file join [file dirname [info script]] .. flow setup.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set corner [lindex $flow_corners 0]
set stage $::env(REPORT_STAGE)

set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
set spef $results_dir/$stage.$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# SINKS
# Every register and SRAM clock pin, with a mark for those behind a unit's clock gate.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    set kind macro
  } elseif {[string match ICG* [$master getName]]} {
    continue
  } else {
    set iterm [$inst findITerm CLK]
    set kind register
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_property $clocks name]
  if {$kind eq "register" && [behind_gate $iterm]} {
    set kind gated
  }
  lappend sinks($clock) [list $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [$inst getName]]
}

# TABLE
set report [open $results_dir/clock_$corner.rpt w]
set handoff [open $results_dir/clock_insertion_$corner.tsv w]
puts $handoff "clock\tcorner\tinsertion_min_ps\tinsertion_max_ps\tinsertion_mean_ps"
set line [format "%-10s %-6s %6s %6s %6s %9s %9s %9s %7s  %-22s %s" clock corner sinks macros gated "min ps" "max ps" "mean ps" "skew" "SRAMs min-max ps" status]
puts $report $line
puts $line
set misses 0
foreach clock [lsort [array names sinks]] {
  set early {}
  set late {}
  set macro_arrivals {}
  set macros 0
  set gated 0
  foreach sink $sinks($clock) {
    lassign $sink kind arrival_min arrival_max
    lappend early $arrival_min
    lappend late $arrival_max
    if {$kind eq "macro"} {
      incr macros
      lappend macro_arrivals $arrival_min $arrival_max
    }
    if {$kind eq "gated"} { incr gated }
  }
  set minimum [::tcl::mathfunc::min {*}$early]
  set maximum [::tcl::mathfunc::max {*}$late]
  set mean [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$maximum - $minimum}]
  set status ok
  if {$maximum > $insertion_limit || $skew > $skew_limit} {
    set status "over $insertion_limit / $skew_limit"
    incr misses
  }
  set sram_range -
  if {$macros > 0} {
    set sram_range [format "%.1f-%.1f" [::tcl::mathfunc::min {*}$macro_arrivals] [::tcl::mathfunc::max {*}$macro_arrivals]]
  }
  set line [format "%-10s %-6s %6d %6d %6d %9.1f %9.1f %9.1f %7.1f  %-22s %s" $clock $corner \
    [llength $sinks($clock)] $macros $gated $minimum $maximum $mean $skew $sram_range $status]
  set first [lindex [lsort -real -index 1 $sinks($clock)] 0]
  puts "earliest $clock sink: [lindex $first 3] ([lindex $first 0], [format %.1f [lindex $first 1]] ps)"
  puts $report $line
  puts $line
  puts $handoff [format "%s\t%s\t%.1f\t%.1f\t%.1f" $clock $corner $minimum $maximum $mean]
}

# SRAM CLOCK PINS
# Each macro's arrival and slew, and the clock gate ahead of its buffer where there is one.
puts $report ""
set line [format "%-14s %-6s %9s %9s %8s  %s" "SRAM" corner "min ps" "max ps" "slew ps" "clock gate"]
puts $report $line
puts $line
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set gate -
  set net [[$inst findITerm clk] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate "[string map {\\ {}} [$driver getName]] ([[$driver getMaster] getName])"
      break
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  set line [format "%-14s %-6s %9.1f %9.1f %8.1f  %s" [string map {\\ {}} [$inst getName]] $corner \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $gate]
  puts $report $line
  puts $line
}
# SPARE FLOPS
# Each spare flop's leaf net and arrival. A layout without spares prints the header alone.
puts $report ""
set line [format "%-18s %-6s %-28s %9s %9s" "spare flop" corner "leaf net" "min ps" "max ps"]
puts $report $line
puts $line
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set line [format "%-18s %-6s %-28s %9.1f %9.1f" [$inst getName] $corner [[[$inst findITerm CLK] getNet] getName] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  puts $report $line
  puts $line
  incr spare_flops
}
puts $report "$spare_flops spare flops"
puts "$spare_flops spare flops"
close $report
close $handoff

# Skew here is the spread of all arrivals of a clock, the SRAMs and gated branches included,
# which bounds the skew between any two of its registers.
if {$misses > 0} {
  puts "clock_report $corner: $misses clocks miss the limits"
  exit 1
}
