# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which the top balances its own trees to.
source /opt/signoff/sdc.tcl

# LANE INPUTS
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$outside -max 900 [get_ports "lane${lane}_data* lane${lane}_rst_n"]
  set_input_delay {*}$outside -min 150 [get_ports "lane${lane}_data* lane${lane}_rst_n"]
}

# BURST GRANT
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 [get_ports grant_*]
set_input_delay {*}$outside -min 0 [get_ports grant_*]

# SOFT-BIT OUTPUT
set_output_delay {*}$outside -max 400 [get_ports sb_*]
set_output_delay {*}$outside -min 0 [get_ports sb_*]

# APB
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN CHAINS
# Chains 0 to 7 run on the core clock, 8 to 11 on lanes 0 to 3 and 12 on the APB clock.
set chain_clock {}
foreach chain {0 1 2 3 4 5 6 7} { lappend chain_clock $chain core_clk }
foreach chain {8 9 10 11} { lappend chain_clock $chain lane[expr {$chain - 8}]_clk }
lappend chain_clock 12 apb_clk

foreach {chain clock} $chain_clock {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# TEST CONTROLS
# The scan enable and the test mode reach registers of every clock. One budget on the core clock
# times them, because a second one on a slower clock would be timed into the core as well.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
