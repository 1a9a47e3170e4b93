source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] eco_ce_settings.tcl]

# START
# Release 1.3's routed database as make builds it. No cell is added, removed, moved, resized
# or renamed, and the fill stays.
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TEST MODE TREE
# Every net from the test_mode port through the buffers of its tree, with the input pins that
# they feed. A new branch starts from the nearest of those pins.
set tree_nets {}
set tree_pins {}
set pending [list [$block findNet $ce_test_port]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend tree_pins $iterm
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "eco: test_mode tree of [llength $tree_nets] nets and [llength $tree_pins] sink pins"

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc tie_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not a tied spare input"
  }
  return $net
}

proc open_outputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: spare [$inst getName] is already in use"
    }
  }
}

# REWIRING
# For each macro: the spare AND2 of its cluster takes the macro's ce and drives the CE pin,
# and the cluster's inverter nearer to the AND2 gives it test_mode inverted.
set plan [open $results_dir/eco_ce_plan.tsv w]
puts $plan "macro\tcluster\tgate\tinverter\tce_net\tgated_net\tinverted_net\ttap_net\ttap_pin\tbranch_um\tce_wire_um"
set route_nets [dict create]
set branches {}
set used_spares {}
foreach macro $spare_macros {
  set cluster [format %02d [lsearch -exact $spare_macros $macro]]
  set memory [find_inst $macro\\/u_macro]
  set ce_iterm [$memory findITerm $ce_pin]
  set ce_net [$ce_iterm getNet]
  set gate [find_inst spare_${cluster}_${ce_gate_kind}_0]
  open_outputs $gate

  set gate_place [pin_centre [$gate findITerm Y]]
  set inverter ""
  foreach copy {0 1} {
    set inst [find_inst spare_${cluster}_${ce_inverter_kind}_$copy]
    open_outputs $inst
    set distance [distance_um [pin_centre [$inst findITerm A]] $gate_place]
    if {$inverter eq "" || $distance < $best} {
      set inverter $inst
      set best $distance
    }
  }

  set tap ""
  set inverter_place [pin_centre [$inverter findITerm A]]
  foreach iterm $tree_pins {
    set distance [distance_um [pin_centre $iterm] $inverter_place]
    if {$tap eq "" || $distance < $branch_um} {
      set tap $iterm
      set branch_um $distance
    }
  }
  set tap_net [$tap getNet]

  foreach inst [list $gate $inverter] {
    $inst setDoNotTouch 0
    lappend used_spares [$inst getName]
  }
  foreach pin {A B} {
    dict set route_nets [tie_net_of [$gate findITerm $pin]] 1
    [$gate findITerm $pin] disconnect
  }
  dict set route_nets [tie_net_of [$inverter findITerm A]] 1
  [$inverter findITerm A] disconnect

  set gated_net [new_net ${macro}_ce_test_gated]
  set inverted_net [new_net ${macro}_test_mode_n]
  $ce_iterm disconnect
  [$gate findITerm A] connect $ce_net
  [$gate findITerm Y] connect $gated_net
  $ce_iterm connect $gated_net
  [$inverter findITerm A] connect $tap_net
  [$inverter findITerm Y] connect $inverted_net
  [$gate findITerm B] connect $inverted_net

  foreach net [list $ce_net $gated_net $inverted_net] {
    dict set route_nets $net 1
  }
  lappend branches [list $tap_net [$inverter getName] [$tap getInst] [[$tap getMTerm] getName]]

  set ce_wire_um [distance_um [pin_centre $ce_iterm] [pin_centre [$gate findITerm Y]]]
  puts $plan [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s/%s\t%.1f\t%.1f" $macro $cluster [$gate getName] [$inverter getName] \
    [$ce_net getName] [$gated_net getName] [$inverted_net getName] [$tap_net getName] \
    [[$tap getInst] getName] [[$tap getMTerm] getName] $branch_um $ce_wire_um]
}
close $plan

# NETS TO ROUTE
# The ce nets, the new nets and the tie nets that lost pins are routed again in full. The
# test_mode tree keeps its wires, and each new branch is routed on its own.
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# START LAYERS
# A net that is routed again loses its wires on every layer, so none of them may reach above
# the fix's top layer. The tree nets keep theirs.
set top_level [[[$block getTech] findLayer $ce_top_layer] getRoutingLevel]
foreach net [dict keys $route_nets] {
  set layers [wire_layers $net]
  puts "eco: [$net getName] uses [expr {[llength $layers] ? [join $layers { }] : {no wires}}]"
  foreach name $layers {
    if {[[[$block getTech] findLayer $name] getRoutingLevel] > $top_level} {
      error "eco: [$net getName], which is routed again, has wires on $name above $ce_top_layer"
    }
  }
}
foreach branch [lsort -unique [lmap branch $branches {lindex $branch 0}]] {
  puts "eco: tree net [$branch getName] keeps its wires on [join [wire_layers $branch] { }]"
}

foreach net [dict keys $route_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set record [open $results_dir/eco_ce_nets.txt w]
foreach net [lsort [lmap net [dict keys $route_nets] {$net getName}]] {
  puts $record "route $net"
}
foreach branch $branches {
  lassign $branch tap_net inverter tap_inst tap_pin
  puts $record "branch [$tap_net getName] $inverter [$tap_inst getName] $tap_pin"
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $record "dont_touch [$inst getName]"
  }
}
close $record
puts "eco: [dict size $route_nets] nets to route, [llength $branches] branches, spares used: $used_spares"

save_stage eco_1_edit
