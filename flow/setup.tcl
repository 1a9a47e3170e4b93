source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# LIBRARIES
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_sdc $::results_dir/$name.sdc
}

# CONSTRAINTS
# Every object query fails while the SDC is read, so that a constraint which matches nothing stops
# the flow instead of being dropped with a warning. A query written with -quiet is left alone.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::sdc_file} message]
  foreach query $queries {
    rename $query {}
    rename loose_$query $query
  }
  if {$failed} {
    error "constraints: $message"
  }

  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_wire_rc -clock -layer $::cts_wire_layer

  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc check_constraints {} {
  with_output_to_variable problems {
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "constraints leave paths untimed"
  }
}

# SUPPLIES
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}
