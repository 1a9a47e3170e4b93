# ORDERED CROSSINGS
# The margin of each ordered pair of the specification (Ordered crossings) on the routed layout,
# at one corner a session. Two bits that pass separate synchronizers on one clock are seen in
# the order of their wires. The second change is launched a lead after the first, and the
# capturing clock must never see the second without the first.
#
# For one capture edge the first change is seen for certain if it arrives a setup time before
# the edge at its synchronizer flop, and the second may be seen if it arrives less than a hold
# time after the edge at its own. Counting every time from the launching clock edge:
#
#   first   = launch clock latency (late) + data delay (max) + setup - capture latency (early)
#   second  = lead + launch clock latency (early) + data delay (min) - hold - capture latency (late)
#   margin  = second - first
#
# The crossings are checked for setup only (set_max_delay with hold false paths), so the report
# reads the constraints without their hold false paths, to get the shortest data delay and the
# hold time of each synchronizer flop. Every pair must have a path, or the report fails.
#
# The round trip of the echo is the sum of two crossings. The APB side sees the next core reset
# within two APB periods of its arrival (one to the capturing edge, one through the second
# stage), and the core sees the echo fall within two core periods of its arrival. If the echo
# of one reset falls before the APB side has seen the next reset, the core sees it fall before
# the next reset's last cycle when the two crossings and these four periods together take less
# than the shortest reset, 33 core cycles.
#
# CROSSING_ORDER_LEADS=0 sets every lead to zero, which must fail.

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [lindex $flow_corners 0]
set stage 6_final
set sdc_file constraints/func.sdc
set report_file $::env(CROSSING_ORDER_REPORT)
set lead_scale [expr {[info exists ::env(CROSSING_ORDER_LEADS)] ? $::env(CROSSING_ORDER_LEADS) : 1}]

# CONSTRAINTS WITHOUT THE CROSSINGS' HOLD FALSE PATHS
rename set_false_path sdc_false_path
proc set_false_path {args} {
  if {"-hold" in $args} {
    return
  }
  sdc_false_path {*}$args
}
set ::clock_tree_built 1
load_stage $stage
rename set_false_path {}
rename sdc_false_path set_false_path
set_propagated_clock [all_clocks]
read_spef $results_dir/$stage.$corner.spef

proc period {clock} {
  return [get_property [get_clocks $clock] period]
}

# Clock arrival at a register's clock pin in ps, early or late.
proc clock_arrival {data_pin which} {
  regsub {/[^/]+$} $data_pin {/CLK} clock_pin
  set pin [get_pins -quiet $clock_pin]
  if {$pin eq ""} {
    error "no clock pin $clock_pin"
  }
  return [get_property $pin arrival_${which}_rise]
}

# The registers that a pattern names on a clock, as their clock pins.
proc launch_pins {clock pattern} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $pattern] -filter is_register_clock] {
    if {$clock in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no register on $clock matches $pattern"
  }
  return $found
}

