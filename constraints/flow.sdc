set core_period 1000
set lane_period 2000
set apb_period 10000
set constraints [file dirname [info script]]

# The layout closes the functional clocks with the scan enable and test mode left free, so that
# shift paths get hold repair too. Sign-off holds them by case analysis in each mode.
source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
