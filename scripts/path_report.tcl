source [file join [file dirname [info script]] .. flow setup.tcl]

set mode $::env(PATH_MODE)
set corner [lindex $flow_corners 0]
set path_count 3

# LAYOUT AND PARASITICS
# Sign-off's extraction is taken only while it is newer than the layout, since it is of whatever
# layout the last sign-off run read.
read_db $results_dir/6_final.odb
set spef [file join [file dirname $results_dir] signoff kilauea_upt parasitics [string toupper $corner].spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime $results_dir/6_final.odb]} {
  set spef $results_dir/6_final.$corner.spef
}

# CONSTRAINTS
# The port budgets take the register nearest the mean clock arrival as their reference, so the
# parasitics are read before the SDC and again after it, as sign-off does. The mode's SDC carries
# the derates, 5% on cells and nets and 10% on the SRAMs.
set sdc_file [file join [file dirname [info script]] .. constraints $mode.sdc]
set ::clock_tree_built 1
read_spef $spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# PATH FIGURES
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter is_register_clock
}

# One line of figures for a path. A stage is a cell with the wire that it drives, and the launching
# register counts its clock-to-output. Shares are of the data path alone, from the launching clock
# pin or the port, so clock latency and input delay stay out.
proc describe {end side} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  set arrival [get_property $first arrival]

  # Every max delay here ignores clock latency, so its arrivals count from the launching edge.
  set launch ""
  set base $arrival
  set clock [clock_pin $start_pin]
  if {$clock ne ""} {
    set launch [get_property $clock arrival_${side}_rise]
    set base [expr {[$end is_path_delay] ? [ps [[$end source_clk] time rise]] : $launch}]
  }

  set cell [expr {$arrival - $base}]
  set wire 0.0
  set depth 0
  set previous [expr {[$start_pin is_top_level_port] ? "" : [get_cells -of_objects $start_pin]}]
  set stage_name [get_full_name [expr {$previous eq "" ? $start_pin : $previous}]]
  set stage_delay $cell
  set worst_name $stage_name
  set worst_delay -1.0

  # A full adder's sum can follow its own carry output, which stays one cell and one stage.
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - $arrival}]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $delay}]
      set instance [get_cells -of_objects $pin]
      if {$previous ne "" && [get_full_name $instance] eq [get_full_name $previous]} {
        set stage_delay [expr {$stage_delay + $delay}]
        continue
      }
      if {$stage_delay > $worst_delay} {
        set worst_name $stage_name
        set worst_delay $stage_delay
      }
      set previous $instance
      set stage_name "[get_full_name $instance] ([get_property $instance ref_name])"
      set stage_delay $delay
      incr depth
    } else {
      set stage_delay [expr {$stage_delay + $delay}]
      set wire [expr {$wire + $delay}]
    }
  }
  if {$stage_delay > $worst_delay} {
    set worst_name $stage_name
    set worst_delay $stage_delay
  }

  # A crossing has no skew to speak of, and a port has no launching or capturing register.
  set data [expr {max($cell + $wire, 1e-3)}]
  set end_pin [get_property $end endpoint]
  set skew -
  set crpr 0.0
  if {$launch ne "" && ![$end is_path_delay] && ![$end_pin is_top_level_port]} {
    set skew [format %.1f [expr {[ps [$end target_clk_delay]] - $launch}]]
    set crpr [expr {abs([ps [$end check_crpr]])}]
  }
  list [format %.1f [get_property $end slack]] $depth [format %.0f [expr {100.0 * $cell / $data}]] \
    [format %.0f [expr {100.0 * $wire / $data}]] $skew [format %.1f $crpr] \
    [format "%s, %.1f ps" $worst_name $worst_delay] [get_full_name $start_pin] [get_full_name $end_pin]
}

# REPORT
set report_file $results_dir/path_report_${mode}_$corner.txt
set report [open $report_file w]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts $report "Mode $mode, corner [string toupper $corner], parasitics $spef"
puts $report "Register clock pins that no clock reaches: $unclocked"
puts $report "Depth counts the cells after the launching register or port. Cell and wire shares are of the"
puts $report "data path alone. Wire delay is the RC delay between pins, and the load of a wire is in its"
puts $report "driver's delay. Skew is capture minus launch latency, and CRPR is credited on top of it."
puts $report ""

proc section {title side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack {*}$args]
  puts $::report $title
  puts $::report [format "  %8s %5s %5s %5s %7s %6s  %s" slack depth cell% wire% skew crpr "dominant stage"]
  if {![llength $ends]} {
    puts $::report "  no path"
  }
  foreach end [lrange $ends 0 [expr {$::path_count - 1}]] {
    lassign [describe $end $side] slack depth cell wire skew crpr stage start finish
    puts $::report [format "  %8s %5d %5s %5s %7s %6s  %s" $slack $depth $cell $wire $skew $crpr $stage]
    puts $::report [format "  %44s from %s" "" $start]
    puts $::report [format "  %44s to   %s" "" $finish]
  }
  puts $::report ""
  flush $::report
}

proc data_pins {prefix} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set setup [expr {$corner eq "ss"}]
set side [expr {$setup ? "max" : "min"}]
set check [expr {$setup ? "setup" : "hold"}]

if {$mode eq "func" && $setup} {
  # FUNCTIONAL GROUPS
  # The tap update loop is every path into the LMS engine's registers (steps 1 to 7), from the
  # equalizer output, the carrier's phase and its own stages.
  section "Tap update loop (into u_lms), setup" max -to [data_pins u_lms/]
  section "Blind phase search (into u_carrier/u_bps), setup" max -to [data_pins u_carrier/u_bps/]
  section "SRAM reads (macro clock to output, then to a register), setup" max \
    -from [get_cells {u_ctx0/u_macro u_ctx1/u_macro u_ctx2/u_macro u_ctx3/u_macro u_err/u_macro u_slip/u_macro}]
  section "Input ports, setup" max -from [all_inputs -no_clocks]
  section "Output ports, setup" max -to [all_outputs]

  # CROSSINGS
  # Each pair is bounded by set_max_delay, so its slack is against that bound.
  set pairs {apb_clk core_clk core_clk apb_clk}
  foreach lane {0 1 2 3} {
    lappend pairs lane${lane}_clk core_clk core_clk lane${lane}_clk
  }
  set path_count 1
  foreach {launch capture} $pairs {
    section "Crossing $launch to $capture, max delay" max -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

set path_count 5
section "Worst $check paths" $side
close $report
puts "path report: $report_file"
