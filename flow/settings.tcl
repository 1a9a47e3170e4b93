# PATHS
set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(FLOW_RESULTS)
set netlist_file $::env(FLOW_NETLIST)
set sdc_file     $::env(FLOW_SDC)
set design_top   kilauea_upt

# THRESHOLD FLAVOURS
# Leakage recovery swaps cells with slack to RVT, so it and every later session read the RVT
# views in full and lift the ban below. The stages up to the fill read L and SL only.
set vt_flavours [expr {[info exists ::env(FLOW_VT_FLAVOURS)] ? $::env(FLOW_VT_FLAVOURS) : {L SL}}]
set rvt_cells [expr {"R" in $vt_flavours}]

# KIT VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
if {$rvt_cells} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram7_256x32.lib]

# LIBRARIES BY CORNER
# The stages up to the fill read only the buffer library of RVT: the SDC's port driver is
# BUFx4_ASAP7_75t_R. Its cells are barred from those stages below.
foreach corner {ss ff tt} {
  set kit_corner [string toupper $corner]
  set corner_libs($corner) [concat \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_${kit_corner}_nldm_2*.lib.gz] \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_${kit_corner}_nldm_220123.lib] \
    [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz] \
    $macro_libs]
  if {$rvt_cells} {
    lappend corner_libs($corner) \
      {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_RVT_${kit_corner}_nldm_211120.lib.gz] \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
  }
}
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]

# CELLS KEPT OUT
# DFFHQx4 and DFFLQx4 have no scan twin. The hold buffers HB*xp67 are freed again after the
# kit's ban on fractional drives, because hold repair into the SRAMs needs small delay cells.
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
if {$rvt_cells} {
  set dont_use_cells [lrange $dont_use_cells 1 end]
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set fill_cells {}
foreach flavour [expr {$rvt_cells ? {L SL R} : {L SL}}] {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_pins {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# RUN
set thread_count $::env(FLOW_THREADS)

# FLOORPLAN
set site_name        asap7sc7p5t
set core_utilization 0.53
set core_aspect      1.5
set frozen_core_rows  526    ;# 142.02 um
set frozen_core_sites 3946   ;# 213.08 um
set core_margin      2.16
set macro_halo       2.0
set ctx_channel      20.0
set stat_channel     14.0   ;# routing only, too narrow for rows with taps
set west_strip_share 0.22
set mouth_depth      10.0
set min_row_width    14.0
set tap_distance     25
set io_hor_layer     M4
set io_ver_layer     M5

# POWER GRID
set supply_power VDD
set supply_ground VSS
set rail_width    0.018
set m5_width      0.12
set m5_pitch      5.4
set m6_width      0.288
set m6_pitch      5.4
set m7_width      0.544
set m7_pitch      10.8
set m8_width      1.6
set m8_pitch      10.8
set m9_width      1.6
set m9_pitch      10.8
set macro_m5_width 0.12
set macro_m5_pitch 2.7
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# SCAN
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains 8
set scan_band_height 10.0

# PLACEMENT
set place_density       0.58
set signal_layers       M2-M7
set clock_layers        M4-M7
set max_fanout          24
set port_register_ports {grant_* lane*_data* lane*_rst_n sb_*}
set port_register_depth 1     ;# cells between a port and its register
set port_register_inset 1.0
set port_buffer         BUFx2_ASAP7_75t_L

# CLOCK TREE
set cts_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer  BUFx12_ASAP7_75t_L
set cts_max_skew     60
set cts_wire_layer   M5
set setup_margin     0.0
set hold_margin      14   ;# repair runs on the global-route estimate, which can read hold above extraction

# ROUTING
set route_density_adjustment {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set route_iterations 64
set route_slack_floor -50
