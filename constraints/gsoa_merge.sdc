set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# token macro, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets
set core [at_mean_arrival clk]
if {$mode eq "shift"} {
    port_budgets $core {{slice* token_* setup_* so_* raster_* stopped event_* rst scan_in scan_out scan_en} 3000}
} else {
    # Each budget is the specification's at the top's pin, the top's share of the worst path between that pin and
    # the merge's on the layouts of commit 797ecbd, and a margin of 10% of that share but at least 10 ps.
    # setup_ready takes 578 + 23 + 10 ps. so_ready reaches the same load enables in the cycle it arrives, so it is
    # held to setup's budget and not its own 444 + 36 + 10 ps.
    port_budgets $core {{setup_ready so_ready} 611}
    # setup outputs at 578 ps, and 66 ps for valid and 50 ps for data through the top's gates, buffers and route
    port_budgets $core {setup_valid 654 setup_data 638}
    # stream-out outputs at 444 ps, and 93 ps for valid and 48 ps for data
    port_budgets $core {so_valid 548 so_data 502}
    # The other ports are register to register paths across the top, of which each partition spends a quarter
    # period. On the slice buses the top's corridor took up to 215 ps to the merge and 153 ps back for the ready,
    # which leaves 180 ps of the 418 ps between the two quarters after a 10% margin.
    port_budgets $core [list {slice* token_* raster_* so_enable stopped event_* rst scan_in scan_out} [expr {round(0.75 * $period)}]]
    # The bus inputs reach the input buffers' next state through a few gates, with the readies' registers on
    # an early leaf, so the merge takes 20 ps of the top's unused 180 ps for them.
    port_budgets $core {slice* 647}
    # each slice's ready leaves a register at the pin, and the slice takes more of the cycle for it
    port_budgets $core {slice*_ready 720}
}
# The partition buses come from the slices' queue head registers and the tokens from the top's intake registers,
# whose clock-to-output and buffers keep them 25 ps after the mean arrival in every mode; the top's hold repair
# holds the rest to the merge's view.
set_input_delay {*}$core -min 25 [get_ports -filter "direction == input" {slice* token_*}]
if {$mode eq "flow"} {
    # the layout flow times scan_en so that it gets its buffer tree and the chains their hold repair
    port_budgets $core {scan_en 0}
    # The layout flow takes the readies 30 ps later than sign-off, because eco_a puts a gate that also takes the
    # port's early term in place of every gate behind them, and an OA211 that takes the place of an AND3 costs
    # about 30 ps on the stream-out enables.
    port_budgets $core {{setup_ready so_ready} 641}
    # Sign-off reads the bus inputs' paths into the input buffers about 5 ps slower than the layout flow does, so
    # the flow takes them 10 ps later.
    port_budgets $core {slice* 657 slice*_ready 720}
}
