source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as the cells need them, then a mesh on M7 to M9 that
# spreads the current from the block pins on M9. M8 and M9 carry nothing else.
# The mesh pitch of 10.8 um is set by the SRAMs, which draw four fifths of the current through the
# M6 straps over them. With M7 at 21.6 um and M8 and M9 at 43.2 um, the M6 runs to the nearest M7
# strap dropped the statistics macros' supply by 6%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 1.0 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 2.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 2.0 -pitch $m9_pitch -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches from the kit's via spacing: pdngen's own arrays put M6-M7 cuts 34 nm apart (the deck
# wants 45) and M8-M9 cuts too close for the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRIDS
# The SRAMs bring their supplies as M4 rails across the whole macro: M5 straps over each macro
# tie those rails up to the core's M6 straps. The grid's halo is half the rows' halo, so that the
# core straps still reach the first rail beside a macro whose edge falls just under a row line.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -halo [expr {$macro_halo / 2}] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_supplies
foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
