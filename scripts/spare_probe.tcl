source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow eco_netlist.tcl]
source [file join [file dirname [info script]] .. flow spare_settings.tcl]

set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "6_final"}]
set probes_per_bin 3
set stage_cost_ps 20.0
set wire_cost_ps_um 2.2

set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
read_spef $results_dir/$stage.ss.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENDPOINTS WITHIN A SPARE'S COST
# A spare at the full reach of its unit adds about the stage cost and the wire cost of the
# reach, measured below. Endpoints with less setup slack than that cannot take one there.
foreach unit $spare_units {
  set reach [expr {[dict exists $spare_reach_um $unit] ? [dict get $spare_reach_um $unit] : [dict get $spare_reach_um default]}]
  set cost [expr {$stage_cost_ps + $wire_cost_ps_um * $reach}]
  set total 0
  set below 0
  foreach pin [get_pins -quiet -hierarchical $unit/*/D] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    incr total
    if {$slack < $cost} {
      incr below
    }
  }
  puts [format "endpoints %-12s reach %4.1f um  cost %5.1f ps  below it %5d of %5d" $unit $reach $cost $below $total]
}

# CLUSTER CENTRES
set centre_x [dict create]
set centre_y [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict incr members $cluster
    dict set centre_x $cluster [expr {([dict exists $centre_x $cluster] ? [dict get $centre_x $cluster] : 0.0) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set centre_y $cluster [expr {([dict exists $centre_y $cluster] ? [dict get $centre_y $cluster] : 0.0) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
dict for {cluster count} $members {
  dict set centre_x $cluster [expr {[dict get $centre_x $cluster] / $count}]
  dict set centre_y $cluster [expr {[dict get $centre_y $cluster] / $count}]
}

# CANDIDATE NETS
# Gates of the LMS update and the carrier with a few loads, binned by their distance to the
# nearest cluster.
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\/ /} [$inst getName]]
  if {![string match u_carrier/* $name] && ![string match u_lms/* $name]} {
    continue
  }
  if {![regexp {^(AND|OR|NAND|NOR|AO|OA|INV|BUF|XOR|XNOR)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest ""
  set distance 1e9
  dict for {cluster cx} $centre_x {
    set d [expr {abs($x - $cx) + abs($y - [dict get $centre_y $cluster])}]
    if {$d < $distance} {
      set nearest $cluster
      set distance $d
    }
  }
  lappend candidates [list $distance $inst $nearest [lindex [split $name /] 0]]
}

# PROBES
# Each probe puts the nearest cluster's spare buffer in series with a gate's output, its loads
# moved behind it, and reads the added arrival at those loads on the placement estimate. Each
# cluster is used once, so the probes do not interact.
estimate_parasitics -placement
set used {}
set count [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate distance inst cluster unit
  set bin $unit,[expr {int($distance / 5.0)}]
  if {$cluster in $used || ([dict exists $count $bin] && [dict get $count $bin] >= $probes_per_bin)} {
    continue
  }
  set buffer [$block findInst spare_${cluster}_buf2_0]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$buffer eq "NULL" || [llength $loads] == 0 || [llength $loads] > 4} {
    continue
  }
  set pins {}
  set before {}
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend pins $pin
    lappend before [get_property $pin arrival_max_rise]
  }

  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set probe_net [odb::dbNet_create $block spare_probe_$cluster]
  [$buffer findITerm Y] connect $probe_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $probe_net
  }
  estimate_parasitics -placement
  set added 0.0
  foreach pin $pins arrival $before {
    set added [expr {max($added, [get_property $pin arrival_max_rise] - $arrival)}]
  }
  puts [format "probe %-10s %-28s cluster %s  %5.1f um  added %5.1f ps" $unit [string map {\\/ /} [$inst getName]] \
    $cluster $distance $added]
  lappend used $cluster
  dict incr count $bin
}
