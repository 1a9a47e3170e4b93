source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spare_settings.tcl]

set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "6_final"}]
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$results_dir/spare_plan.tsv"}]
read_db $results_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "spare cells of $results_dir/$stage.odb, plan $plan_file"]
set failures {}

# USED SPARES
# A fix names the spares that it takes. Those must be wired, with no input left on a tie net
# and their outputs connected, and every other spare must still be as placed.
set used_spares [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used_found {}
set used_lines {}
if {[llength $used_spares] > 0} {
  lappend lines "spares named as used by the fix: [llength $used_spares]"
}

proc fail {message} {
  lappend ::failures "FAIL $message"
}

proc reach_of {unit} {
  if {[dict exists $::spare_reach_um $unit]} {
    return [dict get $::spare_reach_um $unit]
  }
  return [dict get $::spare_reach_um default]
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach unit $::spare_units {
    if {[string match $unit/* $name]} {
      return $unit
    }
  }
  return top
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# PLAN
set plan [dict create]
if {![file readable $plan_file]} {
  fail "no cluster plan at $plan_file"
} else {
  set file [open $plan_file]
  set header [gets $file]
  if {$header ne "cluster\tkind\tregion\tx_um\ty_um\treach_um\tcells\tleaf_nets"} {
    fail "plan header not understood: $header"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![regexp {^[0-9]+$} [lindex $fields 0]] || [lindex $fields 1] ni {logic macro registers}
        || ![string is integer -strict [lindex $fields 6]]} {
      fail "plan line not understood: $line"
      continue
    }
    lassign $fields cluster kind region
    dict set plan $cluster [list $kind $region [lindex $fields 6]]
  }
  close $file
}

# EXPECTED MIX
# Every signal input but a flop's clock is tied, so many to a tie cell of its level.
set masters [dict create]
foreach {kind master count} [concat $spare_logic_mix $spare_hold_mix] {
  dict set masters $kind $master
}
dict set masters tielo $spare_tie_low
dict set masters tiehi $spare_tie_high

proc expected_mix {cluster_kind} {
  set mix [dict create]
  set inputs [dict create tielo 0 tiehi 0]
  set cells $::spare_logic_mix
  if {$cluster_kind eq "macro"} {
    lappend cells {*}$::spare_hold_mix
  }
  foreach {kind master_name count} $cells {
    dict set mix $kind $count
    set tie [expr {$kind in $::spare_high_kinds ? "tiehi" : "tielo"}]
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
        dict incr inputs $tie $count
      }
    }
  }
  foreach tie {tielo tiehi} {
    set count [expr {([dict get $inputs $tie] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    if {$count > 0} {
      dict set mix $tie $count
    }
  }
  return $mix
}

# CELLS
# Logic cells are the standard cells other than fill, decap, taps, ties, spares and the cells
# that drive a clock net.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [$iterm getInst] 1
      }
    }
  }
}

proc tied {net tie} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [string match ${tie}* [lindex $drivers 0]]}]
}

set faults [dict create]
set by_master [dict create]
set cluster_cells [dict create]
set cluster_members [dict create]
set spare_count 0
set logic_x {}
set logic_y {}
set logic_unit {}
set logic_name {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name]} {
    if {![[$inst getMaster] isBlock] && ![dict exists $clock_cells $inst]
        && ![regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} $master]} {
      lassign [centre_of $inst] x y
      lappend logic_x $x
      lappend logic_y $y
      lappend logic_unit [unit_of $name]
      lappend logic_name $name
    }
    continue
  }

  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] || ![dict exists $masters $kind]} {
    dict lappend faults "cells named as spares of no known kind" $name
    continue
  }
  if {$master ne [dict get $masters $kind]} {
    dict lappend faults "spares of another master than their kind's" "$name ($master)"
  }
  incr spare_count
  dict incr by_master "$kind $master"
  dict incr cluster_cells $cluster,$kind
  dict lappend cluster_members $cluster [centre_of $inst]

  if {$name in $used_spares} {
    lappend used_found $name
    set wiring {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net eq "NULL"} {
        dict lappend faults "used spares with an open pin" $name/[$mterm getName]
      } elseif {[$mterm getIoType] eq "INPUT" && ([tied $net TIELO] || [tied $net TIEHI])} {
        dict lappend faults "used spares with an input still tied" $name/[$mterm getName]
      } else {
        lappend wiring "[$mterm getName] [$net getName]"
      }
    }
    if {[$inst isDoNotTouch]} {
      dict lappend faults "used spares still marked do-not-touch" $name
    }
    lappend used_lines [format "%-18s %s" $name [join $wiring {, }]]
    continue
  }

  # Every spare but the flops keeps its do-not-touch mark until a fix takes it.
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    dict lappend faults "spares without their do-not-touch mark" $name
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin $name/[$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          dict lappend faults "spare flop clocks not on a clock net" $pin
        }
      } elseif {![tied $net [expr {$kind in $spare_high_kinds ? "TIEHI" : "TIELO"}]]} {
        dict lappend faults "spare inputs not on a tie net of their level" $pin
      }
    } elseif {$kind ni {tielo tiehi} && $net ne "NULL"} {
      dict lappend faults "spare outputs connected" "$pin ([$net getName])"
    }
  }
}
set logic_count [llength $logic_x]
if {$spare_count == 0} {
  fail "no spare cells in the layout"
}

# CLUSTERS
# A cluster's centre is the mean of its cells' centres.
set clusters [lsort -dictionary [dict keys $cluster_members]]
set centre_x {}
set centre_y {}
foreach cluster $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach member [dict get $cluster_members $cluster] {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength [dict get $cluster_members $cluster]]
  lappend centre_x [expr {$sum_x / $count}]
  lappend centre_y [expr {$sum_y / $count}]
}

# BUCKETS
# Points are bucketed on a grid, and rings of buckets are searched outwards until nothing beyond
# the ring's inner radius can be nearer than what was found.
proc bucket_grid {xs ys size} {
  set grid [dict create]
  set index 0
  foreach x $xs y $ys {
    dict lappend grid [expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}] $index
    incr index
  }
  return $grid
}

proc ring_keys {x y size ring} {
  set centre_x [expr {int(floor($x / $size))}]
  set centre_y [expr {int(floor($y / $size))}]
  set keys {}
  for {set i -$ring} {$i <= $ring} {incr i} {
    set step [expr {abs($i) == $ring ? 1 : 2 * $ring}]
    for {set j -$ring} {$j <= $ring} {incr j $step} {
      lappend keys [expr {$centre_x + $i}],[expr {$centre_y + $j}]
    }
  }
  return $keys
}

set die [$block getDieArea]
set die_size [expr {([$die dx] + [$die dy]) / double($dbu)}]

# NEAREST CENTRE
set bucket 20.0
set grid [bucket_grid $centre_x $centre_y $bucket]
set nearest_cluster {}
set nearest_distance {}
foreach x $logic_x y $logic_y {
  set best -1
  set best_distance 0.0
  for {set ring 0} {[llength $clusters] > 0 && $ring * $bucket <= $die_size + $bucket} {incr ring} {
    foreach key [ring_keys $x $y $bucket $ring] {
      if {![dict exists $grid $key]} {
        continue
      }
      foreach candidate [dict get $grid $key] {
        set distance [expr {abs($x - [lindex $centre_x $candidate]) + abs($y - [lindex $centre_y $candidate])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best >= 0 && $best_distance <= $ring * $bucket} {
      break
    }
  }
  lappend nearest_cluster $best
  lappend nearest_distance $best_distance
}

# REGIONS
# A cluster's region is the unit that holds most of the cells whose nearest cluster it is, as
# in the spare stage.
set votes [dict create]
foreach unit $logic_unit cluster $nearest_cluster {
  if {$unit ne "top" && $cluster >= 0} {
    dict incr votes $cluster,$unit
  }
}
set regions {}
set index 0
foreach cluster $clusters {
  set region none
  set most 0
  foreach unit $spare_units {
    if {[dict exists $votes $index,$unit] && [dict get $votes $index,$unit] > $most} {
      set region $unit
      set most [dict get $votes $index,$unit]
    }
  }
  lappend regions $region
  incr index
}

# CLUSTER CONTENTS
set mix_faults {}
set kind_clusters [dict create]
set kind_cells [dict create]
set region_clusters [dict create]
set region_cells [dict create]
foreach cluster $clusters region $regions {
  set cells [llength [dict get $cluster_members $cluster]]
  dict incr region_clusters $region
  dict incr region_cells $region $cells
  if {![dict exists $plan $cluster]} {
    dict incr kind_clusters unplanned
    lappend mix_faults "$cluster (not in the plan)"
    continue
  }
  set kind [lindex [dict get $plan $cluster] 0]
  set plan_cells [lindex [dict get $plan $cluster] 2]
  dict incr kind_clusters $kind
  dict incr kind_cells $kind $cells
  set differ {}
  dict for {spare_kind count} [expected_mix $kind] {
    set found [expr {[dict exists $cluster_cells $cluster,$spare_kind] ? [dict get $cluster_cells $cluster,$spare_kind] : 0}]
    if {$found != $count} {
      lappend differ "$spare_kind $found of $count"
    }
  }
  if {$cells != $plan_cells} {
    lappend differ "$cells cells of $plan_cells"
  }
  if {[llength $differ] > 0} {
    lappend mix_faults "$cluster ([join $differ {, }])"
  }
}
set missing {}
dict for {cluster entry} $plan {
  if {$cluster ni $clusters} {
    lappend missing "$cluster ([lindex $entry 0] in [lindex $entry 1])"
  }
}

# TABLES
lappend lines "" [format "%-6s %-24s %6s" kind master cells]
foreach kind [dict keys $masters] {
  foreach key [lsort [dict keys $by_master]] {
    if {[lindex $key 0] eq $kind} {
      lappend lines [format "%-6s %-24s %6d" {*}$key [dict get $by_master $key]]
    }
  }
}
lappend lines [format "%-6s %-24s %6d" all "" $spare_count]

lappend lines "" [format "%-12s %8s %6s" "cluster kind" clusters cells]
foreach kind {logic macro registers unplanned} {
  if {[dict exists $kind_clusters $kind]} {
    lappend lines [format "%-12s %8d %6d" $kind [dict get $kind_clusters $kind] \
      [expr {[dict exists $kind_cells $kind] ? [dict get $kind_cells $kind] : 0}]]
  }
}

lappend lines "" [format "%-12s %8s %6s" region clusters cells]
set region_names $spare_units
foreach region [lsort -unique $regions] {
  if {$region ni $region_names} {
    lappend region_names $region
  }
}
foreach region $region_names {
  set count [expr {[dict exists $region_clusters $region] ? [dict get $region_clusters $region] : 0}]
  lappend lines [format "%-12s %8d %6d" $region $count \
    [expr {$count > 0 ? [dict get $region_cells $region] : 0}]]
}

lappend lines "" "Manhattan distance in um from each logic cell to the nearest cluster centre"
lappend lines [format "%-12s %6s %6s %6s %6s %6s %6s %7s  %s" unit cells reach p50 p90 p99 worst beyond "worst cell"]
set beyond_units {}
foreach unit [concat $spare_units top] {
  set distances {}
  set worst_name ""
  set worst 0.0
  set beyond 0
  foreach distance $nearest_distance cell_unit $logic_unit name $logic_name best $nearest_cluster {
    if {$cell_unit ne $unit || $best < 0} {
      continue
    }
    lappend distances $distance
    if {$distance > [reach_of $unit]} {
      incr beyond
    }
    if {$distance >= $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  if {[llength $distances] == 0} {
    continue
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set percentiles {}
  foreach share {0.50 0.90 0.99} {
    lappend percentiles [lindex $distances [expr {max(int(ceil($share * $count)) - 1, 0)}]]
  }
  lappend lines [format "%-12s %6d %6.1f %6.1f %6.1f %6.1f %6.1f %7d  %s" $unit $count [reach_of $unit] {*}$percentiles \
    $worst $beyond [string map {\\ {}} $worst_name]]
  if {$beyond > 0} {
    lappend beyond_units "$unit $beyond"
  }
}

if {[llength $used_spares] > 0} {
  lappend lines "" "Spares used by the fix" {*}[lsort $used_lines]
}

# CHECKS
foreach name $used_spares {
  if {$name ni $used_found} {
    fail "spare $name, named as used, is not in the layout"
  }
}
if {[llength $beyond_units] > 0} {
  fail "logic cells beyond their unit's reach: [join $beyond_units {, }]"
}
foreach unit $spare_units {
  if {$unit ni $regions} {
    fail "no cluster in the region of $unit"
  }
}
if {[llength $mix_faults] > 0} {
  fail "[llength $mix_faults] clusters differ from the plan's mix, first [join [lrange $mix_faults 0 2] {, }]"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] planned clusters have no cells, first [join [lrange $missing 0 2] {, }]"
}
dict for {fault examples} $faults {
  fail "[llength $examples] $fault, first [lindex $examples 0]"
}
lappend lines "" {*}$failures
lappend lines "spare_report $stage: $spare_count spare cells in [llength $clusters] clusters, $logic_count logic cells, [llength $failures] failed"

set report [open $results_dir/spare_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
