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

# register files, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port budgets
set core [at_mean_arrival clk]
if {$mode eq "shift"} {
    port_budgets $core {{emit_* tri_* event_* rst scan_in scan_out scan_en} 3000}
} else {
    # Emit ports face the die's south edge. Their budgets are 400 ps at the top's pin, the top's share of the worst
    # path between that pin and the slice's on the layouts of commit 797ecbd (up to 111 ps in, with the top's hold
    # buffers, and 81 ps out), and a margin of 10% of that share but at least 10 ps.
    port_budgets $core {{emit_valid emit_data} 522 emit_ready 491}
    # the other ports are register to register paths across the top, of which the slice spends a quarter period
    port_budgets $core [list {tri_* event_* rst scan_in scan_out} [expr {round(0.75 * $period)}]]
    # The ready leaves a register at the merge's pin and enables the queue's clock gates, which stand a gate's
    # delay ahead of the mean arrival, so the slice takes 289 ps of it and the merge 169 ps.
    port_budgets $core {tri_ready 600}
}
if {$mode eq "flow"} {
    # the layout flow times scan_en so that it gets its buffer tree and the chains their hold repair
    port_budgets $core {scan_en 0}
}
