source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist_file
link_design $design_top
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# OUTLINE
# The outline was frozen with the RTL of release 1.0, at 53% utilization of its netlist and an
# aspect of 1.5. The RTL has grown since by 0.7% of cell area, which the frozen outline takes.
set core_rows $frozen_core_rows
set core_sites $frozen_core_sites
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
scan_swap

# MACROS
set ctx_macros {}
set stat_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend ctx_macros [$inst getName] }
    fakeram7_256x32 { lappend stat_macros [$inst getName] }
  }
}
set ctx_macros [lsort $ctx_macros]
if {[llength $ctx_macros] != 4 || [llength $stat_macros] != 2} {
  error "expected four context and two statistics macros, found: $ctx_macros $stat_macros"
}

# STATISTICS MACROS
# u_slip stands flush with the east edge, so no thin row is left beside it.
set err_macro [lsearch -inline $stat_macros *u_err*]
set slip_macro [lsearch -inline $stat_macros *u_slip*]
set stat_master [[$block findInst $err_macro] getMaster]
set stat_width [expr {[$stat_master getWidth] / double($dbu)}]
set stat_height [expr {[$stat_master getHeight] / double($dbu)}]
set slip_x [expr {$core_x1 - $stat_width}]
set err_x [expr {$slip_x - $stat_channel - $stat_width}]
place_macro -macro_name $err_macro -location [list $err_x $core_y0] -orientation R0
place_macro -macro_name $slip_macro -location [list $slip_x $core_y0] -orientation R0
set channel_mouths [list [expr {$err_x + $stat_width}] $slip_x [expr {$core_y0 + $stat_height}]]

# CONTEXT MACROS
# Two facing pairs along the south edge, pins (west edge, M4) turned into each pair's channel.
# The pairs stand back to back, so the strip between them is only the two halos and holds no rows.
# The row starts at the west strip's planned share, or further west if the strip beside the
# statistics macros would fall under the narrowest row that still gets taps.
set ctx_master [[$block findInst [lindex $ctx_macros 0]] getMaster]
set ctx_width [expr {[$ctx_master getWidth] / double($dbu)}]
set ctx_height [expr {[$ctx_master getHeight] / double($dbu)}]
set ctx_row_width [expr {4 * $ctx_width + 2 * $ctx_channel + 2 * $macro_halo}]
set east_strip [expr {$min_row_width + 2 * $macro_halo}]
set x [expr {min($core_x0 + $west_strip_share * $core_width, $err_x - $east_strip - $ctx_row_width)}]
set west_strip [expr {$x - $core_x0}]
if {$west_strip < $min_row_width + $macro_halo} {
  error "the core is too narrow for the macro row"
}
foreach {first second} $ctx_macros {
  place_macro -macro_name $first -location [list $x $core_y0] -orientation MY
  set x [expr {$x + $ctx_width + $ctx_channel}]
  lappend channel_mouths [expr {$x - $ctx_channel}] $x [expr {$core_y0 + $ctx_height}]
  place_macro -macro_name $second -location [list $x $core_y0] -orientation R0
  set x [expr {$x + $ctx_width + 2 * $macro_halo}]
}
puts [format "floorplan: west strip %.1f um, strip beside the statistics macros %.1f um" \
  $west_strip [expr {$err_x - $x + 2 * $macro_halo}]]

foreach name [concat $ctx_macros $stat_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS BESIDE MACROS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box getDX] < ($min_row_width - $site_width) * $dbu} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# CHANNEL MOUTHS
# The mouths carry every macro pin's wire out of the channel: keep the global placer's logic off them.
foreach {left right top} $channel_mouths {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] \
    [expr {round(($top - $mouth_depth) * $dbu)}] [expr {round($right * $dbu)}] \
    [expr {round(($top + $macro_halo) * $dbu)}]]
  $blockage setSoft
}

# PINS
# Lanes down the west edge, lane 0 northmost, each clock between the two halves of its data.
set die_height [expr {$core_y1 + $core_margin}]
set die_width [expr {$core_x1 + $core_margin}]
set lane_span [expr {$die_height / 4.0}]
foreach lane {0 1 2 3} {
  set pins {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend pins "lane${lane}_data\[$bit\]"
  }
  lappend pins lane${lane}_clk
  for {set bit 12} {$bit < 24} {incr bit} {
    lappend pins "lane${lane}_data\[$bit\]"
  }
  lappend pins lane${lane}_rst_n
  set top [expr {$die_height - $lane * $lane_span}]
  set_io_pin_constraint -pin_names $pins -group -order \
    -region left:[expr {$top - $lane_span + 2}]-[expr {$top - 2}]
}

proc port_names {args} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
      }
    }
  }
  return $names
}

set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -group -order \
  -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [port_names grant_*] \
  -region top:[expr {$middle - 0.3 * $die_width}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [port_names apb_clk apb_rst_n apb_p*] \
  -region top:[expr {$middle + 2}]-[expr {$middle + 0.3 * $die_width}]
set_io_pin_constraint -pin_names [port_names sb_*] \
  -region right:[expr {$die_height / 2.0 - 10}]-[expr {$die_height / 2.0 + 10}]
set south_end [expr {$core_x0 + $west_strip - $macro_halo}]
set_io_pin_constraint -pin_names [port_names scan_* test_mode] \
  -region bottom:[expr {$core_x0 + 2}]-$south_end
place_pins -hor_layers $io_hor_layer -ver_layers $io_ver_layer

# SUPPLY NETS
add_global_connection -net $supply_power -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -inst_pattern .* -pin_pattern {^VSS$} -ground
check_supplies

# MACRO LEGALITY
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach name [concat $ctx_macros $stat_macros] {
  set box [[$block findInst $name] getBBox]
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      error "macro $name is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macro $name overlaps another macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

save_stage 1_floorplan
