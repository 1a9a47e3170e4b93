source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

# ROUTED LAYOUT
# The layout after leakage recovery. None of its cells moves, changes or goes, and the spares
# take the place of fill only.
set ::clock_tree_built 1
load_stage 5_2_leakage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_start [dict create]
foreach inst [$block getInsts] {
  dict set eco_start $inst 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# LOGIC CELLS
# Every standard cell of the logic counts for the reach of the clusters: not fill, taps, tie
# cells, clock gates or the clock tree's buffers. Cells outside the units take the default reach.
proc unit_of {name} {
  set name [string map {\\/ /} $name]
  foreach unit $::spare_units {
    if {[string match $unit/* $name]} {
      return $unit
    }
  }
  return ""
}

proc reach_of {unit} {
  if {[dict exists $::spare_reach_um $unit]} {
    return [dict get $::spare_reach_um $unit]
  }
  return [dict get $::spare_reach_um default]
}

proc is_logic {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_fill $inst]} {
    return 0
  }
  if {[regexp {^(TAPCELL|TIEHI|TIELO|ICG)} $master] || [string match clkbuf* [$inst getName]]
      || [string match sram_clkbuf* [$inst getName]]} {
    return 0
  }
  return 1
}

set cell_x {}
set cell_y {}
set cell_reach {}
set cell_unit {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  set box [$inst getBBox]
  set unit [unit_of [$inst getName]]
  lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend cell_reach [reach_of $unit]
  lappend cell_unit $unit
}
set cell_count [llength $cell_x]
puts "spares: $cell_count logic cells"

# FREE ROW SPACE
# Runs of fill and decap cells in each row are the free space. A spare takes the run nearest
# its cluster's centre, and the fill under it is removed.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box yMax] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set free [dict create]
dict for {row_y fills} $fill_by_row {
  set runs {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill fill_min fill_max
    if {[llength $runs] > 0 && [lindex $runs end 1] == $fill_min} {
      lset runs end 1 $fill_max
    } else {
      lappend runs [list $fill_min $fill_max]
    }
  }
  dict set free $row_y $runs
  dict set fill_by_row $row_y [lsort -integer -index 0 $fills]
}
set row_height [expr {[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] - [lindex [dict keys $rows] 0]}]

proc take_free_spot {centre_x centre_y width} {
  set best ""
  set window [expr {round(6.0 * $::dbu)}]
  while {$best eq ""} {
    dict for {row_y runs} $::free {
      set distance_y [expr {abs($row_y + $::row_height / 2 - $centre_y)}]
      if {$distance_y > $window} {
        continue
      }
      lassign [dict get $::rows $row_y] row_top orient row_min site
      set run_index 0
      foreach run $runs {
        lassign $run run_min run_max
        if {$run_max - $run_min >= $width} {
          set spot [expr {min(max(round($centre_x - $width / 2.0), $run_min), $run_max - $width)}]
          set spot [expr {$row_min + (($spot - $row_min) / $site) * $site}]
          if {$spot < $run_min} {
            incr spot $site
          }
          if {$spot + $width <= $run_max} {
            set distance [expr {abs($spot + $width / 2.0 - $centre_x) + $distance_y}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $row_y $run_index $spot $orient]
            }
          }
        }
        incr run_index
      }
    }
    set window [expr {$window * 2}]
    if {$window > 200 * $::dbu} {
      error "spares: no free row space of $width near $centre_x $centre_y"
    }
  }
  lassign $best distance row_y run_index spot orient
  lassign [lindex [dict get $::free $row_y] $run_index] run_min run_max
  set runs [lreplace [dict get $::free $row_y] $run_index $run_index]
  if {$spot + $width < $run_max} {
    set runs [linsert $runs $run_index [list [expr {$spot + $width}] $run_max]]
  }
  if {$spot > $run_min} {
    set runs [linsert $runs $run_index [list $run_min $spot]]
  }
  dict set ::free $row_y $runs
  set kept {}
  foreach fill [dict get $::fill_by_row $row_y] {
    lassign $fill fill_min fill_max inst
    if {$fill_max > $spot && $fill_min < $spot + $width} {
      dict unset ::eco_start $inst
      odb::dbInst_destroy $inst
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_by_row $row_y $kept
  return [list $spot $row_y $orient]
}

# CLUSTER CELLS
# Cells go in from the widest, so that the flops find room nearest the centre. The centre of a
# cluster is then the centroid of its placed cells.
set flop_master [lindex $spare_logic_mix [expr {[lsearch -exact $spare_logic_mix flop] + 1}]]
set tie_low_master [[ord::get_db] findMaster $spare_tie_low]
set tie_high_master [[ord::get_db] findMaster $spare_tie_high]
proc is_tied_input {mterm} {
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"}]
}

proc place_cluster {index kind centre_x centre_y} {
  set cluster [format %02d $index]
  set mix $::spare_logic_mix
  if {$kind eq "macro"} {
    lappend mix {*}$::spare_hold_mix
  }
  set cells {}
  set inputs [dict create low 0 high 0]
  foreach {kind_name master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    set level [expr {$kind_name in $::spare_high_kinds ? "high" : "low"}]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [$master getWidth] spare_${cluster}_${kind_name}_$copy $master]
      foreach mterm [$master getMTerms] {
        dict incr inputs $level [is_tied_input $mterm]
      }
    }
  }
  foreach level {low high} tie_kind {tielo tiehi} tie_master [list $::tie_low_master $::tie_high_master] {
    set ties [expr {([dict get $inputs $level] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      lappend cells [list [$tie_master getWidth] spare_${cluster}_${tie_kind}_$tie $tie_master]
    }
  }

  set dbu $::dbu
  set placed {}
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    lassign $cell width name master
    lassign [take_free_spot [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}] $width] x y orient
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend ::cluster_cells $placed
  return [list [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}]]
}
set cluster_cells {}

# CLUSTER CENTRES
# Fixed clusters stand beside each macro's pins and at the centre of the APB register units.
set centres {}

proc macro_pin_centre {macro} {
  set inst [find_inst $macro/u_macro]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_x [expr {$sum_x / $count / $dbu}]
  set pin_y [expr {$sum_y / $count / $dbu}]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set side [expr {abs($pin_x - $left) < abs($pin_x - $right) ? -1 : 1}]
  set edge [expr {$side < 0 ? $left : $right}]
  return [list [expr {$edge + $side * ($::macro_halo + $::spare_macro_offset_um)}] $pin_y]
}

set spare_macro_offset_um 2.0
foreach macro $spare_macros {
  lassign [macro_pin_centre $macro] x y
  lappend centres [list macro $macro {*}[place_cluster [llength $centres] macro $x $y]]
}

foreach unit $spare_register_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [string map {\\/ /} [$inst getName]]] && [is_logic $inst]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells in $unit"
  }
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  lappend centres [list registers $unit {*}[place_cluster [llength $centres] registers $x $y]]
}

# COVERAGE
# Cells are counted in squares of 2 um that share a reach, and a square is covered when the
# farthest corner of its cells' bounding box lies within reach of a centre, so that coverage
# holds for every cell in it.
set square_um 2.0
set squares [dict create]
foreach x $cell_x y $cell_y reach $cell_reach {
  set key [expr {int($x / $square_um)}],[expr {int($y / $square_um)}],$reach
  if {[dict exists $squares $key]} {
    lassign [dict get $squares $key] count sum_x sum_y x0 y0 x1 y1
    dict set squares $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
      [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    dict set squares $key [list 1 $x $y $x $y $x $y]
  }
}
set point_x0 {}
set point_y0 {}
set point_x1 {}
set point_y1 {}
set point_reach {}
set point_weight {}
set point_x {}
set point_y {}
dict for {key value} $squares {
  lassign [split $key ,] column row reach
  lassign $value count sum_x sum_y x0 y0 x1 y1
  lappend point_x0 $x0
  lappend point_y0 $y0
  lappend point_x1 $x1
  lappend point_y1 $y1
  lappend point_reach $reach
  lappend point_weight $count
  lappend point_x [expr {$sum_x / $count}]
  lappend point_y [expr {$sum_y / $count}]
}
set point_count [llength $point_x]

proc square_ratios {centre_x centre_y} {
  set ratios {}
  foreach x0 $::point_x0 y0 $::point_y0 x1 $::point_x1 y1 $::point_y1 reach $::point_reach {
    set dx [expr {max(abs($centre_x - $x0), abs($centre_x - $x1))}]
    set dy [expr {max(abs($centre_y - $y0), abs($centre_y - $y1))}]
    lappend ratios [expr {($dx + $dy) / $reach}]
  }
  return $ratios
}

# Each centre keeps its ratios, and each square the number of centres that cover it.
set centre_ratios {}
set cover_count [lrepeat $point_count 0]
proc add_centre {centre} {
  set ratios [square_ratios [lindex $centre 2] [lindex $centre 3]]
  lappend ::centres $centre
  lappend ::centre_ratios $ratios
  set counts {}
  foreach count $::cover_count ratio $ratios {
    lappend counts [expr {$ratio <= 1.0 ? $count + 1 : $count}]
  }
  set ::cover_count $counts
}
set fixed_centres $centres
set centres {}
foreach centre $fixed_centres {
  add_centre $centre
}

# GREEDY COVER
# The uncovered square furthest beyond its reach gets a cluster at the centroid of the
# uncovered cells within its reach, pulled back towards it until it is covered.
while {1} {
  set worst -1
  set worst_ratio 1.0
  set index 0
  foreach count $cover_count {
    if {$count == 0} {
      set ratio 1e9
      foreach ratios $centre_ratios {
        set ratio [expr {min($ratio, [lindex $ratios $index])}]
      }
      if {$ratio > $worst_ratio} {
        set worst $index
        set worst_ratio $ratio
      }
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  set far_x [lindex $point_x $worst]
  set far_y [lindex $point_y $worst]
  set far_reach [lindex $point_reach $worst]
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach x $point_x y $point_y weight $point_weight count $cover_count {
    if {$count == 0 && abs($x - $far_x) + abs($y - $far_y) <= $far_reach} {
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr total $weight
    }
  }
  set centre_x [expr {$sum_x / $total}]
  set centre_y [expr {$sum_y / $total}]
  set x0 [lindex $point_x0 $worst]
  set y0 [lindex $point_y0 $worst]
  set x1 [lindex $point_x1 $worst]
  set y1 [lindex $point_y1 $worst]
  for {set step 0} {$step < 30} {incr step} {
    set dx [expr {max(abs($centre_x - $x0), abs($centre_x - $x1))}]
    set dy [expr {max(abs($centre_y - $y0), abs($centre_y - $y1))}]
    if {$dx + $dy <= $far_reach} {
      break
    }
    set centre_x [expr {($centre_x + $far_x) / 2.0}]
    set centre_y [expr {($centre_y + $far_y) / 2.0}]
  }
  add_centre [list logic "" $centre_x $centre_y]
}
puts "spares: [llength $centres] clusters after the greedy cover"

# PRUNING AND RELOCATION
# A logic cluster whose squares are all covered twice is dropped. Each remaining one then moves
# to the centroid of the cells nearest to it, where it still covers the squares that only it
# covers.
proc nearest_weights {} {
  set assigned [lrepeat [llength $::centres] {0 0.0 0.0}]
  set index 0
  foreach x $::point_x y $::point_y weight $::point_weight {
    set best 0
    set best_distance 1e9
    set centre_index 0
    foreach centre $::centres {
      set distance [expr {abs($x - [lindex $centre 2]) + abs($y - [lindex $centre 3])}]
      if {$distance < $best_distance} {
        set best $centre_index
        set best_distance $distance
      }
      incr centre_index
    }
    lassign [lindex $assigned $best] total sum_x sum_y
    lset assigned $best [list [expr {$total + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
    incr index
  }
  return $assigned
}

for {set round 0} {$round < 3} {incr round} {
  set assigned [nearest_weights]
  set order {}
  set index 0
  foreach centre $centres weight $assigned {
    if {[lindex $centre 0] eq "logic"} {
      lappend order [list $index [lindex $weight 0]]
    }
    incr index
  }
  set dropped {}
  foreach item [lsort -integer -index 1 $order] {
    set index [lindex $item 0]
    set needed 0
    foreach count $cover_count ratio [lindex $centre_ratios $index] {
      if {$ratio <= 1.0 && $count < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set counts {}
      foreach count $cover_count ratio [lindex $centre_ratios $index] {
        lappend counts [expr {$ratio <= 1.0 ? $count - 1 : $count}]
      }
      set cover_count $counts
      lset centre_ratios $index [lrepeat $point_count 1e9]
      lappend dropped $index
    }
  }
  foreach index [lsort -integer -decreasing $dropped] {
    set centres [lreplace $centres $index $index]
    set centre_ratios [lreplace $centre_ratios $index $index]
    set assigned [lreplace $assigned $index $index]
  }

  set moved 0
  set index 0
  foreach centre $centres weight $assigned {
    lassign $weight total sum_x sum_y
    if {[lindex $centre 0] ne "logic" || $total == 0} {
      incr index
      continue
    }
    set new_ratios [square_ratios [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    set allowed 1
    foreach count $cover_count new $new_ratios current [lindex $centre_ratios $index] {
      if {$current <= 1.0 && $count == 1 && $new > 1.0} {
        set allowed 0
        break
      }
    }
    if {$allowed} {
      set counts {}
      foreach count $cover_count old [lindex $centre_ratios $index] new $new_ratios {
        lappend counts [expr {$count - ($old <= 1.0) + ($new <= 1.0)}]
      }
      set cover_count $counts
      lset centre_ratios $index $new_ratios
      lset centres $index [list logic "" [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
      incr moved
    }
    incr index
  }
  puts "spares: round $round dropped [llength $dropped] clusters and moved $moved, [llength $centres] left"
}
foreach count $cover_count {
  if {$count == 0} {
    error "spares: a square of logic cells is out of reach"
  }
}

# LOGIC CLUSTERS
# Each logic cluster is placed and takes the centroid of its cells as its centre. Every logic
# cell is then measured against the placed centres, and a cell left beyond its reach gets one
# more cluster at its own place.
set index 0
foreach centre $centres {
  if {[lindex $centre 0] eq "logic"} {
    lset centres $index [list logic "" {*}[place_cluster $index logic [lindex $centre 2] [lindex $centre 3]]]
  }
  incr index
}

proc worst_uncovered {} {
  set worst ""
  set index 0
  foreach x $::cell_x y $::cell_y reach $::cell_reach {
    set ratio 1e9
    foreach centre $::centres {
      set ratio [expr {min($ratio, (abs($x - [lindex $centre 2]) + abs($y - [lindex $centre 3])) / $reach)}]
    }
    if {$ratio > 1.0 && ($worst eq "" || $ratio > [lindex $worst 1])} {
      set worst [list $index $ratio]
    }
    incr index
  }
  return $worst
}

while {[set worst [worst_uncovered]] ne ""} {
  set index [lindex $worst 0]
  set far_x [lindex $cell_x $index]
  set far_y [lindex $cell_y $index]
  set far_reach [lindex $cell_reach $index]
  puts [format "spares: a cell at %.1f %.1f is %.2f times its reach from the placed centres" $far_x $far_y [lindex $worst 1]]
  lappend centres [list logic "" {*}[place_cluster [llength $centres] logic $far_x $far_y]]
}
puts "spares: [llength $centres] clusters placed"

# REGIONS
# A cluster's region is the unit that holds most of the cells whose nearest cluster it is.
set nearest_count [dict create]
foreach x $cell_x y $cell_y unit $cell_unit {
  set best -1
  set best_distance 1e9
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 2]) + abs($y - [lindex $centre 3])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$unit ne ""} {
    dict incr nearest_count $best,$unit
  }
}
set regions {}
set index 0
foreach centre $centres {
  set region ""
  set most 0
  foreach unit $spare_units {
    if {[dict exists $nearest_count $index,$unit] && [dict get $nearest_count $index,$unit] > $most} {
      set most [dict get $nearest_count $index,$unit]
      set region $unit
    }
  }
  if {$region eq ""} {
    set region [expr {[lindex $centre 0] eq "macro" ? "u_context" : [lindex $centre 1]}]
  }
  lappend regions $region
  incr index
}

# The first clock gate above a leaf, if any, and the clock port at its root.
proc leaf_source {net} {
  set gate ungated
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $gate ""]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "ungated"} {
        set gate [string map {\\/ /} [$inst getName]]
      }
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $gate ""]
    }
    set net [$input getNet]
  }
  return [list $gate [[lindex [$net getBTerms] 0] getName]]
}

# CLOCK LEAVES
# A spare flop joins a leaf net of the core tree that clocks scan flops alone, so no clock gate
# or macro shares it. The leaf is taken from the flops of the cluster's own region, ungated
# or behind its unit's gate, and is the one whose nearest flop lies closest to the centre.
set eco_leaf_min_sinks $spare_leaf_min_sinks
set spare_clock core_clk
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![register_leaf $net]} {
    continue
  }
  lassign [leaf_source $net] gate root
  if {$root ne $spare_clock} {
    continue
  }
  set units [dict create]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      dict incr units [unit_of [$inst getName]]
      lassign [$inst getLocation] x y
      lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set region ""
  set most 0
  dict for {unit count} $units {
    if {$count > $most} {
      set region $unit
      set most $count
    }
  }
  lappend leaves [list $net $region $sinks $gate]
}
puts "spares: [llength $leaves] register leaf nets"

# A leaf of the cluster's own region is taken within a short stub. Failing that, the nearest
# leaf that is ungated or behind the region's own unit gate.
set spare_leaf_reach_um 10.0
proc leaf_for {region centre_x centre_y} {
  set unit_gate "u_cg_[string range $region 2 end]/*"
  foreach pass {region branch} {
    set best ""
    foreach leaf $::leaves {
      lassign $leaf net leaf_region sinks gate
      if {$pass eq "region" && $leaf_region ne $region} {
        continue
      }
      if {$pass eq "branch" && $gate ne "ungated" && ![string match $unit_gate $gate]} {
        continue
      }
      foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net $gate]
        }
      }
    }
    if {$best ne "" && ($pass eq "branch" || [lindex $best 0] <= $::spare_leaf_reach_um)} {
      return $best
    }
  }
  error "spares: no register leaf net for $region"
}

# TIES, CLOCKS AND PLAN
# Every input is tied through the cluster's tie cells of its level, in order of position along
# the row, and outputs stay open. Spare flops join one leaf, and the other spares are kept from repair
# and resizing.
set plan [open $results_dir/spare_plan.tsv w]
puts $plan "cluster\tkind\tregion\tx_um\ty_um\treach_um\tcells\tleaf_nets"
set spare_count 0
set index 0
foreach centre $centres region $regions placed $cluster_cells {
  lassign $centre kind anchor centre_x centre_y
  set cluster [format %02d $index]
  set pins [dict create low {} high {}]
  set tie_cells [dict create low {} high {}]
  foreach inst $placed {
    regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind_name
    if {$kind_name in {tielo tiehi}} {
      dict lappend tie_cells [expr {$kind_name eq "tiehi" ? "high" : "low"}] $inst
      continue
    }
    set level [expr {$kind_name in $spare_high_kinds ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
      if {[is_tied_input [$iterm getMTerm]]} {
        lassign [$inst getLocation] x y
        dict lappend pins $level [list $y $x $iterm]
      }
    }
  }
  foreach level {low high} pin_name {L H} {
    set level_ties [lsort -command {apply {{a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} [dict get $tie_cells $level]]
    set level_pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $pins $level]]]
    set pin_index 0
    foreach tie_cell $level_ties {
      regexp {_([0-9]+)$} [$tie_cell getName] -> tie
      set net [new_net spare_${cluster}_tie_${level}_$tie]
      [$tie_cell findITerm $pin_name] connect $net
      foreach pin [lrange $level_pins $pin_index [expr {$pin_index + $spare_tie_fanout - 1}]] {
        [lindex $pin 2] connect $net
      }
      incr pin_index $spare_tie_fanout
    }
  }

  lassign [leaf_for $region $centre_x $centre_y] leaf_distance leaf leaf_gate
  foreach inst $placed {
    if {[[$inst getMaster] getName] eq $flop_master} {
      [$inst findITerm CLK] connect $leaf
    } else {
      $inst setDoNotTouch 1
    }
  }
  touch_net $leaf
  puts $plan [format "%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%d\t%s (%s, nearest flop %.1f um)" $cluster $kind $region \
    $centre_x $centre_y [reach_of $region] [llength $placed] [$leaf getName] $leaf_gate $leaf_distance]
  incr spare_count [llength $placed]
  incr index
}
close $plan
puts "spares: $spare_count cells in $index clusters"
check_placement -verbose

# ROUTING
# Only the tie nets are new. The leaves keep their wires, and the router adds the flops' pins.
global_route -end_incremental
detailed_route -output_drc $results_dir/logs/spare_cells_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_eco_counts
write_chain_record $results_dir/scan_chains.txt
save_stage 6_final
write_verilog $results_dir/6_final.v
