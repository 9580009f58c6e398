set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clk and hclk
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
} else {
    create_clock -name clk -period 889 [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test control
if {$mode eq "shift"} {
    # shift mode: the reset synchronizers are bypassed and scan_en is timed below
    set_case_analysis 1 [get_ports test_mode]
} else {
    # functional mode and the layout flow: the reset bypasses are off
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # functional mode: the scan enable is held off
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] ports.tcl]

# scan chains by clock
set fabric_chain {scan_in[33] scan_out[33]}
set core_chains {}
for {set bit 0} {$bit < 33} {incr bit} {
    lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}

# port budgets
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
if {$mode eq "shift"} {
    port_budgets $core [list {emit* token_* setup_* so_* scan_en} 3000 $core_chains 3000]
    port_budgets $fabric [list ahb_* 3000 $fabric_chain 3000]
} else {
    port_budgets $core {emit* 400 token_* 356 setup_* 578 so_* 444}
    port_budgets $fabric {ahb_* 1250}
    # the chains carry nothing in functional mode, so their ports only get a quarter of the clk period outside
    port_budgets $core [list $core_chains 222]
    port_budgets $fabric [list $fabric_chain 222]
}
if {$mode eq "flow"} {
    # the layout flow times scan_en so that it gets its buffer tree and the chains their hold repair
    port_budgets $core {scan_en 0}
    # the layout flow times scan_en at clk alone, and its few hclk registers are timed in shift mode, where both clocks are alike
    set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}

# resets
# rst_n is asserted asynchronously and released through its own synchronizer, so its paths are bounded to one clk period
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check, for the same reason
set_false_path -hold -from [get_ports rst_n]
# The bus releases hresetn just after an hclk edge, and it clears the AHB response registers without a synchronizer, so
# it is timed as an AHB-Lite input, with recovery and removal at every register that it clears.
if {$mode eq "shift"} {
    port_budgets $fabric {hresetn 3000}
} else {
    port_budgets $fabric {hresetn 1250}
}

# The core half of the bridge reads hresetn through a reset synchronizer of its own on clk, which test_mode
# bypasses into the registers behind it, fabric_stage and the asynchronous set of the acknowledge. The path from
# the port into clk is bounded to one clk period after the port's input delay: 1,250 + 889 ps in functional
# mode, 3,000 + 10,000 ps in shift.
set fabric_sync_ends [concat [get_pins u_bridge_core.u_fabric_sync.*/RESETN] [get_pins u_bridge_core.fabric_stage*/D] \
    [get_pins u_bridge_core.acknowledge*/SETN]]
set fabric_sync_bound [expr {$mode eq "shift" ? 13000 : 2139}]
set_max_delay $fabric_sync_bound -ignore_clock_latency -from [get_ports hresetn] -to $fabric_sync_ends
# the synchronizer has no hold or removal check across the asynchronous clocks
set_false_path -hold -from [get_ports hresetn] -to $fabric_sync_ends

# bridge crossings
set request_from [get_pins u_ahb_slave.request*/CLK]
set request_to [get_pins u_bridge_core.u_request_sync.capture*/D]
# the request is four-phase into a two-flop synchronizer, so its path is bounded to one clk period
set_max_delay 889 -ignore_clock_latency -from $request_from -to $request_to
# the request synchronizer has no hold check across the asynchronous clocks
set_false_path -hold -from $request_from -to $request_to

set acknowledge_from [get_pins u_bridge_core.acknowledge*/CLK]
set acknowledge_to [get_pins u_ahb_slave.u_acknowledge_sync.capture*/D]
# the acknowledge is four-phase into a two-flop synchronizer, so its path is bounded to one clk period
set_max_delay 889 -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# the acknowledge synchronizer has no hold check across the asynchronous clocks
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set status_from [get_pins u_core_reset.core_status*/CLK]
set status_to [get_pins u_ahb_slave.u_status_sync.capture*/D]
# the core reset status is stretched to more than five hclk periods before its synchronizer, so its path is bounded to one clk period
set_max_delay 889 -ignore_clock_latency -from $status_from -to $status_to
# the status synchronizer has no hold check across the asynchronous clocks
set_false_path -hold -from $status_from -to $status_to

set access_from [get_pins {u_ahb_slave.bus_address*/CLK u_ahb_slave.bus_write*/CLK u_ahb_slave.bus_data*/CLK}]
set access_to [get_pins {u_bridge_core.access_address*/D u_bridge_core.access_write*/D u_bridge_core.access_data*/D}]
# the access bus is launched with the request and held while it is high, and the core loads it two clk periods after the
# request synchronizer takes the request, so its path is bounded to one clk period
set_max_delay 889 -ignore_clock_latency -from $access_from -to $access_to
# the held access bus has no hold check, because it does not change while it is loaded
set_false_path -hold -from $access_from -to $access_to

set read_from [get_pins u_bridge_core.read_hold*/CLK]
set read_to [get_pins u_ahb_slave.ahb_hrdata*/D]
# the read data is launched with the acknowledge and held until the next access, and the fabric half loads it two hclk
# periods after the acknowledge synchronizer takes the acknowledge, so its path is bounded to one clk period
set_max_delay 889 -ignore_clock_latency -from $read_from -to $read_to
# the held read data has no hold check, because it does not change while it is loaded
set_false_path -hold -from $read_from -to $read_to
