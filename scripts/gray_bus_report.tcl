# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# PHYSICAL VIEWS
set platform /opt/orfs/flow/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}

# TIMING VIEWS
# The memories have a typical view only, which both corners take.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
  if {"R" in [setting FLOW_VT_FLAVOURS {L SL}]} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_RVT_${corner}_nldm_211120.lib.gz $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# LAYOUT AND PARASITICS
read_def [setting GRAY_DEF build/flow/6_final.def]

# Without extracted parasitics the placement's wire estimate stands in, and the report says so.
set parasitics extracted
foreach corner {SS FF} {
  if {[info exists env(GRAY_SPEF_$corner)]} {
    read_spef -corner $corner $env(GRAY_SPEF_$corner)
  } else {
    set parasitics "estimated from placement"
  }
}

# CONSTRAINTS
# The tree is built, so port budgets take their reference pins. The crossings carry
# set_max_delay -ignore_clock_latency, so the data arrival of each path below counts from its
# launching clock pin. The arrivals of the path's own points still hold the clock latency.
set ::clock_tree_built 1
read_sdc [setting GRAY_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

if {$parasitics ne "extracted"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# GRAY POINTER BUSES
# Each bus is the Gray register of one side and the first synchronizer stages that it reaches in the other clock.
set buses {}
foreach lane {0 1 2 3} {
  lappend buses "write lane$lane" lane${lane}_clk *u_writer/wr_gray* core_clk
  lappend buses "read lane$lane" core_clk *u_reader/rd_gray* lane${lane}_clk
}

set delay_limit 800
set spread_limit 150
set misses 0
set rows {}
set summary {}

foreach {bus launch pattern capture} $buses {
  set bits {}
  foreach pin [get_pins -hierarchical $pattern/CLK] {
    if {$launch in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend bits $pin
    }
  }

  if {![llength $bits]} {
    puts "ERROR: no register on $launch matches $pattern for the $bus bus"
    incr misses
    continue
  }

  foreach corner {SS FF} {
    set delays {}

    foreach bit $bits {
      set ends [find_timing_paths -from $bit -to [get_clocks $capture] -path_delay max -corner $corner \
                  -group_path_count 16 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts "ERROR: [get_full_name $bit] reaches nothing on $capture"
        incr misses
        continue
      }
      foreach end $ends {
        set delay [expr {[$end data_arrival_time] * 1e12}]
        lappend delays $delay
        lappend rows [format "%-12s %-3s %-64s %-64s %8.1f" $bus $corner [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]] $delay]
      }
    }

    if {![llength $delays]} {
      continue
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
    set verdict pass
    if {$worst > $delay_limit || $spread > $spread_limit} {
      set verdict FAIL
      incr misses
    }
    lappend summary [format "%-12s %-3s %4d %10.1f %10.1f  %s" $bus $corner [llength $delays] $worst $spread $verdict]
  }
}

# REPORT
set report [open [setting GRAY_REPORT build/flow/gray_bus_report.txt] w]
puts $report "parasitics: $parasitics"
puts $report [format "%-12s %-3s %4s %10s %10s  %s" bus corner bits worst_ps spread_ps verdict]
puts $report [join $summary \n]
puts $report ""
puts $report [format "%-12s %-3s %-64s %-64s %8s" bus corner launch capture delay_ps]
puts $report [join $rows \n]
close $report

puts [join $summary \n]
puts "limits: delay $delay_limit ps, spread $spread_limit ps; $misses misses"
if {$misses} {
  exit 1
}
