# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# The flow's settings read these, which make exports.
foreach {name value} {PLATFORM_DIR /opt/orfs/flow/platforms/asap7 FLOW_RESULTS build/flow
                      FLOW_NETLIST build/synth/kilauea_upt.v FLOW_SDC constraints/flow.sdc FLOW_THREADS 2} {
  set ::env($name) [setting $name $value]
}
set results_dir $::env(FLOW_RESULTS)
set views_dir   [setting CHECK_VIEWS_DIR $results_dir/views]
set work_dir    [setting CHECK_VIEWS_WORK build/check_views]
set tolerance_ps    2.0
set tolerance_share 0.02
set output_load 5.0   ;# the interface load of the port budgets
set model_derates {early 0.95 late 1.05}

set mode_corners {func {ss tt ff} shift {ss ff}}
set checked_ports {
  lane1_data[6]  lane1_clk
  grant_onu[3]   core_clk
  sb_valid       core_clk
  apb_pready     apb_clk
  scan_in[9]     lane1_clk
  scan_out[12]   apb_clk
}

# PORT FIGURES
# Each figure is what a model arc holds, counted from the clock pin of the block with clocks
# propagated and without uncertainty: setup and hold of an input, the latest and earliest
# clock-to-output of an output. Every figure is printed as a row for the main session.
proc time_ports {label scenes} {
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  set_propagated_clock [all_clocks]
  set_load $::output_load [all_outputs]
  foreach {port clock} $::checked_ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }

  foreach scene $scenes {
    foreach {port clock} $::checked_ports {
      set period [get_property [get_clocks $clock] period]
      if {[get_property [get_ports $port] direction] eq "input"} {
        set arcs {setup max hold min}
        set through -from
      } else {
        set arcs {late max early min}
        set through -to
      }
      foreach {arc delay} $arcs {
        set worst ""
        foreach end [find_timing_paths $through [get_ports $port] -path_delay $delay -scenes $scene \
                       -group_path_count 100 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          set figure none
        } elseif {$arc in {setup late}} {
          set figure [format %.2f [expr {$period - $worst}]]
        } elseif {$arc eq "hold"} {
          set figure [format %.2f [expr {-$worst}]]
        } else {
          set figure [format %.2f $worst]
        }
        puts "figure $label $scene $port $arc $figure"
      }
    }
  }
}

# BLOCK
# The routed netlist with the corner's parasitics and the mode's SDC. Drivers and port budgets
# are left out as in the views, and the derates stay in, as they do in the models.
proc time_block {mode corners} {
  source flow/settings.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $::results_dir/6_final.v
  link_design kilauea_upt

  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
  }
  read_sdc constraints/$mode.sdc
  foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
  }
  foreach corner $corners {
    read_spef -corner $corner $::results_dir/6_final.$corner.spef
  }

  time_ports block $corners
}

# MODELS
# Every model is a corner of one session, its cell placed in a wrapper that passes each port
# through. The clocks reach the model's clock pins at zero, because with ideal clocks the timer
# would subtract the model's own clock tree from the capture edge.
proc time_models {models} {
  define_corners {*}$models
  foreach model $models {
    read_liberty -corner $model $::views_dir/kilauea_upt_$model.lib
  }

  set cell [get_lib_cells kilauea_upt_[lindex $models 0]/kilauea_upt]
  set names {}
  set declarations {}
  set connections {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[string first {[} $name] >= 0} continue
    set width [llength [get_lib_pins -quiet [get_full_name $cell]/$name\[*\]]]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend names $name
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::work_dir/wrapper.v
  set file [open $wrapper w]
  puts $file "module view_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  kilauea_upt u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $wrapper
  link_design view_wrapper

  # The models hold their checks derated and their delays plain, so the top derates the delays
  # as it derates its own cells, by the 5% of the block's constraints.
  foreach {side derate} $::model_derates {
    set_timing_derate -$side -cell_delay $derate
  }
  foreach {port clock} $::checked_ports {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      create_clock -name $clock -period 10000 [get_ports $clock]
    }
  }
  time_ports model $models
}

# SESSIONS
# A session holds one design and one set of constraints, so the block is timed once per mode
# and the models once, each in a session of its own that this script starts again in the same
# program. It runs in sta from the repository's root, after make views.
set part [setting CHECK_VIEWS_PART ""]
if {$part eq "block"} {
  set mode $::env(CHECK_VIEWS_MODE)
  time_block $mode [dict get $mode_corners $mode]
  exit
}
if {$part eq "models"} {
  time_models $::env(CHECK_VIEWS_MODELS)
  exit
}

file mkdir $work_dir
proc run_part {name settings} {
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set log $::work_dir/$name.log
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit [info script] > $log 2>@1}]} {
    puts "check_views: the $name session failed, see $log"
    exit 1
  }
  set file [open $log]
  set rows [lsearch -all -inline [split [read $file] \n] "figure *"]
  close $file
  return $rows
}

set models {}
foreach {mode corners} $mode_corners {
  foreach corner $corners {
    lappend models ${mode}_$corner
  }
  foreach row [run_part block_$mode [list CHECK_VIEWS_PART block CHECK_VIEWS_MODE $mode]] {
    lassign $row - - corner port arc value
    set block(${mode}_$corner,$port,$arc) $value
  }
}
foreach row [run_part models [list CHECK_VIEWS_PART models CHECK_VIEWS_MODELS $models]] {
  lassign $row - - name port arc value
  set model($name,$port,$arc) $value
}

# TABLE
set format "%-14s %-6s %-6s %-6s %10s %10s %8s  %s"
puts [format $format port mode corner arc "model ps" "block ps" "diff ps" verdict]
set misses 0
foreach {mode corners} $mode_corners {
  foreach corner $corners {
    foreach key [lsort [array names block ${mode}_$corner,*]] {
      lassign [split $key ,] - port arc
      set measured $block($key)
      set modelled none
      if {[info exists model($key)]} {
        set modelled $model($key)
      }
      set difference -
      if {$measured eq "none" && $modelled eq "none"} {
        set verdict "no arc"
      } elseif {$measured eq "none" || $modelled eq "none"} {
        set verdict MISSING
        incr misses
      } else {
        set difference [format %.2f [expr {$modelled - $measured}]]
        set allowed [expr {max($tolerance_ps, $tolerance_share * abs($measured))}]
        if {abs($difference) <= $allowed} {
          set verdict ok
        } else {
          set verdict OVER
          incr misses
        }
      }
      puts [format $format $port $mode $corner $arc $modelled $measured $difference $verdict]
    }
  }
}

puts "tolerance: $tolerance_ps ps or [expr {100 * $tolerance_share}]% of the block figure; $misses misses"
if {$misses} {
  exit 1
}
