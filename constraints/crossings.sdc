# A crossing is named by its launching registers, and only those that the given clock reaches count.
# Finding none is an error, so that a renamed register can't leave a crossing unbounded. The names
# carry no hierarchy, because synthesis reads a slash in a pattern as a module border.
proc launched_by {clock patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical $pattern] -filter is_register_clock] {
      if {$clock in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
        lappend matched $pin
      }
    }
    if {![llength $matched]} {
      error "no register on $clock matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# RESETS
# The core and APB reset pins are asynchronous and go only to the reset synchronizers in functional mode.
# They are bounded by one period of their domain, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# LANES TO CORE
foreach lane {0 1 2 3} {
  set clock lane${lane}_clk

  # The Gray write pointer feeds the first synchronizer stage directly: 800 ps is the specification's limit.
  set_max_delay 800 -ignore_clock_latency -from [launched_by $clock *wr_gray*] -to [get_clocks core_clk]
  set_false_path -hold -from [launched_by $clock *wr_gray*] -to [get_clocks core_clk]

  # The lane's reset state and overfull flag are levels into two-flop synchronizers. One core period
  # keeps the wire from eating into the synchronizer's resolution time.
  set_max_delay $core_period -ignore_clock_latency -from [launched_by $clock {*lane_reset* *overfull*}] -to [get_clocks core_clk]
  set_false_path -hold -from [launched_by $clock {*lane_reset* *overfull*}] -to [get_clocks core_clk]

  # Buffer words are read only while the synchronized write pointer stands at least two words past
  # them, so each word has been still for several core cycles. One core period bounds the read mux.
  set_max_delay $core_period -ignore_clock_latency -from [launched_by $clock *buffer_word*] -to [get_clocks core_clk]
  set_false_path -hold -from [launched_by $clock *buffer_word*] -to [get_clocks core_clk]
}

# CORE TO LANES
foreach lane {0 1 2 3} {
  set clock lane${lane}_clk

  # The shared Gray read pointer goes back to each lane's synchronizer under the same 800 ps limit.
  set_max_delay 800 -ignore_clock_latency -from [launched_by core_clk *rd_gray*] -to [get_clocks $clock]
  set_false_path -hold -from [launched_by core_clk *rd_gray*] -to [get_clocks $clock]
}

# APB TO CORE
# The request toggle, the echo of a core reset and the APB domain's own reset are levels into
# two-flop synchronizers in the core, bounded by one core period. The APB side clears its request
# an APB period after its reset rises, and releases the echo three APB periods after clearing
# the request, so the core sees each order with the bound to spare.
set_max_delay $core_period -ignore_clock_latency -from [launched_by apb_clk {*request$* *reset_echo* *hold_reset*}] -to [get_clocks core_clk]
set_false_path -hold -from [launched_by apb_clk {*request$* *reset_echo* *hold_reset*}] -to [get_clocks core_clk]

# Address, data and direction are held from one request toggle to the next, and the core takes them
# only after its synchronizer has seen the toggle.
set_max_delay $core_period -ignore_clock_latency -from [launched_by apb_clk {*request_address* *request_data* *request_write*}] -to [get_clocks core_clk]
set_false_path -hold -from [launched_by apb_clk {*request_address* *request_data* *request_write*}] -to [get_clocks core_clk]

# CORE TO APB
# The acknowledge toggle and the core reset pass separate synchronizer flops on the APB clock, and
# the APB side must see the reset first. The core clears the acknowledge 17 core cycles into a
# reset, so a bound of three core periods on each keeps that order by 14 ns, and keeps the echo
# of one core reset ahead of the next.
set order_bound [expr {3 * $core_period}]
set_max_delay $order_bound -ignore_clock_latency -from [launched_by core_clk {*ack$* *hold_reset*}] -to [get_clocks apb_clk]
set_false_path -hold -from [launched_by core_clk {*ack$* *hold_reset*}] -to [get_clocks apb_clk]

# Read data and the error flag are held while the acknowledge is steady, and the APB side takes
# them only after its synchronizer has seen the toggle.
set_max_delay $apb_period -ignore_clock_latency -from [launched_by core_clk {*read_data* *error$*}] -to [get_clocks apb_clk]
set_false_path -hold -from [launched_by core_clk {*read_data* *error$*}] -to [get_clocks apb_clk]
