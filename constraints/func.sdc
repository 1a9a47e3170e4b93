set core_period 1000
set lane_period 2000
set apb_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# FUNCTIONAL MODE
# Scan and test mode are off in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/ports.sdc
source $constraints/crossings.sdc
