source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]

# START
# Release 1.0's routed database as make builds it. Its cells, places and clock tree stay.
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_insts [$block getInsts]
set eco_start [dict create]
foreach inst $start_insts {
  dict set eco_start $inst 1
}
set start_net_names {}
foreach net [$block getNets] {
  lappend start_net_names [$net getName]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# NEW REGISTERS
# The copy registers take the names that synthesis gives them in the patched RTL, so that
# equivalence pairs them. Each has a written twin of the same field and reset value.
set copies {}
set netlist [open $::env(ECO_NETLIST)]
foreach line [split [read $netlist] "\n"] {
  if {![regexp {^\s*DFF\S+\s+\\(\S+)\s} $line -> name]} {
    continue
  }
  set name [string map {/ \\/ [ \\[ ] \\]} $name]
  if {[$block findInst $name] eq "NULL"} {
    lappend copies $name
  }
}
close $netlist

set copy_count [llength $copies]
if {$copy_count != $::eco_copy_bits} {
  error "eco: $copy_count new registers in the patched netlist, expected $::eco_copy_bits"
}

# SHARED CONTROLS
# The load enable is the sequencer's acceptance, taken where it enters the read-issued register,
# and the reset is the core synchronizer's last stage. Each gets one new buffer on its net.
set accept_net [unbuffered [[[find_inst {u_context\/u_sequencer\/read_issued$_SDFF_PP0_}] findITerm D] getNet]]
set reset_n_net [[[find_inst {u_core_reset_sync\/hold_reset$_SDFF_PP1_}] findITerm QN] getNet]
lassign [driver_location $accept_net] accept_x accept_y
lassign [driver_location $reset_n_net] reset_x reset_y

set accept [new_net eco_accept]
set accept_n [new_net eco_accept_n]
set reset_n [new_net eco_reset_n]
set reset [new_net eco_reset]
new_cell BUFx4_ASAP7_75t_L eco_accept_buffer $accept_x $accept_y [list A $accept_net Y $accept]
new_cell INVx2_ASAP7_75t_L eco_accept_inverter $accept_x $accept_y [list A $accept Y $accept_n]
new_cell BUFx2_ASAP7_75t_L eco_reset_buffer $reset_x $reset_y [list A $reset_n_net Y $reset_n]
new_cell INVx2_ASAP7_75t_L eco_reset_inverter $reset_x $reset_y [list A $reset_n Y $reset]

# COPY REGISTERS
# next = reset ? reset value : (accept ? written : copy). Both registers give QN, so the
# multiplexer takes the inverted values and its inverting output restores the true one.
set sources {}
foreach name $copies {
  set twin_name [string map {burst_ cfg_} $name]
  set twin [find_inst $twin_name]
  if {![regexp {\$_SDFFE_PP([01])P_$} $name -> reset_value] || ![string match "*\$_SDFFE_PP${reset_value}P_" $twin_name]} {
    error "eco: $name has no twin with the same reset value"
  }
  lassign [$twin getLocation] twin_x twin_y
  set written [[$twin findITerm QN] getNet]

  set index [lsearch -exact $copies $name]
  set copy_q [new_net eco_copy_$index]
  set select [new_net eco_copy_selected_$index]
  set next [new_net eco_copy_next_$index]
  set flop [new_cell $::eco_copy_cell $name $twin_x $twin_y [list QN $copy_q D $next]]
  new_cell AOI22x1_ASAP7_75t_L eco_copy_select_$index $twin_x $twin_y \
    [list A1 $accept A2 $written B1 $accept_n B2 $copy_q Y $select]
  if {$reset_value} {
    new_cell OR2x2_ASAP7_75t_L eco_copy_reset_$index $twin_x $twin_y [list A $select B $reset Y $next]
  } else {
    new_cell AND2x2_ASAP7_75t_L eco_copy_reset_$index $twin_x $twin_y [list A $select B $reset_n Y $next]
  }
  lappend sources $written $copy_q
  dict set copy_of $name $flop
}

# CONSUMERS OF THE FIELDS
# Every register input in the four units that the written fields reach now reads the copies.
# Logic that also feeds the context manager (readback, the acceptance, the written registers'
# own hold) is duplicated for the units' side.
proc unit_input {iterm} {
  set pin [[$iterm getMTerm] getName]
  set name [[$iterm getInst] getName]
  return [expr {$pin ni {SI SE CLK} && [regexp {^u_(timing|equalizer|lms|carrier)\\/} $name]}]
}
split_cone $sources unit_input
puts "eco: consumers of $copy_count fields moved to the copies"

# PREAMBLE PATTERNS
# The carrier's pattern register loads at the acceptance instead of the preload. The preload
# register gives QN, so the inverted acceptance takes its place in the pattern's load logic.
proc pattern_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "D" && [string match {u_carrier\\/u_preamble\\/pattern\\\[*} [[$iterm getInst] getName]]}]
}
set preload_valid_n [[[find_inst {u_context\/u_sequencer\/preload_valid$_SDFF_PP0_}] findITerm QN] getNet]
split_cone [list $preload_valid_n $accept_n] pattern_input
puts "eco: preamble patterns load at the acceptance"

