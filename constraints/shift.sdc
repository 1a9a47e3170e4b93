set core_period 10000
set lane_period 10000
set apb_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# SCAN SHIFT MODE
# The tester shifts every chain at 100 MHz with the scan enable and test mode held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/ports.sdc
source $constraints/crossings.sdc