# The late (first) or early (second) arrival of a change at the capturing flops, as defined
# above, in ps from the launching edge, with the flops that it reaches.
proc change_time {launch pattern capture role} {
  set kind [expr {$role eq "first" ? "max" : "min"}]
  set times {}
  set ends {}
  foreach clock_pin [launch_pins $launch $pattern] {
    set paths [find_timing_paths -from $clock_pin -to [get_clocks $capture] -path_delay $kind \
                 -group_path_count 64 -endpoint_path_count 1]
    foreach path $paths {
      set end [get_full_name [$path endpoint]]
      if {![string match */D $end]} {
        continue
      }
      set start [get_full_name [$path startpoint]]
      regsub {/[^/]+$} $start {/CLK} start_clock
      set launch_latency [get_property [get_pins $start_clock] arrival_${kind}_rise]
      # The bounded (max) paths ignore the clock latency, so their data arrival counts from the
      # launching clock pin. The hold (min) paths hold the launching edge and the latency.
      set arrival [expr {[$path data_arrival_time] * 1e12}]
      if {$kind eq "max"} {
        set delay $arrival
      } else {
        set launch_period [period $launch]
        set output_arrival [expr {[[lindex [$path points] 0] arrival] * 1e12}]
        set edge [expr {$launch_period * floor($output_arrival / $launch_period)}]
        if {$output_arrival - $edge > 0.5 * $launch_period} {
          error "cannot tell the launching edge of $start: output at $output_arrival ps"
        }
        set delay [expr {$arrival - $edge - $launch_latency}]
      }
      if {$role eq "first"} {
        set check [expr {[$path margin] * 1e12}]
        set time [expr {$launch_latency + $delay + $check - [clock_arrival $end min]}]
      } else {
        set check [expr {[$path margin] * 1e12}]
        set time [expr {$launch_latency + $delay - $check - [clock_arrival $end max]}]
      }
      lappend times $time
      lappend ends [format "%s %s launch %.1f delay %.1f %s %.1f" $start $end $launch_latency $delay \
                      [expr {$role eq "first" ? "setup" : "hold"}] $check]
    }
  }
  if {![llength $times]} {
    error "$pattern on $launch reaches no synchronizer on $capture"
  }
  set time [expr {$role eq "first" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
  return [list $time $ends]
}

# PAIRS
# name, launching clock, first change, second change, capturing clock, lead in launching periods.
set core [period core_clk]
set apb [period apb_clk]
set pairs {
  {core reset, acknowledge cleared}   core_clk *hold_reset* *ack$*       apb_clk  17
  {APB reset, request cleared}        apb_clk  *hold_reset* *request$*   core_clk 1
  {request cleared, echo released}    apb_clk  *request$*   *reset_echo* core_clk 3
}
foreach lane {0 1 2 3} {
  lappend pairs "lane $lane reset, write pointer cleared" lane${lane}_clk *lane_reset* *wr_gray* core_clk 1
}

set rows {}
set details {}
set misses 0
foreach {name launch first second capture periods} $pairs {
  set lead [expr {$lead_scale * $periods * [period $launch]}]
  lassign [change_time $launch $first $capture first] first_time first_ends
  lassign [change_time $launch $second $capture second] second_time second_ends
  set second_time [expr {$second_time + $lead}]
  set margin [expr {$second_time - $first_time}]
  set verdict [expr {$margin > 0 ? "pass" : "FAIL"}]
  if {$margin <= 0} {
    incr misses
  }
  lappend rows [format "%-3s %-40s %9.1f %9.1f %9.1f %9.1f  %s" $corner $name $lead $first_time \
                  [expr {$second_time - $lead}] $margin $verdict]
  lappend details "$name, first: [join $first_ends "\n  "]" "$name, second: [join $second_ends "\n  "]"
}

# ROUND TRIP OF THE ECHO
set lead [expr {$lead_scale * 33 * $core}]
set fixed [expr {2 * $apb + 2 * $core}]
lassign [change_time core_clk *hold_reset* apb_clk first] reset_time reset_ends
lassign [change_time apb_clk *reset_echo* core_clk first] echo_time echo_ends
set margin [expr {$lead - $fixed - $reset_time - $echo_time}]
set verdict [expr {$margin > 0 ? "pass" : "FAIL"}]
if {$margin <= 0} {
  incr misses
}
lappend rows [format "%-3s %-40s %9.1f %9.1f %9.1f %9.1f  %s" $corner "echo round trip (sync periods $fixed)" \
                $lead $reset_time $echo_time $margin $verdict]
lappend details "echo round trip, core reset: [join $reset_ends "\n  "]" "echo round trip, echo: [join $echo_ends "\n  "]"

# REPORT
set out [open $report_file w]
puts $out "corner $corner, layout $stage with extracted parasitics; times in ps from the launching edge"
puts $out [format "%-3s %-40s %9s %9s %9s %9s  %s" corner pair lead first second margin verdict]
puts $out [join $rows \n]
puts $out ""
puts $out [join $details \n]
close $out
puts [join $rows \n]
puts "$misses ordered pairs without margin at $corner"
if {$misses} {
  exit 1
}