# PLACES
# Each copy sits at the centre of the unit inputs that it now drives, with its multiplexer.
foreach name $copies {
  set flop [dict get $copy_of $name]
  set index [lsearch -exact $copies $name]
  lassign [load_centre [[$flop findITerm QN] getNet] [list $flop [find_inst eco_copy_select_$index]]] x y
  foreach inst [list $flop [find_inst eco_copy_select_$index] [find_inst eco_copy_reset_$index]] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# CLOCK
# The core tree stays as built. Each copy joins the ungated core leaf whose sinks lie nearest,
# at most a few copies on one leaf. Only leaves that clock registers alone qualify: the nets
# that feed the clock gates and the macros are cut off early in the tree and arrive well
# ahead of the registers.
set leaves {}
set leaf_use [dict create]
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk [$net getName]] && [register_leaf $net]} {
    lappend leaves $net [load_centre $net {}]
  }
}
foreach name $copies {
  set flop [dict get $copy_of $name]
  lassign [$flop getLocation] x y
  set best ""
  foreach {net centre} $leaves {
    if {[dict exists $leaf_use $net] && [dict get $leaf_use $net] >= $::eco_copies_per_leaf} {
      continue
    }
    set distance [expr {abs([lindex $centre 0] * $dbu - $x) + abs([lindex $centre 1] * $dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  touch_net $best
  dict incr leaf_use $best
}
puts "eco: copies on [dict size $leaf_use] core leaves"

# SCAN
# Each copy is stitched in behind the nearest scan flop with a successor that nothing else
# shares the link with, and takes that flop's scan enable. A flop on the copy's own clock leaf
# comes first, so that the links on either side see no skew. Behind a flop of another leaf
# both links of the copy get a buffer of their own, because the repair step may not move the
# start cells' pins and can then still lengthen these links for hold.
set scan_buffers 0
foreach name $copies {
  set flop [dict get $copy_of $name]
  set leaf [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  set candidates {}
  foreach inst $start_insts {
    if {[$inst findITerm SI] ne "NULL"} {
      lassign [$inst getLocation] ix iy
      set other_leaf [expr {[[$inst findITerm CLK] getNet] ne $leaf}]
      lappend candidates [list $other_leaf [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
    }
  }
  set best ""
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    set inst [lindex $candidate 2]
    set links [chain_links [[$inst findITerm QN] getNet]]
    if {[clock_port $inst] eq "core_clk" && [llength $links] == 1 && [lindex $links 0 2]} {
      set best $inst
      set other_leaf [lindex $candidate 0]
      break
    }
  }
  set link [[$best findITerm QN] getNet]
  set successor [lindex [chain_links $link] 0 0]
  $successor disconnect
  if {$other_leaf} {
    set scan_in [new_net eco_scan_net_$scan_buffers]
    new_cell $::eco_scan_buffer eco_scan_link_$scan_buffers $x $y [list A $link Y $scan_in]
    [$flop findITerm SI] connect $scan_in
    incr scan_buffers
    set scan_out [new_net eco_scan_net_$scan_buffers]
    new_cell $::eco_scan_buffer eco_scan_link_$scan_buffers $x $y [list A [[$flop findITerm QN] getNet] Y $scan_out]
    $successor connect $scan_out
    incr scan_buffers
  } else {
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link
  }
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  touch_net $link
  touch_net [[$best findITerm SE] getNet]
}
puts "eco: copies stitched into the chains, [expr {$scan_buffers / 2}] behind a flop of another clock leaf"
write_chain_record $::env(ECO_CHAIN_RECORD)

# LEGALIZATION
# Start cells are locked, so only the new cells move, into free sites near their places. Fill
# is taken out only around them and put back after routing.
remove_fill_near [new_cells]
legalize_new_cells
check_placement -verbose

# ELECTRICAL REPAIR
# Only the new nets may need buffers: start cells and nets are kept from the repair.
set start_nets [dict create]
dict for {inst value} $eco_start {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set start_nets [$iterm getNet] 1
    }
  }
}
foreach net [dict keys $start_nets] {
  if {[string match eco_* [$net getName]]} {
    dict unset start_nets $net
  }
}
hold_start 1
repair_design
hold_start 0
remove_fill_near [new_cells]
legalize_new_cells
check_placement -verbose

# ROUTING
# Nets with a new or moved pin lose their wires and are routed again.
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      touch_net [$iterm getNet]
    }
  }
}
foreach net [touched_nets] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas
detailed_route -output_drc $results_dir/logs/eco_1_edit_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_eco_counts
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The repair step keeps the start cells and nets apart from the ECO's own.
set out [open $results_dir/eco_start_cells.txt w]
dict for {inst used} $eco_start {
  puts $out [$inst getName]
}
close $out
set out [open $results_dir/eco_start_nets.txt w]
foreach name $start_net_names {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out

save_stage eco_1_edit
